S14: the run of record, make signoff of fa86b88: SIGNOFF PASS
=============================================================

S14 is ``make signoff`` of commit fa86b88 in a clean clone, at the pinned 12 threads, with ``--record``, started at
20:05 UTC on 2026-12-27. Its build folder was a copy of run S13's, so every stage through the final database was
taken over by its content stamp: synthesis to the tree from run S9, global and detailed route from run S11, and the
redrawn wire edit, metal-free ECO and final database from S13 (commit 14204ed, whose stage inputs equal fa86b88's).
The stamps of all eleven stages were compared before the run and were equal. The GDS and the timing views were built
again, because their rules go by date, then sign-off ran with the project's scripts beside it, and then the
hand-off views.

Verdict::

   SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` exited 0 after 4,325 s, at 21:17 UTC. build/evm_slice/signoff_verdicts.txt::

   PASS signoff-command
   PASS scan-shift
   PASS xcheck
   PASS check-floorplan-final
   PASS clock-tree-report-func
   PASS clock-tree-report-shift
   PASS clock-slew-func
   PASS clock-slew-shift
   PASS cell-mix
   PASS views

What changed since S12
----------------------

The layout differs from S12's only in the wires of ``tone_data[30]``. S12 failed routing on three violations that
the first wire edit made. The redrawn edit (14204ed) sends the net down the M5 track at x 221.868 um over the SRAM
``u_ce_ram[0]``, whose obstructions end at M4 (build/evm_slice/route_edits.rpt)::

   edited tone_data[30]: 9 new shapes checked against 1530 shapes of other nets, straps and obstructions within 500 nm; closest 24 nm on M4 to tone_data[24]
   router_violations 2
   violations_on_edited_nets 2
   violations_left 0

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S12
     - S14
   * - Routing violations
     - 3
     - 0
   * - Wire length
     - 1,015,356.8 um
     - 1,015,356.3 um
   * - Vias
     - 1,649,021
     - 1,649,015
   * - Bench, wall time of its 12 runs
     - 40.7 s
     - 40.3 s

The other 73 of sign-off's 91 figures are equal, and the other 14 differ in the fifth significant digit or
below (power, energy, wire capacitance, wire length per layer). The 14 recorded figures in runs/signoff.csv came out as S12 wrote
them, so the file did not change. The hand-off reports, the LEF, the Liberty views (S13's) and both SDC views equal
the committed ones in views/; the GDS's SHA-256 and the index are new.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S14
   * - slack
     - pass: setup +5.6 ps at SS, +146.5 ps at TT, +210.2 ps at FF in mode func, +346.8 ps at SS in mode shift; hold
       +23.6 ps at SS, +13.9 ps at TT, +3.9 ps at FF in both modes
   * - clocks
     - pass: clock pin slew 33.3 ps at TT at worst; port registers within 15.0 ps of the mean arrival at worst (SS),
       against 47.05 ps
   * - electrical
     - pass: no pin over the slew, capacitance or fanout limits
   * - routing, drc, lvs
     - pass: 0 routing violations; 0 violations of the deck on the 207 of the die's 1,035 windows that it ran on
       (sign-off samples windows; 139,766 markers of the 15 rules that stock blocks break too are not judged); lvs
       traced the GDS's metal and vias to the cells' pins (the kit has no LVS deck, so no device was extracted)
   * - power, ir
     - pass: 165.0 mW on the workload at TT (macros 114.3 mW, clock 29.3 mW, leakage 3.0 mW); IR drop 2.82% on VDD
       (19.7 mV) and 2.31% on VSS (16.2 mV)
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - pass: bench 16 of 16, its 12 runs 40.3 s in all; coverage 99.3% of lines, 97.8% of branches; mutants 26 of 30
       and 18 of 20 in control; gate-level simulation 24 of 24; rtl 7 of 7, not a full proof (103 of 74,200 compare
       points rest on 20,000 random cycles, scan_en at 0 only, scan outputs not compared)
   * - lock, rebuilt, size, placement, grid, structure, design, crossings, macros, parasitics, corners, sdc,
       constrained, exceptions, goals
     - pass; rebuilt 7 of 7 (the bump feeds, the LEF, the Liberty of three corners and both SDC views equal views/)
   * - frozen, antenna, levels, faults
     - not applicable: nothing is frozen, the kit has no antenna rules, the block holds no hardened partition, and
       no fault is listed
   * - record
     - 14 figures written to runs/signoff.csv, not compared

The project's scripts passed: scan shift through the 16 chains (23,576 flops, in Verilator with zeros, ones and
random data and in Icarus), the four-state run, the floorplan check, the clock tree per macro group (skew 71.8 ps,
insertion 318.5 ps at SS), clock slew against the SDC's 90 ps (72.9 ps at SS at worst, at the tone lane's row gate
``g_row_gate[3].u_side_gate.u_icg/CLK``; 71.6 ps at TT), and the cell mix (hold buffers 1.87% of the cell area,
SLVT 5.43% of the cells).

Stage times
-----------

The GDS took 15 s and the timing views 13 + 62 + 64 + 62 + 202 + 195 s. Sign-off ran from about 20:15 to 21:09 UTC
(gatesim the last check, at 3,244 s), and the hand-off views took 8 minutes. The stages taken over came from S9
(placement 1,944 s, tree 992 s), S11 (global route 2,544 s, detailed route 6,986 s at 38,911 MB peak, 15 passes:
40,987 violations after pass 0, 2 after pass 15) and S13 (the stage after the router with the edit 87 s, metal-free
ECO 168 s, final database 165 s).

.. image:: layout_s14_final.png
