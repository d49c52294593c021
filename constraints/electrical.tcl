# Drivers, loads, derates and clock slew, alike in every mode

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays carry 10% instead of 5%. Their setup and hold
# windows grow by 10% as well (the early check derate scales hold, the late one setup), so 50 ps of hold becomes 55.
set sram_cells [matching lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Clock slew
# 90 ps is sign-off's 60 ps limit on clock pins at the typical corner, scaled by the kit's slow-to-typical slew
# ratio (about 1.45), so that one limit serves every corner. It covers every pin of the trees: buffers, gates and
# clock pins.
set_max_transition -clock_path 90 [all_clocks]
