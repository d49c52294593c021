L1: the corrected RTL through global route, and the clock-gate enables
=====================================================================

L1 is the first layout of the RTL with the interface corrections since release 1.0 (the fifth open RU, the pilot
queue, the unused-tone race, the run pace, the estimator queue and interlock counts, the interrupt synchronizer)
and the repeatable synthesis. It ran ``make grt`` at 12 threads in a clean clone of 0c05e2c from an empty build
folder on 2026-12-29. The phasor-table fix for symbols two apart was not yet in that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
     - Result (slack at SS, mode func)
   * - Synthesis
     - 114
     - 613
     - 134,595 cells (release 1.0: 133,441)
   * - Floorplan, scan, global placement
     - 46, 12, 111
     - 1,367, 777, 2,569
     -
   * - Placement with repair
     - 1,103
     - 1,955
     - -0.2 ps (ideal clocks, TNS -0.2 ps), hold -22.2 ps at FF before the tree, 143,897 cells. S9 read -38.2 ps
   * - Clock tree with repair
     - 853
     - 3,203
     - -109.2 ps (TNS -3.26 ns), hold +6.2 ps at FF, 153,751 cells. S9 read -1.6 ps
   * - Global route
     - stopped in hold repair
     -
     - first route without overflow (1,318,044 um); -130.0 ps before repair, -88.2 ps after setup repair (183
       endpoints left)

Cause
-----

Placement met, and every miss after the tree is on the enable pin of a copy of a root clock gate. The tree stage
copies each of the four root gates to every tap of the clock trunk, so a copy is clocked about 140 ps before the flops
it feeds and can stand 300 um from its enable's logic. The worst path after the tree::

  u_pilot_track.u_pilot_queue.count_q[1]/CLK    340.5  (launch, leaf clock)
  ... 15 levels: the tracker's busy flags into track_busy, then en_lane
  u_gate_lane.u_icg_copy_62/ENA                 1202.3 (about 170 ps of it buffered wire)
  u_gate_lane.u_icg_copy_62/CLK                 203.1 + 941 (copy clocked at the tap)
  slack                                         -109.2

After global-route repair the worst endpoint was ``u_gate_lane.u_icg_copy_24/ENA`` at -88.2 ps. Run S16 missed the
same way on ``u_gate_acc``'s copies. Placement sees neither the early clock nor the wire, since the copies are made
at the tree stage, and repair after the tree cannot shorten 300 um of wire plus a deep OR.

Fix
---

7f00267 takes each gate's enable from a register: ``en_X_q`` loads the old OR, so a gate stays open one cycle
longer, together with the next values of the terms that open a gate from idle (frame active, the clearing sweep,
the S1 beat and abort flags), so that it opens in the same cycle as before. An immediate assertion checks in every
bench cycle that the register is high wherever the old OR is. The bench passed 16 of 16 at LANES = 1 and 12 of 12
with ``make bench-lanes2``. A scratch copy without the next values in ``en_lane_q`` failed all twelve runs on that
assertion. The enable path is then one flop and its wire, and the deep OR ends at that flop, clocked at the leaves.

Not done in L1: detailed route, the ECO, the final database and sign-off. L2 lays out the fixed enables.

.. image:: layout_l1_placed.png

Placed database of L1 (``make picture``): macros dark, standard cells coloured by unit.
