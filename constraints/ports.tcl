# Port groups by interface

set tone_in [matching ports {tone_valid tone_data* tone_sym_start tone_frame_start tone_frame_end tone_port*}]
set tone_out [matching ports tone_ready]
set res_in [matching ports res_ready]
set res_out [matching ports {res_valid res_data* res_last}]
set apb_in [matching ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_out [matching ports {apb_rdata* apb_ready apb_slverr apb_irq}]

# Scan chains 0 to 14 run on clk and chain 15 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set scan_chain 0} {$scan_chain < 15} {incr scan_chain} {
    lappend core_scan_in {*}[matching ports scan_in\[$scan_chain\]]
    lappend core_scan_out {*}[matching ports scan_out\[$scan_chain\]]
}
set apb_scan_in [matching ports {scan_in[15]}]
set apb_scan_out [matching ports {scan_out[15]}]
