# Landing checks on the globally placed database
# Fails on an unconstrained endpoint, a constraint that matches nothing (read_constraints
# stops there), an illegal macro or an unconnected supply.
source flow/common.tcl
open_stage [setting CHECK_STAGE global]
read_constraints

set block [ord::get_db_block]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Constraints
set report $build_dir/check_place.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
# The reset synchronizers' first stages are bounded only by set_max_delay from the asynchronous
# reset ports, which check_setup does not count as a constraint. They are the one exception.
set reset_first_stages {u_sync_core_rst.stage1_q* u_sync_apb_rst.stage1_q*}
set unconstrained 0
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} continue
  set excused 0
  foreach pattern $reset_first_stages {
    if {[string match $pattern $endpoint]} { set excused 1 }
  }
  if {!$excused} {
    incr unconstrained
    puts "unconstrained endpoint: $endpoint"
  }
}
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints (see $report)"
}
foreach line [regexp -all -inline -line {^Warning: .*$} $text] {
  if {![string match "*unconstrained endpoint*" $line]} { fail "check_setup: $line" }
}

# Macros
# Each one is fixed, upright, on the manufacturing grid, inside the L, clear of the notch and
# of every other macro.
set outline [read_outline]
set outline_h [dict get $outline OUTLINE_H]
set outline_w [dict get $outline OUTLINE_W]
set grid [[ord::get_db_tech] getManufacturingGrid]
set notch [list [um $outline_h] [um [expr {$outline_h / 2}]] [um $outline_w] [um $outline_h]]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 19} { fail "[llength $macros] macros, expected 19" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is not upright ([$inst getOrient])" }
  if {$x1 % $grid || $y1 % $grid} { fail "$name is off the manufacturing grid" }
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} { fail "$name leaves the die" }
  lassign $notch nx1 ny1 nx2 ny2
  if {$x2 > $nx1 && $y2 > $ny1 && $x1 < $nx2 && $y1 < $ny2} { fail "$name reaches into the notch" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$x2 > [$obox xMin] && $x1 < [$obox xMax] && $y2 > [$obox yMin] && $y1 < [$obox yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Legal placement, every cell against the macros, the taps and the blockages
if {[catch { check_placement -verbose } message]} {
  fail "placement: $message"
}

# Supplies
# Every supply pin sits on its net, and each net's grid reaches every instance.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr floating }
  }
}
if {$floating} { fail "$floating supply pins are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning -error_file $build_dir/check_power_grid_$net.rpt } message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
