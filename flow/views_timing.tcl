# Liberty view of the final layout at one corner (VIEW_CORNER: slow, typical or fast)
source flow/common.tcl

# One corner a session: with several loaded, every view got the slow clock-to-output.
set corner [setting VIEW_CORNER slow]
set kit_corners {slow SS typical TT fast FF}
if {![dict exists $kit_corners $corner]} { error "VIEW_CORNER $corner is none of slow, typical, fast" }
read_db $build_dir/final.odb
foreach lib [concat [cell_libs {L SL} [dict get $kit_corners $corner]] $macro_libs] {
  read_liberty $lib
}

# Constraints without the input drivers
# write_timing_model would count the clk port's driving cell into every arc (25 ps), so
# set_driving_cell does nothing while the SDC is read.
set ::clock_tree_built 1
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
read_constraints
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

read_spef $build_dir/final.spef
set views [file join $build_dir views]
file mkdir $views
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib
