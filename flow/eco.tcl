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

# Clock leaves with too much slew
# Sign-off holds every register and SRAM clock pin to 60 ps of slew at the typical corner. On run
# S9's routed layout the leaf clknet_3_1__leaf_tap_22 read 72.5 ps there at all 12 of its flops: its
# BUFx16f stood 21 to 27 um west of every one of them, so each edge crossed that gap first. The tree
# stage had measured that leaf under its 55 ps on placement wires. Here a leaf whose register or SRAM
# clock pins read more than ECO_LEAF_SLEW ps at the slow corner on the routed parasitics (S9's pins
# read 1 to 3 ps more there than at the typical corner) has its buffer moved to the centre of its
# pins when it stands more than 5 um from there, or else gets a twin beside the far half of its
# pins, fed from the same net. The placer below legalizes both, and their nets are routed again
# with the other edits.
set leaf_limit [setting ECO_LEAF_SLEW 55]
set eco_scene [list [sta::find_scene slow]]
proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::eco_scene max 0 3])}]
    }
  }
  return $worst
}
set dbu [$block getDbUnitsPerMicron]
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  if {$slew <= $leaf_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    # A gate hangs on the trunk, where a move would shift every flop below it
    puts "eco: warning: clock gate pin [get_full_name $pin] reads [format %.1f $slew] ps, left as it is"
    continue
  }
  set net [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco: warning: [get_full_name $pin] reads [format %.1f $slew] ps behind [$driver getName], which is no buffer"
    continue
  }
  if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
    dict set slow_leaves [$net getName] $slew
  }
}
proc sink_centre {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  return [list $x $y]
}
proc place_centre {cell sinks} {
  lassign [sink_centre $sinks] x y
  $cell setLocation [um [expr {$x - [[$cell getMaster] getWidth] / 2.0 / $::dbu}]] [um $y]
  $cell setPlacementStatus PLACED
}
proc new_name {kind base} {
  set name $base
  set count 2
  while {[$::block find$kind $name] ne "NULL"} {
    set name ${base}_$count
    incr count
  }
  return $name
}
dict for {name slew} $slow_leaves {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign [sink_centre $sinks] cx cy
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
  if {$distance > 5.0} {
    place_centre $driver $sinks
    puts [format "eco: leaf %s (%.1f ps, %d pins): %s moved %.1f um to the centre of its pins" $name $slew [llength $sinks] [$driver getName] $distance]
    continue
  }
  if {[llength $sinks] < 4} {
    puts [format "eco: warning: leaf %s (%.1f ps) has %d pins and its buffer at their centre already" $name $slew [llength $sinks]]
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 $half-1]
  set far [lrange $sorted $half end]
  set twin [odb::dbInst_create $block [$driver getMaster] [new_name Inst [$driver getName]_twin]]
  set output [odb::dbNet_create $block [new_name Net ${name}_twin]]
  $output setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $output
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  place_centre $driver $near
  place_centre $twin $far
  puts [format "eco: leaf %s (%.1f ps, %d pins) split in two, the twin %s takes %d" $name $slew [llength $sinks] [$twin getName] [llength $far]]
}
puts "eco: [dict size $slow_leaves] clock leaves over $leaf_limit ps at the slow corner"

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
