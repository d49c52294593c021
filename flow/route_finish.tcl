# Fill and the checks of the routed database
source flow/common.tcl
open_stage [setting ROUTE_FROM route_0]
set ::clock_tree_built 1
read_constraints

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

# Violations left by the last segment: the router's count and the records of its report
set handle [open $build_dir/[setting ROUTE_FROM route_0].rpt]
regexp {drc_violations (\d+)} [read $handle] -> violations
close $handle
set records 0
set report $build_dir/[setting ROUTE_FROM route_0]_drc.rpt
if {[file exists $report]} {
  set handle [open $report]
  set records [regexp -all {violation type:} [read $handle]]
  close $handle
}
if {$records != $violations} { error "the router counted $violations violations and its report holds $records" }
set handle [open $build_dir/route.rpt w]
puts $handle "drc_violations $violations"
puts $handle "antenna_violations $antenna_violations"
close $handle
if {[file exists $report]} {
  file copy -force $report $build_dir/route_drc.rpt
} else {
  close [open $build_dir/route_drc.rpt w]
}
save_stage route
