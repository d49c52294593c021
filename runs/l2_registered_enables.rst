L2: the final RTL with registered clock-gate enables
===================================================

L2 ran ``make cts`` at 12 threads in a clean clone of eb8178d (every RTL correction, the phasor-table fix included,
and the registered enables of 7f00267) from an empty build folder on 2026-12-29, beside the landing checks. Later
commits up to the landing change tests, documents and run records only, so they change no stage input. It was
started again once the phasor-table fix was merged; its first start, on 3263da7, was stopped in placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result (slack at SS, mode func)
   * - Synthesis
     - 145
     - 611
     - 135,262 cells, 18,698.41 um2, 23,821 flops
   * - Floorplan, scan, global placement
     - 54, 12, 148
     - 1,369, 778, 2,655
     -
   * - Placement with repair
     - 1,275
     - 1,967
     - 0.0 ps (ideal clocks, TNS 0.0), hold -22.2 ps at FF before the tree, 144,753 cells
   * - Clock tree with repair
     - 748
     - 3,215
     - -23.4 ps (TNS -77.2 ps), hold +9.7 ps at FF, 155,206 cells, SLVT 4.5% of cells. L1 read -109.2 ps there

No gate copy's enable is among the misses after the tree: the registered enables moved those paths to flop inputs
clocked at the leaves. The worst path now ends at ``en_acc_q/D``. It starts at the input port ``tone_port[0]``
(330 ps of input delay) and runs through the next value of the frame-active flag, then an OR of the accumulators'
terms::

  tone_port[0]                  input, 350.0 clock latency + 330 input delay
  ... 13 levels: st_frame_active_next, en_acc's OR
  en_acc_q/D                    1206.3
  en_acc_q/CLK                  290.2 + 941, setup -28 uncertainty
  slack                         -23.4

Global route
------------

The global route of the tree database ran on 2026-12-29 in the same clone, pulled to db1342f (run records only
since eb8178d), with the same stage stamps, in 4,165 s at a peak of 4,378 MB. It routed 157,314 nets, 1,301,757 um,
with no overflow on any layer (M2 40.1%, M3 35.8%, M4 23.0% of the resources).

.. list-table::
   :header-rows: 1

   * - Step on the global routes
     - Worst setup slack at SS (ps)
     - Endpoints under the 40 ps repair margin
   * - Before repair
     - -114.965 (at ``u_cb_ram[4]`` address pin 5)
     - 3,686
   * - Setup repair (543 buffers, 2,329 cells resized, 1,550 of them to SLVT)
     - -31.469
     - 687
   * - Hold repair (8 buffers, hold +8.2 ps with the extra SRAM and port uncertainty)
     - -18.992
     - 309
   * - Setup repair again
     - +2.088 (at ``en_acc_q/D``)
     - 10

The stage report (repaired_route.rpt, after the last design-rule and hold repair) reads -5.5 ps of setup slack at
SS with -5.5 ps of TNS, a single endpoint, and +10.0 ps of hold at FF, with 158,394 standard cells. The missing
endpoint is ``u_chan_est.queue_full_q/D``: ``b_valid_q`` drives over 200 loads through seven buffers (398 ps), then 14
levels of the queue count and its compare::

  u_chan_est.b_valid_q/CLK        342.1 (launch clock latency)
  ... 7 buffers, 398.2
  ... 14 levels of the count and compare
  u_chan_est.queue_full_q/D       1195.5
  required                        1190.0 (295.5 capture latency, 28 uncertainty, 24.9 setup)
  slack                           -5.5

The path from ``tone_port[0]`` into ``en_acc_q`` that bound after the tree was repaired to within the margin, so
the RTL stays as it is. The routed run below follows from this database.

Detailed route, ECO and final database
--------------------------------------

``make gds timing-views`` of b7b400e (flow inputs; later commits to b70e3ff change tests and documents only) ran in
the same clone from the global-route database on 2026-12-29, at 12 threads. Its ``make signoff`` was started and
then stopped, so this layout is not signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result
   * - Detailed route (passes 0 to 15, stops at 0 violations)
     - 8,047
     - 40,197
     - 42,265 violations after pass 0, then 4,706, 2,899, 76, 9, 9, 2, 1, 1 and 0 after pass 9
   * - Fill and routing checks (route_segments.sh, without a wire edit)
     - 50
     - 2,435
     - 0 router violations, 0 antenna violations
   * - Metal-free ECO (eco_vt, eco_vt_apply)
     - 204, 5
     - 4,126, 552
     - 9 cells swapped to SLVT; 0.0 ps of setup slack at SS (TNS 0), hold +1.0 ps at FF and +26.4 ps at SS on
       the extracted routed layout
   * - Final database, GDS
     - 172, 14
     - 4,124, 855
     - 158,394 standard cells, 24,534.5 um2, SLVT 5.4% of cells
   * - Timing views (LEF, Liberty at SS, TT and FF)
     - 13, 74, 75, 73
     - up to 2,302
     - LEF equal to release 1.0's; Liberty and SDC differ (clock latency at SS 306.4 ps against 272.0)

The router reached 0 violations on its own, so the wire edit on ``tone_data[30]`` is not needed on this layout;
bump feed points (power_sources.toml) equal the committed ones. The hold slack of +1.0 ps at FF is the flow's
figure and is thin; sign-off's own figure is not known yet.

Not done: ``make signoff`` (the sign-off command and the project's scripts beside it, about 72 minutes), and with it
the hand-off views and their commit. It runs from these databases, after the timing views are copied into views/.

.. image:: layout_l2_final.png

Final database of L2 (``make picture``): macros dark, standard cells coloured by unit, fill grey.

.. image:: layout_l2_tree.png

Tree database of L2 (``make picture``): macros dark, standard cells coloured by unit.
