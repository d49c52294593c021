# Routing layers of the stages that route: global route, detailed route and the routed ECO
# M8 and M9 carry only the supply. Clock nets run on M6 and M7, whose resistance per micron is 40%
# under M4's and M5's (the platform's RC table: 11.9 and 12.5 against 20.3 and 19.3), so the trunks'
# long lines need no wide wires. On run S7's tree and global routes (probes C67 and DFLT of the run
# table), M6 to M7 read 327.1 ps of insertion, 73.5 ps of skew and 71.8 ps of clock slew at SS at
# worst, where M4 to M7 read 341.7 ps, 63.1 ps and 86 pin edges over the SDC's 90 ps (103.5 ps at
# the tone lane's side gates, 99.6 ps at trunk line inputs). The tree stage still estimates clock
# wires on M5 (flow/cts.tcl), and the floorplan names the layers of setup.tcl.
set route_clock_layers M6-M7
set_routing_layers -signal $signal_layers -clock $route_clock_layers
