# Clock leaves with too much slew, shared by the global-route stage and the routed ECO
# Sign-off holds every register and SRAM clock pin to 60 ps of slew at the typical corner. On run
# S9's routed layout the leaf clknet_3_1__leaf_tap_22 read 72.5 ps there at all 12 of its flops: its
# BUFx16f stood 21 to 27 um west of every one of them, so each edge crossed that gap first. The tree
# stage had measured that leaf under its 55 ps on placement wires; on S9's global-route parasitics it
# read 72.8 ps at the typical corner. fix_slow_leaves takes each leaf whose register or SRAM clock
# pins read more than LIMIT ps at the slow corner on the parasitics loaded (S9's pins read 1 to 3 ps
# more there than at the typical corner). Its buffer moves to the centre of its pins when it stands
# more than 5 um from there; otherwise a twin beside the far half of its pins, fed from the same net,
# takes that half. Clock gates are left where they are. It returns the cells that it moved or made,
# for the caller to legalize, and writes one line a leaf, each starting with TAG.

proc leaf_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
    }
  }
  return $worst
}

proc leaf_sink_centre {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  return [list $x $y]
}

proc leaf_place_centre {cell sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [leaf_sink_centre $sinks] x y
  $cell setLocation [um [expr {$x - [[$cell getMaster] getWidth] / 2.0 / $dbu}]] [um $y]
  $cell setPlacementStatus PLACED
}

proc leaf_new_name {kind base} {
  set block [ord::get_db_block]
  set name $base
  set count 2
  while {[$block find$kind $name] ne "NULL"} {
    set name ${base}_$count
    incr count
  }
  return $name
}

proc fix_slow_leaves {limit tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [list [sta::find_scene slow]]
  set slow_leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [leaf_pin_slew $pin $scene]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      # A gate hangs on the trunk, where a move would shift every flop below it
      puts "$tag: warning: clock gate pin [get_full_name $pin] reads [format %.1f $slew] ps, left as it is"
      continue
    }
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "$tag: warning: [get_full_name $pin] reads [format %.1f $slew] ps behind [$driver getName], which is no buffer"
      continue
    }
    if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
      dict set slow_leaves [$net getName] $slew
    }
  }
  set changed {}
  dict for {name slew} $slow_leaves {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign [leaf_sink_centre $sinks] cx cy
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance > 5.0} {
      leaf_place_centre $driver $sinks
      lappend changed $driver
      puts [format "%s: leaf %s (%.1f ps, %d pins): %s moved %.1f um to the centre of its pins" $tag $name $slew [llength $sinks] [$driver getName] $distance]
      continue
    }
    if {[llength $sinks] < 4} {
      puts [format "%s: warning: leaf %s (%.1f ps) has %d pins and its buffer at their centre already" $tag $name $slew [llength $sinks]]
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 $half-1]
    set far [lrange $sorted $half end]
    set twin [odb::dbInst_create $block [$driver getMaster] [leaf_new_name Inst [$driver getName]_twin]]
    set output [odb::dbNet_create $block [leaf_new_name Net ${name}_twin]]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach sink $far {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    leaf_place_centre $driver $near
    leaf_place_centre $twin $far
    lappend changed $driver $twin
    puts [format "%s: leaf %s (%.1f ps, %d pins) split in two, the twin %s takes %d" $tag $name $slew [llength $sinks] [$twin getName] [llength $far]]
  }
  puts "$tag: [dict size $slow_leaves] clock leaves over $limit ps at the slow corner"
  return $changed
}

# Legalizes the cells that fix_slow_leaves moved or made, while every other placed cell stays locked
proc legalize_leaf_moves {changed} {
  if {![llength $changed]} return
  set free [lsort [lmap inst $changed { $inst getName }]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[lsearch -exact -sorted $free [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
