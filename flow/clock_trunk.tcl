# Clock trunks from the root at clk into the northwest arm, the corner region and the southeast arm

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set tap_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set feed_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]

# Trunk shape
# BUFx16f and BUFx12f are the fastest buffers of the kit below about 50 fF (a BUFx24 is 4 to 6 ps
# slower a stage there). A tap of 150 flops gives the builder about 15 leaf clusters, which its
# root buffer drives directly, so every tap gets the same two levels below it.
# A BUFx16f drives 110 um of M5 in about 40 ps at the slow corner on the placement estimate. Routed,
# run S3's trunks came out slower: global routing detoured some to twice their span, and 106 um of
# mostly M4 (trunk_53) gave 96 ps of slew at its far end against the SDC's 90. Shorter segments
# cured the slew but added stages to the deepest branch, which sets every tap's delay: 60 um raised
# the tree's aim from 317.9 to 354.7 ps and 85 um to 331.2 (runs S4a and K4), over the 350 ps of
# insertion once routed. The trunk nets therefore keep 110 um and run at twice the spacing (the
# rule at the end). Twice the width as well took the tree's aim to 289.1 ps on S4a's placement (run
# K5), but 48 nm is no legal width on M2 to M7 (their width tables allow 24 nm or 120 nm and up) and
# the router left 285 markers on trunk nets, mostly rect-only shapes on M5 and M4 (run S5). Global
# route keeps every track of M5 to M7, which removed most detours (run K3).
set trunk_segment 110.0
set hub_fanout 4
set trunk_fanout 12
set tap_sinks 150
set gates_per_buffer 8

# Root and regions
set outline [read_outline]
lassign [dict get $outline NOTCH] notch_x notch_y
set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
set regions {northwest corner southeast}

proc region_of {x y} {
  if {$y >= $::notch_y} { return northwest }
  if {$x >= $::notch_x} { return southeast }
  return corner
}

# Row segments in um: trunk buffers stand only where a row is, never over a macro or in the
# southeast arm's strip along the notch, which has no rows.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}

proc legal_point {x y} {
  set best ""
  foreach box $::row_boxes {
    lassign $box x1 row_y x2
    set px [expr {min(max($x, $x1 + 2.0), $x2 - 2.0)}]
    set distance [expr {abs($px - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $row_y] }
  }
  return [lrange $best 1 2]
}

# A buffer at a point, driven from a net; returns its output net
set trunk_nets {}
set trunk_count 0
proc add_buffer {master kind input point} {
  set name ${kind}_[incr ::trunk_count]
  set inst [odb::dbInst_create $::block $master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign $point x y
  $inst setLocation [um [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [um $y]
  $inst setPlacementStatus PLACED
  if {$kind eq "trunk"} { dict set ::trunk_nets $name $inst }
  return $output
}

# A line from a net driven at one point towards another, with a repeater every segment along the
# way (along x first). Returns the net that reaches the far point.
proc trunk_line {net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_segment)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= abs($dx)} {
      set point [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
    } else {
      set rest [expr {$along - abs($dx)}]
      set point [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
    }
    set net [add_buffer $::trunk_master trunk $net [legal_point {*}$point]]
  }
  return $net
}

# Splits sinks into parts of about equal count, across the wider side, or across the other side
# than the last cut where the two are within a factor of 1.5, so that four parts of a square are
# quadrants rather than strips. The cut goes through the widest gap of over 12 um in the middle
# half, which in the arms is a macro, so that a part keeps to one channel.
proc split_sinks {sinks parts {last_axis 0}} {
  if {$parts <= 1 || [llength $sinks] < 4} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > 1.5 * $height} {
    set axis 1
  } elseif {$height > 1.5 * $width} {
    set axis 2
  } elseif {$last_axis} {
    set axis [expr {3 - $last_axis}]
  } else {
    set axis [expr {$width >= $height ? 1 : 2}]
  }
  set sorted [lsort -real -index $axis $sinks]
  set count [llength $sorted]
  set left_parts [expr {$parts / 2}]
  set cut [expr {int(round($count * double($left_parts) / $parts))}]
  set widest 0.0
  for {set index [expr {$count / 4}]} {$index <= 3 * $count / 4} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > 12.0 && $gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set left_parts [expr {max(1, min($parts - 1, int(round($parts * double($cut) / $count))))}]
  return [concat [split_sinks [lrange $sorted 0 $cut-1] $left_parts $axis] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $left_parts}] $axis]]
}

# Tree depth: every tap of a region's tree sits at the same depth, below a hub with at most four
# branches and nodes with at most twelve
proc tree_depth {taps} {
  set depth 0
  set capacity 1
  while {$capacity < $taps} {
    set capacity [expr {$depth ? $capacity * $::trunk_fanout : $::hub_fanout}]
    incr depth
  }
  return $depth
}

proc centre {sinks} {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  return [legal_point $x $y]
}

# A node of the trunk at the centre of its sinks, {iterm x y is_gate} each, with the given number
# of levels below it. A node at the last level is a tap. Clock gates inside a unit leave the hub
# on a branch of their own and get buffers of eight gates each at the last level instead of taps,
# so that a gate stands level with a tap and its flops land with the others. Those buffers are
# BUFx12, whose input has half the load of a BUFx16f, because eight of them stand at the end of one
# line (115 ps of slew there with BUFx16f). Below a gate that is copied (the chain), each tap and
# each such buffer is a copy of the gate instead.
set tap_nets {}
proc grow {net from sinks levels hub chain} {
  set flops [lsearch -all -inline -index 3 $sinks 0]
  set gates [lsearch -all -inline -index 3 $sinks 1]
  if {$levels == 0} {
    if {[llength $gates]} {
      set feed [expr {[llength $chain] ? [gate_copies $net $from $chain $::feed_gate_master feed] : $net}]
      foreach gate $gates { [lindex $gate 0] connect $feed }
    }
    if {![llength $flops]} return
    set point [centre $flops]
    set line [trunk_line $net $from $point]
    if {[llength $chain]} {
      set tap [gate_copies $line $point $chain $::tap_gate_master tap]
    } else {
      set tap [add_buffer $::tap_master tap $line $point]
    }
    foreach flop $flops { [lindex $flop 0] connect $tap }
    lappend ::tap_nets [$tap getName]
    return
  }

  # The node stands at the median of its parent and its branches, in x and in y, which keeps
  # the wire short and the paths to the far branches straight.
  set taps [expr {double([llength $flops]) / $::tap_sinks}]
  set fanout [expr {$hub ? $::hub_fanout : $::trunk_fanout}]
  set parts [expr {min($fanout, max(1, int(ceil(pow($taps, 1.0 / $levels) - 1e-9))))}]
  set gate_groups {}
  if {$levels == 1} {
    if {[llength $gates]} {
      set gate_groups [split_sinks $gates [expr {int(ceil([llength $gates] / double($::gates_per_buffer)))}]]
    }
    set groups [split_sinks $flops $parts]
  } elseif {$hub && [llength $gates] && [llength $flops]} {
    set groups [concat [split_sinks $flops $parts] [list $gates]]
  } else {
    set groups [split_sinks [concat $flops $gates] $parts]
  }
  set groups [lsearch -all -inline -not -exact $groups {}]
  if {![llength $groups] && ![llength $gate_groups]} return
  set points [list $from]
  foreach group [concat $groups $gate_groups] { lappend points [centre $group] }
  set point [legal_point [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
  set line [trunk_line $net $from $point]

  # Below a copied gate, one copy beside the buffers drives all of them: eight ICGx8DC inputs at
  # the end of one line gave 132 ps of slew there. The buffers are then BUFx16f, because their
  # inputs no longer load a line, and BUFx12 behind the copy left its gates at 91 ps.
  if {[llength $gate_groups]} {
    set gate_line $line
    set feed_master $::gate_master
    if {[llength $chain]} {
      set gate_line [gate_copies $line $point $chain $::feed_gate_master feed]
      set feed_master $::trunk_master
    }
  }
  foreach group $gate_groups {
    set feed [add_buffer $feed_master trunk $gate_line $point]
    foreach gate $group { [lindex $gate 0] connect $feed }
  }

  # A node is a few buffers side by side, each driving up to four branches, and a hub's branches
  # are long enough to get a buffer each. One BUFx24 that drove twelve taps 40 um apart saw 76 ps
  # of slew at the far ones.
  set per_driver [expr {$hub ? 1 : 4}]
  set branch 0
  foreach group $groups {
    if {$branch % $per_driver == 0} { set node [add_buffer $::trunk_master trunk $line $point] }
    grow $node $point $group [expr {$levels - 1}] 0 $chain
    incr branch
  }
}

# Copies of a chain of clock gates
# A gate on the port's net would be clocked at the root, about 300 ps before the flops that launch
# its enable, which left such an enable 640 ps of the 941 on run C6 (-104.8 ps after repair). Each
# such gate, and each gate below it whose flops lie far apart, is therefore copied to every tap
# and gate buffer of its trunks, so that every copy is clocked level with a tap. Every copy takes
# its enable and test enable from the gate's own nets, and the gate itself serves as the first
# copy, under its own name. A chain of two gates gives two copies in series. Returns the clock net
# below the last copy. A copy that feeds gates inside a unit drives a trunk net, so that each of
# those gates counts as a tap of its own.
set gate_copy_count {}
proc gate_copies {net point chain master kind} {
  foreach gate $chain {
    if {[dict exists $::gate_copy_count $gate]} {
      dict incr ::gate_copy_count $gate
      set name [$gate getName]_copy_[dict get $::gate_copy_count $gate]
      set copy [odb::dbInst_create $::block $master $name]
      foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set output [odb::dbNet_create $::block ${name}_clock]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
    } else {
      dict set ::gate_copy_count $gate 0
      set copy $gate
      $copy swapMaster $master
      set output [[$copy findITerm GCLK] getNet]
    }
    [$copy findITerm CLK] connect $net
    lassign $point x y
    $copy setLocation [um [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] [um $y]
    $copy setPlacementStatus PLACED
    set net $output
  }
  if {$kind eq "feed"} { dict set ::trunk_nets [$net getName] $copy }
  return $net
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Sinks of a clock net, by region, each taken off the net. Gates below it are sinks too, and the
# nets behind them go to the builder. A gate whose flops lie more than 60 um apart would need a
# tree of the builder's across several taps, so it gets trunks of its own and is copied to their
# taps instead. The chain holds the copied gates above the net.
set gated_nets {}
set pending_gates {}
proc take_sinks {net chain} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    $iterm disconnect
    if {$gate && [gate_reach $inst] > 60.0} {
      lappend ::pending_gates [list $inst $chain]
      continue
    }
    if {$gate} { collect_gated [[$inst findITerm GCLK] getNet] }
    lassign [$iterm getAvgXY] placed x y
    set x [expr {double($x) / $::dbu}]
    set y [expr {double($y) / $::dbu}]
    dict lappend found [region_of $x $y] [list $iterm $x $y $gate]
  }
  return $found
}

proc gate_reach {gate} {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] placed x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc collect_gated {net} {
  lappend ::gated_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      collect_gated [[$inst findITerm GCLK] getNet]
    }
  }
}

# Sources
# One buffer takes the port's net, which the SDC drives from a BUFx4, and every trunk starts
# beside it. The ungated clock and each copied gate get trunks of their own.
set root_point [legal_point $root_x $root_y]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
    lappend pending_gates [list $inst {}]
  }
}
set ungated [take_sinks $clock_net {}]
set root_net [add_buffer $trunk_master root $clock_net $root_point]
set sources [list [list ungated {} $ungated]]
while {[llength $pending_gates]} {
  lassign [lindex $pending_gates 0] gate above
  set pending_gates [lrange $pending_gates 1 end]
  set chain [concat $above [list $gate]]
  lappend sources [list [$gate getName] $chain [take_sinks [[$gate findITerm GCLK] getNet] $chain]]
}

# Trunks
foreach source $sources {
  lassign $source name chain sinks
  foreach region $regions {
    if {![dict exists $sinks $region]} continue
    set region_sinks [dict get $sinks $region]
    set flop_count [llength [lsearch -all -index 3 $region_sinks 0]]
    set launch [add_buffer $trunk_master trunk $root_net $root_point]
    grow $launch $root_point $region_sinks [tree_depth [expr {double($flop_count) / $tap_sinks}]] 1 $chain
    puts [format "cts: trunk of %s into the %s region, %d sinks" $name $region [llength $region_sinks]]
  }
}
foreach source [lrange $sources 1 end] {
  set gate [lindex $source 1 end]
  if {![dict exists $gate_copy_count $gate]} { error "clock gate [$gate getName] got no place on its trunks" }
}
set copies [expr {[dict size $gate_copy_count] + [tcl::mathop::+ {*}[dict values $gate_copy_count]]}]
puts "cts: [dict size $trunk_nets] trunk nets, [llength $tap_nets] taps, [dict size $gate_copy_count] gates in $copies copies, [llength $gated_nets] gated nets"

# Trunk wires at twice the spacing on every layer, at the default width. The technology LEF's width
# tables allow only 24 nm or 120 nm and up on M4 and M5, and 32 nm or 160 nm and up on M6 and M7, so
# run S5's 48 nm trunks (twice the default) broke the deck's width rules. Legal wide trunks stop the
# global router: with 120 nm on M4 it ends at once with GRT-0228 (an edge's usage read 65,445, an
# unsigned count gone below zero in the installed OpenROAD), on M6 and M7 alone it routes. The clock
# nets instead run on M6 and M7 (flow/routing_layers.tcl), which keeps the trunks' resistance down.
# The builder's tree below the taps keeps its own rules (it gives its root nets double spacing).
create_ndr -name TRUNK_2S -spacing {*2}
set trunk_rule [$block findNonDefaultRule TRUNK_2S]
if {$trunk_rule eq "NULL"} { error "the rule TRUNK_2S was not created" }
set ruled 0
foreach name [concat [dict keys $trunk_nets] [list [$root_net getName]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no trunk net $name" }
  $net setNonDefaultRule $trunk_rule
  incr ruled
}
puts "cts: $ruled trunk nets on TRUNK_2S"
