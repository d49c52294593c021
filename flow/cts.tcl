# Clock tree, SRAM clock pins and post-tree repair
source flow/common.tcl
open_stage placed
read_constraints
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# Clock wires are estimated on M5 (19 ohm/um), where the router puts the trunks. The platform's
# clock default of 51 ohm/um makes the builder add levels that the routed tree does not need.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Left on the net, the builder would balance the macros on a tree of their own, apart from the
# flops. They are hung back on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins [list $pin $iterm]
  }
}
if {![llength $macro_clock_pins]} { error "no SRAM clock pin on net [$clock_net getName]" }
foreach entry $macro_clock_pins { [lindex $entry 1] disconnect }
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# Clock gates
# The gates on the port's net are copied to every tap of their trunks, and clock_trunk.tcl sizes
# the copies. An ICGx1 inside a unit that drives more than 60 sinks gave 270 ps of slew and 130 ps
# of delay at its output, so such a gate is upsized to the strongest gate of the kit. The others
# become ICGx2 in SLVT, which took 12 ps off their flops against the synthesized ICGx1 in LVT.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set small_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq $clock_net} continue
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > 61} {
    $inst swapMaster $strong_gate
    puts "cts: [$inst getName] drives [expr {$sinks - 1}] sinks and becomes [$strong_gate getName]"
  } else {
    $inst swapMaster $small_gate
  }
}

# Trunks
source flow/clock_trunk.tcl

# Leaves and apb_clk
# The builder gets the tap nets, the nets behind the gates inside units and apb_clk. Given no
# list it would buffer the trunks again. The gates stay in the tree. Dummy loads are off: the
# builder picks them from the fast corner's Liberty, whose cells have no physical master in this
# session (CTS-0118). Obstruction awareness is off: it lifted the buffers of taps in the
# southeast channels onto the notch's edge, where no row is, and legalizing moved them up to
# 153 um. The taps keep to one channel, so the builder's points fall in rows. The names go as one
# plain string, because the builder splits on spaces and a list would brace the escaped names of
# the gated nets (CTS-0056).
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets $gated_nets [[[$block findBTerm apb_clk] getNet] getName]]] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# Legal placement of the builder's tree
# The builder places its buffers without regard to macros (obstruction awareness is off, above), and
# legalizing moves a buffer that lands on a macro to the macro's edge, up to 20 um on run K6. The
# leaves and tap delays below were measured before that move on K6, and one tap
# (u_gate_est.u_icg_copy_5, whose flops lie in the channels on both sides of u_es_ram[0] and
# u_ce_ram[3]) got three delay buffers there; once its root buffer and leaves stood at the macros'
# edges, its flops came out 32 ps past the latest tap (84.2 ps of skew). The tree is legalized before
# anything is measured.
detailed_placement
estimate_parasitics -placement

# Spread leaves
# The builder can leave a leaf cluster spread over 70 um, and on run C6 its far clock pins saw
# 74 ps of slew at the typical corner, where sign-off allows 60. The leaf buffer of such a
# cluster gets a twin beside the far half of its sinks, fed from the same net, so that no stage
# is added. The limit is held at the slow corner, where these wires give nearly the same slew.
# Run S3's routed leaves read up to 77 ps at TT at two clock pins (u_cb_ram[3].read_q) behind a leaf
# that met 55 ps here. A limit of 40 ps split 11 leaves (run K5) and 55 ps split 8 (run K6) on the
# same trunks, and in both the twins under tap_20 loaded the builder's upper nets to 90 to 94 ps, so
# the lower limit bought nothing there; the limit stays at 55 ps, as on S2's tree.
set leaf_limit 55.0
set slow_scene [list [sta::find_scene slow]]
proc worst_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::slow_scene max 0 3])}]
    }
  }
  return $worst
}

# A name for a new instance or net that the database does not hold yet (Inst or Net). A leaf net
# split above can be a builder net below too, so its twin's name may be taken (run S9).
proc unique_name {kind base} {
  set name $base
  set count 2
  while {[$::block find$kind $name] ne "NULL"} {
    set name ${base}_$count
    incr count
  }
  return $name
}

set spread_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[worst_slew $pin] <= $leaf_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts "cts: warning: [get_full_name $pin] has [format %.1f [worst_slew $pin]] ps of slew behind [$driver getName], which is no buffer"
    continue
  }
  dict set spread_leaves [$net getName] $net
}
dict for {name net} $spread_leaves {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 0]
  }
  lassign [split_sinks $sinks 2] near far
  if {![llength $far]} continue
  set twin [odb::dbInst_create $block [$driver getMaster] [unique_name Inst [$driver getName]_twin]]
  set output [odb::dbNet_create $block [unique_name Net ${name}_twin]]
  $output setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $output
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  foreach {cell part} [list $driver $near $twin $far] {
    lassign [centre $part] x y
    $cell setLocation [um [expr {$x - [[$cell getMaster] getWidth] / 2.0 / $dbu}]] [um $y]
    $cell setPlacementStatus PLACED
  }
}
if {[dict size $spread_leaves]} {
  estimate_parasitics -placement
  puts "cts: [dict size $spread_leaves] leaf nets over $leaf_limit ps split in two"
}

# Loaded builder nets
# A twin doubles its leaf's load on the net above, and the builder's root net behind a gate can
# fan out to 16 leaves on both sides of a macro pair. On run K7 the net above the twins under tap_20
# (a BUFx12 at one end of eight leaves spread over 60 um) read 89 ps at SS on placement wires and
# 108 ps on global-route wires, and u_gate_est.u_icg_copy_5's root net (a BUFx16f across u_es_ram[0]
# and u_ce_ram[3]) 94 ps there, against the SDC's 90. A builder net whose inputs see more than
# net_limit on placement wires at the slow corner therefore gets the strongest buffer of the tree's
# list at the centre of its loads, or, where it has that buffer already, a twin that takes the far
# half of its loads, fed from the same net. The tap delays below absorb the change in arrival.
set net_limit 70.0
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
proc input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [[$iterm getInst] getName]" }
    set worst [expr {max($worst, [worst_slew $pin])}]
  }
  return $worst
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] 0]
  }
  return $loads
}

proc place_at {cell part} {
  lassign [centre $part] x y
  $cell setLocation [um [expr {$x - [[$cell getMaster] getWidth] / 2.0 / $::dbu}]] [um $y]
  $cell setPlacementStatus PLACED
}

# Upper levels first, since a change there moves the slews below
set builder_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^clkbuf_(\d+)_} [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
  regexp {^clkbuf_(\d+)_} [$driver getName] -> level
  lappend builder_nets [list $level $net]
}
set mended 0
foreach entry [lsort -integer -index 0 $builder_nets] {
  set net [lindex $entry 1]
  set worst [input_slew $net]
  if {$worst <= $net_limit} continue
  set driver [[$net getFirstOutput] getInst]
  set loads [net_loads $net]
  if {[$driver getMaster] ne $strong_buffer} {
    $driver swapMaster $strong_buffer
    place_at $driver $loads
    set change "[$driver getName] becomes [$strong_buffer getName] at the centre of its loads"
  } else {
    lassign [split_sinks $loads 2] near far
    if {![llength $far]} continue
    set twin [odb::dbInst_create $block $strong_buffer [unique_name Inst [$driver getName]_twin]]
    set output [odb::dbNet_create $block [unique_name Net [$net getName]_twin]]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach load $far {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    place_at $driver $near
    place_at $twin $far
    set change "[$driver getName] gets a twin for [llength $far] of its [llength $loads] loads"
  }
  estimate_parasitics -placement
  puts [format "cts: %s saw %.1f ps, %s; now %.1f ps, %.1f ps at the driver's input" [$net getName] $worst $change \
    [input_slew $net] [input_slew [[$driver findITerm A] getNet]]]
  incr mended
}
puts "cts: $mended builder nets over $net_limit ps mended"

# Clock arrivals
# The timer finds arrivals only on demand, so the property query comes first: without it the
# path iterator of a pin that no report has reached yet is empty.
proc clock_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
      }
    }
    $paths finish
  }
  if {$arrival eq ""} { error "no clk arrival at [get_full_name $pin] ($corner)" }
  return $arrival
}

# Tap delays
# The trunks differ in length and depth, so each tap whose latest flop is early gets a chain of
# delay buffers in front of it, up to the latest tap at the slow corner. A gate clocked from a
# trunk net counts as a tap. Flops behind a gate whose enable is tied high have no arrival in this
# session and are left out (the kit's gate model passes no edge there). A chain starts beside the
# driver of the tap's net and its buffers stand spread along the way to the tap, so that the chain
# drives the branch's wire. Hung at the tap end of a loaded trunk net instead, 130 chain inputs of
# run C6 saw up to 98 ps of slew.
proc tap_input {tap} {
  return [$tap findITerm [expr {[string match ICG* [[$tap getMaster] getName]] ? "CLK" : "A"}]]
}

set tap_cache {}
proc feeding_tap {net} {
  set name [$net getName]
  if {![dict exists $::tap_cache $name]} {
    set driver [[$net getFirstOutput] getInst]
    set above [[tap_input $driver] getNet]
    dict set ::tap_cache $name [expr {[dict exists $::trunk_nets [$above getName]] ? $driver : [feeding_tap $above]}]
  }
  return [dict get $::tap_cache $name]
}

set flop_taps {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set flop_taps $pin [feeding_tap [[sta::sta_to_db_pin $pin] getNet]]
}

proc tap_latest {} {
  set latest {}
  dict for {pin tap} $::flop_taps {
    if {[catch { clock_arrival $pin slow } arrival]} continue
    if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} { dict set latest $tap $arrival }
  }
  return $latest
}

set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set delay_chains {}
set delay_count 0
proc set_tap_delay {tap count} {
  set input [tap_input $tap]
  if {[dict exists $::delay_chains $tap]} {
    lassign [dict get $::delay_chains $tap] feed cells
    $input disconnect
    foreach cell $cells {
      set output [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
    }
    $input connect $feed
  }
  set feed [$input getNet]
  lassign [$input getAvgXY] found end_x end_y
  lassign [[$feed getFirstOutput] getAvgXY] found start_x start_y
  set net $feed
  set cells {}
  for {set index 0} {$index < $count} {incr index} {
    set name tap_delay_[incr ::delay_count]
    set cell [odb::dbInst_create $::block $::delay_master ${name}_buffer]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set along [expr {double($index) / $count}]
    lassign [legal_point [expr {($start_x + ($end_x - $start_x) * $along) / $::dbu}] \
      [expr {($start_y + ($end_y - $start_y) * $along) / $::dbu}]] x y
    $cell setLocation [um $x] [um $y]
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $output
  }
  if {$count} {
    $input disconnect
    $input connect $net
  }
  dict set ::delay_chains $tap [list $feed $cells]
}

# A BUFx12f in the chain adds about 15.5 ps. A tap buffer or gate of another strength gives the
# last few ps, by the delay that each adds to a BUFx12f tap or an ICGx4 gate driving the builder's
# root buffer at the slow corner (the kit's Liberty for the buffers, twelve gate copies on a built
# tree for the gates). Rounding to whole buffers alone left taps up to 10 ps past the aim. The DC
# gates are left out, because their clock input has 2.7 times the load, and eight of them on one
# feed buffer came out 30 ps late. So is ICGx1 (7.4 ps), which gave a second gate behind it 97 ps
# of slew.
set delay_step 15.5
set tap_trims [list \
  {BUFx12f_ASAP7_75t_SL 0.0 BUFx16f_ASAP7_75t_SL 2.3 BUFx3_ASAP7_75t_SL 4.0 BUFx12_ASAP7_75t_SL 6.1 \
    BUFx8_ASAP7_75t_SL 6.9 BUFx4_ASAP7_75t_SL 9.8} \
  {ICGx3_ASAP7_75t_SL -0.2 ICGx4_ASAP7_75t_SL 0.0 ICGx2_ASAP7_75t_SL 0.6 ICGx5_ASAP7_75t_SL 1.3}]

# Each tap's own step comes from the last two chain lengths that it was measured with, because a
# chain that drives its branch's wire adds less than the nominal step (down to 10 ps on the frozen
# RTL's placement). Taps on one net also move each other, so a few swing between two lengths from
# round to round. After the last round every tap therefore returns to the state in which it
# landed nearest the aim.
set tap_delays {}
set tap_history {}
proc tap_step {tap} {
  set step $::delay_step
  set seen {}
  foreach entry [lreverse [dict get $::tap_history $tap]] {
    lassign $entry count master arrival
    if {$master ne [[$tap getMaster] getName]} continue
    foreach {other_count other_arrival} $seen {
      if {$other_count != $count} {
        set slope [expr {($other_arrival - $arrival) / ($other_count - $count)}]
        return [expr {$slope > 5.0 && $slope < 60.0 ? $slope : $step}]
      }
    }
    lappend seen $count $arrival
  }
  return $step
}

proc record_taps {} {
  dict for {tap arrival} $::latest {
    set count [expr {[dict exists $::tap_delays $tap] ? [dict get $::tap_delays $tap] : 0}]
    dict lappend ::tap_history $tap [list $count [[$tap getMaster] getName] $arrival]
  }
}

proc report_taps {label} {
  puts [format "cts: %s, now from %.1f to %.1f ps for an aim of %.1f ps" $label \
    [tcl::mathfunc::min {*}[dict values $::latest]] [tcl::mathfunc::max {*}[dict values $::latest]] $::tap_aim]
}

set latest [tap_latest]
set tap_aim [tcl::mathfunc::max {*}[dict values $latest]]
for {set round 0} {$round < 5} {incr round} {
  record_taps
  set changed 0
  dict for {tap arrival} $latest {
    set master [[$tap getMaster] getName]
    set choices [list $master 0.0]
    foreach trims $tap_trims {
      if {[dict exists $trims $master]} { set choices $trims }
    }
    set count [expr {[dict exists $tap_delays $tap] ? [dict get $tap_delays $tap] : 0}]
    set step [tap_step $tap]
    set wanted [expr {$tap_aim - $arrival + [dict get $choices $master]}]
    set best [list [expr {abs($tap_aim - $arrival)}] $count $master]
    foreach {name offset} $choices {
      set steps [expr {max(0, $count + int(round(($wanted - $offset) / $step)))}]
      set error [expr {abs(($steps - $count) * $step + $offset - $wanted)}]
      if {$error < [lindex $best 0] - 0.5} { set best [list $error $steps $name] }
    }
    lassign $best error steps name
    if {$steps == $count && $name eq $master} continue
    if {$name ne $master} { $tap swapMaster [[ord::get_db] findMaster $name] }
    if {$steps != $count} { set_tap_delay $tap $steps }
    dict set tap_delays $tap $steps
    incr changed
  }
  estimate_parasitics -placement
  set latest [tap_latest]
  report_taps "delay round $round, $changed taps changed"
  if {!$changed} break
}

record_taps
set returned 0
dict for {tap entries} $tap_history {
  set best [lindex [lsort -real -index 0 [lmap entry $entries { list [expr {abs([lindex $entry 2] - $tap_aim)}] {*}$entry }]] 0]
  lassign $best error count master
  set now [expr {[dict exists $tap_delays $tap] ? [dict get $tap_delays $tap] : 0}]
  if {$count == $now && $master eq [[$tap getMaster] getName]} continue
  if {$master ne [[$tap getMaster] getName]} { $tap swapMaster [[ord::get_db] findMaster $master] }
  if {$count != $now} { set_tap_delay $tap $count }
  dict set tap_delays $tap $count
  incr returned
}
estimate_parasitics -placement
set latest [tap_latest]
report_taps "$returned taps back to their best round"
set steps [lsort -real [lmap tap [dict keys $tap_delays] { tap_step $tap }]]
puts [format "cts: chain steps from %.1f to %.1f ps, median %.1f ps" [lindex $steps 0] [lindex $steps end] \
  [lindex $steps [expr {[llength $steps] / 2}]]]
puts "cts: [tcl::mathop::+ {*}[dict values $tap_delays]] delay buffers in front of [dict size $tap_delays] taps"

# SRAM clock pins back on the register tree
# Every macro hangs 30 to 40 ps ahead of the flops' mean at the slow corner, so that the
# short flop-to-SRAM hold paths are met by clock-to-output and wire instead of buffers. A tap
# early enough is seldom near a macro's clock pin, which sits at the far end of its 84 um side.
# Each macro therefore gets two buffers of its own: one beside the tap, so that the tree only
# sees one more input pin, and one beside the clock pin, so that the wire between them carries
# a light load and its slew stays low.
set sram_lead 35.0
set lead_window 5.0

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} { error "[get_full_name $pin] has no shape" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A flop behind a clock gate whose enable is tied high gets no rising edge in OpenSTA (the kit's
# gate model), and is left out of the mean.
proc flop_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[catch { clock_arrival $pin slow } arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# Taps of the ungated tree: every input on a net from the port down through the tree's buffers
proc tree_taps {net_name} {
  set taps {}
  set nets [list [get_nets $net_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
      set cell [get_cells -of_objects $pin]
      if {[string match sram_clock_* [get_full_name $cell]]} continue
      lappend taps [list [sta::sta_to_db_net $net] {*}[pin_xy $pin] [clock_arrival $pin slow]]
      if {[string match BUF* [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell] {
          if {[get_property $output direction] eq "output"} { lappend nets [get_nets -of_objects $output] }
        }
      }
    }
  }
  return $taps
}

# The tap whose arrival, carried through both buffers and the wire between them, lands nearest
# the aim. Taps beyond the reach are left out, to keep that wire short: at 148 um, the pin
# buffer's input saw 97 ps of slew.
set reach 125.0
proc best_tap {taps x y aim} {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::reach} continue
    set landing [expr {$arrival + $::chain_delay + $::wire_delay * $distance}]
    set cost [expr {abs($landing - $aim) + 0.02 * $distance}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $tap $cost $distance] }
  }
  if {$best eq ""} { error "no tree tap within $::reach um of ($x, $y)" }
  return $best
}

# Pin buffers by strength, for the last trim
set pin_masters {}
foreach name {BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
  lappend pin_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

set sram_buffers {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin iterm
  lassign [pin_xy $pin] pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set x [expr {$pin_x < $middle ? $pin_x - 1.5 : $pin_x + 1.5}]
  set strength [expr {[llength $pin_masters] - 1}]
  set pin_buffer [odb::dbInst_create $block [lindex $pin_masters $strength] sram_clock_pin_$index]
  set tap_buffer [odb::dbInst_create $block $feed_master sram_clock_tap_$index]
  foreach {net_name driver load} [list sram_clock_$index $pin_buffer $iterm sram_clock_feed_$index $tap_buffer [$pin_buffer findITerm A]] {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $load connect $net
  }
  $pin_buffer setLocation [um $x] [um [expr {$pin_y - 0.5}]]
  $pin_buffer setPlacementStatus PLACED
  $tap_buffer setPlacementStatus PLACED
  dict set sram_buffers $index [dict create tap_buffer $tap_buffer pin_buffer $pin_buffer pin $pin x $x y $pin_y \
    strength $strength]
  incr index
}

# Measures every macro, keeps each one's best tap and strength so far, and returns the misses.
# The chain's delay and its wire delay per um are fitted over all macros.
proc measure_macros {} {
  set missed {}
  set points {}
  dict for {index entry} $::sram_buffers {
    set at_macro [clock_arrival [dict get $entry pin] slow]
    lassign [dict get $entry tap] tap_arrival distance
    lappend points [list $distance [expr {$at_macro - $tap_arrival}]]
    dict set entry landing $at_macro
    set error [expr {abs($at_macro - $::aim)}]
    if {![dict exists $entry best] || $error < [lindex [dict get $entry best] 0]} {
      dict set entry best [list $error [dict get $entry tap] [dict get $entry tap_net] [dict get $entry tap_xy] \
        [dict get $entry strength]]
    }
    dict set ::sram_buffers $index $entry
    if {$error > $::lead_window} { lappend missed $index }
  }
  set count [llength $points]
  set sum_d 0.0; set sum_y 0.0; set sum_dd 0.0; set sum_dy 0.0
  foreach point $points {
    lassign $point d y
    set sum_d [expr {$sum_d + $d}]; set sum_y [expr {$sum_y + $y}]
    set sum_dd [expr {$sum_dd + $d * $d}]; set sum_dy [expr {$sum_dy + $d * $y}]
  }
  set spread [expr {$count * $sum_dd - $sum_d * $sum_d}]
  if {$spread > 1e-6} {
    set ::wire_delay [expr {max(0.0, ($count * $sum_dy - $sum_d * $sum_y) / $spread)}]
  }
  set ::chain_delay [expr {($sum_y - $::wire_delay * $sum_d) / $count}]
  return $missed
}

proc move_tap {index tap_net tap_xy} {
  set entry [dict get $::sram_buffers $index]
  set tap_buffer [dict get $entry tap_buffer]
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $tap_net
  $tap_buffer setLocation [um [expr {[lindex $tap_xy 0] + 0.5}]] [um [lindex $tap_xy 1]]
}

# Taps
# The tree's arrivals are read once: the macros' chains load it with one buffer input each.
set chain_delay 70.0
set wire_delay 0.2
set aim [expr {[flop_mean] - $sram_lead}]
set taps [tree_taps [$clock_net getName]]
set missed [dict keys $sram_buffers]
for {set round 0} {$round < 3 && [llength $missed]} {incr round} {
  foreach index $missed {
    set entry [dict get $sram_buffers $index]
    lassign [best_tap $taps [dict get $entry x] [dict get $entry y] $aim] tap cost distance
    lassign $tap tap_net tap_x tap_y tap_arrival
    move_tap $index $tap_net [list $tap_x $tap_y]
    dict set sram_buffers $index tap [list $tap_arrival $distance]
    dict set sram_buffers $index tap_net $tap_net
    dict set sram_buffers $index tap_xy [list $tap_x $tap_y]
  }
  estimate_parasitics -placement
  set aim [expr {[flop_mean] - $sram_lead}]
  set missed [measure_macros]
  puts [format "cts: tap round %d, %d SRAM clock pins outside %.0f ps of %.1f ps (chain %.1f ps + %.2f ps/um)" \
    $round [llength $missed] $lead_window $aim $chain_delay $wire_delay]
}

# Trim
# A macro still early gets a weaker pin buffer, one still late a stronger one.
for {set round 0} {$round < 3 && [llength $missed]} {incr round} {
  foreach index $missed {
    set entry [dict get $sram_buffers $index]
    set strength [dict get $entry strength]
    set strength [expr {[dict get $entry landing] < $aim ? max(0, $strength - 1) : min([llength $pin_masters] - 1, $strength + 1)}]
    [dict get $entry pin_buffer] swapMaster [lindex $pin_masters $strength]
    dict set sram_buffers $index strength $strength
  }
  estimate_parasitics -placement
  set missed [measure_macros]
  puts [format "cts: trim round %d, %d SRAM clock pins outside %.0f ps of %.1f ps" $round [llength $missed] $lead_window $aim]
}

# Each macro goes back to the best tap and strength that it had
dict for {index entry} $sram_buffers {
  lassign [dict get $entry best] error tap tap_net tap_xy strength
  move_tap $index $tap_net $tap_xy
  [dict get $entry pin_buffer] swapMaster [lindex $pin_masters $strength]
  dict set sram_buffers $index strength $strength
  dict set sram_buffers $index tap $tap
}
estimate_parasitics -placement
set missed [measure_macros]
dict for {index entry} $sram_buffers {
  puts [format "cts: %s at %.1f ps, %.1f ps ahead of the flops' mean, from %s over %.0f um, %s" \
    [get_full_name [dict get $entry pin]] [dict get $entry landing] [expr {$aim + $sram_lead - [dict get $entry landing]}] \
    [[dict get $entry tap_net] getName] [lindex [dict get $entry tap] 1] [[[dict get $entry pin_buffer] getMaster] getName]]
}
puts [format "cts: %d SRAM clock pins outside %.0f ps of their aim" [llength $missed] $lead_window]

# Legal placement of the tree
detailed_placement

# A tree-only run stops here, before repair
if {[setting CTS_TREE_ONLY 0]} {
  save_stage cts_tree
  exit
}

# Timing with the built tree
# The SDC is read again so that port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair
# The functional SDC holds scan_en at 0, so the timer checks neither slew nor load on it and
# its 20,000 scan flops stayed on one net. The case analysis is lifted while design rules are
# repaired, so that the enable gets its buffer tree, and set again afterwards.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair can be skipped (SETUP_REPAIR=0) on a run that only proves the back end. Hold is
# repaired after it, at both corners, so that no setup move undoes a hold buffer.
if {[setting SETUP_REPAIR 1]} {
  repair_timing -setup -repair_tns 100
}
set hold_margin [setting HOLD_MARGIN 10]
repair_timing -hold -hold_margin $hold_margin

# Legal placement
legalize_around_tree
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $build_dir/cts_skew.rpt
report_clock_skew -hold -scenes fast >> $build_dir/cts_skew.rpt
report_stage cts
save_stage cts
