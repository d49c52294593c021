# Dumps the outline, macros and standard cells of a database for scripts/layout_picture.py
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set odb [setting ODB build/evm_slice/placed.odb]
set out [setting OUT build/evm_slice/layout_dump.txt]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out w]

# Die outline as a polygon when it has one
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} { set kind macro }
  if {[string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  puts $handle "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $handle
