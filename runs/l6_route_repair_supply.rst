L6: the RTL of 57a5b3b from an empty build folder, with the route repair's supply-net change
============================================================================================

L6 lays out the RTL of 57a5b3b a fourth time, from an empty build folder on a replaced machine (15 cores of an
Intel Xeon at 2.0 GHz, 47 GB), on 2026-12-31, to carry the route through the local repair at commit 9055ce3. That
commit routes again only the signal nets that the router's report names, and leaves the supply nets named there
to the power grid (README, Test command; tests/route_repair). ``make grt`` ran at the pinned 12 threads in a clean
clone of 8e24621, whose stages through the global route have the same inputs as 9055ce3's (the stamps did not ask
for a rerun after the clone moved to 9055ce3), and ``make gds timing-views`` followed at 9055ce3. A ``make ci``
check (``.ci/run``, 3 threads, an empty HOME, commit 9055ce3) ran in another clean clone beside placement and
passed, the route repair test among its steps (``ROUTE REPAIR TEST PASS``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s), L6
     - Time (s), L5
     - Peak memory (MB)
     - Result
   * - Synthesis
     - 240
     - 271
     - 636
     -
   * - Floorplan, scan, global placement
     - 81, 20, 195
     - 108, 30, 328
     - 1,374, 782, 2,679
     -
   * - Placement with repair
     - 1,741
     - 2,124
     - 1,981
     -
   * - Clock tree with repair
     - 1,629
     - 1,714
     - 3,315
     -
   * - Global route with repair
     - 4,475
     - 4,277
     - 4,388
     - TNS 0.0 ps at SS and hold +8.6 ps at FF (the stage's report), no overflow, as in L3 to L5

Detailed route
--------------

The flow's first segment (``flow/route.tcl``, passes 0 to ``DR_FIRST_END`` 4): pin access took 13.1 minutes (575
unique instances), and pass 0 77.9 minutes at 38.3 GB peak, leaving 42,144 violations, the count of L3 to L5.
Pass 1 took 98.4 minutes at 40.9 GB peak and left 5,168 violations. The runs were stopped 3 minutes into pass 2,
to end the session between runs; the flow had saved no database of the route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42144.
   [INFO DRT-0267] cpu time = 14:21:14, elapsed time = 01:17:55, memory = 35416.71 (MB), peak = 38311.12 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 5168.
   [INFO DRT-0267] cpu time = 18:04:09, elapsed time = 01:38:23, memory = 37154.72 (MB), peak = 40945.66 (MB)

What this run leaves
--------------------

No routed database, no run of the local repair at full size and no sign-off. On this machine the route from the
global-route database to the end of pass 4 needs more than the hours that were left in the session after the
global route, so the session's runs ended inside the first segment. The route repair at full size, the final
stages and ``make signoff`` remain open; the small-design test is the only run of the repair since 9055ce3.

``make picture`` of L6's global-route database (in a build folder of its own, after the route was stopped) wrote a
picture byte for byte equal to L3's, runs/layout_l3_grt.png, so no new picture is committed with this record.

