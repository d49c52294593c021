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
   * - S1 (placed)
     - 0e75c6a
     - detailed placement
     - -20.2
     - -0.55
     - -22.4 (ideal clocks)
     - not routed
     - not routed
     - 132,542
     - 20,273
     - s1_make_signoff.rst
   * - S1 (final)
     - 0e75c6a
     - make signoff: two router passes, final, GDS, views, sign-off
     - -406.8 (extracted)
     - -136.9
     - -50.5
     - 0
     - 4,408 after pass 1
     - 156,185
     - 22,697
     - s1_make_signoff.rst
   * - P5
     - 68e0094
     - stopped in global placement (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not reached
     - not reached
     - p6_placement.rst
   * - P6
     - b73b049 (frozen RTL)
     - detailed placement, second setup repair
     - -0.9 (-77.3 with one repair)
     - -0.002
     - -22.4 (ideal clocks)
     - not routed
     - not routed
     - 134,773
     - 20,849
     - p6_placement.rst
   * - C6
     - 7a8a420 on P6
     - clock tree with trunks, repaired
     - -104.8
     - -0.52
     - -6.3
     - not routed
     - not routed
     - 154,692
     - 23,451
     - c6_clock_tree.rst
   * - C7
     - 644c7f0 on the frozen RTL's placement
     - clock tree with copied gates, repaired
     - -1.0
     - -0.003
     - +9.8
     - not routed
     - not routed
     - not measured
     - not measured
     - c7_clock_tree.rst
   * - G7
     - 6abcba9 on C6's tree
     - global route, design rules and hold repaired
     - -284.5 (global-route parasitics)
     - -52.6
     - +3.1
     - 0
     - not routed
     - 157,851
     - 23,711
     - r2_router_memory.rst
   * - G7a
     - 604ddc6's layers on C6's tree
     - global route, design rules and hold repaired
     - -268.6 (global-route parasitics)
     - -31.9
     - +8.8
     - 0
     - not routed
     - 157,214
     - 23,655
     - r2_router_memory.rst
   * - R2
     - 6abcba9 on G7 (rails joined every 0.54 um)
     - detailed route, passes 0 and 1 (34.7 GB peak, 4 threads)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 43,876 after pass 0, 5,126 after pass 1
     - 157,851
     - 23,711
     - r2_router_memory.rst
   * - P7
     - cf49ccf (the current RTL)
     - detailed placement, in a make signoff from a clean clone
     - 0.0
     - 0.0
     - -22.5 (ideal clocks)
     - not routed
     - not routed
     - 141,429
     - 21,852
     - this table (run S2's placement)
   * - S2 (tree)
     - cf49ccf (the current RTL)
     - clock tree with copied gates, repaired, in the same make signoff
     - -53.2
     - -0.17
     - +9.8
     - not routed
     - not routed
     - 151,526
     - 23,721
     - this table (run S2's tree)
   * - S2 (route)
     - the same run, global route with G7a's layers, repaired
     - global route; then routing with 8 threads, stopped unfinished in its first pass
     - -177.5 (global-route parasitics)
     - -51.5
     - +9.9
     - 0
     - not finished
     - 152,357
     - 23,803
     - this table (its router was stopped in pass 0)
   * - S2r
     - the same database (S2's grt.odb)
     - setup repair on global-route parasitics (runs/s2r_grt_setup.tcl, 4 threads), then hold repair
       and incremental global route: 1,558 failing endpoints, 215 s of setup repair, 247 s in all
     - -3.9 (global-route parasitics; +0.02 before the incremental route)
     - -0.01
     - +10.0
     - none reported by the incremental route
     - not routed
     - 152,494
     - 23,820
     - this table; the flow repairs setup at global route from here on
   * - S3
     - b185a0a, signed off at afa6beb (the current RTL)
     - make signoff from a clean clone, reusing S2's stages through the tree (content stamps unchanged);
       global route with setup repair at 10 ps margin (1,960 endpoints), 1,173 s; detailed route passes 0 to 15 (12 to 14 skipped),
       8,385 s, 37.7 GB; sign-off SIGNOFF FAIL (22 checks pass; drc and record failed only on rows with
       nothing under them; open: routing, lvs, slack, clocks, electrical, rebuilt)
     - 0.0 at global route; -46.9 at SS on the routed layout (sign-off)
     - -11.77 (sign-off, SS)
     - -7.3 at SS, -5.0 at FF (sign-off)
     - 0
     - 4 router markers; the deck passes
     - 152,555
     - 23,830
     - runs/s3_make_signoff.rst
   * - E1
     - S3's routed database, flow/eco.tcl of b185a0a
     - routed ECO (6 threads): extraction, repair_design (48 nets), setup repair (7 endpoints to +0.8 ps), hold
       repair (634 endpoints, 730 buffers), 786 cells new or moved, 746 nets to route again; its router held
       37.1 GB a tenth into pass 0, beside S3's sign-off, when a guard on free memory (under 2.5 GB) stopped it
     - -46.9 before repair (OpenROAD's extraction)
     - -11.77 before repair
     - -6.8 before repair
     - not applicable
     - not finished
     - not measured
     - not measured
     - this table
   * - G8
     - S3's tree (cts.odb), the global-route stage with design rules repaired again after setup repair
     - global route (4 threads), 1,263 s: the second repair_design found 4 nets (29 pins) over the slew limit
     - -2.2 (global-route parasitics)
     - -0.003
     - +9.9
     - 0
     - not routed
     - 152,559
     - 23,831
     - this table; reloaded, its database holds no pin over the slew limit on global-route parasitics, where
       S3's held 29 (512 ps at worst)
   * - G9
     - S3's tree, G8's stage with the second repair_design 20% under the slew limit and hold 20 ps beyond zero
     - global route (4 threads): the second repair_design found 356 nets and put 421 buffers in 215 of them; hold
       repair at 20 ps then found 20,527 endpoints (602 at 10 ps in S3), and the run was stopped there
     - not measured
     - not measured
     - not measured
     - 0
     - not routed
     - not measured
     - not measured
     - this table; the hold margin stays 10 ps, the slew margin stays in the flow
   * - E2
     - S3's routed database, flow/eco.tcl of dcd4b3c
     - routed ECO alone after the CI dry run (6 threads): the same repair as E1 (780 cells added, 786 new or
       moved, 746 nets to route again); its router counted 1,597,975 violations at 20% of pass 0 and held
       45.6 GB there, when it was stopped (0.9 GB of the machine left free)
     - -46.9 before repair (OpenROAD's extraction)
     - -11.77 before repair
     - -6.8 before repair
     - not applicable
     - not finished
     - not measured
     - not measured
     - this table; the routed ECO does not fit the machine on this block
   * - V1
     - S3's routed database, flow/eco_vt.tcl of the commit that adds it (4 threads)
     - metal-free ECO: OpenROAD's extraction, then LVT-to-SLVT swaps on the paths under +5 ps of setup slack at SS,
       three rounds in about 4 minutes: 533 endpoints and 1,600 cells in round 1, 220 and 37 in round 2, and none
       left to swap in round 3 (the paths still under +5 ps are all SLVT there); no swap was undone for hold, and
       no hold path had an SLVT cell to slow down
     - -32.0 after the ECO, from -46.9 (OpenROAD's extraction)
     - -2.80 after, from -11.77
     - -9.3 at SS and -6.8 at FF, unchanged (all at scan_in[14] and u_ru_ram[1]'s inputs, LVT already)
     - not applicable
     - unchanged (no metal shape changes)
     - 152,555
     - 23,830
     - this table; SLVT 5.3% of cells after it; probes on the same database showed that the path ends a swap
       frees must not be read again (the first drafts crashed in the timer)
   * - S4a
     - 76f9e37 (make gds in a clean clone, placement and stages before it new: the stacked SRAMs now stand 0.48 um
       apart)
     - clock tree with 60 um trunk segments, stopped in global route: the tree's aim rose to 354.7 ps (317.9 on
       S2), and the project's clock checks on its database (placement wires) read 368.5 ps of insertion at SS
       (skew 53.6 ps) and 141 pin edges over the SDC's 90 ps, worst 125.6 ps at the tone lane's side gates, whose
       buffers stood at their node 90 um away
     - -43.6 after the tree's repair
     - -0.88
     - +8.7
     - not routed
     - not routed
     - 152,657
     - 23,875
     - this table; placement took 4,212 s (0.0 ps, 141,476 cells)
   * - GA, GB
     - S4a's tree, global route alone (4 threads) with M5 to M7 at an adjustment of 0.15 (GA, the flow until then)
       and 0.0 (GB)
     - global route: GA took 10 iterations to remove overflow, 1,324,448 um of wire, worst trunk input 68.9 ps of
       slew on global-route parasitics; GB took 6, 1,290,220 um (M2 demand -2.8%, M3 -4.6%), worst 49.8 ps
     - not timed
     - not timed
     - not timed
     - 0 (both)
     - not routed
     - 152,657
     - 23,875
     - this table; the flow takes 0.0 on M5 to M7
   * - K1, K2
     - S4a's placement, trees with the gate buffers at the centre of their gates (a line from the node), segments of
       110 um (K1) and 85 um (K2)
     - clock tree (4 threads): the aim was 348.9 ps in both, against 317.9 for S2's tree; the tone lane's gated
       branch, which sets the aim, gained the line's stages
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - not measured
     - this table; the gate line is taken out again
   * - K3
     - S2's tree (S3's cts.odb), global route alone with M5 to M7 at 0.0
     - global route: 1 iteration to remove overflow (10 with 0.15 on S3); the project's clock checks on its
       global-route wires: insertion 344.4 ps and skew 63.3 ps at SS (pass; S3's own global route read 359.3 and
       78.9), and 62 clock pin edges over 90 ps, worst 99.8 ps at trunk_55_buffer/A behind a 106 um segment
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - 152,555
     - 23,830
     - this table
   * - S4
     - 633e07b (make gds in the clone of S4a, placement reused from it)
     - tree with 60 um segments and a line from each node to its unit's gates (aim 372.4 ps); global route
       (1,963 s, 4 iterations to remove overflow, no overflow): setup repaired to 0.0 ps with the 30 ps margin,
       hold +9.1 ps, no pin over the slew or capacitance limits, hold uncertainty raised at 19 SRAM and 139 port-path
       register clock pins; detailed route stopped in pass 1 (41,227 violations after pass 0 in 37 minutes, peak
       36.2 GB at 8 threads), because the tree misses insertion
     - 0.0 (global-route parasitics)
     - 0.0
     - +9.1
     - 0
     - not finished
     - 155,356
     - 24,163
     - this table
   * - K4
     - S4a's placement, 85 um segments, gate buffers at their node
     - clock tree (4 threads): aim 331.2 ps; its global route was stopped to free memory
     - not measured
     - not measured
     - not measured
     - not finished
     - not routed
     - not measured
     - not measured
     - this table
   * - K5
     - S4a's placement, 110 um segments, trunk nets at twice the width and spacing, leaf limit 40 ps
     - clock tree (4 threads, 2,097 s): aim 289.1 ps; global route alone as in K3: 4 iterations to remove overflow.
       The project's clock checks, on placement wires: insertion 331.1 ps, skew 84.2 ps at SS, 15 pin edges over
       90 ps (93.7 ps at worst); on global-route wires: insertion 343.5 ps, skew 87.3 ps, 78 edges over 90 ps (112.3
       ps), none of them at a trunk input: all at the leaf twins of tap_20's tree, one gated tap's builder tree
       (u_gate_est.u_icg_copy_5, whose flops came out 24 ps behind every other tap's) and three of the tone lane's
       side gates (91 ps)
     - -36.6 after the tree's repair
     - -0.30
     - +9.6
     - 0
     - not routed
     - 150,819
     - 23,647
     - this table; the leaf limit goes back to 55 ps
   * - K6
     - S4a's placement, the flow of the commit that records this row (K5 with the leaf limit at 55 ps)
     - clock tree (8 threads, 1,453 s): 8 leaf nets split, aim 289.1 ps. The project's clock checks on placement
       wires: insertion 331.1 ps, skew 84.2 ps at SS (the same late tap as K5), 13 pin edges over 90 ps (93.7 ps,
       the same twins under tap_20); so the leaf limit did not cause either. Its global-route stage (2,794 s
       beside other work, 4 iterations to remove overflow, no overflow): setup -107.8 ps before repair and 0.0 ps
       after (30 ps margin), hold +9.0 ps, no pin over the slew or capacitance limits, hold uncertainty raised at
       19 SRAM and 172 port-path register clock pins, 153,234 cells and 23,870.1 um2 after repair
     - -36.6 after the tree's repair
     - -0.30
     - +9.6
     - not measured
     - not routed
     - 150,819
     - 23,647
     - this table; the clock-slew check with CHECK_PARASITICS=global_routing on this tree's database (no global
       routes in it) failed as it should: "no global routes to estimate the wires from (EST-0005)"
   * - K7
     - S4a's placement, K6 with the builder's tree legalized before the leaves and tap delays are measured, and
       the net above split leaves given a BUFx16f where its inputs read over 80 ps
     - clock tree (4 threads, 1,960 s beside the detailed route of S5): aim 293.9 ps, 774 delay buffers in front
       of 221 taps. The project's clock checks on placement wires: insertion 303.0 ps, skew 50.3 ps at SS (47.5 at
       TT, 47.9 at FF), pass; 1 pin edge over 90 ps (90.2 ps at FF, 89.0 at SS, at the twin under tap_20 whose net
       was upsized). On global-route wires (global route alone as in K3): insertion 318.5 ps, skew 60.1 ps, pass;
       54 pin edges over 90 ps (108.2 ps at the twins under tap_20, 93.7 ps at the leaves of
       u_gate_est.u_icg_copy_5, whose root buffer drives 16 leaves on both sides of u_es_ram[0] and u_ce_ram[3])
     - -68.4 after the tree's repair
     - -0.56
     - +9.3
     - 0
     - not routed
     - 151,197
     - 23,686
     - this table
   * - K8
     - S4a's placement, K7 with that BUFx16f also moved to the centre of its loads
     - clock tree (3 threads, 2,128 s beside S5): the net above tap_20's twins from 93.4 to 34.5 ps, its input
       56.6 ps. Clock slew on placement wires: pass, 81.9 ps at worst (the leaves of u_gate_est.u_icg_copy_5).
       The skew and insertion check was stopped by the machine's memory guard while S5 routed, and was not run
       again, since K9 contains this change
     - -58.9 after the tree's repair
     - -0.63
     - +9.7
     - not measured
     - not routed
     - 151,291
     - 23,698
     - this table
   * - K9
     - S4a's placement, the flow of the commit that records this row (K7's legal tree; every builder net whose
       inputs read over 70 ps on placement wires at SS gets a BUFx16f at the centre of its loads, or a twin for
       the far half of its loads where it has one)
     - clock tree (4 threads, 1,686 s beside S5): 4 builder nets mended (u_gate_est.u_icg_copy_5's root net 81.7
       to 27.7 ps with a twin for 7 of its 16 leaves; two nets of tap_20 and one of the tone lane's row gates
       upsized and centred, 93.5 to 34.7 ps at worst), aim 293.9 ps, 776 delay buffers in front of 221 taps. The
       project's clock checks on placement wires: insertion 302.8 ps, skew 49.6 ps at SS (42.4 at TT, 40.9 at FF),
       clock slew 77.0 ps at worst, all pass. On global-route wires (global route alone as in K3, no overflow):
       insertion 324.3 ps, skew 68.6 ps at SS (57.2 at TT, 51.8 at FF; flops 262.3 to 324.3 ps, SRAM clock pins
       255.7 to 270.2 ps), clock slew 88.1 ps at worst (g_pair.u_tone_lane.g_row_gate[6].u_side_gate.u_icg/CLK),
       all pass. Not routed; the 25.7 ps left on insertion and 1.9 ps on slew at global route are less than the
       routed trunks of S3 added over their global-route estimate
     - -68.4 after the tree's repair
     - -0.47
     - +7.7
     - 0
     - not routed
     - 151,066
     - 23,677
     - this table
   * - S5
     - d18a6ad, clean clone; stages through global route from S4 and K6 by their content stamps
     - make signoff (8 threads): detailed route 14,116 s beside the tree trials, 37,517 MB peak, 311 violations after
       pass 15 (285 on the trunks' 48 nm wires); metal-free ECO 36 cells to SLVT, setup -11.2 to +5.5 ps on
       OpenROAD's extraction; SIGNOFF FAIL: slack, electrical, lvs, routing, drc and rebuilt open or failed, clocks
       passed on every item (its row removed)
     - -12.7 (sign-off)
     - -0.11
     - -12.2 at FF (sign-off)
     - 0
     - 311 router markers; 39,932 in sign-off's fresh check (patches dropped by the ECO's extraction)
     - 153,234
     - not measured
     - s5_make_signoff.rst
   * - S6
     - a4d451a (the last W4 fix), fast-forwarded to f8edc27 (trunks at twice the spacing only) before its tree
       stage, which was stopped a few minutes in and run again from the placement on f8edc27's flow
     - make grt in a clean clone, 8 threads beside S5's sign-off. Synthesis
       125 s: 133,441 cells, 18,487.50 um2, 23,576 flops. Placement 4,832 s: 0.0 ps at SS (ideal clocks), hold
       -22.1 ps before the tree, 141,654 cells. Tree 1,804 s: 133 trunk nets on TRUNK_2S, 6 leaf nets split, no
       builder net over 70 ps, aim 316.9 ps (K9 with the wide trunks: 293.9), 856 delay buffers in front of 231
       taps. The project's clock checks on placement wires: insertion 324.2 ps, skew 48.8 ps at SS (45.6 at TT,
       47.8 at FF), pass; 36 pin edges over 90 ps, 94.6 ps at worst at the clock pins of the tone lane's side
       gates (g_row_gate[10].u_side_gate). Global route with repair 2,879 s: no overflow, setup 0.0 ps (30 ps
       margin), hold +9.2 ps, no slew or capacitance violation, 154,275 cells. The clock checks on its
       global-route wires: insertion 371.2 ps and skew 90.4 ps at SS (85.1 at TT, 85.0 at FF), 148 pin edges over
       90 ps (108.4 ps at clkbuf_3_7_0_tap_44/A): the default-width trunks miss where K9's wide ones met. Not routed
     - 0.0 at global route (-92.1 after the tree's repair)
     - 0.0
     - +9.2
     - 0
     - not routed
     - 154,275
     - not measured
     - this table
   * - X1
     - 0da013c's probe, on the ORFS gcd design for ASAP7 routed by the installed flow (not this block)
     - a routed database read into OpenROAD: 16,985 wire codes with 507 patch rectangles before extract_parasitics
       and 8,074 with none after it, in the same session. A mini ECO (hold repair at 30 ps, one buffer,
       incremental global route, detailed_route to pass 6) then started its router from 5,524 violations with
       the extraction in its own session, and from 4 (0 after pass 2) when it read the SPEF that a separate
       session wrote. The routed ECO of this block (flow/eco.tcl) now reads the SPEF of flow/extract_route.tcl,
       which explains run E2's 1,597,975 violations and 45.6 GB at a fifth of its first pass
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 after the ECO with the separate extraction
     - not applicable
     - not applicable
     - this table
   * - N1 to N6
     - run S7's first tree (e9448e1), global route alone (3 threads each, the flow's layer adjustments, no repair)
       with the trunk rule's widths set in the database, then the project's clock checks on its global-route
       wires (mode func, SS)
     - N1 (120 nm on M4 and M5, the rule of e9448e1): stopped at once with GRT-0228, an edge's usage 65,445
       against 3,300, as the flow's own global route of S7 had. N2 (160 nm on M6 and M7 only): routes; insertion
       341.7 ps, skew 73.2 ps, 86 clock pin edges over 90 ps. N3 (120 nm on M5, 160 nm on M6 and M7): 336.4 ps,
       79.8 ps, 60 edges. N4 (default widths, clock on M4 to M7, as S6; probe DFLT in flow/routing_layers.tcl): 341.7 ps, 63.1 ps, 86 edges (103.5 ps at
       the tone lane's side gates, 99.6 ps at trunk line inputs). N5 (48 and 64 nm, the widths the deck forbids,
       for reference): 330.0 ps, 72.7 ps, none over. N6 (default widths, clock nets on M6 and M7 only; probe C67 in flow/routing_layers.tcl): 327.1 ps,
       73.5 ps, none over (71.8 ps at worst); clock on M5 to M7 read 346.0 ps and 80.6 ps (skew over). The flow
       takes N6 (commit bbb4df2)
     - not timed
     - not timed
     - not timed
     - 0 in N2 to N6
     - not routed
     - 151,998
     - 23,735
     - this table
   * - S7
     - e9448e1 in a clean clone (make signoff, 8 threads), pulled to bbb4df2 before its tree stage ran again and to
       d16bc3b before its global-route stage ran again
     - synthesis 134 s (18,487.50 um2, 23,576 flops, as S6); placement 6,243 s: -45.9 ps at SS (ideal clocks),
       hold -22.1 ps, 141,710 cells (S6 read 0.0 ps there on another machine); first tree 936 s with the 120 nm
       trunk rule, whose global route stopped at once with GRT-0228 (runs N1 to N6). Tree on bbb4df2 1,221 s:
       -37.4 ps after repair, hold +7.7 ps, 151,998 cells. Global route on d16bc3b 2,764 s: no overflow, -212.0 ps
       before repair, -2.3 ps after it (30 ps margin), hold +7.0 ps, no slew or capacitance violation. The
       project's clock checks on its global-route wires: insertion 327.1 ps, skew 73.5 ps at SS (52.5 at TT, 45.8
       at FF), clock slew 71.8 ps at worst: all pass. Detailed route running
     - -2.3 (global-route parasitics)
     - -0.004
     - +7.0
     - 0
     - not finished
     - 154,153
     - 23,948
     - s7_make_signoff.rst
   * - P4
     - 0e48ee3's flow on run S8's globally placed database (a probe of the placement stage's repair)
     - S8's own place stage (8 threads) spent 39 to 54 minutes in repair_design; a backtrace and a profile of a
       one-thread copy showed the timer reducing the parasitics of the scan enable's net (23,645 loads, held at 0
       by the functional SDC, so the resizer never buffers it) and re-seeding its driving cell after every move.
       With the enable repaired first by the resizer's per-net repair (931 buffers in 21 s), repair_design took
       351 s at 4 threads, with the same 1,383 resizes, 7,810 buffers in 2,211 nets and -686.6 ps after it. The
       place stage buffers the enable first since af3a8f4. The whole stage then took 1,944 s at 6 threads (run S9)
       and 2,893 s at 1 thread beside S9, to the same placement (-38.2 ps, 142,598 cells)
     - -38.2 (ideal clocks, as S9)
     - -0.19
     - -21.9 (ideal clocks)
     - not routed
     - not routed
     - 142,598
     - 22,208
     - this table
   * - S8
     - 0e48ee3 in a clean clone (make signoff, 8 threads), on a replaced machine with an empty cache
     - synthesis 105 s, floorplan 41 s, scan 12 s, global placement 89 s (the same stage inputs as S9, which took
       these databases over by their content stamps); stopped in the place stage's setup repair after probe P4 found
       the cause of its slow repair_design
     - not finished
     - not finished
     - not finished
     - not routed
     - not routed
     - 133,441 at synthesis
     - 18,488 at synthesis
     - this table
   * - S9
     - S8's databases through global placement, then af3a8f4 (placement) and e655f0b (tree on), in a clean clone
     - placement 1,944 s (6 threads): -38.2 ps at SS (ideal clocks), hold -21.9 ps, 142,598 cells. Tree 992 s:
       -1.6 ps after repair, hold +9.6 ps, 151,600 cells. Global route 2,355 s: no overflow, -220.5 ps before
       repair, -1.1 ps after it (30 ps margin), hold +8.8 ps, no slew or capacitance violation. The project's clock
       checks on its global-route wires: insertion 325.8 ps, skew 67.7 ps at SS (50.9 at TT, 44.8 at FF), clock
       slew 75.3 ps at worst: all pass. Detailed route with 12 threads 8,352 s, 39,857 MB peak: 40,710 violations after
       pass 0, 4,747, 2,774, 94, 10, 10 and 0 after pass 6. Metal-free ECO 213 cells to SLVT; final database -1.6 ps
       at SS and +2.8 ps at FF on OpenROAD's extraction. Clock checks on the extracted final layout (func): skew
       72.9 ps, insertion 318.4 ps, clock slew 74.6 ps, pass. Sign-off in groups (--only): routing, drc and lvs pass,
       setup -1.6 ps at 4 endpoints, hold met, 18 pins over the slew limit
     - -1.1 (global-route parasitics)
     - -0.001
     - +8.8
     - 0
     - 0 (router and sign-off's routing check)
     - 153,751
     - 23,914
     - s9_make_signoff.rst
   * - E3
     - cb35441 (the routed ECO, ``make eco ECO=1``, 12 threads) on run S9's routed database, resumed by content stamps
     - The ECO's repair on the routed parasitics: 7 slew nets buffered, setup from -13.1 to +1.0 ps (4 resizes, 2 pin
       swaps; OpenROAD's extraction), 428 hold buffers on 424 endpoints between +2.8 and +10 ps (HOLD_MARGIN 10);
       429 nets to route again. Router's first pass 32.0 min, 41.2 GB at peak, 2,351 violations; stopped in the
       second pass to start E4 with the clock-leaf move
     - +1.0 (routed parasitics, before the ECO's routing)
     - not measured
     - +10.0 (target of repair)
     - n/a
     - 2,351 after pass 0
     - S9's + 435
     - not measured
     - this table
   * - E4
     - e488de6 (the routed ECO with the clock-leaf move) on run S9's routed database
     - As E3, and the buffer of leaf ``clknet_3_1__leaf_tap_22`` (74.6 ps at its flops at SS) moved 28.3 um to the
       centre of its 12 flops; 437 cells new or moved, 429 nets to route again. Router: pass 0 32.5 min, 2,355
       violations, 42.0 GB at peak; pass 1 30.3 min, 1,746 violations, 42.7 GB at peak (4.3 GB under the machine).
       Stopped: at 30 minutes a pass it could not converge within a session. The 428 hold buffers for a 10 ps margin
       on endpoints that were all above 0 ps are the largest edit, so the ECO's hold target is 0 ps since 0e916b2
     - +1.0 (routed parasitics, before the ECO's routing)
     - not measured
     - +10.0 (target of repair)
     - n/a
     - 1,746 after pass 1
     - S9's + 435
     - not measured
     - this table
   * - E5
     - 0e916b2 (the routed ECO with hold repaired to 0 ps and setup to +5 ps) on run S9's routed database
     - The leaf move as in E4, 7 slew nets buffered, setup from -13.1 to +6.8 ps (5 resizes, 2 clones, 2 pin swaps;
       OpenROAD's extraction), no hold buffer (none below 0 ps): 9 cells added, 14 new, moved or resized, 27 nets to
       route again. Router: pass 0 33.8 min, 2,066 violations, 42.2 GB at peak; pass 1 at 70% after 31.5 min with
       1,834. Stopped: the router sweeps the whole die on every pass, and meets about 2,000 violations whatever the
       edit's size (E4's 429 nets gave 2,355), so it cannot converge beside a sign-off in one session. The routed
       ECO is off by default again since 47df2fe
     - +6.8 (routed parasitics, before the ECO's routing)
     - not measured
     - not measured
     - n/a
     - 1,834 at 70% of pass 1
     - S9's + 9
     - not measured
     - this table
   * - V10
     - 47df2fe in a clean clone, ``make -j 6 timing-views`` from run S9's routed database (stamps of S9's inputs, equal
       by content)
     - Metal-free ECO 269 s, the same 213 swaps as S9; final database 291 s, its DEF identical to S9's byte for byte;
       the LEF and the slow, typical and fast Liberty identical to S9's. Its func SDC view held S9's lines with four
       SRAM derates in another place; with the derates sorted (7193bd9) both SDC views were written again (332 s) and
       the func view equals S9's, sorted. These are the views committed for the run of record (views/)
     - -1.6 (as S9)
     - -0.004
     - +2.8 (FF)
     - 0
     - 0
     - as S9
     - as S9
     - this table
   * - S10
     - 0416bb4 in a clean clone (``make signoff``, 12 threads), from run S9's databases through detailed route, taken
       over by their content stamps: the run of record
     - Metal-free ECO 207 s (S9's 213 swaps), final database 263 s (its DEF S9's byte for byte), GDS, the timing views
       (each equal to views/), then sign-off in 80 minutes beside the project's scripts, and the hand-off views.
       ``SIGNOFF OPEN``: 26 checks pass, slack, clocks and electrical open on their pending rows (setup -1.6 ps at 4
       endpoints, clock pin slew 72.5 ps at TT on 12 flops, 18 pins over the slew limit). Power 164.9 mW, IR drop
       2.80% on VDD. Every project script passes
     - -1.6 (sign-off)
     - -0.004
     - +2.8 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc)
     - 153,751
     - 23,914
     - s10_make_signoff.rst
   * - S11
     - 03cb76f in a clean clone (``make signoff SIGNOFF_RECORD=0``, 12 threads), from run S9's databases through
       the tree stage, taken over by their content stamps
     - Global route 2,544 s with the leaf move (``clknet_3_1__leaf_tap_22``, 75.3 ps at SS, buffer moved 28.3 um),
       the 40% slew margin and the second setup repair after hold: +14.8 ps at SS, hold +9.8 ps at FF, clock pin
       slew 36.5 ps at worst, 0 overflow. Detailed route 6,986 s, 38,911 MB at peak: 40,987 violations after pass
       0, 4,541, 2,702, 77, 8, 5, then 2 after passes 6 to 15 (M4 spacing of ``tone_data[30]``'s VIA45 pads to the
       notch keep-out). Metal-free ECO with nothing to do (+5.6 ps, hold +3.9 ps on OpenROAD's extraction). Sign-off
       stopped at 25 minutes: slack, clocks and electrical failed only because their pending rows found nothing
       left; rebuilt failed on S10's committed views; routing, drc, rtl, gatesim and mutants gave no verdict
     - +5.6 (OpenROAD's extraction); slack passed at sign-off
     - 0.0
     - +3.9 (FF)
     - 0
     - 2 (router)
     - 154,058
     - 23,957
     - s11_make_signoff.rst
   * - S12
     - 0ac9a31 (``make timing-views``) and then 0add758 (``make signoff``, 12 threads) in clean clones on one build
       folder, from run S11's databases through detailed route: the run of record
     - The first scripted wire edit on ``tone_data[30]`` (34 s), fill, metal-free ECO with no swap, final database,
       GDS and timing views (committed in 0add758), then sign-off in 53 minutes beside the project's scripts, and
       the hand-off views. ``SIGNOFF FAIL``: 28 checks pass, routing fails on 3 violations that the edit made
       (25 nm from the SRAM ``u_ce_ram[0]``'s M4 obstruction, a V4 cut pair 48 nm apart, a corner). Setup +5.6 ps,
       hold +3.9 ps at FF, clock pin slew 33.3 ps at TT, slew 238.8 ps at worst, power 165.0 mW, IR drop 2.82% on
       VDD. Every project script passes
     - +5.6 (sign-off)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 3 (sign-off's routing check); drc 0
     - 154,058
     - 23,957
     - s12_make_signoff.rst
   * - S13
     - 14204ed in a clean clone (``make final gds``, ``make timing-views``) from run S11's databases through detailed
       route; sign-off's routing, drc, lvs, slack and electrical checks alone (``--only``)
     - The redrawn wire edit on ``tone_data[30]`` (down the M5 track at x 221.868 um over the SRAM): 9 new shapes,
       closest 24 nm to another net. Sign-off: routing 0 violations, 0 opens, 0 shorts; drc 0; lvs, slack and
       electrical pass. Its Liberty views replace S12's in views/
     - +5.6 (sign-off)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc)
     - 154,058
     - 23,957
     - s13_layout_checks.rst
   * - S14
     - fa86b88 (``make signoff``, 12 threads, ``--record``) in a clean clone, on a copy of run S13's build folder:
       the run of record of release 1.0
     - Every stage through the final database taken over by its content stamp (S9 to the tree, S11's routes, S13's
       redrawn edit, ECO and final database); GDS and timing views again, sign-off in 54 minutes beside the
       project's scripts, and the hand-off views. ``SIGNOFF PASS``: 29 checks pass, 5 not applicable. Routing 0
       violations, setup +5.6 ps, hold +3.9 ps at FF, clock pin slew 33.3 ps at TT, power 165.0 mW, IR drop 2.82%
       on VDD. Every project script passes
     - +5.6 (sign-off)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc)
     - 154,058
     - 23,957
     - s14_make_signoff.rst
   * - S15
     - fa86b88 (``make final``) in a clean clone with an empty build folder, stopped in the tree stage
     - Synthesis wrote a netlist other than S9's from equal inputs (insbuf's buffers numbered in another order; six
       syntheses, six netlists). Placement then read -46.2 ps and -1.84 ns of total slack, against S9's -38.2 ps
       and -0.19 ns
     - -46.2 (placement)
     - -1.8
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - s15_empty_build.rst
   * - S17
     - the tag ``v1.0`` (d7d5122), ``make signoff SIGNOFF_RECORD=0`` in a clean clone on a copy of S14's stage
       databases: the reproduction of release 1.0
     - GDS, timing views, sign-off, the project's scripts and the hand-off views built again. ``SIGNOFF PASS``: 30
       checks pass, record 16 of 16 within 2% of runs/signoff.csv. 90 of 91 figures equal S14's (the bench's wall
       time is not); GDS and views byte for byte S14's
     - +5.6 (sign-off)
     - 0.0
     - +3.9 (sign-off, FF)
     - 0
     - 0 (sign-off's routing and drc)
     - 154,058
     - 23,957
     - s17_release_reproduction.rst
   * - S16
     - fa86b88 with the synthesis change of s16_repeatable_synthesis.rst (not committed), ``make grt`` in a scratch
       clone from an empty build folder; S18 repeated its placement in another clone
     - Three syntheses with the change gave the same netlist, and S18's placement equalled S16's. The tree stage
       read -209.4 ps and global route -39.7 ps (0 overflow), all on the enable of ``u_gate_acc.u_icg_copy_21``,
       a gate copy 315 um from its enable's driver. Not routed
     - -39.7 (global route)
     - -0.1
     - +6.8 (FF, global route)
     - 0
     - not routed
     - not counted
     - not counted
     - s16_repeatable_synthesis.rst
   * - L1
     - 0c05e2c (the corrected RTL without the phasor-table fix), ``make grt`` in a clean clone from an empty build
       folder
     - Placement -0.2 ps (ideal clocks). The tree stage read -109.2 ps and global route -88.2 ps after setup repair
       (0 overflow), all on the enables of the root clock gates' copies (``u_gate_lane.u_icg_copy_62`` and 24).
       Stopped in hold repair at global route; 7f00267 takes the enables from registers
     - -88.2 (global route)
     - not measured after repair
     - +6.2 (FF, tree)
     - 0
     - not routed
     - 153,751 (tree)
     - not counted
     - l1_gate_enables.rst
   * - L2
     - eb8178d (every RTL correction and the registered gate enables), ``make cts`` in a clean clone from an empty
       build folder
     - Placement 0.0 ps (ideal clocks); the tree -23.4 ps, no gate enable among the misses, the worst path from
       ``tone_port[0]`` to ``en_acc_q``. Global route, no overflow: -5.5 ps after repair, one endpoint
       (``u_chan_est.queue_full_q``). Detailed route of b7b400e from these databases: 0 violations after pass 9,
       no wire edit; metal-free ECO and final database. Sign-off not run
     - 0.0 (routed, flow's report)
     - 0.0
     - +1.0 (FF, routed, flow's report)
     - 0
     - 0 (router)
     - 158,394
     - 24,203
     - l2_registered_enables.rst
   * - L3
     - e942538 (the RTL of 57a5b3b: phasor write queue of eight, run-sum queue of six), ``make grt`` and ``make gds
       timing-views`` in a clean clone from an empty build folder
     - Placement 0.0 ps (ideal clocks); the tree -5.6 ps; global route 0.0 ps after repair, no overflow. Detailed
       route: 15 violations after pass 15 in one spot on M6 among the tone lane's row-gate nets; metal-free ECO
       (no swap) and final database. Sign-off not run
     - +8.6 (routed, flow's report)
     - 0.0
     - -1.3 (FF, routed, flow's report)
     - 0
     - 15 (router)
     - 161,932
     - 25,046.5
     - l3_phasor_queue.rst
   * - L4
     - 9dad4b5 through the global route, 7804301 (``DR_FIRST_END`` 4) for the detailed route; ``make gds
       timing-views`` then ``make route`` in a clean clone from an empty build folder, on a slower machine
     - Synthesis to global route repeated L3's figures (-5.6 ps after the tree, 0.0 ps and hold +8.6 ps at FF after
       global-route repair, no overflow). Detailed route: pass 0 left 42,144 violations in 84.6 minutes; the run
       ended in pass 1 with the session. Not routed, not signed off
     - 0.0 (global route)
     - 0.0
     - +8.6 (FF, global route)
     - 0
     - not routed
     - 161,932
     - not counted
     - l4_route_repair.rst
   * - L5
     - 7fe1fac (the flow of 7804301); ``make grt`` in a clean clone from an empty build folder, then two router
       probes beside the flow's stamps
     - Synthesis to global route repeated L3's figures (0.0 ps and hold +8.6 ps at FF after global-route repair, no
       overflow). Pass 0 alone: 42,144 violations in 69.0 minutes, spread over the logic. A continuation from pass 0
       stopped with 18 errors DRT-1231. Not routed, not signed off
     - 0.0 (global route)
     - 0.0
     - +8.6 (FF, global route)
     - 0
     - 42,144 after pass 0 (probe)
     - 161,932
     - not counted
     - l5_router_probes.rst
   * - L6
     - 8e24621 through the global route, 9055ce3 (the route repair leaves supply nets to the grid) from the detailed
       route; ``make grt`` then ``make gds timing-views`` in a clean clone from an empty build folder
     - Synthesis to global route repeated L3's figures (TNS 0.0 ps and hold +8.6 ps at FF after global-route repair,
       no overflow). Detailed route: pass 0 left 42,144 violations in 77.9 minutes; the session's runs ended in
       pass 2 (pass 1: 5,168 violations in 98.4 minutes). Not routed, not signed off
     - 0.0 (global route)
     - 0.0
     - +8.6 (FF, global route)
     - 0
     - not routed
     - not counted
     - not counted
     - l6_route_repair_supply.rst
   * - L7
     - 70a410c (flow of 9055ce3), from L6's kept global-route database; ``make gds timing-views``, then
       ``make build/evm_slice/route_0.odb DR_FIRST_END=0``, then a probe
     - Detailed route: pass 0 42,144 violations in 74.0 minutes, pass 1 5,168 in 111.0, stopped 60% into pass 2
       (3,749) as it would not end within the session. Pass 0 alone saved as route_0.odb (42,144). A continuation
       probe with the stored access points (-no_pin_access) stopped with 6 errors DRT-1231, as L5's. Not routed, not signed off
     - 0.0 (global route)
     - 0.0
     - +8.6 (FF, global route)
     - 0
     - not routed
     - not counted
     - not counted
     - l7_route_first_passes.rst
