S17: reproduction of release 1.0 from a clean checkout of v1.0
===============================================================

S17 is ``make signoff SIGNOFF_RECORD=0`` in a clean clone of the tag ``v1.0`` (commit d7d5122), at the pinned 12
threads, started at 21:20 UTC on 2026-12-27. Its build folder held a copy of run S14's stage databases through the
final database, without S14's GDS, views, sign-off output or check results. The stamps of all eleven stages were
compared before the run and were equal to the tag's, so the GDS, the timing views, sign-off, the project's scripts
and the hand-off views were built again. Without ``--record``, sign-off's record check compares the run's main
figures with runs/signoff.csv, within 2% (a slack within 2% of the period).

Verdict::

   SIGNOFF PASS evm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       16 of 16 items passed, 0 s

``make signoff`` exited 0 after 4,186 s, and build/evm_slice/signoff_verdicts.txt gives PASS for sign-off, the scan
shift simulation, the four-state run, the floorplan check, both clock-tree reports, both clock slew checks, the cell
mix and the views.

Against S14
-----------

Of sign-off's 91 figures, 90 are equal to S14's. The one that differs is the bench's wall time, 40.9 s against
40.3 s, which follows the machine's load (S17 ran beside a placement and a CI run). The 14 recorded figures equal
runs/signoff.csv, for example::

   setup_slack_ns: 0.005582, recorded as 0.005582 (within 0.0188)
   hold_slack_ns: 0.003893, recorded as 0.003893 (within 0.0188)
   power_mw: 164.98, recorded as 164.98 (within 3.3)

The GDS is byte for byte S14's, and so is every file of the hand-off views except the index, whose only change is
the commit that it names (d7d5122 for fa86b88).

What this does not show
-----------------------

S17 starts from S14's stage databases, as a run of record does here. It shows that the tag's scripts, constraints
and sign-off configuration give S14's verdict and figures from those databases. It does not rebuild synthesis,
placement or routing: a build from an empty folder gives a netlist and a layout other than S14's (run S15), because
synthesis does not repeat exactly.

Stage times: GDS 15 s, timing views 14 + 63 + 62 + 62 + 201 + 198 s, sign-off about 54 minutes with the project's
scripts beside it, and the hand-off views 8 minutes.
