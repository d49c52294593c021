P3: placement of the pipelined RTL
==================================

The flow ran synthesis to detailed placement with repair (``make place BUILD_DIR=build/p3``, 4 threads) on commit
9f06ed1, after two rounds of RTL pipelining aimed at the paths of run P1. The outline was sized from this
synthesis at 54% over the L.

.. list-table::
   :header-rows: 1

   * - Item
     - P1
     - P3
   * - Synthesized cells, area, flops
     - 124,310, 16,636 um2, 20,510
     - 123,290, 16,902 um2, 21,472
   * - Logic-only worst slack at synthesis (fanout buffered, no wires)
     - -400 ps
     - +64 ps
   * - Outline (54% over the L)
     - H 220.32 um, 53.7%
     - H 222.48 um, W 444.96 um, 53.0%
   * - After repair_design (slow corner, ideal clocks)
     - not recorded
     - -942.9 ps, 5,338 failing endpoints
   * - After repair_timing and detailed placement
     - -883.5 ps, TNS -2,620 ns, 7,991 endpoints
     - -147.9 ps, TNS -106 ns, 2,335 endpoints
   * - Hold at the fast corner (ideal clocks, not repaired)
     - -22.4 ps
     - -22.5 ps
   * - Cells and area after repair, SLVT share
     - 132,025, 19,612 um2, 1.6%
     - 130,901, 19,949 um2, 1.4%
   * - Run time of the place stage
     - 2,159 s
     - 2,820 s (repair_design about 25 min, repair_timing about 20 min)

The logic-only measure (OpenSTA on the synthesized netlist after fanout buffering) moved from -400 to +64 ps over
the two rounds: wide sums split with registered carries, FIFO heads held in registers, inputs registered where they
arrive from another unit, and the slicer's and the pilot tracker's selects precomputed. The 12 testbench runs pass
on the committed RTL with the latency still 40 cycles and ``symbol_cycles`` 4,096.

repair_timing took the design from -942.9 to -147.9 ps. The remaining failures are the paths that had only +60 to
+120 ps logic-only, which placement costs about 230 ps:

.. code-block:: text

   -147.9    99  u_pilot_track.u_phasor.u_recip (internal)         restoring-division stage, a MAJx2 carry chain
   -143.8    14  u_tone_lane.rotate_imag_carry_q -> derotated_q_q  derotation, on the latency path
   -143.2     2  u_lane_feed.read_q -> u_phasor_fetch.run_push_q
   -140.2    61  u_phasor_fetch.u_runs.read_q -> phasor
   -132.9    25  u_tone_lane.h_q -> imag_sum_q                     equalizer multiply
   -131.7    33  u_chan_est.flat_head -> p_sum_q
   -127.8    13  u_tm_ram[*].rdata -> u_frame_control.occupied_count

An earlier attempt, P2, placed the RTL after the first round only. Its repair_design ended at -917.8 ps with
5,656 failing endpoints on the run queue and the CE write queue's wide enables; it was stopped in repair_timing
once the second round had been committed, so it has no placed figures.

A third round on the listed paths (commit 87a316f) was placed as P4. Its repair_design ended at -757.2 ps with 4,738
failing endpoints (P3: -942.9 ps and 5,338 at the same point), and the run was stopped in repair_timing to leave
memory for the detailed routing of run R1, so it has no placed figure. A second copy of P4 synthesized with ABC's
speed script had about 22,000 more nets (149,543 against 127,537) and was stopped in repair_design for the same reason.

Not met: the target of a placed worst slack better than -47 ps.

The placed layout is in layout_p3_placed.png (``make picture``; macros dark, standard cells coloured by unit, the
notch empty at the top right). Most logic sits in the southwest quarter, so words from the macros at the ends of
the southeast arm travel 200 to 300 um to it.
