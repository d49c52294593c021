Integration notes
=================

The slice is one flat block with an L-shaped outline: a W x H rectangle (W = 2H, H = 222.48 um) whose northeast
quarter is notched out for the FFT engine. The notch runs from (222.48, 111.24) to (444.96, 222.48) in the block's
frame, with the origin at the outline's lower left corner, and holds nothing of ours on any layer. The LEF abstract
gives SIZE as the bounding rectangle and cuts every obstruction back to the L, so the notch is free for the engine.
The tone input, ``clk`` and ``rst_n`` sit on the notch's two inner edges, next to its inner corner.

These notes are written for the engineer who owns the FFT engine. The figures come from run S14, the signed-off
run of record of release 1.0 (``make signoff`` of commit fa86b88; runs/s14_make_signoff.rst), unless another run is
named.

Tone-input pins
---------------

Tone 2j of a beat (``tone_data[31:0]``) enters on the notch's west edge and tone 2j+1 (``tone_data[63:32]``) on its
south edge, each with I in its low 16 bits. Pins stand 0.96 um apart, a little more where a strap or a macro is in
the way, and each reaches 0.25 um into our side of the edge. West-edge pins are on M4, or on M6 where
they pass over the northwest macros, and south-edge pins are on M5, or on M7 where an M5 strap takes the track. The
order is fixed by the floorplan and does not change between runs, but the coordinates can move by a track.

On runs S3, S9, S10, S12 and S14 the farthest tone pin is 37.8 um from the corner. The table below was written by
``scripts/handoff_tone_pins.tcl`` (``make views`` puts it in the views as ``evm_slice_tone_pins.rst``), and the
script gave the same file, pin for pin, from the final databases of S3, S9, S10, S12 and S14, the run of record. The script fails if a pin has left the notch's edges or differs from the floorplan's
own list. Order counts outward from the inner corner along each edge, and the last column is the distance of the
pin's centre from the corner along its edge.

=====  =====  ====================  =====  =======  =======  ================
Edge   Order  Port                  Layer  x (um)   y (um)   From corner (um)
=====  =====  ====================  =====  =======  =======  ================
west   1      ``clk``               M4     222.355  111.276  0.036
west   2      ``tone_valid``        M4     222.355  112.236  0.996
west   3      ``tone_ready``        M4     222.355  113.196  1.956
west   4      ``tone_sym_start``    M4     222.355  114.156  2.916
west   5      ``tone_frame_start``  M4     222.355  115.116  3.876
west   6      ``tone_frame_end``    M4     222.355  116.076  4.836
west   7      ``tone_port[0]``      M4     222.355  117.036  5.796
west   8      ``tone_port[1]``      M4     222.355  117.996  6.756
west   9      ``tone_data[0]``      M4     222.355  118.956  7.716
west   10     ``tone_data[1]``      M4     222.355  119.916  8.676
west   11     ``tone_data[2]``      M4     222.355  120.876  9.636
west   12     ``tone_data[3]``      M4     222.355  121.836  10.596
west   13     ``tone_data[4]``      M4     222.355  122.796  11.556
west   14     ``tone_data[5]``      M4     222.355  123.756  12.516
west   15     ``tone_data[6]``      M4     222.355  124.716  13.476
west   16     ``tone_data[7]``      M4     222.355  125.676  14.436
west   17     ``tone_data[8]``      M4     222.355  126.636  15.396
west   18     ``tone_data[9]``      M4     222.355  127.596  16.356
west   19     ``tone_data[10]``     M4     222.355  128.556  17.316
west   20     ``tone_data[11]``     M4     222.355  129.516  18.276
west   21     ``tone_data[12]``     M4     222.355  130.476  19.236
west   22     ``tone_data[13]``     M4     222.355  131.436  20.196
west   23     ``tone_data[14]``     M4     222.355  132.396  21.156
west   24     ``tone_data[15]``     M4     222.355  133.356  22.116
west   25     ``tone_data[16]``     M4     222.355  134.316  23.076
west   26     ``tone_data[17]``     M4     222.355  135.276  24.036
west   27     ``tone_data[18]``     M4     222.355  136.236  24.996
west   28     ``tone_data[19]``     M4     222.355  137.196  25.956
west   29     ``tone_data[20]``     M6     222.355  138.192  26.952
west   30     ``tone_data[21]``     M6     222.355  139.152  27.912
west   31     ``tone_data[22]``     M6     222.355  140.112  28.872
west   32     ``tone_data[23]``     M6     222.355  141.072  29.832
west   33     ``tone_data[24]``     M6     222.355  142.032  30.792
west   34     ``tone_data[25]``     M6     222.355  142.992  31.752
west   35     ``tone_data[26]``     M6     222.355  143.952  32.712
west   36     ``tone_data[27]``     M6     222.355  144.912  33.672
west   37     ``tone_data[28]``     M6     222.355  145.872  34.632
west   38     ``tone_data[29]``     M6     222.355  147.088  35.848
west   39     ``tone_data[30]``     M6     222.355  148.048  36.808
west   40     ``tone_data[31]``     M6     222.355  149.008  37.768
south  1      ``rst_n``             M7     222.480  111.115  0.000
south  2      ``tone_data[32]``     M5     223.452  111.115  0.972
south  3      ``tone_data[33]``     M5     224.412  111.115  1.932
south  4      ``tone_data[34]``     M5     225.372  111.115  2.892
south  5      ``tone_data[35]``     M5     226.332  111.115  3.852
south  6      ``tone_data[36]``     M5     227.292  111.115  4.812
south  7      ``tone_data[37]``     M5     228.252  111.115  5.772
south  8      ``tone_data[38]``     M5     229.212  111.115  6.732
south  9      ``tone_data[39]``     M5     230.172  111.115  7.692
south  10     ``tone_data[40]``     M5     231.132  111.115  8.652
south  11     ``tone_data[41]``     M5     232.092  111.115  9.612
south  12     ``tone_data[42]``     M7     233.104  111.115  10.624
south  13     ``tone_data[43]``     M5     234.108  111.115  11.628
south  14     ``tone_data[44]``     M5     235.068  111.115  12.588
south  15     ``tone_data[45]``     M5     236.028  111.115  13.548
south  16     ``tone_data[46]``     M5     236.988  111.115  14.508
south  17     ``tone_data[47]``     M5     237.948  111.115  15.468
south  18     ``tone_data[48]``     M5     238.908  111.115  16.428
south  19     ``tone_data[49]``     M5     239.868  111.115  17.388
south  20     ``tone_data[50]``     M5     240.828  111.115  18.348
south  21     ``tone_data[51]``     M5     241.788  111.115  19.308
south  22     ``tone_data[52]``     M5     242.748  111.115  20.268
south  23     ``tone_data[53]``     M5     243.708  111.115  21.228
south  24     ``tone_data[54]``     M5     244.668  111.115  22.188
south  25     ``tone_data[55]``     M5     245.628  111.115  23.148
south  26     ``tone_data[56]``     M5     246.588  111.115  24.108
south  27     ``tone_data[57]``     M5     247.548  111.115  25.068
south  28     ``tone_data[58]``     M5     248.508  111.115  26.028
south  29     ``tone_data[59]``     M7     249.488  111.115  27.008
south  30     ``tone_data[60]``     M5     250.476  111.115  27.996
south  31     ``tone_data[61]``     M5     251.436  111.115  28.956
south  32     ``tone_data[62]``     M5     252.396  111.115  29.916
south  33     ``tone_data[63]``     M5     253.356  111.115  30.876
=====  =====  ====================  =====  =======  =======  ================

Clock handoff
-------------

``clk`` enters at the first west-edge pin, 0.04 um from the inner corner, where the root of our tree is. The
engine's tree and ours are matched at the handoff, so both should have the same insertion delay, at most 350 ps at
every corner, counting each SRAM macro's internal clock latency. The kit's SRAM views state no internal latency, so
a macro's insertion is taken as the arrival at its clock pin, and the figures at the macros are estimates because
those views are typical only.

The port budgets do not count from the ``clk`` pin. They count from the mean arrival of ``clk`` at our registers,
taken midway between early and late arrival, which is the edge that a matched engine tree also delivers to its own
registers. A tone input must therefore settle at our pin at most 330 ps after that mean edge, and must not change
before it, and ``tone_ready`` leaves us early enough to give the engine 330 ps of the period before the next mean edge. The
results to the DMA have 470 ps in the same way. In the SDC views every input and output delay names as its
``-reference_pin`` the register clock pin whose arrival lies nearest that mean over all corners (on S14 within
0.1 ps at every corner, ``u_pilot_track.u_product.imag_sum_q[4]``), and the header of each SDC gives the figures.

Run S14, functional mode, on the extracted final layout (the header of the func SDC that ``flow/views_sdc.tcl``
wrote, and ``scripts/clock_tree_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at our registers (ps)
     - Earliest sink (ps)
     - Latest sink, the insertion delay (ps)
     - Skew (ps)
   * - SS
     - 272.0
     - 246.7
     - 318.5
     - 71.8
   * - TT
     - 216.7
     - 197.8
     - 248.3
     - 50.5
   * - FF
     - 188.7
     - 172.3
     - 215.4
     - 43.1
   * - Target
     -
     -
     - 350
     - 80

The mean is the budgets' reference and counts flops only, midway between early and late arrival with the 5%
derates. The sink columns are late arrivals over flops and SRAM clock pins together, as the clock-tree report
counts them per macro group (CB, CE, ES, TM, RU and the flops).

S14 meets both tree targets at every corner. The SRAM clock pins arrive earliest (246.7 ps at SS at ``u_ru_ram``),
and the flops spread from 259.1 to 318.5 ps at SS. Run S3's routed tree, with the trunk wires that the flow has
since replaced, read 98.5 ps of skew and 359.0 ps of insertion at SS. S14's insertion is the figure for the engine's tree to
match.

The scan shift mode runs the same tree at 10 ns. On S14 the header of its SDC view gives the same mean arrivals
and reference pins as the func view, to the 0.1 ps.

What the engine must do
-----------------------

The tone port is a valid/ready stream of two tones per beat, one symbol of 4,096 tones in 2,048 beats, with the
frame delivered as L-LTF, legacy fields, EHT-LTF and data symbols (Washboard-EVM slice interface, sections Ports
and Tone stream). The engine holds a beat, ``tone_valid`` and the markers steady until the beat is accepted, that is,
until a cycle with both ``tone_valid`` and ``tone_ready`` high.

Markers. ``tone_sym_start`` must be high exactly on beat 0 of every symbol, and ``tone_frame_start`` only with it,
on the first beat of a frame. ``tone_frame_end`` may be high only on beat 2,047 of the frame's last data symbol.
``tone_port`` names the RF port and is sampled with ``tone_frame_start``. Any other pattern sets ``ERR.marker`` and
either aborts the frame or drops the beat (Washboard-EVM slice interface, section Markers and errors).

Backpressure. The slice is built with one tone lane, so it takes at most one beat every second cycle, and a symbol
takes 4,096 cycles on average over back-to-back frames. ``tone_ready`` is therefore low in the cycle after every
accepted beat, and also in the other cases that the interface specification lists (Washboard-EVM slice interface,
section When tone_ready is low). The engine must buffer or slow its output to that rate. Nothing is lost while
``tone_ready`` is low, as long as the engine holds its beat.

Hold state for a tone-map reload. Frames of different links need different tone maps. With ``CTRL.hold_en`` set,
the slice enters the hold state as the last beat of each frame is accepted and keeps ``tone_ready`` low. Once the
lanes have finished the frame, software loads the next link's map through ``TM_ADDR`` and ``TM_DATA`` and then writes
``CTRL.release``, after which the next frame's first beat is accepted. The engine needs no signal of its own for
this: it offers the next frame's first beat and waits. A tone-map access while a frame is active fails with
``ERR.tm_refused`` and changes nothing (Washboard-EVM slice interface, sections Registers and Where requests meet).
An aborted frame does not enter the hold state.

Resets. ``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``apb_clk`` periods, whichever is longer (64
cycles, 60.2 ns, at the functional periods), and ``apb_rst_n`` for at least 4 ``apb_clk`` periods. When both are
asserted, the longer minimum applies. Both are asynchronous and synchronized inside. ``tone_ready`` is low during
the core reset and the clearing sweep that follows it, and section Resets of the Washboard-EVM slice interface
gives the edge at which it rises. A frame in progress is lost, so the engine resumes with a
frame start, since a beat outside a frame without one is dropped. An APB reset alone does not touch the tone
stream.

Other ports
-----------

Results (``res_*``) leave on the west edge of the southwest quarter, and the APB and scan ports are on its south
edge. APB is asynchronous to ``clk``, with 4.5 ns of its 10 ns period outside.

Every flop is a scan flop, stitched into 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on ``apb_clk``, so
no chain mixes clocks. The scan flops have only an inverting output, so every flop inverts the data that it shifts.
The chain list of the views gives each chain's clock, ports, length and flops in shift order, traced in the final
database, and the list's generator fails if that trace differs from the list that the stitch step wrote. On run S14
chains 0 to 14 hold 1,551 to 1,567 flops and chain 15 holds 88, 23,576 in all.

Hand-off views
--------------

``make views`` builds the hand-off from the final layout into ``build/RUN/views``. It needs sign-off's report of
the same run for the IR drop, so it runs after ``make signoff-command``. The folder's ``index.rst`` names every file
with its size and SHA-256, and the run and commit that made it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``evm_slice.gds.gz``, ``evm_slice.gds.sha256``
     - Final layout, compressed, and the SHA-256 of the uncompressed GDS
   * - ``evm_slice.lef``
     - Abstract with the L outline
   * - ``evm_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its own corner, from the SDC without its
       input drivers
   * - ``evm_slice_func.sdc``, ``evm_slice_shift.sdc``
     - Constraints of each mode, with the reference of the port budgets at the top
   * - ``evm_slice.v.gz``, ``evm_slice.spef.gz``
     - Scan-inserted netlist and extracted parasitics of the final layout
   * - ``evm_slice_scan_chains.txt``
     - Scan chains in shift order, with each flop's inversion
   * - ``evm_slice_tone_pins.rst``
     - The tone-input pin table above
   * - ``evm_slice_clock_tree_func.rpt``, ``_shift.rpt``
     - Skew and insertion delay per macro group at every corner
   * - ``evm_slice_cell_mix.rpt``, ``evm_slice_ir.rpt``
     - Hold-buffer and SLVT shares, and the static IR drop per rail with the power that it assumed

The GDS goes into the build's views compressed while it stays under 100 MB (``GDS_LIMIT_MB``), and otherwise only
its SHA-256 does; ``make gds`` rebuilds it, and since 15204c5 the GDS carries no write time, so the same final DEF
always gives the same file. The LEF, Liberty and SDC views are also committed under ``views/``. ``make copy-views``
copies them there from the build, and sign-off fails when a committed copy differs from the build of the run that
it judges. ``make copy-handoff`` copies those and the chain list, tone pin table, clock-tree reports, cell mix, IR report,
the GDS's SHA-256 and the index, and builds nothing. The repository keeps GDS, netlists and SPEF out, so views/ holds
the set of run S14, the run of record, without the compressed GDS, netlist and SPEF: the index gives the SHA-256 of each, and
``make gds`` and ``make views`` rebuild them from the final layout.
