# Washboard-EVM slice (`evm_slice`)

`evm_slice` is the Wi-Fi 7 OFDMA EVM analyzer slice of a connectivity tester ASIC. It takes the 4,096-tone symbols
of captured 320 MHz frames from the FFT engine, estimates the channel from the training fields, tracks each RU's
common phase from its pilots, equalizes, derotates and slices every tone up to 4096-QAM, and sends per-tone,
per-RU, unused-tone and flatness results to the capture DMA. It is one flat ASAP7 block at 941 ps (SS, 0.63 V,
100 C) with 19 SRAM macros in an L-shaped outline, configured over APB.

![Final layout of run S14, the run of record: macros dark, standard cells coloured by unit, fill grey, the notch empty at the top right](runs/layout_s14_final.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, memories, pipeline, floorplan, clocking, power) with
[doc/interface.rst](doc/interface.rst) (ports, registers, records and the arithmetic of every result). The review
table is [doc/design_review.rst](doc/design_review.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), and the release notes are [doc/release_notes.rst](doc/release_notes.rst).

## Status

Main is not signed off. Release 1.0 (tag `v1.0`) is signed off on the RTL of commit fa86b88 (run S14, below), and
the RTL on main has changed since. Verification of release 1.0 against the interface specification found seven
defects, which review rows W9 to W15 list with the bench cases that cover them. The layout of the corrected RTL
needed one more change, the clock-gate enables taken from registers (7f00267, run L1), and two of the corrections
(W13, the phasor write queue, and W14, the run-sum queue) were completed in 57a5b3b, with the cases phasor_queue_*
and run_singles_*. Synthesis repeats exactly (205adb9: insbuf's buffers named after their nets and the netlist
sorted; two syntheses in separate build folders wrote the same netlist). The bench passes at LANES = 1 (sign-off's
bench check) and LANES = 2 (`make bench-lanes2`, part of `make ci` and of the project's scripts beside sign-off),
and `make ci` passed on 9dad4b5 in a clean clone with an empty HOME and 3 threads.

The RTL of 57a5b3b is laid out up to detailed routing, which has not converged, and it is not signed off. Run L3
([runs/l3_phasor_queue.rst](runs/l3_phasor_queue.rst)) read 0.0 ps after placement, -5.6 ps after the tree and
0.0 ps after global-route repair (hold +8.6 ps at FF) with no overflow. Its detailed route ended
after pass 15 with 15 violations, all in one spot on M6 among the tone lane's row-gate nets, and the flow's report
of the extracted layout reads +8.6 ps of setup at SS and -1.3 ps of hold at FF, so `make signoff` was not run.
Run L4
([runs/l4_route_repair.rst](runs/l4_route_repair.rst)) laid the same RTL out again from an empty build folder,
with the local route repair in the flow and the router's first segment ending after pass 4; its stages through
the global route repeated L3's figures, and its detailed route did not finish: pass 0 (42,144 violations, as in
L3) took 84.6 minutes on that machine, and the run ended in pass 1 with the session. Run L5
([runs/l5_router_probes.rst](runs/l5_router_probes.rst)) repeated L3's figures through the global route a third
time from an empty build folder; in place of the flow's route, which would not have ended within the session, it
ran pass 0 alone (42,144 violations again, in 69.0 minutes, spread over the logic with no spot that carries a
large share) and a continuation from that database, which stopped with errors DRT-1231 (pins without an access
point), so the route stays one segment. Run L6 ([runs/l6_route_repair_supply.rst](runs/l6_route_repair_supply.rst))
repeated L3's figures through the global route a fourth time and ran the flow's route with the repair's supply-net
change; pass 0 again left 42,144 violations (77.9 minutes), and the session's runs ended in pass 2 (pass 1: 5,168 violations) before the
local repair. Run L7 ([runs/l7_route_first_passes.rst](runs/l7_route_first_passes.rst)) ran the route again from L6's kept
global-route database: passes 0 and 1 left 42,144 and 5,168 violations (74.0 and 111.0 minutes), and it was
stopped in pass 2, since the first segment needs more than 6 hours on this machine; pass 0 alone was then saved as
route_0.odb, and a continuation from it that reuses the stored access points (`-no_pin_access`) stopped with errors
DRT-1231 (pins without an access point), as L5's continuation did, so the route stays one segment. Run L2 ([runs/l2_registered_enables.rst](runs/l2_registered_enables.rst)) routed the RTL before 57a5b3b to 0
violations and was never signed off; its layout is superseded. signoff/pending keeps the slack row, and views/ still
holds release 1.0's hand-off set. Until a `make signoff` of main ends SIGNOFF PASS, the figures of this README's
tables are release 1.0's, on the RTL of fa86b88, unless another run is named.

Open on main, and weaknesses found with the corrections:

- The layout and sign-off of the RTL of 57a5b3b (signoff/pending, slack): the detailed route from a global-route
  database (L6's, where the build folder is kept) to pass 4, which on this machine class (passes 0 to 2 about 4.5
  hours after 13 minutes of pin access, run L7) does not end within one session while the route is one segment, the local repair of what it leaves and of the hold miss (L3 read -1.3 ps at FF after pass 15),
  then `make signoff` and the hand-off views that it writes. At full size the local repair has run only as a trial
  on L3's 15 violations (0 left after 12 passes); after pass 4 L3 had 213, and whether the repair clears that many
  is not known. It routes again only the signal nets that the router's report names and leaves the supply nets named
  there to the power grid; on the small design of `make route-repair-test`, whose report names VDD, it runs to
  route.odb with 0 violations, and that is the only run of the repair since that change. A violation that names no
  signal net (a supply net against a cell or a blockage) is not one that the repair can mend; route_repair.rpt
  counts these (`violations_without_signal_net`), and sign-off's drc check judges the final layout either way. The wire edit on `tone_data[30]` is not in
  the build: flow/unused/route_edit.py keeps it, drawn for release 1.0's routing, and 14204ed is the flow that runs
  it.
- The bench's twelve runs took 46 s in a run on this machine under load, over the project's 40 s target; the new
  map cases add about 4% of simulated time, and `saturate` alone takes about 21 s. The phasor_queue and run_singles
  cases add about 590,000 cycles and 5 s to the latency run with one lane, and 410,000 cycles and 4 s with two,
  about half of it in tone-map loads.
- The registered clock-gate enables rest on a bench assertion, checked in every cycle of every run at both lane
  counts, not on a proof.
- The estimator queue's room count with LANES = 2 rests on a cycle model of the port, the stages in flight and the
  queue, explored for every `tone_valid` pattern from a frame start, and on an argument; no bench case fills that
  queue with two lanes. Lead order reads the words below the lead word up to 2 x (AHEAD + 1) cycles later than tone
  order would, and the estimator's writes absorbed that in every run with a margin of a few cycles, measured, not
  proven for every map.
- The input hold of the phasor table waits eight cycles of lag before it acts, on a measurement: at full rate the
  lanes finished the symbol two before the input's within four cycles of its first beat in every bench run at both
  lane counts (probe on the RTL of 57a5b3b), not a proof for every map. The queue of eight, and the bound of seven
  closes that get in before the port stops, rest on the argument in the plan (Memories) and on the bench cases
  phasor_queue_stall and phasor_queue_bursts, with the full-queue assertion of every register FIFO checked in every
  run; no formal proof covers them. phasor_queue_bursts plays with random `res_ready`, so it does not check that
  `tone_ready` falls only for a listed cause.
- The run-sum queue of six rests on the argument in the plan (Memories: a sum is written 13 cycles after the
  pair that ends its run when nothing waits, measured in one case, and at most two adds finish meanwhile) and on cases run_ends and run_singles, not on a proof. The run_singles maps
  place the single tones 8 x LANES tones apart, so each lane count plays its own map (`_one_lane` or
  `_two_lanes`).
- The case generator checks last pilots as a queue of four drained at one every 8 tones and runs as one sum being
  added and four waiting, drained at one every 8 x LANES tones, both per the Tone map section.
- The map cases shorten some inputs to save bench time: case unused_filler plays four frames with one lane (the
  eight frames of 1 to 4 data symbols play with two lanes in unused_filler_dense), the phasor_stall cases have 4
  data symbols, and the pilot-burst cases play with two lanes only. A map of RUs 0 to 199 with 12 data tones on
  every second tone does not fit in 4,096 tones, so unused_filler has RUs 0 to 170. pilot_burst_end shows a lost end
  marker only through a status bit left from an earlier symbol, so it must run right after ru_overflow_random.
- The latency bounds with symbol records on, 41 cycles (LANES = 1) and 43 (LANES = 2) at the ports, are derived
  from the plan's latency budget with the pilot queue's wait counted (plan, Latency budget); no bench case plays a
  pilot burst that fills the pilot queue at a symbol's last beat while the latency is measured, so the bench does
  not check them. The bench holds every symbol that it measures to 40 cycles (`LATENCY_LIMIT`), with symbol records
  on, which its latency cases meet.
- The STATUS poller no longer expects `frame_active` to fall a symbol after a frame's last beat while the lanes are
  behind, in every run, since a DMA stall in the data field now leaves them behind.
- Mutant survivor 95 (`u_chan_est.f_write_q` stuck at 1) has no test that can catch it: it changes only when
  `tone_ready` falls for the estimator's write queue, which the interface leaves open (review row M5, a reading,
  not a proof). Survivor 101 (a store enable bit of the handoff queue) is caught by the regs run's burst of 18
  frames aborted before a symbol is complete. Sign-off's mutant check on 9a926f9, the first with that burst, gave 26 of 30 and
  19 of 20 in control.

## Release 1.0

Run S14 ([runs/s14_make_signoff.rst](runs/s14_make_signoff.rst)), `make signoff` of commit fa86b88 in a clean clone
at the pinned 12 threads, ended `SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, levels, faults,
record`, and every one of the project's scripts and the hand-off views passed (build/evm_slice/signoff_verdicts.txt).
Only a `make signoff` that ends SIGNOFF PASS signs the design off.

S14 did not rebuild every stage. Its build folder was a copy of run S13's, and each stage through the final database
was taken over by its content stamp, all eleven equal to fa86b88's: synthesis to the tree from run S9, global and
detailed route from run S11 ([runs/s11_make_signoff.rst](runs/s11_make_signoff.rst)), and the scripted wire edit,
metal-free ECO and final database from run S13 ([runs/s13_layout_checks.rst](runs/s13_layout_checks.rst)). The GDS,
the timing views, sign-off and the hand-off views ran in S14 itself. Synthesis at fa86b88 did not repeat exactly, so
an empty build folder at that commit gives a different layout from S14's.

What is closed, on S14 unless named:

- Timing: setup +5.6 ps at SS, hold +3.9 ps at FF, both modes, every corner.
- Clocks: sign-off's clock pin slew 33.3 ps at TT at worst against 60; port registers within 15.0 ps of the mean
  arrival at worst, against 47.05. The project's clock-tree report: skew 71.8 ps and insertion 318.5 ps at SS
  against 80 and 350, per macro group, in both modes.
- Electrical: no pin over the 320 ps slew limit, 238.8 ps at worst.
- Routing: 0 violations, 0 opens, 0 shorts. The router left 2 M4 spacing violations on `tone_data[30]` at the notch
  keep-out (S11), and the scripted wire edit of flow/route_edit.py redraws that net down an M5 track over the SRAM
  `u_ce_ram[0]` (14204ed). Run S12 had failed routing on 3 violations that the first version of the edit made.
- Function: bench (16 of 16), coverage (99.3% of lines, 97.8% of branches), equivalence, gate-level simulation of
  the final netlist (24 of 24), the rtl check (7 of 7) and mutants (26 of 30, 18 of 20 in control) pass; review
  rows W1, W4 to W7 and S4 to S6 have bench cases that pass; W8 is fixed on a scratch LANES = 2 copy. The
  project's scan shift simulation (16 chains, 23,576 flops) and four-state run pass.
- Layout: size, structure, placement, macros, grid, drc (0 violations of the deck on the windows that it ran on),
  lvs, corners, parasitics, sdc, constrained, exceptions and crossings pass.
- Power: 165.0 mW on the workload at TT (macros 114.3 mW, clock 29.3 mW); static IR drop 2.82% (19.7 mV) on VDD and
  2.31% on VSS, against 3%.
- Cell mix: hold buffers 1.87% of cell area, SLVT 5.43% of cells.
- Goals: 4,096 cycles per symbol and a die of 98,995 um2.
- Hand-off: views/ holds S14's set with its index. Sign-off's rebuilt check held the LEF, the Liberty at SS, TT and
  FF and the SDC of both modes equal to S14's build. The GDS, the netlist and the SPEF stay out of the repository,
  as the requirements keep them out; the index gives their SHA-256, and the GDS carries no write time, so the same
  final DEF always streams to the same file.

Release 1.0 was reproduced by run S17 ([runs/s17_release_reproduction.rst](runs/s17_release_reproduction.rst)):
`make signoff SIGNOFF_RECORD=0` in a clean clone of `v1.0`, on a copy of S14's stage databases, ended SIGNOFF PASS
with sign-off's record check passing (every recorded figure within 2% of runs/signoff.csv; all equal). Its GDS and
hand-off views are byte for byte S14's, apart from the commit that the index names.

Release 1.0's sign-off left nothing open. It is reproduced from its stage databases, not from an empty build folder.

Weaknesses found and listed, not fixed:

- The bench's 12 runs took 40.3 s in S14's sign-off, over the project's 40 s target; sign-off notes that this slows
  gatesim and mutants. The case `saturate` alone takes about 21 s: its 512 data symbols of 4,096 cycles are what
  it takes to carry the per-tone sums past 32 bits.
- Sign-off's rtl check passes, but not as a full proof: 103 of its 74,200 compare points (`u_accum.ru_entry_q[36]`
  and others) rest on 20,000 random cycles, it compares with scan_en at 0 only, and it leaves the 16 scan outputs
  out (the project's scan shift simulation covers the chains).
- Sign-off's drc ran the deck on 207 of the die's 1,035 windows, which it samples; the other windows were not
  checked in S14.
- The clock pins of the tone lane's row gates (`g_pair.u_tone_lane.g_row_gate[*].u_side_gate.u_icg/CLK`, on trunk
  nets 101 and 102) read up to 71.6 ps at TT. Sign-off's clock pin slew counts register and SRAM clock pins
  (23,576), not clock gates, and the project's clock slew check holds the SDC's 90 ps; neither flags them.
- The wire edit is drawn for one routing. flow/route_edit.py (now flow/unused/route_edit.py, outside the build) applies it only where the router's report names
  `tone_data[30]` and only to the exact route it was drawn for, and stops otherwise, so a run whose router routes
  that net differently and still fails there needs a new edit. The cause, a single M5 track between the supply
  strap at x 222.18 to 222.30 um and the notch keep-out, is in the power grid, which is frozen with the floorplan.
  The router does not check the edit: the edit's own clearance check and sign-off's routing and drc checks do.
- The tree stage (flow/cts.tcl) keeps its own leaf split on placement wires beside the shared move or split of
  flow/clock_leaves.tcl at global route; the two are not merged, since that would rerun every stage from the tree.
- Placement may differ between machines: S6 read 0.0 ps after placement and S7, from the same synthesis on a
  replaced machine, -45.9 ps. Whether the stage's other inputs were equal was not checked and the cause was not
  isolated.
- The commit message of af3a8f4 says that S8's repair_design had not finished a tenth of its work in 40 minutes;
  the resizer prints no progress, so that was wrong (the place stage's comment is corrected).

LANES is 1. Trial synthesis at the planned LANES = 2 gave 163,309 cells (run T1), over the size check's 150,000;
one lane gives 124,310 (run P1), the count nearest 50,000. A symbol then takes 4,096 cycles, which is the
specification's throughput goal for one lane (it scales the 2,048 cycles of two lanes with the lane count).

## RTL freeze

The RTL was frozen at commit b73b049, after the fourth timing round and the fixes of review rows W6 and W7. A later
RTL change needs a reason from a report, a review row or a failing test, and its commit message names it. Since the
freeze: W5 (a legal DMA stall lost channel-estimate words), W1 (the extra legacy tones kept the legacy symbols'
phase, -8.5 dB of U-SIG error power against -30.0 dB of noise) and W4 (latency grew with the first data tone's
index, 62 cycles with the lowest 26-tone RU unallocated, and one RU over every tone closing in the symbol's last beat
still read 42 cycles after that fix). After release 1.0 came the corrections of review rows W9 to W15, found by
verification against the interface specification, and the clock-gate enables taken from registers, after run L1
missed on them. The outline is frozen with the RTL (`OUTLINE_H` in the
Makefile), and so are the bump feed points derived from it (signoff/evm_slice.power.toml).

| Item | At the freeze (run P6) | Current RTL (synthesis of run L3) |
|---|---|---|
| Standard cells at synthesis | 126,875 cells, 17,595.67 um2, 23,144 flops | 137,089 cells, 18,931.69 um2, 24,106 flops (release 1.0: 133,441 cells, 18,487.50 um2, 23,576 flops) |
| SRAM macros | 13 `fakeram_256x128` and 6 `fakeram_256x64`, 22,471.68 um2 | the same |
| L outline | H 222.48 um, W 444.96 um, with the 222.48 x 111.24 um notch at the top right | the same |
| Die area | 98,994.7 um2 as the bounding box, 74,246.0 um2 over the L | the same |
| Utilization over the L at the floorplan | 53.97% (target 54%) | 55.77% on the frozen outline (release 1.0: 55.17%) |

## Targets and measured results

Each figure names its run; the runs' records are in [runs/](runs/runs.rst). S14 is the run of record (`make
signoff` of fa86b88; "sign-off" marks figures of its sign-off report), S13 made its wire edit and final database,
S11 its global and detailed route, S9 its stages through the tree, S6 placed the current RTL on an earlier machine,
and P6 placed the frozen RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock after placement, slow corner | 941 ps, within 47 ps | -38.2 ps on the current RTL (ideal clocks, 59 endpoints after repair); -0.9 ps at the freeze | S9, P6 |
| Core clock, slow corner | slack >= 0 | +5.6 ps on the routed layout in mode func; +346.8 ps in mode shift | S14 (sign-off) |
| Hold, every corner | slack >= 0 | met at every corner in both modes; +3.9 ps at FF | S14 (sign-off) |
| Throughput (`symbol_cycles`) | 4,096 cycles per symbol with LANES = 1 | 4,096 | S14 (sign-off goals, bench `+test=workload`) |
| Die area (`die_area_um2`) | 98,995 um2 | 98,994.7 um2 (H 222.48 um, W 444.96 um) | S14 (sign-off goals) |
| Latency, a symbol's last tone to its first derotated, sliced tone | 40 cycles (requirements); at the ports, last beat accepted to the trace beat of the first sliced tone: 40 with symbol records off, 41 (LANES = 1) and 43 (LANES = 2) with them on (interface specification, Results, Latency) | with symbol records on, 29 to 40 at the ports in the bench's five latency cases with LANES = 1, 40 in case latency_full (one RU over every tone closing in the last beat, w = 0); a pilot burst that fills the pilot queue at the last beat adds its wait w (up to 1 with LANES = 1, 3 with LANES = 2) by the plan's latency budget, which gives 41 and 43 with symbol records on, 37 and 38 with them off, and the lanes' sliced result at 36 and 37: derived, no bench case plays that burst | bench `+test=latency`; plan, Latency budget |
| Standard cells at synthesis | 100,000 planned, 150,000 at most | 133,441 | S6, S9 |
| Utilization over the L | 54% at floorplan | 53.97% at the freeze, 55.17% now on the frozen outline | P6, S6 |
| Tone pins from the notch's inner corner | about 40 um | 37.8 um farthest; S14's table (views/evm_slice_tone_pins.rst) equals S3's, S9's, S10's and S12's pin for pin | S14 (views) |
| Scan chains | 16, 0 to 14 on `clk`, 15 on `apb_clk` | 16, one clock each, 1,551 to 1,567 flops on `clk` and 88 on `apb_clk`; all 16 shift correctly in simulation of the final netlist | S14 (`make scan-shift`) |
| Core skew, flops and SRAM clock pins | 80 ps | 71.8 ps at SS, 50.5 at TT, 43.1 at FF on the extracted final layout, in both modes | S14 |
| Insertion delay | 350 ps | 318.5 ps at SS, 248.3 at TT, 215.4 at FF on the extracted final layout, in both modes | S14 |
| Clock pin slew | 90 ps (SDC), 60 ps at TT (sign-off) | sign-off: 33.3 ps at TT at worst over the 23,576 register and SRAM clock pins; the project's check against the SDC: 72.9 ps at SS at worst, at a row gate of the tone lane | S14 (sign-off), S14 |
| Port registers from the mean clock arrival | 47.05 ps | 15.0 ps at worst at SS; none over | S14 (sign-off) |
| Electrical (slew, capacitance) | 320 ps, 23.04 fF | 238.8 ps and 14.05 fF at worst at SS; none over | S14 (sign-off) |
| Hold buffers | under 10% of cell area | 1.87% of the final layout's cell area (6,138 cells, 447.5 um2) | S14 |
| SLVT share | at most 25% of cells | 5.43% of the final layout's cells (8,359) | S14 |
| Static IR drop | 3% per rail | VDD 2.82% (19.7 mV), VSS 2.31% (16.2 mV) at 165.0 mW on the workload at TT | S14 (sign-off) |
| Global route overflow | 0 | 0 | S11 |
| Detailed route violations | 0 | 0 in sign-off's routing check, after the scripted wire edit; the router left 2 after pass 15 (40,987 after pass 0), both on `tone_data[30]` at the notch keep-out, and the edit redrew that net | S14 (sign-off), S11 |
| Detailed router's peak memory | 42 GB (47 GB less 5 GB) | 38.9 GB with 12 threads | S11 |
| Coverage | 90% of lines and branches | 99.3% of lines, 97.8% of branches | S14 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (survivors read in review rows M1 to M4) | S14 (sign-off) |

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only a run that ends SIGNOFF PASS signs
the design off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the ORFS ASAP7 platform
in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs the reference model's self-check, the four-state Icarus run (tests/xcheck), every bench run on a copy
of the RTL built with LANES = 2 (`make bench-lanes2`, tests/lanes2/run.sh, since sign-off's bench overrides no
parameter), the route splice test (`make route-splice-test`, tests/route_splice: two small DEFs spliced against an
expected result, and three bad scratch DEFs, with a moved cell, a missing cell and a missing repaired net, each
refused), the route repair test (`make route-repair-test`, tests/route_repair: a chain of 24 flops and 12
untimed inverters placed and routed clean, then a router's report written in the router's format with a short
between VDD and a signal net and a spacing violation between two signal nets; flow/route_segments.sh must route
the three signal nets again and not VDD, add hold cells at a 60 ps margin, hold the inverter chain's nets as fixed
shapes, leave 0 violations and write route.odb, and a report naming a net that the layout does not hold must stop
it), `signoff run signoff/evm_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its landing checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on the
globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to
the floorplan and scan targets. Outside CI, `make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make final` and `make gds` continue stage by stage. Each stage saves its database under the build folder and runs
again only when the content of its inputs or settings changes (a stamp file per stage), so a build folder kept
under a link serves a new checkout. `make route` routes passes 0 to `DR_FIRST_END` (4) from the global routes and
stops early once no violation is left (the Makefile gives the reason for 4: run L3's later passes took over an hour
from 213 violations to 15 in one spot and mended no more); continuation segments that keep the wires (`DR_SEGMENTS`, `DR_MORE_PASSES`)
are scripted but off, because they do not fit the machine on this block. When the router leaves violations, a
local repair follows (`ROUTE_REPAIR`, on by default; flow/route_segments.sh): the routed database goes out as DEF,
a session of its own extracts its parasitics, and a scratch session (flow/route_repair.py) reads the DEF, repairs
hold to `REPAIR_HOLD_MARGIN` (5) ps at FF on those parasitics with every existing cell locked (`REPAIR_HOLD`), makes
every other net special with its wires rebuilt shape for shape as fixed special wires, and routes only the signal
nets that the violations name (the supply nets that they name keep the power grid's wiring), the nets of the hold repair and the nets with M1 shapes at its new cells, for up to
`REPAIR_DR_END` (20) passes. flow/route_splice.py copies the new cells and the repaired nets' wiring into the
routed DEF and refuses a scratch DEF whose old cells moved or went missing, or that lacks a repaired net;
flow/route_repair_save.tcl reads the result back as the stage database route_repair. The repair's router sees the
held nets only as fixed shapes, so the clearance of a held net's wire to a new cell's pins rests on the M1 rule
above and on sign-off's routing and drc checks, not on the router. After the router (and the repair) come fill and
the routing checks, and route.rpt gives the router's count of violations. The global-route stage moves or splits clock leaves whose flops read over 55 ps of slew at SS
(flow/clock_leaves.tcl), repairs design rules with a 40% slew margin and setup to 40 ps, and repairs setup, design
rules and hold once more after hold. `make eco` swaps cells between their
LVT and SLVT twins on the extracted routed database (flow/eco_vt.tcl), which changes no metal shape: LVT to SLVT on
paths under +5 ps of setup slack at SS, undone where hold then misses, SLVT to LVT on hold misses where setup keeps
20 ps. A second session (flow/eco_vt_apply.tcl) applies the swaps to the routed database, because extraction drops
the router's patch shapes from the database it runs on. `make eco ECO=1` instead moves or splits clock leaves whose flops read over 55 ps of slew at SS, repairs design
rules, setup (to +5 ps) and hold (to 0 ps) with new cells on the parasitics that a session of their own extracted
from the routed database (flow/extract_route.tcl), and routes the nets it touched. It is off by default: on S9's
routed database (runs E3 to E5) its router fitted the machine (42.7 GB at peak) but swept the whole die at 30 to 40
minutes a pass and met about 2,000 violations after its first pass whatever the edit's size (27 nets in E5), so it
did not converge within a session. The clock checks run on a tree or global-route
database too (`CHECK_ODB=.../cts.odb CHECK_SPEF=`, and `CHECK_PARASITICS=global_routing` for grt.odb). `make views` writes the hand-off set
under build/evm_slice/views, with an index naming each file, the run and the commit: GDS (compressed, or its SHA-256
over 100 MB; `make gds` rebuilds it), the scan-inserted netlist with its chain list, SPEF, the SDC of each mode,
the LEF abstract, Liberty at SS, TT and FF, the clock-tree reports per macro group, the cell mix, the IR drop per
rail and the tone pin table. `make copy-views` copies the LEF, Liberty and SDC into views/, which sign-off's rebuilt
check holds equal to the build. `make copy-handoff` copies those and the reports, the GDS's SHA-256 and the index,
once `make views` has written them, and builds nothing; the GDS, netlist and SPEF stay out of the repository.

`make signoff` rebuilds everything to GDS, runs `signoff run signoff/evm_slice.toml --record` (the run's figures go to
runs/signoff.csv; `SIGNOFF_RECORD=0` leaves it out). Beside it, one after another, run the project's own
scripts: the scan shift simulation (`make scan-shift`), the four-state run, the LANES = 2 bench, the floorplan and outline check on the
final database, skew and insertion per macro group, clock slew and the cell mix, each with its log in
build/evm_slice/check_NAME.log. Last come the hand-off views, which take the IR drop from sign-off's report. Each
gives its own verdict in build/evm_slice/signoff_verdicts.txt, and the target fails if any fails or leaves no
verdict. The flow's
thread count is `NUM_THREADS`, pinned at 12: the router's first pass peaked at 36.1 GB with 8 threads and 33.1 GB
with 4 (run R2), and run S5's whole route at 37.5 GB with 8. Run S9 routed with 12 threads and peaked at 39.9 GB,
7.2 GB under the machine's 47 with nothing else running. Its first pass took 33.7 minutes, where R2's took 34 with 8,
so 12 threads buy no speed on that pass; the pin is 12 because S9's is the only route of the present flow that
reached 0 violations (S5's, with 8, left 311 after 15 passes); S11's route, with 12, peaked at 38.9 GB and took
1 hour 56 minutes. S9's stages took 32 minutes (placement), 17 (tree), 39 (global
route), 2 hours 19 minutes (detailed route), 2 (fill and checks), 5 (metal-free ECO), 3 (final database), under 1
(GDS) and 8 (the LEF, the three Liberty views and the func SDC; the shift SDC was stopped). From S9's routed
database, the previous run of record S10 took 1 hour 57 minutes: the metal-free ECO, final database, GDS and timing views
25 minutes, sign-off 80 minutes with the project's scripts beside it, and the hand-off views 12 minutes. S11's
global route took 42 minutes, and the run of record S14 took 72 minutes from the kept databases: GDS and timing
views 10, sign-off 54 with the project's scripts beside it, and the hand-off views 8. A whole run from an empty build
folder therefore takes about 7 hours, more than a session: it is run from stage databases kept under the build link.
On run L4's machine the stages took 1.3 to 2.0 times L3's, the router's pin access 16 minutes and its pass 0
84.6 minutes (2.5 times S9's), so the detailed route to pass 4 alone takes most of a session there.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-true reference model, case generator and model self-check |
| tests/cases/ | Generated test cases (written by `model/gen_cases.py`) |
| tests/xcheck/ | Four-state Icarus check of the control outputs after reset |
| tests/scan/ | Scan shift simulation through every chain of a database's netlist |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow: synthesis, floorplan, macros, pins, power grid, scan, placement, clock tree, routing, final database, GDS and views |
| scripts/ | The project's own checks (floorplan and scan targets, clock tree per macro group, clock slew, cell mix), the hand-off scripts and the router's violation sorter |
| signoff/ | Sign-off configuration, the locked limits and the open items |
| doc/ | Specification, interface, review table, integration notes |
| runs/ | Run table and records |
