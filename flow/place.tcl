# Repair and detailed placement
source flow/common.tcl
open_stage global
read_constraints
set_dont_use $repair_dont_use

# Repair
# Setup is repaired at both corners now. Hold waits for the clock tree, because with ideal
# clocks the flop-to-SRAM hold paths would take buffers that the planned SRAM clock lead makes
# unnecessary.
estimate_parasitics -placement

# The scan enable reaches all 23,600 scan flops on one net. The functional SDC holds it at 0, so
# repair_design does not buffer it, but the timer seeds the port's driving cell against that load
# again and again during the repair: on run S8 repair_design took 39 to 54 minutes. Its buffer
# tree is built first (21 s and 931 buffers in probe P4, after which repair_design took 351 s at 4
# threads, with the same resizes and buffers elsewhere). rsz::repair_net_cmd is the resizer's own
# per-net repair, the one that repair_design applies to each driver.
unset_case_analysis [get_ports scan_en]
array set no_keys {}
rsz::repair_net_cmd [get_nets scan_en] [rsz::check_max_wire_length [rsz::parse_max_wire_length no_keys] false] 0 0
set_case_analysis 0 [get_ports scan_en]
set scan_en_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
if {$scan_en_loads > 64} { error "scan_en still drives $scan_en_loads pins after its repair" }

repair_design
repair_timing -setup -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring

# Second setup repair on the legal placement
# The first pass ends where its own moves stop paying on the overlapping placement. On run P6 it
# stopped at -75.0 ps, and a second pass on the legalized cells reached +0.3 ps in 10 minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage placed
save_stage placed
