# Global routing and repair on its parasitics
source flow/common.tcl
# The first global route runs before the timing views and constraints are read. With them loaded,
# each of the router's extra congestion iterations took about 15 s on run S7's tree (clock nets on
# M6 and M7, where the router gives up the double spacing of five clock nets one at a time, 246
# iterations in all), against 0.4 s without them, so the stage would have spent an hour there.
read_db $build_dir/cts.odb

# Layers
source flow/routing_layers.tcl

# M2 carries the pin access of every cell, and after the router's second pass on run R2 it held 2,817
# of 5,126 violations, most of them end-of-line keep-outs. M2 and M3 keep more of their tracks
# free for the router, and the upper layers, half empty, take the difference: on run C6's tree
# (runs G7 and G7a) M2's demand fell by 20%, the wire by 1.5% and setup on global-route parasitics
# from -284.5 to -268.6 ps.
# M5 to M7 keep all their tracks: half empty or more, they only have to take what M2 to M4 leave.
# On the tree of the first run with 60 um trunk segments, 0.15 there took 10 iterations to remove
# the first overflow and detoured clock trunks (68.9 ps of slew at the worst trunk input on
# global-route parasitics); 0.0 took 6 iterations, 2.6% less wire, 2.8% less M2 and 4.6% less M3
# demand, and 49.8 ps at the worst trunk input.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0

# Global route
# Any overflow that is left after the congestion iterations stops the stage here, with the
# congestion report written, so that a crowded placement never reaches the detailed router.
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 50 -verbose

# Timing views, parasitics and constraints for the repairs
read_timing_views
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use $repair_dont_use
estimate_parasitics -global_routing
report_stage global_route

# Clock leaves with too much slew on the global routes (flow/clock_leaves.tcl), at GRT_LEAF_SLEW ps
# at the slow corner. The tree stage measures its leaves on placement wires, where run S9's leaf
# clknet_3_1__leaf_tap_22 read under its 55 ps; on S9's global routes its 12 flops read 71.0 to
# 75.3 ps at the slow corner (72.5 ps at the typical corner once routed, against sign-off's 60).
# The moved and new buffers are legalized before the repairs below, and their nets routed again.
source flow/clock_leaves.tcl
global_route -start_incremental
set leaf_moves [fix_slow_leaves [setting GRT_LEAF_SLEW 55] global_route]
legalize_leaf_moves $leaf_moves
global_route -end_incremental -congestion_report_file $build_dir/congestion_leaves.rpt
estimate_parasitics -global_routing

# Repair on global-route parasitics
# The placement estimate misses the detours of the routed wires, so design rules and hold are
# repaired again, and setup where SETUP_REPAIR allows. The cells that repair adds or moves are
# legalized and their nets routed again incrementally.
repair_design
global_route -start_incremental
legalize_around_tree
global_route -end_incremental -congestion_report_file $build_dir/congestion_design.rpt

# Setup is repaired here too (SETUP_REPAIR_GRT=1, the default). The tree stage repairs on placement
# wires, and the global routes' detours cost the current RTL 124 ps more (run S2: -53.2 ps after the
# tree, -177.5 ps here unrepaired, 1,558 endpoints). On S2's database this repair took 215 s and left
# +0.02 ps, and -3.9 ps once its cells were legalized and globally routed again (run S2r). GRT_SETUP_MARGIN (ps)
# keeps a little in hand for the detailed routes' own detours.
estimate_parasitics -global_routing
if {[setting SETUP_REPAIR 1] && [setting SETUP_REPAIR_GRT 1]} {
  repair_timing -setup -repair_tns 100 -setup_margin [setting GRT_SETUP_MARGIN 40]
}
# Setup repair removes buffers that repair_design placed and resizes drivers, and pays no heed to the
# slew limit. On run S3 this stage's database held 29 pins over the 320 ps limit on its own global-route
# parasitics (512 ps at worst, weak drivers on 40 to 110 um nets through the macro channels), and
# sign-off then read 237 pins over at SS. Design rules are repaired again after setup, before hold;
# on S3's tree that left no pin over the limit on global-route parasitics (run G8). The routed wires
# added up to 25% to the same pins' slew (S3: _175019_/A 330 ps here, 407 ps at sign-off), so this
# repair aims GRT_SLEW_MARGIN percent under the limit. On run S9, with 20%, all 18 pins that sign-off
# read over the limit at SS (up to 377.3 ps) sat behind INVx1 and AO21x1 drivers on nets of 97 to
# 111 um (cb_ram_rdata[16], [0], [103], [108], [120], _091895_, run_key[12]), and read 231 to 256 ps
# on the global routes: the routed wires added up to 48%. The margin is therefore 40%.
repair_design -slew_margin [setting GRT_SLEW_MARGIN 40]

# Hold where the routed wires moved it most
# Repaired here to +10 ps, run S3 read -7.3 ps (SS) and -5.0 ps (FF) at sign-off from scan_in[14]
# into u_tone_input.word_low_q[44]/SI, and -4.2 ps (FF) at the SRAM inputs of u_ru_ram[1]. Their
# clock pins ride the routed tree while the data comes from a port or a flop near by, and on S3's
# global-route database the scan_in[14] path read 27.3 ps at SS, 34.6 ps above sign-off. In this
# session only, the clock pins of every SRAM get HOLD_EXTRA_SRAM ps more hold uncertainty, and those
# of every register whose hold path from an input port has less than HOLD_MARGIN plus
# HOLD_EXTRA_PORT ps get HOLD_EXTRA_PORT more. The SDC that sign-off reads is unchanged.
set extra_sram [setting HOLD_EXTRA_SRAM 10]
set extra_port [setting HOLD_EXTRA_PORT 30]
set sdc_file [file join $build_dir global_route_constraints.sdc]
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_clock_uncertainty -hold (\S+) } $sdc_text -> hold_uncertainty]} {
  error "no hold uncertainty of the clocks in $sdc_file"
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
set sram_pins [get_pins -quiet *.u_macro/clk]
if {[llength $sram_pins] != $macro_count} {
  error "[llength $sram_pins] SRAM clock pins found by name, against $macro_count SRAMs"
}
set port_pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {[setting HOLD_MARGIN 10] + $extra_port}]] {
    foreach pin [get_pins -of_objects [[$path pin] instance]] {
      if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} { lappend port_pins $pin }
    }
  }
}
set port_pins [lsort -unique $port_pins]
if {$extra_sram > 0} { set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra_sram}] $sram_pins }
if {$extra_port > 0 && [llength $port_pins]} { set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra_port}] $port_pins }
puts "global_route: hold uncertainty +$extra_sram ps at [llength $sram_pins] SRAM clock pins, +$extra_port ps at [llength $port_pins] register clock pins on port paths"
repair_timing -hold -hold_margin [setting HOLD_MARGIN 10]
global_route -start_incremental
legalize_around_tree
global_route -end_incremental -congestion_report_file $build_dir/congestion_timing.rpt

estimate_parasitics -global_routing

# Setup, design rules and hold once more
# On run S9 setup repair here reached +29.5 ps, and the design-rule and hold buffers after it, with
# their legalization, took the worst slack back to -1.1 ps on the same parasitics. Sign-off then read
# -1.6 ps at u_chan_est.u_write_queue.count_q[0] to store_q[261], a path of long buffered wires that
# read +23.2 ps on S9's global routes. Setup is repaired again here without removing buffers, so that
# the hold buffers stay; then design rules, then hold, which keeps the setup slack that it finds.
if {[setting SETUP_REPAIR 1] && [setting SETUP_REPAIR_GRT 1]} {
  repair_timing -setup -repair_tns 100 -setup_margin [setting GRT_SETUP_MARGIN 40] -skip_buffer_removal
  repair_design -slew_margin [setting GRT_SLEW_MARGIN 40]
  repair_timing -hold -hold_margin [setting HOLD_MARGIN 10]
  global_route -start_incremental
  legalize_around_tree
  global_route -end_incremental -congestion_report_file $build_dir/congestion_final.rpt
  estimate_parasitics -global_routing
}
report_stage repaired_route
set handle [open $build_dir/repaired_route.rpt a]
puts $handle "max_slew_violations [sta::max_slew_violation_count]"
puts $handle "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $handle

# The global routes are kept in the database as guides for the detailed router
save_stage grt
