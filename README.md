# Washboard-EVM slice (`evm_slice`)

`evm_slice` is the Wi-Fi 7 OFDMA EVM analyzer slice of a connectivity tester ASIC. It takes the 4,096-tone symbols
of captured 320 MHz frames from the FFT engine, estimates the channel from the training fields, tracks each RU's
common phase from its pilots, equalizes, derotates and slices every tone up to 4096-QAM, and sends per-tone,
per-RU, unused-tone and flatness results to the capture DMA. It is one flat ASAP7 block at 941 ps (SS, 0.63 V,
100 C) with 19 SRAM macros in an L-shaped outline, configured over APB.

![Placed layout of run P1: macros dark, standard cells coloured by unit, the notch empty at the top right](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, memories, pipeline, floorplan, clocking, power) with
[doc/interface.rst](doc/interface.rst) (ports, registers, records and the arithmetic of every result). The review
table is [doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is complete at full size (LANES = 1, all 19 macros) and passes its
testbench, and the flow reaches detailed placement. Placed timing is far from closed, and the clock tree, routing,
GDS, hand-off views and a whole `signoff run` have not been run yet. RTL freeze has not been declared. Every open
item stands in [signoff/pending](signoff/pending) with its figure or reason.

LANES is 1. Trial synthesis at the planned LANES = 2 gave 163,309 cells (run T1), over the size check's 150,000;
one lane gives 124,310 (run P1), the count nearest 50,000. A symbol then takes 4,096 cycles, so the specification's
throughput goal of 2,048 cycles per symbol, set for two lanes, is missed and listed as open.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 941 ps, slack >= 0 | -883.5 ps after placement, ideal clocks | P1 |
| Throughput (`symbol_cycles`) | 2,048 (set for LANES = 2) | 4,096 with LANES = 1 | bench `+test=workload` |
| Latency, last beat to first sliced tone at the ports | 40 cycles | 40 worst (first data tone at 16); grows with that index, review row W4 | bench `+test=latency` |
| Standard cells at synthesis | 100,000 planned, 150,000 at most | 124,310 | P1 |
| Utilization over the L | 54% at floorplan | 53.7% (H 220.32 um, W 440.64 um) | P1 |
| Tone pins from the notch's inner corner | about 40 um | 37.8 um farthest | P1 |
| Scan chains | 16, 0 to 14 on `clk`, 15 on `apb_clk` | 16 stitched, one clock each | P1 |
| SLVT share | at most 25% of cells | 1.6% after placement | P1 |
| Skew, insertion delay | 80 ps, 350 ps | not run: no clock tree | |
| Hold buffers | under 10% of cell area | not run: no clock tree | |
| Static IR drop | 3% per rail | not run: no routed layout | |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (the runs took 41 s together, over the 40 s aim) | CI `function` |

The block is flat, so flat timing across a hierarchy has nothing to judge.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied
into the repository.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs the reference model's self-check, the four-state Icarus run (tests/xcheck), `signoff run
signoff/evm_slice.toml --only lock,design,bench,mutants`, the flow through global placement with its landing checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies), `signoff run --early` on the
globally placed database, and `scripts/check_floorplan.tcl`, which holds that database and the flow's settings to
the floorplan and scan targets. `make place` continues to detailed placement with repair. There is no `make
signoff` yet, because the flow ends at placement.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-true reference model, case generator and model self-check |
| tests/cases/ | Generated test cases (written by `model/gen_cases.py`) |
| tests/xcheck/ | Four-state Icarus check of the control outputs after reset |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow: synthesis, floorplan, macros, pins, power grid, scan, placement |
| scripts/ | The project's own checks (floorplan and scan targets, clock tree per macro group, clock slew, cell mix) |
| signoff/ | Sign-off configuration, the locked limits and the open items |
| doc/ | Specification, interface, review table, integration notes |
| runs/ | Run table and records |
