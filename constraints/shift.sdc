# evm_slice scan shift mode, in ps and fF as the ASAP7 Liberty

set constraints [file dirname [info script]]
source $constraints/guards.tcl

# Clocks
# The tester runs both clocks at 100 MHz while shifting, still without a fixed phase between them.
create_clock -name clk -period 10000 [matching ports clk]
create_clock -name apb_clk -period 10000 [matching ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift on
# Holding scan_en high selects the scan input of every flop and forces every clock gate open.
set_case_analysis 1 [matching ports scan_en]

source $constraints/electrical.tcl
source $constraints/ports.tcl

# Port budgets count from the mean clock arrival at our own registers, as in the functional mode.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# Scan chains
set_input_delay {*}$core_edge -max 4500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4500 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 4500 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

# Functional ports, held by the tester while shifting
set core_in [concat $tone_in $res_in]
set core_out [concat $tone_out $res_out]
set_input_delay {*}$core_edge -max 4500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$apb_edge -max 4500 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4500 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

source $constraints/crossings.tcl
