S16: a repeatable synthesis, taken through global route
========================================================

S16 tries the synthesis change that run S15 points to, on a scratch clone of fa86b88 whose only change is in
flow/synth.tcl, and builds from an empty build folder through global route (``make grt``, 12 threads), from 21:18 to
23:14 UTC on 2026-12-27. The change is not committed: it changes every stage's input, and the layout that it gives
is not yet closed. The patch::

   --- a/flow/synth.tcl
   +++ b/flow/synth.tcl
   @@ -126,6 +126,13 @@ splitnets
    opt_clean -purge
    hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
    insbuf -buf {*}$buffer_cell
   +
   +# Buffers from insbuf
   +# insbuf adds its buffers in an order that differs from run to run, so they are named after the net that
   +# each one drives and the netlist is sorted by name. Without that, two runs of this script on the same RTL
   +# write the same circuit with different instance names and orders, and placement then differs.
   +autoname $top/c:*insbuf*
   +sort
    check -assert -mapped
    tee -q -o $build_dir/synth_check.txt check
    write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

Repeatability
-------------

Three syntheses with the patch (two in the scratch clone beside each other, and S16's own) wrote the same file, byte
for byte; ``autoname`` renamed 177 objects. Run S18 ran global placement and placement again from S16's synthesis, floorplan
and scan databases, in another clone with the same patch, beside S16's tree and global route stages; its global
placement report and placement report equal S16's, byte for byte. So, on this machine, synthesis was the stage
that did not repeat.

Timing
------

The new netlist's draw misses where S9's met. Slack at SS in mode func, from each stage's report:

.. list-table::
   :header-rows: 1

   * - Stage
     - S9 and S11 (release 1.0's layout)
     - S16
   * - Placement (ideal clocks)
     - -38.2 ps, total -0.19 ns
     - -33.0 ps, total -0.61 ns
   * - Tree, after repair
     - -1.6 ps
     - -209.4 ps, total -19.06 ns
   * - Global route, after repair
     - 0.0 ps (S11)
     - -39.7 ps, total -0.12 ns, 0 overflow

Every miss left after global route is on one clock-gate enable, ``u_gate_acc.u_icg_copy_21/ENA``. The
accumulators' gate has 23 copies at the tree's taps, all on one enable. Its driver stands at x 54 um, while copies 21
and 22 stand at x 368 and 421 um in the southeast arm, so the enable crosses about 315 um of buffered wire
(about 250 ps at SS after the tree). Setup repair cannot shorten that. Release 1.0's layout has the same
structure (copy 21 at x 407 um, the driver at x 54 um in S14's global-route database) and meets there, so the
netlist's draw decides whether this path closes. The cause is the one that the closure work
named for the root clock gates: a gate copy clocked at a tap far from the logic that computes its enable. It wants a
fix at that cause (the enable computed a cycle earlier and registered beside the far copies, or those copies fed
from their own register), which changes the RTL or the tree, and was not tried here.

S16 was not routed, because global route left -39.7 ps. Its databases through global route are kept under the build
link. The next run of record needs the synthesis change and the enable fix together, and then a whole run from an
empty build folder.
