S7: make signoff of the flow with the clock nets on M6 and M7 (in progress)
===========================================================================

S7 is ``make signoff NUM_THREADS=8`` in a clean clone, with its build folder under the cache (``build`` a link there).
The machine had been replaced, so every stage ran anew from synthesis. It started on e9448e1 (legal 120 nm and 160
nm trunk wires), whose global route stopped at once with GRT-0228 (runs N1 to N6 of the run table); the clone was
then pulled to bbb4df2 (trunks at the default width, clock nets on M6 and M7), which ran the tree stage again, and
to d16bc3b (the first global route before the timing views are read), which ran the global-route stage again. The
figures below are of d16bc3b's stages; synthesis and placement are the same on all three commits. At the time of
this record the detailed router was in its first pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result
   * - Synthesis
     - 134
     - 543
     - 133,441 cells, 18,487.50 um2, 23,576 flops (the same as S6)
   * - Floorplan, scan, global placement
     - 53, 15, 109
     - 1,364, 774, 2,555
     -
   * - Placement with repair
     - 6,243
     - 1,947
     - -45.9 ps at SS (ideal clocks), TNS -0.21 ns, hold -22.1 ps at FF, 141,710 cells; S6 read 0.0 ps there with
       the same RTL and flow on the machine before
   * - Clock tree with repair (bbb4df2)
     - 1,221
     - 3,144
     - 131 trunk nets on TRUNK_2S (twice the spacing), aim 316.5 ps, taps from 302.2 to 322.3 ps; -37.4 ps after
       repair, hold +7.7 ps, 151,998 cells, 23,735.3 um2 (the same as on e9448e1, whose first run took 936 s)
   * - Global route with repair (d16bc3b)
     - 2,764
     - 4,152
     - first route 2 min 10 s, 1,296,581 um, no overflow; the router gave up the double spacing of five clock
       nets (GRT-0273). Before repair -212.0 ps at SS (TNS -33.5 ns), hold -3.8 ps; after design-rule, setup
       (30 ps margin) and hold repair (924 endpoints, 863 buffers): -2.3 ps at SS (TNS -3.7 ps), hold +7.0 ps at
       FF, no pin over the slew or capacitance limits, 154,153 cells, 23,948.3 um2, SLVT 4.9% of cells

The project's clock checks on the global-route database
-------------------------------------------------------

``make clock-tree-report-func clock-slew-func CHECK_ODB=.../grt.odb CHECK_SPEF= CHECK_PARASITICS=global_routing``,
mode ``func``, wires estimated from the global routes. Both pass.

::

  corner group   sinks      min     mean      max   spread
  SS     flops   23488    284.2    308.6    327.1     42.9
  SS     all     23507    253.6             327.1     73.5   skew limit 80, insertion limit 350
  TT     all     23507    206.9             259.5     52.5   skew limit 80, insertion limit 350
  FF     all     23507    181.4             227.2     45.8   skew limit 80, insertion limit 350
  PASS: skew and insertion within limits at every corner

  SS      32223       71.8  g_pair.u_tone_lane.g_row_gate[17].u_side_gate.u_icg/CLK
  PASS: every clock-tree pin within its limit at every corner

The SRAM groups arrive first at SS (253.6 ps at ES, 262.8 to 281.3 ps over CB, CE, TM and RU), and the flops from
284.2 to 327.1 ps. The fakeram Liberty states no internal clock latency, so the macros count 0.0 ps of it.

Not yet run
-----------

Detailed route, the ECO, the final database, GDS, sign-off and the views had not run when this record was written;
the next record of S7 gives them.
