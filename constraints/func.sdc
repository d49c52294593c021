# evm_slice functional mode, in ps and fF as the ASAP7 Liberty

set constraints [file dirname [info script]]
source $constraints/guards.tcl

# Clocks
create_clock -name clk -period 941 [matching ports clk]
create_clock -name apb_clk -period 10000 [matching ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off
# Holding scan_en low selects the functional input of every scan flop and lets each clock gate follow its enable.
set_case_analysis 0 [matching ports scan_en]

source $constraints/electrical.tcl
source $constraints/ports.tcl

# Port budgets count from the mean clock arrival at our own registers, because the FFT engine's matched tree
# launches and captures there. A plain -clock reference counts from the clock port, so an input that reaches our
# registers too late would still pass by the tree's insertion delay.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]

# Tone input
set_input_delay {*}$core_edge -max 330 $tone_in
set_input_delay {*}$core_edge -min 0 $tone_in
set_output_delay {*}$core_edge -max 330 $tone_out
set_output_delay {*}$core_edge -min 0 $tone_out

# Results
set_input_delay {*}$core_edge -max 470 $res_in
set_input_delay {*}$core_edge -min 0 $res_in
set_output_delay {*}$core_edge -max 470 $res_out
set_output_delay {*}$core_edge -min 0 $res_out

# APB
set_input_delay {*}$apb_edge -max 4500 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4500 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan ports, idle in this mode
set_input_delay {*}$core_edge -max 470 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 470 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4500 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 4500 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

source $constraints/crossings.tcl
