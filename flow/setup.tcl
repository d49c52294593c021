# Settings of the evm_slice flow, read by Yosys and OpenROAD

# Run environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design_name evm_slice
set build_dir [setting BUILD_DIR build/evm_slice]
set design_json [setting DESIGN_JSON design.json]
set num_threads [setting NUM_THREADS 4]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# LVT is the main flavour, SLVT is only for repair
proc cell_libs {flavours corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach flavour $flavours {
    lappend files \
      $dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}
set synth_libs [cell_libs L SS]
set synth_flop_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set corner_libs(slow) [concat [cell_libs {L SL} SS] $macro_libs]
set corner_libs(fast) [concat [cell_libs {L SL} FF] $macro_libs]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and every other flop or latch but DFFHQN would need a mux to be scanned.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set synth_dont_use [concat $dont_use_common SDF* ICG*]
set repair_dont_use $dont_use_common

# Named cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# Floorplan
set utilization 0.54
set row_height 0.270
set outline_grid 2.160
set core_margin 0.540
set macro_halo 2.0
set min_channel 14.0

set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62
