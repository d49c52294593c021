L7: the detailed route from L6's global-route database, and pass 0 saved as a first segment
=============================================================================================

L7 continues run L6 on the same machine (15 cores of an Intel Xeon at 2.0 GHz, 47 GB), on 2027-01-01, from L6's
build folder, which the machine kept: synthesis to the global route of the RTL of 57a5b3b, with L6's figures
(TNS 0.0 ps at SS, hold +8.6 ps at FF, no overflow). The clean clone of L6 was moved to 70a410c, whose flow equals
9055ce3's (the route repair leaves supply nets to the power grid); the stamps asked for no stage before the route.
All runs used the pinned 12 threads.

The flow's route
----------------

``make gds timing-views`` started the flow's first segment (``flow/route.tcl``, passes 0 to ``DR_FIRST_END`` 4)
from ``grt.odb`` at 23:01 UTC. It was stopped at 03:11, 60% into pass 2, because on this machine the segment would
not have ended within the session: its passes 0 to 2 alone take about 4.5 hours, before passes 3 and 4, the local
repair, the final stages and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Peak memory (GB)
     - Violations after it
   * - Pin access (575 unique instances)
     - 13.6
     - 3.3
     -
   * - Pass 0
     - 74.0
     - 38.2
     - 42,144
   * - Pass 1
     - 111.0
     - 40.2
     - 5,168
   * - Pass 2 (stopped at 60%)
     - 43.3 to the stop
     - 38.1 at the stop
     - 3,749 at 60%

Passes 0 and 1 left the counts of L3 (42,144 and 5,168), whose passes 2 to 4 then left 3,050, 319 and 213.
Pass 1 took 12.6 minutes longer than L6's 98.4.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42144.
   [INFO DRT-0267] cpu time = 13:28:22, elapsed time = 01:13:59, memory = 33979.83 (MB), peak = 38170.73 (MB)
   [INFO DRT-0199]   Number of violations = 5168.
   [INFO DRT-0267] cpu time = 19:36:42, elapsed time = 01:51:02, memory = 36010.28 (MB), peak = 40202.17 (MB)

Pass 0 as the first segment
---------------------------

``make build/evm_slice/route_0.odb DR_FIRST_END=0`` then ran the flow's first segment with pass 0 alone, so that a
route database exists for a later session (its stamp records ``DR_FIRST_END=0``, so a make with the default of 4
routes again from ``grt.odb``). It took 5,092 s (pin access 13.0 minutes, pass 0 68.9 minutes) at 38.2 GB peak
and left 42,144 violations, the count of L3 to L6. ``route_0.odb`` stays in the build folder; it is not committed.

Probe: a continuation that keeps the stored access points
---------------------------------------------------------

Run L5's continuation from a pass-0 database redid pin access over the routed wires and stopped in its pass 0 with
18 errors DRT-1231 (pins without an access point). The database stores each pin's access points from the first
segment's pin access. A probe script outside the repository read ``route_0.odb`` as ``flow/route.tcl`` does,
counted the signal pins with a stored preferred access point, and ran::

   detailed_route -no_pin_access -output_drc build/evm_slice/route_c1_drc.rpt -verbose 1 -droute_end_iter 3

so that the router reuses the stored access points. Of 578,990 signal pins (instance pins on nets that are not
special), 574,685 have a stored preferred access point; the other 4,305 were not looked up by pin.

The probe skipped pin access, went through track assignment and entered pass 0, and about 8 minutes after the
start (22.7 GB resident at 9.5 minutes) reported 6 errors DRT-1231, the first on the pin that L5's continuation
named first::

   [ERROR DRT-1231] Pin u_result_out.u_symrecs.store_q\[22\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_accum.r_e_pow_q\[28\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_chan_est.flat_min_q\[0\]$_SDFFE_PP1P_/D does not have access point

It was stopped 11 minutes after its start, to end the session. Reusing the stored access points does not remove
the errors, so a continuation from a routed database of this block still fails, with or without a new pin access.
Whether the 6 pins are among the 4,305 without a stored preferred access point was not looked up.

The same option, on the small design of the route repair test (a routed ``route_0.odb`` read back and routed again
with ``-no_pin_access``, outside the repository), found a stored preferred access point on all 100 signal pins and
ran without an error.

What this run leaves
--------------------

No routed database past pass 0, no run of the local repair at full size and no sign-off. The flow's first segment,
passes 0 to 4 from the global route, needs more than 6 hours on this machine (passes 0 to 2 about 4.5 hours with
pin access), longer than a session leaves for a run, so on this machine class the route cannot end in one session
while ``DR_SEGMENTS`` is 1. A continuation with ``-no_pin_access`` failed
as L5's did, so ``DR_SEGMENTS`` stays 1. The flow was not changed by this run.
