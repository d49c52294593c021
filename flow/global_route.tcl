# Global routing and repair on its parasitics
source flow/common.tcl
open_stage cts
set ::clock_tree_built 1
read_constraints
set_dont_use $repair_dont_use

# Layers
# M8 and M9 carry only the supply. Clock nets stay on M4 and above, where the tree was estimated.
set_routing_layers -signal $signal_layers -clock $clock_layers

# M2 carries the pin access of every cell, and after the router's second pass on run R2 it held 2,817
# of 5,126 violations, most of them end-of-line keep-outs. M2 and M3 keep more of their tracks
# free for the router, and the upper layers, half empty, take the difference: on run C6's tree
# (runs G7 and G7a) M2's demand fell by 20%, the wire by 1.5% and setup on global-route parasitics
# from -284.5 to -268.6 ps.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
# Any overflow that is left after the congestion iterations stops the stage here, with the
# congestion report written, so that a crowded placement never reaches the detailed router.
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global-route parasitics
# The placement estimate misses the detours of the routed wires, so design rules and hold are
# repaired again, and setup where SETUP_REPAIR allows. The cells that repair adds or moves are
# legalized and their nets routed again incrementally.
repair_design
global_route -start_incremental
legalize_around_tree
global_route -end_incremental -congestion_report_file $build_dir/congestion_design.rpt

# Setup is repaired here too (SETUP_REPAIR_GRT=1, the default). The tree stage repairs on placement
# wires, and the global routes' detours cost the current RTL 124 ps more (run S2: -53.2 ps after the
# tree, -177.5 ps here unrepaired, 1,558 endpoints). On S2's database this repair took 215 s and left
# +0.02 ps, and -3.9 ps once its cells were legalized and globally routed again (run S2r). GRT_SETUP_MARGIN (ps)
# keeps a little in hand for the detailed routes' own detours.
estimate_parasitics -global_routing
if {[setting SETUP_REPAIR 1] && [setting SETUP_REPAIR_GRT 1]} {
  repair_timing -setup -repair_tns 100 -setup_margin [setting GRT_SETUP_MARGIN 10]
}
# Setup repair removes buffers that repair_design placed and resizes drivers, and pays no heed to the
# slew limit. On run S3 this stage's database held 29 pins over the 320 ps limit on its own global-route
# parasitics (512 ps at worst, weak drivers on 40 to 110 um nets through the macro channels), and
# sign-off then read 237 pins over at SS. Design rules are repaired again after setup, before hold;
# on S3's tree that left no pin over the limit on global-route parasitics (run G8). The routed wires
# added up to 25% to the same pins' slew (S3: _175019_/A 330 ps here, 407 ps at sign-off), so this
# repair aims GRT_SLEW_MARGIN percent under the limit.
repair_design -slew_margin [setting GRT_SLEW_MARGIN 20]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 10]
global_route -start_incremental
legalize_around_tree
global_route -end_incremental -congestion_report_file $build_dir/congestion_timing.rpt

estimate_parasitics -global_routing
report_stage repaired_route
set handle [open $build_dir/repaired_route.rpt a]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $handle

# The global routes are kept in the database as guides for the detailed router
save_stage grt
