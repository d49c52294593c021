# Netlist of a database for the shift simulation, without the cells that have no function
set odb $::env(ODB)
set netlist $::env(NETLIST)

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$odb holds no block" }

set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend removed [$master getName] }
  }
}
write_verilog -remove_cells $removed $netlist
puts "netlist: [llength [$block getInsts]] instances in $odb, written without [llength $removed] filler, tap and decap masters"
