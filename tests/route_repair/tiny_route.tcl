# Small routed database for the local route repair test (tests/route_repair/run.sh): a chain of
# flops with the kit's views, supply rails as in flow/pdn.tcl, placed and routed by the same
# router as the flow, and written as route_0.odb with the router's report and count.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_timing_views
read_verilog $build_dir/tiny.v
link_design tiny
initialize_floorplan -die_area {0 0 21.6 21.6} -core_area {2.16 2.16 19.44 19.44} -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
pdngen

global_placement -density 0.5 -skip_io
detailed_placement
check_placement -verbose
source flow/routing_layers.tcl
global_route
detailed_route -output_drc $build_dir/route_0_drc.rpt -verbose 1 -droute_end_iter 4
set handle [open $build_dir/route_0.rpt w]
puts $handle "drc_violations [drt::detailed_route_num_drvs]"
close $handle
save_stage route_0
