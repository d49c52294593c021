# Washboard-EVM slice (`evm_slice`)

`evm_slice` is the Wi-Fi 7 OFDMA EVM analyzer slice of a connectivity tester ASIC. It takes the 4,096-tone symbols
of captured 320 MHz frames from the FFT engine, estimates the channel from the training fields, tracks each RU's
common phase from its pilots, equalizes, derotates and slices every tone up to 4096-QAM, and sends per-tone,
per-RU, unused-tone and flatness results to the capture DMA. It is one flat ASAP7 block at 941 ps (SS, 0.63 V,
100 C) with 19 SRAM macros in an L-shaped outline, configured over APB.

![placed layout](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) (units, memories, pipeline, floorplan, clocking, power) with
[doc/interface.rst](doc/interface.rst) (ports, registers, records and the arithmetic of every result). The review
table is [doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is complete at full size and passes its testbench; the flow reaches
placement. Clock tree, routing and the full `signoff run` have not been run yet, and every open item stands in
[signoff/pending](signoff/pending). RTL freeze has not been declared.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS | see the run table | [runs/runs.rst](runs/runs.rst) |
| Throughput (`symbol_cycles`) | 2,048 (set for LANES = 2) | 4,096 with LANES = 1 | bench `+test=workload` |
| Latency, last beat to first sliced tone | 40 cycles | see below | bench `+test=latency` |
| Standard cells | 100,000 planned, 150,000 at most | see the run table | T1 |
| Utilization over the L | 54% at floorplan | see the run table | |
| Skew, insertion delay | 80 ps, 350 ps | not run (no clock tree) | |
| Hold buffers | under 10% of cell area | not run | |
| SLVT share | at most 25% of cells | not run | |
| Static IR drop | 3% per rail | not run | |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ORFS ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied
into the repository.

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs `signoff run signoff/evm_slice.toml --only lock,design,bench,mutants`, the flow through global placement
with its checks, `signoff run --early` on the placed database, and the floorplan and scan check.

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
