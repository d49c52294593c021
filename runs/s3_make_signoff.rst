S3: the first whole make signoff of the current RTL
===================================================

S3 is ``make signoff NUM_THREADS=8`` in a clean clone of commit b185a0a, with its build folder under the cache
(``build`` a link there). The clone was fast-forwarded to afa6beb while its router ran, before any step that
commit changes (afa6beb only adds ``--record`` to the sign-off command and leaves the views' index blind to
runs/signoff.csv). Synthesis, floorplan, scan, placement and the clock tree were taken from run S2's databases,
whose input stamps (the content of every input file and setting) are unchanged at both commits; the stages from
global route on ran in S3. No swap file was on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result
   * - Synthesis (S2)
     - 109
     - 556
     - 133,236 cells, 18,493.59 um2, 23,672 flops
   * - Floorplan, scan, global placement (S2)
     - 40, 10, 99
     - 2,636
     - H 222.48 um, W 444.96 um, 55.18% over the L
   * - Placement with repair (S2)
     - 4,846
     - 1,938
     - 0.0 ps at SS (ideal clocks), 141,429 cells
   * - Clock tree with repair (S2)
     - 935
     - 3,083
     - -53.2 ps at SS (TNS -0.17 ns), +9.8 ps hold at FF, 4,911 hold buffers, 151,526 cells
   * - Global route with repair of design rules, setup (10 ps margin) and hold
     - 1,173
     - 4,158
     - no overflow (M2 41.4%, M3 37.9%); 1,960 endpoints repaired from -177.5 ps; 0.0 ps and +9.9 ps hold on
       global-route parasitics, 152,555 cells
   * - Detailed route, 8 threads, passes 0 to 15
     - 8,385
     - 37,657
     - 4 violations left (below)
   * - Fill and checks, final database, GDS
     - 56, 188, 15
     - 4,089
     - 152,555 cells, 23,830.4 um2 (32.1% of the L), 181,733 fill cells; GDS 205 MB; -46.9 ps at SS and
       -6.8 ps hold at FF on OpenROAD's extraction
   * - Views (LEF, Liberty for three corners, SDC for two modes)
     - 15 to 239 each
     - 5,329
     - written

The router's passes (from ``route_passes.txt`` and its log; it skipped passes 12 to 14, which it judged would not
improve, and ran pass 15):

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
     - 7
     - 8
     - 9
     - 10
     - 11
     - 15
   * - Violations
     - 40,478
     - 4,680
     - 2,757
     - 81
     - 18
     - 17
     - 17
     - 6
     - 6
     - 4
     - 4
     - 4
     - 4
   * - Minutes
     - 33.3
     - 42.8
     - 25.1
     - 13.5
     - 4.6
     - 1.0
     - 0.5
     - 7.1
     - 0.1
     - 1.6
     - 0.1
     - 1.4
     - 0.2

Its peak was 37,657 MB in pass 1, 9.3 GB under the machine's 47 GB. The four violations left:

.. code-block:: text

   Short          M2  _035475_ and _040221_                         (14.755, 85.968) - (14.810, 85.986)
   Metal Spacing  M4  u_tm_ram[0].u_macro, u_tm_ram[1].macro_rdata[0]  (371.690, 42.576) - (371.714, 42.624)
   Metal Spacing  M4  u_tm_ram[2].u_macro, u_tm_ram[3].macro_rdata[0]  (405.106, 42.576) - (405.130, 42.624)
   Metal Spacing  M4  u_ru_ram[0].u_macro, u_ru_ram[1].macro_rdata[0]  (427.700, 42.576) - (427.724, 42.624)

The three spacing markers are one cause, at the three pairs of ``fakeram_256x64`` that the floorplan stacks
without a gap (the upper macro's bottom edge at y = 42.576 um is the lower one's top edge). The upper macro's
``rd_out[0]`` pin on M4 lies 48 nm above that edge, so its wire comes within spacing of the lower macro's
obstruction. A gap between stacked macros removes the cause; the floorplan has not been changed in this run.

Layout
------

.. image:: layout_s3_final.png

Final database of S3 (``make picture PICTURE_ODB=build/evm_slice/final.odb``): macros dark, standard cells
coloured by unit, fill grey, the notch empty at the top right.

Sign-off
--------

``signoff run signoff/evm_slice.toml -D run=evm_slice -j 8 --record`` took 71 minutes (mutants 4,266 s, gatesim
4,202 s, drc 4,121 s, rtl 3,725 s, routing 3,662 s, all side by side) and ended ``SIGNOFF FAIL``: 22 checks
passed; drc and record failed only because their open rows had nothing left under them (the deck found no
violation, and the record was written for the first time); routing, lvs, slack, clocks, electrical and rebuilt
were open. Those two rows were removed afterwards, and the others carry S3's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S3
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
       grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals
     - pass (power 165.4 mW on the workload at TT, of which macros 114.3 mW and clock 29.8 mW; IR VDD 2.64%,
       VSS 2.70%; mutants 26 of 30 and 18 of 20; rtl 74,488 compare points, 105 of them on 20,000 random
       cycles; goals 4,096 cycles per symbol, 98,995 um2)
   * - drc
     - pass under the deck (0 violations on 207 of the die's 1,035 windows; 131,159 markers in the 16 rules
       that stock blocks break too, not judged); failed on its pending row
   * - record
     - 14 figures written to runs/signoff.csv; failed on its pending row
   * - routing
     - open: the router's 4 markers (above)
   * - lvs
     - open: 1 short, ``_035475_`` to ``_040221_`` on M2
   * - slack
     - open: setup -46.9 ps at SS (493 of 49,778 endpoints, 11.77 ns in all), +115.1 ps at TT, +190.6 ps at FF;
       hold -7.3 ps at SS, -6.0 ps at TT, -5.0 ps at FF (24 endpoints, 33.1 ps in all), all at
       ``scan_in[14]`` into ``u_tone_input.word_low_q[44]/SI``, in both modes; shift setup +416.9 ps at SS
   * - clocks
     - open: clock pin slew at TT 77.0 ps against 60 at ``u_cb_ram[3].read_q/CLK`` (2 of 23,672 pins); port
       skew 21.8 ps at SS against 47.05 ps (0 of 421 port registers over); mean arrival of ``clk`` 292.1 ps
       at SS, 235.3 at TT, 206.7 at FF
   * - electrical
     - open: 237 pins over the 320 ps slew limit at SS (worst 506.0 ps at ``_161160_/A``), 83 at TT, 86 at FF;
       no capacitance miss
   * - rebuilt
     - open: views/ held no committed LEF, Liberty or SDC yet
   * - frozen, antenna, levels, faults
     - not applicable

Worst paths (sign-off's slack check, mode ``func``):

.. code-block:: text

   setup/func/SS: -0.046947 ns, u_chan_est.written_q$_SDFF_PP0_/QN to u_chan_est.u_write_queue.store_q[99]$_DFFE_PP_/D;
                  493 of 49778 endpoints miss, by 11.77 ns in all
   hold/func/FF:  -0.004953 ns, scan_in[14] to u_tone_input.word_low_q[44]$_DFFE_PP_/SI; 24 of 49772 endpoints miss,
                  by 0.03306 ns in all

The setup path runs through a BUFx24 of 192 ps (``wire5968``) and a BUFx6f driving 38 loads (``load_slew2410``,
97.9 ps of slew): it is the fanout of the write queue's enable, where the routed wires outgrew what the global
route's repair sized for. The slew misses have the same cause. Reloaded and re-estimated, S3's global-route
database already held 29 pins over the slew limit (512 ps at worst, on the same pins that lead sign-off's list):
setup repair there had removed and resized drivers after design rules were repaired. Weak drivers (SDFHx1,
INVx1, AO21x1) there drive 40 to 110 um nets through the channels between the ``fakeram_256x128`` macros.

The project's scripts, run by the same target afterwards:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on S3
   * - scan-shift
     - pass: 16 chains, 23,672 scan flops, in Verilator (zeros, ones, random) and Icarus
   * - xcheck
     - pass
   * - check-floorplan-final
     - pass: outline, notch, 19 macros, 257 pins, layers, 16 chains (1,559 to 1,574 flops, and 88 on ``apb_clk``)
   * - clock-tree-report-func, clock-tree-report-shift
     - fail: skew 98.5 ps and insertion 359.0 ps at SS, skew 83.6 ps at TT, against 80 and 350 ps (FF 76.7 and
       259.8 ps); flops alone spread over 81.8 ps at SS
   * - clock-slew-func, clock-slew-shift
     - fail: 54 pin edges over the SDC's 90 ps, at the inputs of trunk buffers (148.3 ps at SS at
       ``trunk_47_buffer/A``)
   * - cell-mix
     - pass: hold buffers 1.69% of cell area (5,540 cells), SLVT 4.19% of cells
   * - views
     - written under build/evm_slice/views; views/ of the repository holds the LEF, Liberty, SDC, index, tone pin
       table, clock-tree reports, cell mix and IR report of this run (the GDS, SPEF and netlist, 31 MB, 72 MB and
       2.5 MB compressed, are not committed)

What comes next
---------------

- Global route: design rules again after setup repair, aimed 20% under the slew limit (runs G8 and G9), since
  S3's routed slews ran up to 25% over the global route's estimate on the same pins. A 20 ps hold margin there
  found 20,527 endpoints to repair (run G9), so hold keeps its 10 ps, and the miss at ``scan_in[14]`` needs its own
  cause found.
- Floorplan: a gap between the stacked ``fakeram_256x64`` macros, for the three M4 markers. This reruns every stage,
  about five and a half hours here, so it goes with the next whole run.
- The routed ECO repairs S3's database but its router does not fit the machine (run E2: 45.6 GB at a fifth of
  pass 0, with 1,597,975 violations counted there, which also points at a fault in the ECO's database that has
  not been found), so the last misses have to be closed before routing.
