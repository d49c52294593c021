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
