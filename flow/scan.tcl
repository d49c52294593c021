# Scan flops: every DFFHQN becomes the SDFH of the same strength and flavour
# OpenROAD's scan_replace crashes on this kit, and odb's swapMaster refuses masters with
# other pins, so each flop is rebuilt under its own name. Chains are stitched after global
# placement.
source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net on port scan_en" }

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> strength flavour]} continue
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "no scan flop for $name" }
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master scan_swap_$swapped]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }
puts "scan: $swapped flops swapped to SDFH"

save_stage scan
