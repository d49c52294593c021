# Timing ECO on the routed database
# Repair reads the parasitics extracted from the routed wires. Only new and resized cells move,
# only the nets whose pins changed lose their wires, and the router's first passes route just
# those nets while every other wire stays.
source flow/common.tcl
open_stage route
set ::clock_tree_built 1
read_constraints
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Routed parasitics, extracted in a session of their own (flow/extract_route.tcl): extraction in
# this session would drop the router's patch shapes from the database that the ECO edits, and the
# ECO's router would then meet those patches' violations all over the block. Run E2 did that, and
# its router counted 1,597,975 violations at a fifth of its first pass, in 45.6 GB.
set spef $build_dir/route.spef
if {![file exists $spef]} { error "no routed SPEF at $spef: run flow/extract_route.tcl first" }
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage eco_before

# Repair
# The fill comes out first, so that the counts and the locked cells below are the logic's only.
remove_fillers
# Pins of every net and places of every cell before repair, without the fill
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router follows the edits incrementally from the guides in the database.
source flow/routing_layers.tcl
global_route -start_incremental

# Clock leaves with too much slew (flow/clock_leaves.tcl says why), at ECO_LEAF_SLEW ps on the routed
# parasitics. The placer below legalizes the moved and new buffers, and their nets are routed again
# with the other edits.
source flow/clock_leaves.tcl
fix_slow_leaves [setting ECO_LEAF_SLEW 55] eco

repair_design
if {[setting SETUP_REPAIR 1]} {
  repair_timing -setup -repair_tns 100 -setup_margin [setting ECO_SETUP_MARGIN 5]
}
# Hold is repaired to ECO_HOLD_MARGIN, 0 by default. With the 10 ps of the earlier stages, run E4's ECO
# put 428 hold buffers on 424 endpoints that read +2.8 to +10 ps (none below zero), and its router then
# met 2,355 violations after its first pass and 1,746 after its second, at 30 minutes a pass.
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN 0]

# Legal placement of new, resized and moved cells
# Every cell that repair left alone is locked while the placer runs, so only the new, resized and
# moved cells take the gaps that the fill left.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  if {[lindex [dict get $before_cells $name] 1] ne [$inst getLocation]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or whose cells moved or changed size lose their wires
# A resized cell's pins have other shapes, so its old wires may miss them. A swap between Vt
# twins (the same name but for the flavour) keeps every shape, and its wires stay.
proc footprint {master} { regsub {_ASAP7_75t_[A-Z]+$} $master {} }
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend moved $name
    continue
  }
  lassign [dict get $before_cells $name] master location
  if {$location ne [$inst getLocation] || [footprint $master] ne [footprint [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set moved [lsort $moved]
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact -sorted $moved [[$iterm getInst] getName]] >= 0} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set cells_added [expr {[llength [$block getInsts]] - [dict size $before_cells]}]
puts "eco: $cells_added cells added, [llength $moved] cells new, moved or resized, $touched nets to route again"

# Routing of the touched nets
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
set_thread_count [setting ECO_DR_THREADS $num_threads]
detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter [setting ECO_DR_END 6]
set_thread_count $num_threads

# Fill
set fill_cells {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
if {![design_is_routed]} { error "nets are left unrouted after the ECO" }

set handle [open $build_dir/eco.rpt w]
puts $handle "cells_added $cells_added"
puts $handle "nets_rerouted $touched"
puts $handle "drc_violations [drt::detailed_route_num_drvs]"
close $handle
save_stage eco
