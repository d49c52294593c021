S13: the redrawn wire edit, judged by sign-off's layout checks alone
====================================================================

S13 is ``make final gds`` and then ``make timing-views`` of commit 14204ed in a clean clone, from run S11's databases
through detailed route (taken over by their content stamps), started at 19:01 UTC on 2026-12-27. It ran the stage
after the router again with the redrawn edit of flow/route_edit.py, the metal-free ECO, the final database, the GDS
and the timing views. Sign-off ran only the checks that the edit can change, in groups: ``signoff run
signoff/evm_slice.toml -D run=evm_slice --only routing,drc,lvs,slack,electrical -j 6`` (signoff 1.6d), from 19:09 to
19:31 UTC. It is not a ``make signoff`` and not a run of record.

The edit (build/evm_slice/route_edits.rpt)::

   edited tone_data[30]: 9 new shapes checked against 1530 shapes of other nets, straps and obstructions within 500 nm; closest 24 nm on M4 to tone_data[24]
   router_violations 2
   violations_on_edited_nets 2
   violations_left 0

Sign-off::

   PASS  lvs          7 of 7 items passed, 219 s
   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 611 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1341 s
   SIGNOFF PARTIAL evm_slice (not signed off): 5 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S12 (first edit)
     - S13 (redrawn edit)
   * - Routing rule violations
     - 3, all on ``tone_data[30]``
     - 0 (0 of 156,245 signal nets open, 0 shorts)
   * - DRC deck violations
     - 0
     - 0
   * - Setup at SS, hold at FF
     - +5.6 ps, +3.9 ps
     - +5.6 ps, +3.9 ps
   * - Wire, vias
     - 1,015,356.8 um, 1,649,021
     - 1,015,356.3 um, 1,649,015

Stage times: route_more with the edit 87 s, metal-free ECO 164 s (no swap: setup 5.6 ps, hold 3.9 ps on OpenROAD's
extraction), final database 165 s, GDS 15 s, timing views 13 + 62 + 64 + 64 + 216 + 210 s. The LEF and both SDC
views equal S12's; the Liberty of each corner differs from S12's at the arcs of ``tone_data[30]``, and views/ holds
S13's since the commit after this record. The checks that S13 did not run (bench, coverage, mutants, gatesim, rtl,
power, ir, clocks and the rest) passed on S12, whose layout differs from S13's only in this one net's wires; they
were not run on S13. A ``make signoff`` of the commit that holds S13's views is the next run of record.
