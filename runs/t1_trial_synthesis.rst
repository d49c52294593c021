T1: trial synthesis at LANES = 2
================================

The first synthesis of the full RTL (commit 2828d77, with the package constants that the core units add) ran
``flow/synth.tcl`` at the slow corner with LANES = 2. The bench passed on the same RTL.

.. code-block:: text

   unit                     instances      cells     area_um2    flops  macros
   g_lane[*].u_tone_lane            2      68595      9545.70    10328       0
   u_pilot_track                    1      22906      3016.03     3180       0
   u_chan_est                       1      19367      2506.62     2545       0
   u_accum                          1      12815      1662.44     1993       0
   u_result_out                     1       9856      1368.32     2255       0
   u_lane_feed                      1       8957      1076.57     1191       0
   u_frame_control                  1       5036       642.54      844       0
   u_input_fetch                    1       4273       571.68      854       0
   u_phasor_fetch                   1       2900       352.15      388       0
   SRAM wrappers (19)                      8249      1082.99     2067      19
   flat standard cells          163309
   flat cell area_um2         21782.80
   flat flops                    25387

``signoff run --only size`` on this netlist failed:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 44 s
           fail cells: 1.632e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Diagnosis. The count is 3.3 times the plan's estimate of 50,000 and the flops twice its 12,000. Each tone lane is
about 34,300 cells against the plan's 14,000: it carries about 16 products of 16 by 16 bits or wider (equalizer,
reciprocal, derotation, grid gain, error power) for one tone per cycle, and its 40-tone prefetch FIFO alone is
about 9,200 cells. The pilot tracker holds the 20-stage phasor pipeline (about 11,000 cells) and two pilot
products.

Decision. LANES is set by the count nearest 50,000. With one lane fewer the count is about
163,309 - 34,298 = 129,000, which is nearer 50,000 and within the size check's 150,000, so the block is built
with LANES = 1. A symbol then takes 4,096 cycles at the lanes. The specification's throughput goal of 2,048 cycles
per symbol was set for the planned LANES = 2, so it stands as an open item (see the README). The area reductions
that follow this run are recorded in the run table.
