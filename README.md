# Washboard-EVM slice (`evm_slice`)

`evm_slice` is the Wi-Fi 7 OFDMA EVM analyzer slice of a connectivity tester ASIC. It takes the 4,096-tone symbols
of captured 320 MHz frames from the FFT engine, estimates the channel from the training fields, tracks each RU's
common phase from its pilots, equalizes, derotates and slices every tone up to 4096-QAM, and sends per-tone,
per-RU, unused-tone and flatness results to the capture DMA. It is one flat ASAP7 block at 941 ps (SS, 0.63 V,
100 C) with 19 SRAM macros in an L-shaped outline, configured over APB.

![Final layout of run S9: macros dark, standard cells coloured by unit, fill grey, the notch empty at the top right](runs/layout_s9_final.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, memories, pipeline, floorplan, clocking, power) with
[doc/interface.rst](doc/interface.rst) (ports, registers, records and the arithmetic of every result). The review
table is [doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off: only a `make signoff` that ends SIGNOFF PASS is. The latest whole run is S5, `make
signoff` in a clean clone of d18a6ad (stages through global route reused from runs S4 and K6 by their content
stamps). It routed the block with the 0.48 um macro gap, the wide clock trunks, the global-route margins and the
metal-free ECO, and ended SIGNOFF FAIL: 22 checks passed, clocks and record failed only on pending rows that had
nothing left under them (both rows are removed since), drc failed, and routing, lvs, slack, electrical and rebuilt
stayed open. Its record is [runs/s5_make_signoff.rst](runs/s5_make_signoff.rst). Every
open item stands in [signoff/pending](signoff/pending) with its figure.

The current flow's latest run is S9 ([runs/s9_make_signoff.rst](runs/s9_make_signoff.rst)), on a replaced machine
whose build cache was empty. Its placement took 1,944 s, where S7's took 6,243 s: the scan enable's 23,645 loads
are now buffered before placement's repair (probe P4 of the run table found that the timer re-seeded the enable's
driving cell against that load through the whole repair). S9's tree, global route and the project's clock checks
on its global-route wires all pass their targets (insertion 325.8 ps, skew 67.7 ps, clock slew 75.3 ps at SS);
S9 then routed with 12 threads to no violation after pass 6 (2 hours 19 minutes, 39.9 GB at peak; S5 left 311
after pass 15), and its final database reads setup -1.6 ps at SS and hold +2.8 ps at FF on OpenROAD's extraction.
The project's clock checks on its extracted final layout pass in mode func (skew 72.9 ps and insertion 318.4 ps at
SS, clock slew 74.6 ps at worst; the same in mode shift). S9 has no whole sign-off: its `make signoff` was stopped after the timing views,
and sign-off ran on its final database in groups (`--only`, so no verdict of sign-off), where routing, drc and lvs passed on every item, hold passed at
every corner in both modes, setup missed by 1.6 ps at 4 endpoints, and 18 pins read over the 320 ps slew limit
(377.3 ps at worst). The clocks check failed on clock pin slew at TT: 72.5 ps against 60 ps on 12 pins, the worst
on one leaf of 12 loads spread over 28 by 30 um that the tree stage did not split; every port register passed. The
rows of routing, drc and lvs are gone from signoff/pending, and clocks has a row again.

What S5 closed, against S3: setup at SS went from -46.9 ps at 493 endpoints to -12.7 ps at 13, the slew misses from
237 pins to 71, and sign-off's clocks check passed (clock pin slew at TT within 60 ps, every port register within
47.05 ps of the mean arrival), so its row is removed. The stacked macros' M4 markers are gone.

What S5 broke, and the fixes since (run S9 carries them, and its routing, drc and lvs pass):

- The trunks' rule TRUNK_2W2S gave them 48 nm wires, which no layer's width table allows (24 nm, or 120 nm and up).
  The router left 311 markers after 16 passes, 285 of them on trunk nets, and one short between two trunks; the
  deck flagged their widths and bends. The trunks now run at twice the spacing at the default width (f8edc27). Legal
  wide trunks (120 nm on M4 and M5) stop the global router at once (GRT-0228, run N1), so every clock net routes on
  M6 and M7 instead, whose resistance per micron is 40% under M4's and M5's (commit bbb4df2).
- The ECO stage saved its database after extracting parasitics, which drops the router's patch shapes. Sign-off's
  fresh routing check then counted 39,932 markers, nearly all corner spacings, and the deck 62,355 V1 enclosures. The
  ECO's swaps are now applied to the routed database in a session of their own (flow/eco_vt_apply.tcl).
- The routed ECO with new cells ran out of memory (runs E1 and E2) because it extracted the parasitics in its own
  session, which drops the router's patch shapes from the database (probe X1, on the kit's gcd design): its router
  then met those patches' violations all over the block. The routed ECO now reads the SPEF of a separate extraction
  session (commit 0da013c); it has not yet run on this block and stays off by default.
- Hold misses by 12.2 ps at FF inside the tone lane (124 endpoints), where the row gates' branch clocks the row
  registers 78 ps after the lane's input registers; global route had repaired these paths to +9.0 ps on its own
  estimate.

Since S5 the clock tree is legalized before its taps are measured, and builder nets whose inputs read over 70 ps get
a BUFx16f or a twin. With the wide trunks this met every clock target on global-route wires (run K9: insertion
324.3 ps, skew 68.6 ps, clock slew 88.1 ps). With the trunks at the default width it does not: run S6, which placed
the current RTL (0.0 ps at SS in 4,832 s) and built its tree and global route (setup 0.0 ps, hold +9.2 ps),
reads 371.2 ps of insertion, 90.4 ps of skew and 148 pin edges over 90 ps on its global-route wires. With the clock
nets on M6 and M7, S7's tree reads 327.1 ps, 73.5 ps and no clock pin over 90 ps (71.8 ps at worst) on its global
routes (probe N6, before the global-route stage's repair).

What is closed, and how:

- Function: bench (16 of 16, with case latency_full), coverage, mutants and equivalence pass on S5; review rows W1,
  W4 to W7 and S4 to S6 have bench cases that pass; W8 is fixed on a scratch LANES = 2 copy. The last W4 map (one
  RU over every tone closing in the last beat) now reads 40 cycles, the bound, where it read 42.
- Layout: size, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, crossings, structure
  and clocks pass on S5 (clocks fails on S9, below).
- Power: 164.3 mW on the workload at TT; static IR drop 2.33% at worst against 3% (S5, sign-off's power and ir checks).
- Cell mix of the final layout: hold buffers 1.86% of cell area, SLVT 4.91% of cells (S9, `make cell-mix`).
- Goals: 4,096 cycles per symbol and a die of 98,995 um2.
- The detailed router fits the machine: S9 peaked at 39.9 GB with 12 threads, 7.2 GB under the machine's 47 GB
  (S5: 37.5 GB with 8), and ended with no violation after pass 6.
- Routing, DRC and LVS: sign-off's routing, drc and lvs checks pass on every item on S9's final database and GDS
  (`--only`), where S5 failed drc and left routing and lvs open.

What is open, with its reason:

- Slack and electrical (S9, sign-off `--only`): setup -1.6 ps at SS in mode func at 4 endpoints of the CE write
  queue (`u_chan_est.u_write_queue.count_q[0]` to `store_q[261]`, 4.3 ps in all), and 18 pins over the 320 ps slew
  limit at SS (377.3 ps at worst); hold passes. The metal-free ECO swapped 213 cells to SLVT and could take setup no
  further than -1.6 ps; the routed ECO with new cells (`make eco ECO=1`) has not run on this block since its fix
  (commit 0da013c) and is the next step for both.
- Clocks (S9, sign-off `--only`): clock pin slew 72.5 ps at TT against sign-off's 60 ps on 12 pins; the project's
  check, which holds the SDC's 90 ps, passes. The tree stage splits a leaf only over 55 ps on placement wires.
- The rebuilt views and the record: S9's make signoff stopped before them.
- The hand-off views of S5 stopped at the tone pin table: its input, written beside the floorplan database that S5
  reused, had been deleted from the build folder by hand. `rebuilt`: views/ holds S3's views, and the RTL and the flow have changed since. runs/signoff.csv holds S5's
  figures, which the next run of the current RTL is expected to miss by more than 2%.
- The bench's 12 runs took 40 to 42 s under load, over the project's 40 s target for them; sign-off notes it.

LANES is 1. Trial synthesis at the planned LANES = 2 gave 163,309 cells (run T1), over the size check's 150,000;
one lane gives 124,310 (run P1), the count nearest 50,000. A symbol then takes 4,096 cycles, which is the
specification's throughput goal for one lane (it scales the 2,048 cycles of two lanes with the lane count).

## RTL freeze

The RTL was frozen at commit b73b049, after the fourth timing round and the fixes of review rows W6 and W7. A later
RTL change needs a reason from a report, a review row or a failing test, and its commit message names it. Since the
freeze: W5 (a legal DMA stall lost channel-estimate words), W1 (the extra legacy tones kept the legacy symbols'
phase, -8.5 dB of U-SIG error power against -30.0 dB of noise) and W4 (latency grew with the first data tone's
index, 62 cycles with the lowest 26-tone RU unallocated, and one RU over every tone closing in the symbol's last beat
still read 42 cycles after that fix). The outline is frozen with the RTL (`OUTLINE_H` in the
Makefile), and so are the bump feed points derived from it (signoff/evm_slice.power.toml).

| Item | At the freeze (run P6) | Current RTL (synthesis of run S6) |
|---|---|---|
| Standard cells at synthesis | 126,875 cells, 17,595.67 um2, 23,144 flops | 133,441 cells, 18,487.50 um2, 23,576 flops |
| SRAM macros | 13 `fakeram_256x128` and 6 `fakeram_256x64`, 22,471.68 um2 | the same |
| L outline | H 222.48 um, W 444.96 um, with the 222.48 x 111.24 um notch at the top right | the same |
| Die area | 98,994.7 um2 as the bounding box, 74,246.0 um2 over the L | the same |
| Utilization over the L at the floorplan | 53.97% (target 54%) | 55.17% on the frozen outline |

## Targets and measured results

Each figure names its run; the runs' records are in [runs/](runs/runs.rst). S9 is the latest run of the current RTL
and flow (commit e655f0b from the tree on; its sign-off figures come from `signoff run --only` on its final
database, not from a whole sign-off), S5 the latest whole make signoff (of d18a6ad, the RTL before the last W4 fix;
"sign-off" marks figures of a sign-off report), S6 placed the current RTL on an earlier machine, and P6 placed the
frozen RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock after placement, slow corner | 941 ps, within 47 ps | -38.2 ps on the current RTL (ideal clocks, 59 endpoints after repair); -0.9 ps at the freeze | S9, P6 |
| Core clock, slow corner | slack >= 0 | -1.6 ps on the routed layout (4 endpoints, CE write queue; sign-off `--only`); -12.7 ps on S5 | S9 (sign-off), S5 (sign-off) |
| Hold, every corner | slack >= 0 | met at every corner in both modes on the routed layout; +2.8 ps at FF on OpenROAD's extraction | S9 (sign-off), S9 |
| Throughput (`symbol_cycles`) | 4,096 cycles per symbol with LANES = 1 | 4,096 | bench `+test=workload` |
| Die area (`die_area_um2`) | 98,995 um2 | 98,994.7 um2 (H 222.48 um, W 444.96 um) | S5 (sign-off goals) |
| Latency, last beat to first sliced tone at the ports | 40 cycles | 29 to 40 in the bench's five latency cases with LANES = 1; 40 in case latency_full (one RU over every tone closing in the last beat, the map with no margin), which read 42 on the RTL before the last W4 fix (review row W4) | bench `+test=latency` |
| Standard cells at synthesis | 100,000 planned, 150,000 at most | 133,441 | S6 |
| Utilization over the L | 54% at floorplan | 53.97% at the freeze, 55.17% now on the frozen outline | P6, S6 |
| Tone pins from the notch's inner corner | about 40 um | 37.8 um farthest (the same table on S9's final database) | S1, S9 |
| Scan chains | 16, 0 to 14 on `clk`, 15 on `apb_clk` | 16, one clock each; all 16 shift correctly in simulation of the final netlist (23,672 flops) | S3 |
| Core skew, flops and SRAM clock pins | 80 ps | 72.9 ps at SS, 51.4 at TT, 46.3 at FF on the extracted final layout (both modes) | S9 |
| Insertion delay | 350 ps | 318.4 ps at SS, 248.3 at TT, 217.6 at FF on the extracted final layout (both modes) | S9 |
| Clock pin slew | 90 ps (SDC), 60 ps at TT (sign-off) | 74.6 ps at SS at worst on the extracted final layout (the project's clock slew check passes in both modes); sign-off's clocks check on S9 fails: 72.5 ps at TT on 12 pins against 60 ps | S9 (sign-off) |
| Port registers from the mean clock arrival | 47.05 ps | none over (sign-off's clocks check passes) | S5 (sign-off) |
| Hold buffers | under 10% of cell area | 1.86% of the final layout's cell area (6,094 cells, 444.3 um2) | S9 |
| SLVT share | at most 25% of cells | 4.91% of the final layout's cells (7,552) | S9 |
| Static IR drop | 3% per rail | 2.33% (16.3 mV) at worst at 164.3 mW | S5 (sign-off) |
| Global route overflow | 0 | 0 | S9, S5 |
| Detailed route violations | 0 | 0 after pass 6 (40,710 after pass 0); sign-off's routing check passes | S9 |
| Detailed router's peak memory | 42 GB (47 GB less 5 GB) | 39.9 GB with 12 threads | S9 |
| Coverage | 90% of lines and branches | 99.2% of lines, 97.7% of branches | S3 (sign-off) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 (survivors read in review rows M1 to M4) | S5 (sign-off) |

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only a run that ends SIGNOFF PASS signs
the design off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and the ORFS ASAP7 platform
in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the repository.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs the reference model's self-check, the four-state Icarus run (tests/xcheck), `signoff run
signoff/evm_slice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its landing checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on the
globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to
the floorplan and scan targets. Outside CI, `make place`, `make cts`, `make grt`, `make route`, `make eco`,
`make final` and `make gds` continue stage by stage. Each stage saves its database under the build folder and runs
again only when the content of its inputs or settings changes (a stamp file per stage), so a build folder kept
under a link serves a new checkout. `make route` routes passes 0 to `DR_FIRST_END` (15) from the global routes and
stops early once no violation is left; continuation segments that keep the wires (`DR_SEGMENTS`, `DR_MORE_PASSES`)
are scripted but off, because they do not fit the machine on this block. `make eco` swaps cells between their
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
check holds equal to the build.

`make signoff` rebuilds everything to GDS, runs `signoff run signoff/evm_slice.toml --record` (the run's figures go to
runs/signoff.csv; `SIGNOFF_RECORD=0` leaves it out). Beside it, one after another, run the project's own
scripts: the scan shift simulation (`make scan-shift`), the four-state run, the floorplan and outline check on the
final database, skew and insertion per macro group, clock slew and the cell mix, each with its log in
build/evm_slice/check_NAME.log. Last come the hand-off views, which take the IR drop from sign-off's report. Each
gives its own verdict in build/evm_slice/signoff_verdicts.txt, and the target fails if any fails or leaves no
verdict. The flow's
thread count is `NUM_THREADS`, pinned at 12: the router's first pass peaked at 36.1 GB with 8 threads and 33.1 GB
with 4 (run R2), and run S5's whole route at 37.5 GB with 8. Run S9 routed with 12 threads and peaked at 39.9 GB,
7.2 GB under the machine's 47 with nothing else running. Its first pass took 33.7 minutes, where R2's took 34 with 8,
so 12 threads buy no speed on that pass; the pin is 12 because S9's is the only route of the present flow that
reached 0 violations (S5's, with 8, left 311 after 15 passes). S9's stages took 32 minutes (placement), 17 (tree), 39 (global
route), 2 hours 19 minutes (detailed route), 2 (fill and checks), 5 (metal-free ECO), 3 (final database), under 1
(GDS) and 8 (the LEF, the three Liberty views and the func SDC; the shift SDC was stopped); S3's sign-off took 71
minutes and its scripts and views 30.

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
