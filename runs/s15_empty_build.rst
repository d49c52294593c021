S15: a build of fa86b88 from an empty build folder, and six syntheses that differ
================================================================================

S15 was ``make final`` of commit fa86b88 in a clean clone with an empty build folder, started at 20:08 UTC on
2026-12-27 beside run S14's sign-off. It was meant to show how far a rebuild from nothing reproduces the run of
record. It was stopped in the tree stage at 21:22 UTC, because its synthesis had already differed from S9's, the
one that S14's layout comes from.

Synthesis
---------

S15's netlist (build/evm_slice/synth.v) was not S9's, although its stamp equalled the one under which S14 takes
over S9's netlist. Four
more runs of flow/synth.tcl on the same checkout, two with ``YOSYS_MAX_THREADS=1`` and two with that and with
address randomization off (``setarch -R``), gave four more netlists; the six files have six different checksums.
Each holds the same cells with the same connections: only the names of 65 of the 177 buffers that insbuf adds
for port-to-port and constant connections move between them. For example, instance ``_123122_`` drives
``g_pair.u_tone_lane.shift_q_q[0]`` in S9's netlist and ``u_frame_control.symbol_desc[38]`` in S15's. insbuf adds its
buffers in an order that changes from run to run, and write_verilog numbers them in that order.

With the buffers named after the nets that they drive (``autoname`` on insbuf's cells) and the design sorted
(``sort``) before write_verilog, two runs in a scratch clone wrote equal files. That change is not in fa86b88 or in
release 1.0: it changes every stage's input, so S14's layout could no longer be taken over by its stamps.

Placement
---------

The different names were enough to move placement. S15's placed database against S9's, from placed.rpt at SS:

.. list-table::
   :header-rows: 1

   * - Figure after placement
     - S9
     - S15
   * - Worst setup slack
     - -38.2 ps
     - -46.2 ps
   * - Total negative setup slack
     - -194.5 ps
     - -1,835.7 ps
   * - Setup repair in the tree stage, start
     - -288.8 ps, 1,279 endpoints
     - -370.8 ps, 1,901 endpoints

Stage times: synthesis 99 s, floorplan 39 s, scan 10 s, global placement 80 s, placement 1,997 s; the tree stage
had run about 36 minutes when it was stopped (S9's took 17).

So a ``make signoff`` from an empty build folder makes a layout of its own, whose figures can differ from S14's by
more than the record's 2%, and whose router may leave violations on a net other than the one that the scripted
wire edit is drawn for. Release 1.0 is therefore reproduced from S14's stage databases, and a rebuild from nothing
waits for the synthesis change above.
