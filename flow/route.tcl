# Detailed routing, one segment of passes
# ROUTE_FROM names the database to start from: grt for the first segment, or the last segment's
# database, whose wires the router keeps (its first three passes then route only the nets that
# have none, and later passes mend the violations). ROUTE_TO names the database written.
source flow/common.tcl
set from [setting ROUTE_FROM grt]
set to [setting ROUTE_TO route_0]
open_stage $from
set ::clock_tree_built 1
read_constraints

# The layers come from set_routing_layers, which the router reads (its own layer options are
# deprecated and stop it).
source flow/routing_layers.tcl
if {![grt::have_routes]} { error "$from.odb holds no global routes" }

set route_args [list -output_drc $build_dir/${to}_drc.rpt -verbose 1 -droute_end_iter [setting DR_END 1]]
detailed_route {*}$route_args

set handle [open $build_dir/$to.rpt w]
puts $handle "drc_violations [drt::detailed_route_num_drvs]"
close $handle
save_stage $to
