Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` unless the
record says otherwise; area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - T1
     - 2828d77
     - synthesis, LANES = 2
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 163,309
     - 21,783
     - t1_trial_synthesis.rst
   * - P1
     - after 2828d77 (working tree)
     - detailed placement, LANES = 1
     - -883.5
     - -2,620
     - -22.4 (ideal clocks)
     - not routed
     - not routed
     - 132,025
     - 19,612
     - p1_placement.rst
   * - P3
     - 9f06ed1
     - detailed placement
     - -147.9
     - -106
     - -22.5 (ideal clocks)
     - not routed
     - not routed
     - 130,901
     - 19,949
     - p3_placement.rst
   * - P3 (tree)
     - 9f06ed1
     - clock tree, hold repaired
     - -205.7
     - -72.7
     - -66.9
     - not routed
     - not routed
     - 147,336
     - 21,822
     - c3_clock_tree.rst
   * - P3 (route)
     - 9f06ed1
     - global route; repair stopped
     - -359.5 (global-route parasitics)
     - -59.4
     - not measured
     - 0
     - not routed
     - 144,404
     - not measured
     - c3_clock_tree.rst
   * - R1
     - P1's netlist
     - global route; detailed route stopped on memory
     - -1,236.8 (global-route parasitics)
     - -3,712
     - -16.5
     - 0
     - 38,596 after iteration 0
     - 148,929
     - 21,508
     - r1_first_route.rst
