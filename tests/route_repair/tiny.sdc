# Clock of the route repair test's small design (tests/route_repair/run.sh), in ps
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
