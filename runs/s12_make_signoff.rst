S12: the run of record, make signoff of 0add758 on S11's layout with the first wire edit
=======================================================================================

S12 is two steps on one build folder. First ``make timing-views`` of commit 0ac9a31 in a clean clone, started at
17:29 UTC on 2026-12-27, with run S11's databases through detailed route taken over by their content stamps: it
ran the stage after the router again (route_more, now with the scripted wire edit of flow/route_edit.py), the
metal-free ECO, the final database, the GDS and the timing views. Those views went into views/ (0add758). Then
``make signoff`` (12 threads, ``--record``) of 0add758 in another clean clone on the same build folder, started at
17:50 UTC: every stage was up to date by its stamps, the GDS was streamed again (its script is newer than the
database by date) and so were the timing views, equal to views/.

Verdict::

   SIGNOFF FAIL evm_slice (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels,
   faults, record

``make signoff`` exited 1 at 19:00 UTC (build/evm_slice/signoff_verdicts.txt: FAIL signoff-command; PASS for every
one of the project's scripts and the views).

The miss: the first wire edit
-----------------------------

S11's router left two M4 spacing violations between ``tone_data[30]``'s VIA45 pads and the notch keep-out
(``s11_make_signoff.rst``). The first edit (0ac9a31) moved that jog onto the M5 track at x 222.012 um. Its own
check passed, but it counted only other nets' wires, the supply straps and the block's obstructions, and sign-off's
routing check found three violations, all on the edited net::

   Metal Spacing/M4: inst:u_ce_ram[0].u_macro and tone_data[30] at 221.964 145.548 um
   Corner Spacing/M4: tone_data[30] at 221.979 135.204 um
   Lef58CutSpacingTable/V4: tone_data[30] at 222.036 145.548 um

The SRAM ``u_ce_ram[0]`` spans x 205.220 to 221.940 um with obstructions on M1 to M4, so the new VIA45 pad at
x 222.012 um stood 25 nm from it; the two VIA45s at x 222.012 and 222.060 um stood 48 nm apart; and the lower
VIA45's pad met the net's own VIA34 pad at x 221.949 um corner to corner. 14204ed redraws the edit (down the M5 track
at x 221.868 um over the SRAM, whose obstructions end at M4) and makes the check count cell and macro shapes and
cut layers; that check rejects the first edit. The redrawn edit's layout is run S13's, not judged in full yet.

Every other check
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S12
   * - slack
     - pass: setup +5.6 ps at SS, +146.5 ps at TT, +210.2 ps at FF in mode func, +346.8 ps at SS in mode shift; hold
       +23.6 ps at SS, +13.9 ps at TT, +3.9 ps at FF in both modes
   * - clocks
     - pass: clock pin slew 33.3 ps at TT at worst (``u_frame_control.u_handoff.store_q[293]``), 0 of 23,576 pins
       over 60 ps; port registers within 15.0 ps of the mean arrival at worst (SS), against 47.05 ps
   * - electrical
     - pass: slew 238.8 ps at worst (``u_gate_lane.u_icg_copy_16/SE``), capacitance 14.05 fF at SS
   * - power, ir
     - pass: 165.0 mW on the workload at TT (macros 114.3 mW, clock 29.3 mW, leakage 3.0 mW); IR drop 2.82% on VDD
       (19.7 mV at ``hold10976``) and 2.31% on VSS (16.2 mV at ``u_ru_ram[0]``)
   * - drc, lvs
     - pass: 0 violations of the deck (139,766 markers of the 15 rules that stock blocks break too, not judged);
       lvs traced the GDS's metal and vias to the cells' pins
   * - bench, coverage, mutants, gatesim, rtl, equiv
     - pass: the bench's 12 runs took 41 s in all; coverage 99.3% of lines, 97.8% of branches; mutants 26 of 30
       and 18 of 20 in control; gate-level simulation 24 of 24; rtl 7 of 7, not a full proof (103 of 74,200
       compare points rest on 20,000 random cycles)
   * - lock, rebuilt, size, placement, grid, structure, design, crossings, macros, parasitics, corners, sdc,
       constrained, exceptions, goals
     - pass; rebuilt 7 of 7 (the bump feeds, the LEF, the Liberty of three corners and both SDC views equal views/)
   * - record
     - 14 figures written to runs/signoff.csv, not compared

The project's scripts passed: scan shift (16 chains, 23,576 flops), four-state run, floorplan check, clock tree per
macro group (skew 71.8 ps, insertion 318.5 ps at SS), clock slew against the SDC's 90 ps (72.9 ps at SS at worst, at
the tone lane's row gate ``g_row_gate[3].u_side_gate.u_icg/CLK``; 71.6 ps at TT), cell mix (hold buffers 1.87% of the
cell area, SLVT 5.43% of the cells), and the hand-off views. views/ holds S12's set, without the GDS, netlist and
SPEF.

Stage times
-----------

Global route 2,544 s and detailed route 6,986 s (38,911 MB at peak) are S11's. S12's own stages: route_more with the
edit 94 s (the edit 34 s), metal-free ECO 172 s (no swap), final database 178 s, timing views 13 + 67 + 66 + 65 +
212 + 216 s, then in the sign-off step the GDS 15 s, the timing views again, sign-off 53 minutes (from about 18:00 to 18:52,
gatesim the last check at 3,122 s) with the project's scripts beside it, and the hand-off views. make ci (4
threads) ran beside the sign-off from 17:50 to 18:12 and passed.

.. image:: layout_s12_final.png
