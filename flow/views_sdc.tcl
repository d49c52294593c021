# Constraints of one mode (VIEW_MODE: func or shift) as the built tree reads them
source flow/common.tcl

set mode [setting VIEW_MODE func]
read_db $build_dir/final.odb
foreach lib $corner_libs(slow) { read_liberty $lib }
set ::clock_tree_built 1
set ::env(SDC_FUNC) constraints/$mode.sdc
read_constraints

set views [file join $build_dir views]
file mkdir $views
write_sdc -no_timestamp $views/${design_name}_$mode.sdc
