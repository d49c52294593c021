Integration notes
=================

The slice is one flat block with an L-shaped outline. The FFT engine sits in the notch (the northeast quarter of the
W x H rectangle, W = 2H), and the tone input arrives on the notch's two inner edges, next to its inner corner. The
figures here come from run P1 (H = 220.32 um, W = 440.64 um). The outline is fixed at RTL freeze, which has not been
declared yet, so the coordinates below can still move; the order of the pins will not.

Tone-input pin order
--------------------

All tone pins lie within 38 um of the notch's inner corner, at a pitch of 0.96 um. The order below is written by
the flow (``flow/pins.tcl``) into ``build/evm_slice/tone_pins.txt`` with each pin's coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - From the corner outward
     - Layer
   * - Notch west edge (x = H), going north
     - ``clk``, ``tone_valid``, ``tone_ready``, ``tone_sym_start``, ``tone_frame_start``, ``tone_frame_end``,
       ``tone_port[0]``, ``tone_port[1]``, ``tone_data[0]`` to ``tone_data[31]``
     - M4; ``tone_data[19]`` to ``tone_data[31]`` on M6 over the northwest macros
   * - Notch south edge (y = H/2), going east
     - ``rst_n``, ``tone_data[32]`` to ``tone_data[63]``
     - M5; ``tone_data[33]``, ``tone_data[50]`` and ``tone_data[61]`` on M7, where an M5 strap takes the track

So tone 2j (``tone_data[31:0]``) enters on the west edge and tone 2j+1 (``tone_data[63:32]``) on the south edge,
each with I in its low 16 bits.

Clock handoff
-------------

``clk`` enters at the notch's inner corner, where the tree's root is. The port budgets (330 ps for the tone input,
470 ps for the results) count from the mean arrival of ``clk`` at our registers, because the FFT engine's tree is
matched to ours at the handoff: both trees must have the same insertion delay, at most 350 ps, at every corner.
The constraints state this reference with ``at_mean_arrival`` (constraints/func.sdc). Our tree has not been built
yet, so its insertion delay is not known.

Other ports
-----------

Results (``res_*``) leave on the west edge of the southwest quarter, and APB and scan ports on its south edge. APB
is asynchronous to ``clk``, and both resets are asynchronous and synchronized inside. The interface specification
(doc/interface.rst) gives every port, register and record, and each reset's minimum length.

Scan
----

Every flop is a scan flop. There are 16 chains: chains 0 to 14 are on ``clk`` and chain 15 on ``apb_clk``, so no
chain mixes clocks. Each scan flop has only an inverting output, so every flop inverts the data passing through it;
the flow writes each chain's order and inversion in ``build/evm_slice/scan_chains.txt``. ``scan_en`` also drives the
clock gates' test enable. A scan shift simulation through every chain has not been run yet.
