S11: the three open items fixed at global route, then a scripted wire edit (S12's layout)
========================================================================================

S11 is ``make signoff SIGNOFF_RECORD=0`` (12 threads) of commit 03cb76f in a clean clone, started at 14:27 UTC on
2026-12-27. Run S9's databases through the tree stage were copied into its build folder and taken over by their
content stamps; S11 ran global route, detailed route and everything after it itself. Its sign-off was stopped at
25 minutes, once slack, clocks and electrical had given their verdicts, so that the run of record (S12,
``s12_make_signoff.rst``) could start on the edited layout.

Cause and fix
-------------

Run S10, the previous run of record, left three checks open. A probe of S9's global-route database (the same
layout as S10's, with wires estimated along the global routes) and of its final SPEF showed that each was already
visible, or within reach, at global route:

.. list-table::
   :header-rows: 1

   * - Open item on S10
     - What S9's global routes showed
     - Fix in 03cb76f (flow/global_route.tcl)
   * - Clock pin slew 72.5 ps at TT on the 12 flops of ``clknet_3_1__leaf_tap_22``
     - 71.0 to 75.3 ps at SS at the same 12 flops; the leaf's BUFx16f stood 28.3 um from the centre of its flops
     - The routed ECO's leaf move or split (now flow/clock_leaves.tcl) runs at global route, at 55 ps at SS
       (``GRT_LEAF_SLEW``), before the repairs; only the moved cells are legalized
   * - 18 pins over the 320 ps slew limit at SS, 377.3 ps at worst
     - All 18 sit behind INVx1 and AO21x1 drivers on nets of 97 to 111 um (``cb_ram_rdata[16]``, ``[0]``,
       ``[103]``, ``[108]``, ``[120]``, ``_091895_``, ``run_key[12]``), which read 231 to 256 ps there: under the
       20% margin of the design-rule repair, and up to 48% more once routed
     - ``GRT_SLEW_MARGIN`` 20 -> 40%
   * - Setup -1.6 ps at SS, ``u_chan_est.u_write_queue.count_q[0]`` to ``store_q[261]``
     - +23.2 ps on that path; the setup repair had reached +29.5 ps, and the design-rule and hold buffers after it
       took the worst slack back to -1.1 ps
     - ``GRT_SETUP_MARGIN`` 30 -> 40 ps, and after hold a second setup repair without buffer removal (the hold
       buffers stay), design rules and hold again

Global route (2,544 s, 4,166 MB)
--------------------------------

The leaf check found one leaf over 55 ps, the same one::

   global_route: leaf clknet_3_1__leaf_tap_22 (75.3 ps, 12 pins): clkbuf_3_1__f_tap_22 moved 28.3 um to the centre of its pins
   global_route: 1 clock leaves over 55 ps at the slow corner

The repairs, in order (OpenROAD's lines): design rules 95 slew violations, 171 buffers; setup to 40 ps, 2,869
endpoints, from -89.9 to +8.3 ps (444 left under the margin); design rules at 40% margin, 908 slew violations,
622 cells resized and 581 buffers in 288 nets; hold on 980 endpoints; setup again, 281 endpoints under 40 ps, from
-5.1 to +24.4 ps; design rules, 5 violations; hold, 20 endpoints, 17 buffers. No overflow (1,303,034 um of global
wire).

.. list-table::
   :header-rows: 1

   * - On the global-route parasitics (SS)
     - S9 (03:59, e655f0b)
     - S11
   * - Worst setup slack
     - -1.1 ps
     - +14.8 ps (``u_ce_ram[3].u_macro/ce_in``)
   * - Worst hold slack at FF
     - +8.8 ps
     - +9.8 ps
   * - Worst register or SRAM clock pin slew
     - 75.3 ps (the 12 flops above)
     - 36.5 ps (``u_frame_control.tm_rdata_q[1]``)
   * - Worst slew on S10's 18 pins
     - 254.5 ps
     - 138.9 ps (``cb_ram_rdata[16]``)
   * - Standard cells, SLVT share
     - 153,751, 4.8%
     - 154,058, 5.4%

The figures of S11's column come from a probe session on S11's grt.odb with the flow's constraints and
``estimate_parasitics -global_routing``; the probe is not committed.

Detailed route (6,986 s, 38,911 MB at peak, 12 threads)
-------------------------------------------------------

Violations after each pass (build/evm_slice/route_passes.txt): 40,987, 4,541, 2,702, 77, 8, 5, then 2 after
passes 6 to 15. S9 had 40,710 after pass 0 and 0 after pass 6. The two that stayed::

   violation type: Metal Spacing
     srcs: obstruction: ... net:tone_data[30]
     bbox = (222.4190, 145.5360) - (222.4800, 145.5600) on Layer M4
   violation type: Metal Spacing
     srcs: obstruction: ... net:tone_data[30]
     bbox = (222.4190, 135.2160) - (222.4800, 135.2400) on Layer M4

The router took ``tone_data[30]`` down the M5 track at x 222.396 um, the only one between the supply strap at
x 222.18 to 222.30 um and the notch's keep-out, which is an obstruction on every layer from x 222.48 um. The M4
landing pads of the two VIA45s on that track end 61 nm from the keep-out. The router's last nine passes did not
move them. S12 redraws that jog by script (flow/route_edit.py, 0ac9a31) on the M5 track at x 222.012 um, west of
the strap, which no other net uses there.

After the route: metal-free ECO 160 s, with nothing to do (``round 1: 0 setup endpoints under 5 ps ... setup 5.6
ps, hold 3.9 ps`` on OpenROAD's extraction); final database 164 s; GDS 15 s; timing views 588 s.

Sign-off, stopped at 25 minutes
-------------------------------

``signoff run signoff/evm_slice.toml -D run=evm_slice -j 12`` (signoff 1.6d), from 17:20 UTC. Its lines before it was
stopped, with the three rows of S10 still in signoff/pending::

   FAIL  rebuilt      2 of 7 items passed, 0 s
   PASS  bench        16 of 16 items passed, 124 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 359 s
   FAIL  electrical   13 of 14 items passed, 898 s
           fail pending/*: nothing fails under the pending row evm_slice:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 901 s
           fail pending/*: nothing fails under the pending row evm_slice:slack: remove the row
   PASS  ir           2 of 2 items passed, 1409 s
   FAIL  clocks       16 of 17 items passed, 1514 s
           fail pending/*: nothing fails under the pending row evm_slice:clocks: remove the row

rebuilt failed because views/ still held S10's timing views, as expected for a layout that had changed. slack,
clocks and electrical each failed only on their pending rows, which found nothing left to cover: the three items
are closed on S11's layout, and 0add758 removes the rows. lock, size, placement, grid, structure, design, bench,
crossings, equiv, coverage, macros, lvs, parasitics, corners, power, ir, exceptions, constrained and sdc passed.
routing, drc, rtl, gatesim and mutants had not ended when the run was stopped, so S11 gives no verdict on them.
