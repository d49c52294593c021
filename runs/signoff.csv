name,figure,value
evm_slice,bench_symbol_cycles,4096
evm_slice,cell_area_um2,23956.7
evm_slice,core_area_um2,98275
evm_slice,die_area_um2,98994.7
evm_slice,excepted_endpoints,332
evm_slice,exceptions,18
evm_slice,hold_slack_ns,0.003893
evm_slice,max_delays_ns,0.941
evm_slice,period_ns,0.941
evm_slice,power_mw,164.981
evm_slice,setup_slack_ns,0.005582
evm_slice,synth_cells,133441
evm_slice,timed_endpoints,99408
evm_slice,wire_length_um,1.01536e+06
