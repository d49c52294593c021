S10: the run of record, make signoff of 0416bb4 from run S9's routed database
==============================================================================

S10 is ``make signoff`` (12 threads, the pinned count) in a clean clone of commit 0416bb4, started at
2026-12-27T11:56:52Z, with its build folder under the cache (``build`` a link there). The stages through detailed
route are run S9's: their databases were copied into S10's build folder, and the stamps that 0416bb4 computes for
them were written beside them, each dated before its database, so that make took them over. Those stamps are equal
for e655f0b, the commit that made S9's databases, and for 0416bb4: the stage inputs differ only in a comment of
the place stage, which the stamps leave out since cb35441, and S9's stamps of the earlier formula equal e655f0b's
with ``NUM_THREADS=12``. Everything after detailed route ran in S10 itself. Its stages through route are in
``s9_make_signoff.rst``.

Stages run in S10
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result
   * - Metal-free ECO (flow/eco_vt.tcl) and its application (flow/eco_vt_apply.tcl)
     - 207, 5
     - 4,010, 545
     - the same 213 swaps to SLVT as S9's; hold +2.8 ps at FF and +20.5 ps at SS on OpenROAD's extraction
   * - Final database, DEF, netlist, SPEF
     - 263
     - 4,004
     - the DEF equals S9's byte for byte
   * - GDS
     - 32
     - 843
     - differs from S9's GDS from byte 18 on, in the header's write time (the DEF, above, is the same)
   * - Timing views: LEF, Liberty at SS, TT and FF, SDC of func and shift
     - 29, 134, 94, 84, 253, 408
     - 1,130, 2,261, 2,260, 2,258, 5,316, 5,313
     - each equal to the committed copy in views/ (run V10), byte for byte

Sign-off
--------

``signoff run signoff/evm_slice.toml -D run=evm_slice -j 12 --record`` (signoff 1.6d), started by the target after
the timing views, took 80 minutes, from 12:22 to 13:42 UTC (gatesim the last check, at 4,816 s). Beside it the project's own checks
ran one after another. Verdict line:

``SIGNOFF OPEN evm_slice (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
antenna, levels, faults, record``

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S10
   * - lock, rebuilt, size, structure, placement, grid, design, bench, crossings, equiv, coverage, macros, lvs,
       parasitics, corners, power, exceptions, constrained, sdc, ir, routing, drc, mutants, rtl, gatesim, goals
     - pass. rebuilt: the bump feeds, the LEF, the Liberty of three corners (0 entries differ) and both SDC views
       equal the committed copies. lvs 634 s, routing 3,490 s, drc 3,734 s (0 violations), rtl 4,004 s
   * - slack
     - open: setup -1.6 ps at SS in mode func, ``u_chan_est.u_write_queue.count_q[0]`` to ``store_q[261]`` (4 of
       49,586 endpoints, 4.3 ps in all); setup +146.5 ps at TT and +211.7 ps at FF, and +354.0 ps at SS in mode
       shift; hold +20.5 ps at SS, +9.6 ps at TT and +2.8 ps at FF (``u_frame_control.tm_merged_q[55]`` to
       ``u_tm_ram[1].u_macro/wd_in[55]``), the same in both modes
   * - clocks
     - open: clock pin slew 72.5 ps at TT against 60 at ``u_reg_core.access_wdata_q[30]/CLK``, 12 of 23,576 pins, in
       both modes; port registers within 12.8 ps of the mean arrival at worst (SS), against 47.05 ps
   * - electrical
     - open: 18 pins over the 320 ps slew limit at SS in both modes, 377.3 ps at ``_201269_/A1`` and
       ``_196281_/A2``; TT and FF within it; capacitance within 23.04 fF everywhere
   * - record
     - 14 figures written to runs/signoff.csv (--record), not compared
   * - frozen, antenna, levels, faults
     - not applicable

Figures from its report: power 164.9 mW on the workload at TT (macros 114.3 mW, clock 29.3 mW, leakage 3.0 mW);
static IR drop 2.80% (19.6 mV, at ``hold10956``) on VDD and 2.31% (16.2 mV, at ``u_ru_ram[0]``) on VSS; mean clock
arrival of ``clk`` 272.0 ps at SS, 216.8 ps at TT and 188.7 ps at FF; coverage 99.3% of lines and 97.8% of
branches; mutants 26 of 30 and 18 of 20 in control; 153,751 cells, 23,913.7 um2 of cell area, 1,015,929 um of wire
and 1,647,255 vias; the bench's runs took 54 s in all. The rtl check proved 24,242 of 24,345 registers' next
states and every output, clock, reset and macro input equal to the RTL; 103 compare points rest on 20,000 random
cycles, so it is not a full proof.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result on S10
   * - scan-shift, xcheck, check-floorplan-final
     - pass
   * - clock-tree-report-func, clock-tree-report-shift
     - pass: skew 72.9 ps at SS, 51.4 at TT, 46.3 at FF; insertion 318.4, 248.3 and 217.6 ps; SRAM groups 245.5
       to 272.5 ps and flops 258.3 to 318.4 ps at SS (the same in mode shift)
   * - clock-slew-func, clock-slew-shift
     - pass against the SDC's 90 ps: 74.6 ps at SS at worst (``u_reg_core.access_wdata_q[30]``), 73.8 ps at FF at
       a row gate of the tone lane
   * - cell-mix
     - pass: hold buffers 6,094 cells, 444.3 um2, 1.86% of the cell area; SLVT 7,552 cells, 4.91%
   * - views
     - pass: the index, GDS (32.5 MB compressed), netlist, SPEF, chain list (16 chains, 23,576 flops, 1,551 to 1,567
       on ``clk`` and 88 on ``apb_clk``), tone pin table (equal to S3's and S9's), clock-tree reports, cell mix and
       IR report; views/ holds them, all but the SPEF

``make signoff`` ended at 13:54 UTC, 1 hour 57 minutes after it started, and exited 0 (an OPEN verdict exits 0).
``build/evm_slice/signoff_verdicts.txt``: PASS for signoff-command, scan-shift, xcheck, check-floorplan-final,
clock-tree-report-func and -shift, clock-slew-func and -shift, cell-mix and views.


The layout picture
------------------

S10's final database is S9's (the DEF above), so its picture is S9's, ``layout_s9_final.png``.
