# Scan chains by location
# Sourced by global_place.tcl once the flops have places. Chains 0 to 14 hold the clk flops
# and chain 15 the apb_clk flops, so no chain needs a lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15

# Clock of a net: through buffers and clock gates back to a port
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master ([$inst getName])"
    }
  }
}

# Position on a Hilbert curve over the die, so that each chain covers a compact area
proc hilbert {order x y} {
  set distance 0
  for {set span [expr {$order / 2}]} {$span > 0} {set span [expr {$span / 2}]} {
    set right [expr {($x & $span) > 0}]
    set up [expr {($y & $span) > 0}]
    incr distance [expr {$span * $span * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$order - 1 - $x}]
        set y [expr {$order - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

set sync_first {}
set handle [open $build_dir/sync_first_stages.txt]
foreach line [split [read $handle] \n] {
  if {$line ne ""} { dict set sync_first $line 1 }
}
close $handle

set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
set flops(clk) {}
set flops(apb_clk) {}
set flop_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk apb_clk}} { error "[$inst getName] is clocked from $clock" }
  dict set flop_clock $inst $clock
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2 - [$die yMin]) * $scale)}]
  lappend flops($clock) [list [hilbert 1024 $x $y] $inst]
}
if {![llength $flops(clk)] || ![llength $flops(apb_clk)]} { error "a clock domain has no scan flops" }

set chains {}
set ordered [lmap pair [lsort -integer -index 0 $flops(clk)] { lindex $pair 1 }]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list $chain clk [lrange $ordered $first $last]]
}
lappend chains [list $core_chains apb_clk [lmap pair [lsort -integer -index 0 $flops(apb_clk)] { lindex $pair 1 }]]

# A chain must not end on a synchronizer's first stage, whose output may be metastable in the
# cycle that the tester samples. The same holds for any flop that captures a signal from the
# other clock domain, such as a register that takes held APB data. Such a flop swaps places
# with the nearest acceptable flop before it.
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc captures_other_domain {inst clock} {
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 5000} { return 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $::flop_clock $driver]} {
        if {[dict get $::flop_clock $driver] ne $clock} { return 1 }
      } elseif {[[$driver getMaster] isBlock]} {
        if {[clock_port [[$driver findITerm clk] getNet]] ne $clock} { return 1 }
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend queue [$input getNet] }
        }
      }
    }
  }
  return 0
}

proc may_end_chain {inst clock} {
  if {[dict exists $::sync_first [plain_name $inst]]} { return 0 }
  return [expr {![captures_other_domain $inst $clock]}]
}

set stitched {}
foreach entry $chains {
  lassign $entry chain clock members
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0 && ![may_end_chain [lindex $members $index] $clock]} {incr index -1} {}
  if {$index < 0} { error "chain $chain has no flop that may end it" }
  if {$index != $end} {
    set moved [lindex $members $end]
    lset members $end [lindex $members $index]
    lset members $index $moved
  }
  lappend stitched [list $chain $clock $members]
}

# Old drivers of the scan outputs (tie cells, buffers) go once nothing else reads them
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# Every scan port keeps a buffer of its own, as every other port has one from buffer_ports.
# A scan input that reaches no buffer yet gets one at its pin.
set port_buffer [$db findMaster [lindex $buffer_cell 0]]
proc input_buffer_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  if {[llength $loads]} { error "[$bterm getName] already has loads" }
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $::block $::port_buffer $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [um 1.0])}]
  $buffer setPlacementStatus PLACED
  return $output
}

foreach entry $stitched {
  lassign $entry chain clock members
  set net [input_buffer_net [port scan_in\[$chain\]]]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[plain_name $inst]]
      $output connect $net
    }
  }
  set port_net [[port scan_out\[$chain\]] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  remove_dead_driver $old
  $input connect $net
}

# Chain list for the shift simulation
# SDFH has only QN, so every flop inverts: the QN of the k-th flop carries scan_in from k
# cycles before, inverted when k is odd, and scan_out is inverted when the length is odd.
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# Generated by flow/stitch.tcl"
puts $handle "# chain CHAIN CLOCK SCAN_IN SCAN_OUT LENGTH PARITY, then one line per flop from scan_in: POSITION QN_INVERTED INSTANCE"
foreach entry $stitched {
  lassign $entry chain clock members
  set length [llength $members]
  puts $handle "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2 ? "odd" : "even"}]"
  set position 0
  foreach inst $members {
    incr position
    puts $handle "  $position [expr {$position % 2}] [plain_name $inst]"
  }
}
close $handle
puts "stitch: [llength $flops(clk)] clk flops in $core_chains chains, [llength $flops(apb_clk)] apb_clk flops in chain $core_chains"
