# Run S2r: setup and hold repair on run S2's global-route database (grt.odb), as an experiment before
# the flow repaired setup at global route. Run from a checkout with BUILD_DIR set to a folder that holds a
# copy of grt.odb and outline.mk, NUM_THREADS=4 and RT_ARGS=""; it writes grt_setup.odb and repaired_route.rpt there.
source flow/common.tcl
open_stage grt
set ::clock_tree_built 1
read_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
set t0 [clock seconds]
repair_timing -setup -repair_tns 100 {*}$::env(RT_ARGS)
puts "setup repair [expr {[clock seconds]-$t0}] s"
repair_timing -hold -hold_margin 10
puts "after hold [expr {[clock seconds]-$t0}] s"
global_route -start_incremental
legalize_around_tree
global_route -end_incremental -congestion_report_file $build_dir/congestion_timing.rpt
estimate_parasitics -global_routing
puts "total [expr {[clock seconds]-$t0}] s"
report_stage repaired_route
save_stage grt_setup
