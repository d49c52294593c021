# Pins by interface
# Sourced by floorplan.tcl after the power grid, so that pins can step around straps.

set tech [ord::get_db_tech]
set pin_length [um 0.25]

# A pin needs this much free track inward, so that a macro beside the edge does not bury it
set pin_access [um 2.0]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    set matched [lsort -dictionary $matched]
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}

# Shapes that a pin on a layer must keep clear of: straps and macro obstructions
proc blocking_boxes {layer} {
  set boxes {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  return $boxes
}

proc is_free {rect boxes clearance} {
  lassign $rect x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $clearance && $x2 > $bx1 - $clearance && $y1 < $by2 + $clearance && $y2 > $by1 - $clearance} {
      return 0
    }
  }
  return 1
}

# Pins along an edge
# The edge is {x y} of its start, the unit direction along it and the unit normal into the
# die. Each pin takes the first layer of the list that is free at the next track, checked
# over the pin and its access length.
set placed_pins {}
proc place_edge_pins {names start along inward layers step} {
  lassign $start x0 y0
  set position 0
  foreach name $names {
    set done 0
    while {!$done} {
      foreach layer_name $layers {
        set layer [$::tech findLayer $layer_name]
        set grid [$::block findTrackGrid $layer]
        set tracks [expr {[lindex $along 0] != 0 ? [$grid getGridX] : [$grid getGridY]}]
        set origin [expr {[lindex $along 0] != 0 ? $x0 : $y0}]
        set sign [expr {[lindex $along 0] + [lindex $along 1]}]
        set target [expr {$origin + $sign * $position}]
        set track ""
        foreach candidate [expr {$sign > 0 ? $tracks : [lreverse $tracks]}] {
          if {($sign > 0 && $candidate >= $target) || ($sign < 0 && $candidate <= $target)} {
            set track $candidate
            break
          }
        }
        if {$track eq ""} { error "edge at {$start} has no room for $name" }
        set half_width [expr {[$layer getWidth] / 2}]
        lassign $inward nx ny
        if {[lindex $along 0] != 0} {
          set y_end [expr {$y0 + $ny * $::pin_length}]
          set rect [list [expr {$track - $half_width}] [expr {min($y0, $y_end)}] [expr {$track + $half_width}] [expr {max($y0, $y_end)}]]
        } else {
          set x_end [expr {$x0 + $nx * $::pin_length}]
          set rect [list [expr {min($x0, $x_end)}] [expr {$track - $half_width}] [expr {max($x0, $x_end)}] [expr {$track + $half_width}]]
        }
        if {![info exists ::blocking($layer_name)]} { set ::blocking($layer_name) [blocking_boxes $layer] }
        lassign $rect x1 y1 x2 y2
        set reach [list [expr {min($x1, $x1 + $nx * $::pin_access)}] [expr {min($y1, $y1 + $ny * $::pin_access)}] \
          [expr {max($x2, $x2 + $nx * $::pin_access)}] [expr {max($y2, $y2 + $ny * $::pin_access)}]]
        if {[is_free $reach $::blocking($layer_name) [expr {2 * [$layer getSpacing]}]]} {
          set bpin [odb::dbBPin_create [$::block findBTerm $name]]
          odb::dbBox_create $bpin $layer {*}$rect
          $bpin setPlacementStatus FIRM
          lappend ::blocking($layer_name) $rect
          lappend ::placed_pins [list $name $layer_name {*}$rect]
          set position [expr {abs($track - $origin) + $step}]
          set done 1
          break
        }
      }
      if {!$done} { set position [expr {$position + [um 0.048]}] }
    }
  }
}

set corner_x [um $outline_h]
set corner_y [um $half_h]

# Tone input, clock and reset at the notch's inner corner
# The order below is the pin order that the FFT engine follows. Lane 0's tones (bits 31:0)
# come in on the notch's west edge and lane 1's (bits 63:32) on its south edge.
set tone_west [concat clk tone_valid tone_ready tone_sym_start tone_frame_start tone_frame_end \
  [ports tone_port*] [lrange [ports tone_data*] 0 31]]
set tone_south [concat rst_n [lrange [ports tone_data*] 32 63]]
set tone_step [um 0.96]
place_edge_pins $tone_west [list $corner_x $corner_y] {0 1} {-1 0} {M4 M6} $tone_step
place_edge_pins $tone_south [list $corner_x $corner_y] {1 0} {0 -1} {M5 M7} $tone_step

# Results on the corner region's west edge
set results [concat res_valid res_ready res_last [ports res_data*]]
set result_step [expr {round(0.8 * [um $half_h] / [llength $results])}]
place_edge_pins $results [list 0 [expr {[um $half_h] - $result_step}]] {0 -1} {1 0} {M4 M6} $result_step

# APB and scan on the corner region's south edge
set south_ports [concat apb_clk apb_rst_n apb_sel apb_enable apb_write apb_ready apb_slverr apb_irq \
  [ports apb_addr* apb_wdata* apb_rdata*] scan_en [ports scan_in* scan_out*]]
set south_step [expr {round(0.8 * $corner_x / [llength $south_ports])}]
place_edge_pins $south_ports [list $south_step 0] {1 0} {0 1} {M5 M7} $south_step

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

# Pin order for the FFT engine
set handle [open $build_dir/tone_pins.txt w]
puts $handle "# Generated by flow/pins.tcl: tone input pins, distance in um from the notch's inner corner"
puts $handle [format "%-20s %-6s %-5s %9s %9s %8s" port edge layer x_um y_um distance]
foreach pin $placed_pins {
  lassign $pin name layer x1 y1 x2 y2
  if {$name ni [concat $tone_west $tone_south]} continue
  set x [expr {($x1 + $x2) / 2.0 / $dbu}]
  set y [expr {($y1 + $y2) / 2.0 / $dbu}]
  set edge [expr {$name in $tone_west ? "west" : "south"}]
  set distance [expr {abs($x - $outline_h) + abs($y - $half_h)}]
  puts $handle [format "%-20s %-6s %-5s %9.3f %9.3f %8.3f" $name $edge $layer $x $y $distance]
}
close $handle
