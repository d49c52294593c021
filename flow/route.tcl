# Detailed routing
source flow/common.tcl
open_stage grt
set ::clock_tree_built 1
read_constraints

# Detailed route
# The layers come from set_routing_layers, which the router reads (its own layer options are
# deprecated and stop it).
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} { error "grt.odb holds no global routes" }

# The router takes about 0.3 MB a net: this block peaked at 46.5 GB in its second pass, on a
# machine of 47. DR_ITERATIONS stops it after that pass number (counted from 0) for a run that
# must fit, and the database then keeps the violations that are left.
set route_args [list -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {[setting DR_ITERATIONS ""] ne ""} { lappend route_args -droute_end_iter $::env(DR_ITERATIONS) }
detailed_route {*}$route_args

# Fill
# Decaps go in first, in every gap wide enough, and plain fillers close the rest. Each Vt flavour
# needs its own fill, because a gap takes the implant of the cells beside it. The fill comes
# after detailed routing, where it saves the router about 1 GB.
set fill_cells {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The kit's LEF states no antenna rules and it has no diode cell, so this check can only confirm
# that there is nothing to repair.
set antenna_violations [check_antennas -report_file $build_dir/route_antennas.rpt]
if {$antenna_violations} { error "$antenna_violations antenna violations, and the kit has no diode" }

if {![design_is_routed]} { error "nets are left unrouted" }

# Violations left by the router: its own count, and the records of its report, which should agree
set violations [drt::detailed_route_num_drvs]
set records 0
if {[file exists $build_dir/route_drc.rpt]} {
  set handle [open $build_dir/route_drc.rpt]
  set records [regexp -all {violation type:} [read $handle]]
  close $handle
}
set handle [open $build_dir/route.rpt w]
puts $handle "drc_violations $violations"
puts $handle "drc_report_records $records"
puts $handle "antenna_violations $antenna_violations"
close $handle
save_stage route
