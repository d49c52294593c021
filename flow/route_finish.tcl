# Fill and the checks of the routed database
source flow/common.tcl
# ROUTE_DB is the last segment's database after the scripted wire edits (flow/route_edit.py)
open_stage [setting ROUTE_DB [setting ROUTE_FROM route_0]]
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
# The scripted wire edits clear the violations on the nets that they redraw; the router does not run
# again, so the violations left count the report's records on other nets.
set edits $build_dir/route_edits.rpt
if {![file exists $edits]} { error "no report of the scripted wire edits at $edits" }
set handle [open $edits]
set edits_text [read $handle]
close $handle
if {![regexp -line {^router_violations (\d+)$} $edits_text -> edit_records] || $edit_records != $records} {
  error "the wire edits read [expr {[info exists edit_records] ? $edit_records : "no"}] router violations and the report holds $records"
}
if {![regexp -line {^violations_left (\d+)$} $edits_text -> left]} { error "no violations_left line in $edits" }
set handle [open $build_dir/route.rpt w]
puts $handle "drc_violations_router $violations"
puts $handle "drc_report_records $records"
puts $handle "drc_violations $left"
puts $handle "antenna_violations $antenna_violations"
close $handle
if {[file exists $report]} {
  file copy -force $report $build_dir/route_drc.rpt
} else {
  close [open $build_dir/route_drc.rpt w]
}
save_stage route
