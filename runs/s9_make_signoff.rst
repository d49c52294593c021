S9: the flow with the scan enable buffered before placement's repair
=====================================================================

S9 ran in a clean clone, with its build folder under the cache (``build`` a link there). The machine had been
replaced again and the cache was empty. Run S8 (``make signoff NUM_THREADS=8`` of 0e48ee3) had made the databases
through global placement; S9 took them over by their content stamps, since af3a8f4 changes no input of those
stages. S9 then ran ``make grt NUM_THREADS=8`` on af3a8f4 (placement buffers the scan enable before its repair,
probe P4 in the run table), whose tree stage stopped on a name clash, and on e655f0b (unique names for the tree's
twin buffers and nets) from the tree on. b422420 changes a comment of the place stage only, after S9 had placed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result
   * - Synthesis (S8)
     - 105
     - 547
     - 133,441 cells, 18,487.50 um2, 23,576 flops (as S6 and S7)
   * - Floorplan, scan, global placement (S8)
     - 41, 12, 89
     - 1,364, 774, 2,555
     -
   * - Placement with repair (af3a8f4, 6 threads)
     - 1,944
     - 1,949
     - scan enable: 931 buffers; repair_design 1,383 resizes and 7,810 buffers in 2,211 nets (-686.6 ps after it);
       setup repair on the overlapping placement to -108.5 ps and on the legal one to -38.2 ps at SS (ideal clocks,
       TNS -0.19 ns, 59 endpoints at the end of the second pass), hold -21.9 ps at FF before the tree, 142,598
       cells, 22,208.2 um2. S7 took 6,243 s to -45.9 ps and 141,710 cells. The same stage at 1 thread took
       2,893 s beside S9's tree and gave the same placement
   * - Clock tree with repair (e655f0b, 8 threads)
     - 992
     - 3,149
     - 133 trunk nets on TRUNK_2S, 164 taps, 834 delay buffers in front of 227 taps, aim 316.2 ps, taps from
       306.0 to 321.9 ps; 5 leaf nets split, one builder net given a twin (76.1 ps, then 15.3 ps, with 88.3 ps at
       its driver's input); SRAM clock pins 34.8 to 39.4 ps ahead of the flops' mean. Repair: 69 buffers for
       design rules (the scan enable's tree was built at placement), setup to +0.03 ps on the repair's own
       estimate, 4,699 hold buffers (10 ps margin). Stage report: -1.6 ps at SS (TNS -3.0 ps), hold +9.6 ps,
       151,600 cells, 23,696.0 um2, SLVT 4.4% of cells. S7 read -37.4 ps, +7.7 ps and 151,998 cells there
   * - Global route with repair (e655f0b, 8 threads)
     - 2,355
     - 4,126
     - first route 1 min 3 s, 1,303,034 um, no overflow on any layer; the router gave up the double spacing of two
       clock nets (GRT-0273). Before repair -220.5 ps at SS (TNS -39.3 ns), hold +0.4 ps; after design-rule
       repair (171 buffers, then 385 more after setup), setup repair with its 30 ps margin (to +29.5 ps on its own
       estimate, 4 endpoints left) and hold repair (965 endpoints): -1.1 ps at SS (TNS -1.1 ps), hold +8.8 ps at
       FF, no pin over the slew or capacitance limits, 153,751 cells, 23,913.7 um2, SLVT 4.8% of cells. S7 read
       -2.3 ps, +7.0 ps and 154,153 cells there in 2,764 s

The project's clock checks on the global-route database
-------------------------------------------------------

``make clock-tree-report-func clock-slew-func CHECK_ODB=.../grt.odb CHECK_SPEF= CHECK_PARASITICS=global_routing``,
mode ``func``, wires estimated from the global routes. Both pass.

::

  corner group   sinks      min     mean      max   spread
  SS     CB          5    259.2    269.3    275.6     16.3
  SS     ES          4    258.1    260.1    263.2      5.2
  SS     flops   23488    273.4    306.5    325.8     52.3
  SS     all     23507    258.1             325.8     67.7   skew limit 80, insertion limit 350
  TT     all     23507    208.0             258.9     50.9   skew limit 80, insertion limit 350
  FF     all     23507    181.8             226.6     44.8   skew limit 80, insertion limit 350
  PASS: skew and insertion within limits at every corner

  corner   pins   worst ps  at
  SS      32097       75.3  u_reg_core.access_wdata_q[30]$_DFFE_PP_/CLK
  TT      32097       72.8  u_reg_core.access_wdata_q[30]$_DFFE_PP_/CLK
  FF      32097       72.8  u_reg_core.access_wdata_q[30]$_DFFE_PP_/CLK
  PASS: every clock-tree pin within its limit at every corner

The worst clock pin sits on leaf net ``clknet_3_1__leaf_tap_22`` (a BUFx16f with 12 loads spread over 28 by 30 um
in the southwest quarter), and reads nearly the same at TT and FF, so the leaf's wire sets it. Sign-off's clocks
check holds clock pins to 60 ps at TT on the extracted layout, which this estimate exceeds: it is a risk for that
check until the routed layout is measured.

Detailed route
--------------

``make signoff NUM_THREADS=12`` in the same clone from the global-route database: the router's one segment (passes 0
to 15, stopping once no violation is left) took 8,352 s and peaked at 39,857 MB (``/usr/bin/time``), 7.2 GB under
the machine's 47 GB with nothing else running. It ended after pass 6 with no violation. Fill, the antenna check and
the router's own final count (``flow/route_finish.tcl``, 104 s) read 0 DRC records and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 40,710
     - 4,747
     - 2,774
     - 94
     - 10
     - 10
     - 0
   * - Minutes
     - 33.7
     - 48.0
     - 30.2
     - 14.2
     - 2.3
     - 0.2
     - 2.5
   * - Peak so far (MB)
     - 37,417
     - 39,857
     - 39,857
     - 39,857
     - 39,857
     - 39,857
     - 39,857

S5, on the same RTL with the 48 nm trunk wires, left 43,967, 5,743 and 3,954 after its first three passes and 311
after its sixteenth. Pass 0's violations by type and layer (the router's table):

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    230      0     95      0    242      0    247      0
   EOL                  0      0   1762      0    267      0    118      0     30      0     48      0      3
   Metal Spacing      273      0    773      0   1987      0    229      0    148      0    606      0    179
   Recheck             12      0   6958      0   4818      0   1832      0   1253      0    924      0    198
   Short                0      1   1820     51    366     10    208     36     99     78    790     19    178
   eolKeepOut           0      0  11862      0    904      0    663      0    174      0    207      0     12

M2 holds 23,175 of them (eolKeepOut 11,862, Recheck 6,958), as in R2; M6 and M7, which now carry every clock net,
hold 2,575 and 570. With 12 threads pass 0 took 33.7 minutes, where R2's G7a took 34 with 8: the extra threads
bought little time on this pass and cost about 4 GB (S7 held 19.6 GB a tenth into pass 0 with 8 threads, S9 23.2 GB
with 12).

Metal-free ECO, final database and GDS
--------------------------------------

The ECO (``flow/eco_vt.tcl``, 278 s, 4,008 MB) extracted the routed layout in a session of its own and swapped 213
cells from LVT to SLVT on paths under +5 ps of setup slack at SS in its first round; its second round found nothing
more to swap. ``flow/eco_vt_apply.tcl`` (6 s) applied the swaps to the routed database. The final stage (178 s,
4,003 MB) extracted the layout again and reports, on OpenROAD's extraction: setup -1.6 ps at SS (TNS -4.3 ps), hold
+2.8 ps at FF (+20.5 ps at SS), 153,751 cells, 23,913.7 um2, SLVT 4.9% of cells. The GDS took 16 s.

The tone pin table that ``scripts/handoff_tone_pins.tcl`` writes from S9's final database equals the one in the
integration notes (written from run S3's final database) pin for pin.

.. image:: layout_s9_final.png

Final database of S9 (``make picture PICTURE_ODB=.../final.odb``): macros dark, standard cells coloured by unit,
fill grey, the notch empty at the top right.

The project's clock checks on the extracted final layout
--------------------------------------------------------

``make clock-tree-report-func clock-slew-func`` on ``final.odb`` with ``final.spef`` (mode ``func``). Both pass.

::

  corner group   sinks      min     mean      max   spread
  SS     CB          5    246.7    262.0    272.5     25.8
  SS     CE          4    255.9    261.4    266.5     10.6
  SS     ES          4    249.3    250.7    251.5      2.2
  SS     TM          4    246.2    258.7    267.0     20.9
  SS     RU          2    245.5    250.6    255.8     10.3
  SS     flops   23488    258.3    294.9    318.4     60.1
  SS     all     23507    245.5             318.4     72.9   skew limit 80, insertion limit 350
  TT     all     23507    196.9             248.3     51.4   skew limit 80, insertion limit 350
  FF     all     23507    171.3             217.6     46.3   skew limit 80, insertion limit 350
  PASS: skew and insertion within limits at every corner

  SS      32097       74.6  u_reg_core.access_wdata_q[30]$_DFFE_PP_/CLK
  TT      32097       72.5  u_reg_core.access_wdata_q[30]$_DFFE_PP_/CLK
  FF      32097       73.8  g_pair.u_tone_lane.g_row_gate[3].u_side_gate.u_icg/CLK
  PASS: every clock-tree pin within its limit at every corner

The fakeram Liberty states no internal clock latency, so the macros count 0.0 ps of it. S5's extracted final layout
read 88.4 ps of skew and 344.0 ps of insertion at SS, and 170 clock pin edges over 90 ps.

Sign-off on the final database, in groups
-----------------------------------------

S9's ``make signoff`` reached the timing views (LEF 14 s, Liberty at SS, TT and FF 79, 98 and 89 s, each in a
session of its own corner, the func SDC 204 s) and was stopped in the shift SDC, because its sign-off could not end
before this record was due. Sign-off then ran on the same final database in three groups at once, each with its own
``--out`` (``signoff run signoff/evm_slice.toml -D run=evm_slice --only ...``, signoff 1.6d). A run with ``--only``
gives no verdict of sign-off (SIGNOFF PARTIAL or FAIL on the groups alone).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S9
   * - routing (607 s)
     - every item passes (6 of 7; the seventh is the pending row, which had nothing left under it and is removed)
   * - lvs (157 s)
     - every item passes (7 of 8, as routing); the fakeram macros are black boxes taken as their LEF pins, and the
       kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins
   * - antenna
     - not applicable: the kit has no antenna rules
   * - slack (449 s)
     - open: setup -1.6 ps at SS in mode func, ``u_chan_est.u_write_queue.count_q[0]`` to ``store_q[261]`` (4 of
       49,586 endpoints, 4.3 ps in all); the other 35 items pass, hold among them at every corner in both modes
   * - electrical (448 s)
     - open: 18 pins over the 320 ps slew limit at SS in both modes, worst 377.3 ps at ``_201269_/A1`` and
       ``_196281_/A2`` (S5: 71 pins, 379.2 ps)
   * - clocks
     - fail (860 s): clock pin slew at TT 72.5 ps against 60 ps at ``u_reg_core.access_wdata_q[30]/CLK``, 12 of
       23,576 pins over, in both modes; the other 14 items pass, among them every port register within 12.8 ps of the mean arrival (limit
       47.05 ps).
       The worst pin hangs on leaf net ``clknet_3_1__leaf_tap_22``, which the project's check on global-route wires
       had already shown at 72.8 ps at TT (above)
   * - drc
     - every item passes (3 of 4, 1,159 s; the fourth is the pending row, which had nothing left under it and is
       removed); S5 failed the deck

The project's clock-tree report and clock slew check in mode shift pass on the same layout with the same figures as
in mode func. Not run on S9: the other sign-off checks (function, equivalence, rtl, power, ir, goals and the rest),
the scan shift simulation and the hand-off views. The cell mix (``make cell-mix`` on the final database) passes: hold
buffers 6,094 cells, 444.3 um2, 1.86% of the cell area; SLVT 7,552 cells, 4.91%.
