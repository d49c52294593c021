R1: first pass of the back end on the netlist of run P1
=======================================================

R1 took the placed database of run P1 (the RTL before pipelining, -883.5 ps placed) through the clock tree, global
route and detailed route, to prove the back-end stages on the real design while the RTL was being pipelined. Setup
repair was off after the tree (``SETUP_REPAIR=0``), since that netlist was 0.9 ns short; design rules and hold were
repaired as in the final flow. The stages ran with ``make BUILD_DIR=build/r1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree (``flow/cts.tcl``, 485 s in its last run)
     - -1,094.6 ps setup at SS, +7.4 ps hold at FF after repair, 147,227 cells, 21,342 um2, SLVT 3.4%
   * - Clock slew (``scripts/clock_slew.tcl``, tree stage, both modes)
     - FAIL: 891 clock pin edges over the SDC's 90 ps, the leaf buffers' inputs at up to 97.3 ps at SS
   * - Global route and repair (``flow/global_route.tcl``, 1,130 s, 4.1 GB)
     - no overflow; -1,236.8 ps setup at SS and -16.5 ps hold at FF on global-route parasitics, 148,929 cells
   * - Detailed route, 8 threads, fill in the rows
     - stopped by a memory watchdog at 36.7 GB in iteration 0
   * - Detailed route, 8 threads, fill in the rows
     - iteration 0 took 28 minutes and left 38,596 violations, peak 45.4 GB; stopped in iteration 1 at 47.1 GB,
       with 1.6 GB of the machine's 47 GB left
   * - Detailed route, 8 threads, fill taken out
     - 25.2 GB at 10% of iteration 0 (against 26.1 GB with fill)

The detailed router's own lines of the second attempt:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38596.
   [INFO DRT-0267] cpu time = 03:34:58, elapsed time = 00:28:20, memory = 42578.64 (MB), peak = 45434.06 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 38596 violations.
       elapsed time = 00:06:01, memory = 44468.32 (MB).

Diagnosis. The database holds 335,059 components, 149,000 cells and the rest fill, taps and decaps, and the router's
memory grows with the violations that it carries from one iteration to the next. Taking the fill out before detailed
routing saved only about 1 GB, so the fill is not the cause. At 47 GB the machine cannot hold a detailed route of
this netlist with the 38,596 violations of its first iteration. Their types were not read, because the router writes
its violation report only when it ends.

Not reached: the final database, GDS, hand-off views, the scan shift simulation on the final netlist and a whole
sign-off run. No figure of a routed layout exists yet. The next attempt routes the pipelined netlist (run P3 or
later), whose placement needs far fewer repair buffers, and watches the first iteration's violation count and
memory before going on.

Routed pass
-----------

A fifth attempt, with ``DR_ITERATIONS=1`` (passes 0 and 1 only) and the fill placed after routing, finished in
4,549 s at a peak of 46.5 GB and left 4,452 violations. The final stage, GDS (18 s) and the views (Liberty for the
slow, typical and fast corners, one session each, about 95 s and 2.1 GB apiece; LEF; netlist; SPEF; SDC by mode)
were then written. ``signoff run signoff/evm_slice.toml -D run=r1 --only timing,layout`` (1,859 s, 13.9 GB) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R1
   * - placement, macros, grid, antenna, corners, parasitics
     - each passed its items, and failed only on its pending row
   * - sdc, constrained, exceptions
     - pass
   * - routing
     - open: 3,390 markers on a fresh check, 235 shorts, 0 opens
   * - slack
     - open: setup -1.164 ns slow, -0.746 ns typical, -0.522 ns fast; hold -23.1 ps fast (74 endpoints)
   * - clocks
     - open: port skew 167 ps at ``u_ru_ram[0].rdata[31]``, clock-pin slew at typical 179 ps against 60
   * - electrical
     - open: 142 pins over the slew limit at slow
   * - power, ir
     - open: the workload fails on R1's netlist, because R1 was synthesized before the RTL changes of this
       session and the bench now checks the new behaviour; the layout is not the cause

The project's scripts on the final database with its SPEF: skew 263.7 ps and insertion 614.6 ps at SS
(``clock_tree_report`` fails), 1,354 clock pin edges over 90 ps (``clock_slew`` fails), hold buffers 4.32% of the
area and SLVT 3.38% of the cells (``cell_mix`` passes). ``scripts/check_floorplan.tcl`` stops on a routed database
(``dbWire getShapes`` does not exist in this OpenROAD), so the floorplan check has not run on the final database.
This pass was not fully routed, so none of its figures stand as sign-off figures.
