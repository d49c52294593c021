# LEF abstract of the final layout, with the L outline
source flow/common.tcl
read_db $build_dir/final.odb

set views [file join $build_dir views]
file mkdir $views
set abstract $views/$design_name.rect.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Notch
# The kit's technology LEF has no OVERLAP layer, so the L cannot be stated as overlap geometry.
# SIZE stays the bounding rectangle, and every obstruction is cut back to the L, which leaves
# the notch free on every layer for the block that sits in it.
set notch [dict get [read_outline] NOTCH]
proc outside_notch {box} {
  lassign $box x1 y1 x2 y2
  lassign $::notch nx1 ny1 nx2 ny2
  if {$x2 <= $nx1 || $x1 >= $nx2 || $y2 <= $ny1 || $y1 >= $ny2} { return [list $box] }
  set pieces {}
  if {$y1 < $ny1} { lappend pieces [list $x1 $y1 $x2 $ny1] }
  if {$y2 > $ny2} { lappend pieces [list $x1 $ny2 $x2 $y2] }
  if {$x1 < $nx1} { lappend pieces [list $x1 [expr {max($y1, $ny1)}] $nx1 [expr {min($y2, $ny2)}]] }
  if {$x2 > $nx2} { lappend pieces [list $nx2 [expr {max($y1, $ny1)}] $x2 [expr {min($y2, $ny2)}]] }
  return $pieces
}

set input [open $abstract]
set lines [split [read $input] \n]
close $input
set output [open $views/$design_name.lef w]
set in_obstruction 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    foreach piece [outside_notch [list $x1 $y1 $x2 $y2]] {
      puts $output "${indent}RECT [join [lmap value $piece { format %.3f $value }]] ;"
    }
    incr cut
    continue
  }
  if {$in_obstruction && [regexp {^\s*POLYGON} $line]} { error "the abstract has an obstruction polygon, which this script cannot cut" }
  puts $output $line
}
close $output
file delete $abstract
if {!$cut} { error "the abstract has no obstruction to cut back to the L" }
