# Procedures shared by the OpenROAD stages
source flow/setup.tcl
set_thread_count $num_threads

# Liberty timing groups on output ports, which the kit has in every file
suppress_message STA 1212

# Microns to database units
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_timing_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
  }
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_timing_views
  source $::platform_dir/setRC.tcl
}

# Outline written by the floorplan, as a dictionary
proc read_outline {} {
  set outline {}
  set handle [open $::build_dir/outline.mk]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+) = (.*)$} $line -> key value]} { dict set outline $key $value }
  }
  close $handle
  return $outline
}

# New cells of every stage (buffers, scan flops, repair) join the supply nets here
proc save_stage {stage} {
  global_connect
  write_db $::build_dir/$stage.odb
}

# The SDC is read as sign-off reads it, except that a pattern that matches nothing stops the
# flow. OpenSTA only warns there, and the constraint would silently vanish.
proc read_constraints {} {
  set sdc [setting SDC_FUNC constraints/func.sdc]
  if {![file exists $sdc]} { error "no SDC at $sdc" }
  rename ::sta::sta_warn ::sta::sta_warn_flow
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { error "SDC: $message" }
    ::sta::sta_warn_flow $id $message
  }
  set failed [catch { read_sdc $sdc } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_flow ::sta::sta_warn
  if {$failed} { error $message }
}

# Legalizes new and resized cells around a built tree. The tree's buffers and gates are locked
# meanwhile, because thousands of hold buffers otherwise push some of them 100 um away.
proc legalize_around_tree {} {
  set locked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  if {![llength $locked]} { error "no clock net is marked as one, so the tree would not be held in place" }
  puts "legalize: [llength $locked] tree cells held in place"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc report_stage {stage} {
  set report $::build_dir/$stage.rpt
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -corner fast -digits 1 >> $report
  set handle [open $report a]
  puts $handle "wns_slow_ps [format %.1f [expr {min(0.0, [worst_slack -max -corner slow])}]]"
  puts $handle "tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]"
  puts $handle "worst_hold_fast_ps [format %.1f [worst_slack -min -corner fast]]"
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $handle "standard_cells $cells"
  puts $handle "cell_area_um2 [format %.1f $area]"
  puts $handle "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  close $handle
}
