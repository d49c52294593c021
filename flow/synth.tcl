# Synthesis of evm_slice for the ASAP7 slow corner (yosys -c)
yosys -import
source flow/setup.tcl
package require json

set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set clock_period_ps ""
foreach clock [dict get $design clocks] {
  if {[dict get $clock port] eq "clk"} { set clock_period_ps [expr {round([dict get $clock period_ns] * 1000)}] }
}
if {$clock_period_ps eq ""} { error "design.json gives no period for clk" }

# Cells and macros as black boxes
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] { lappend slang_args -I $dir }
}
if {[setting LANES ""] ne ""} { lappend slang_args -G LANES=$::env(LANES) }
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top
yosys proc
setattr -set keep 1 t:fakeram_*

# Synchronizer first stages
# Every register of a sync_2ff that does not drive its output is a first stage. It is tagged
# here, before the hierarchy goes, so that scan stitching can keep it off the end of a chain.
set sync_modules [tee -q -s result.string select -list-mod sync_2ff*]
foreach module $sync_modules {
  opt_clean $module
  select -set first $module/t:\$*dff* $module/o:* %ci*:+\[Q\] %d
  if {[tee -q -s result.string select -count @first] == 0} { error "$module has no first stage" }
  setattr -set sync_first_stage 1 @first
}
select -clear

# Units
# Each instance at the top keeps its own module until mapping, so that its cells can be counted.
# read_slang names a module after its type and instance path (sram_256x128$evm_slice.u_cb_ram[0]).
set top_cells [lmap name [tee -q -s result.string select -list $top/c:*] { string range $name [string length $top/] end }]
set units {}
foreach module [tee -q -s result.string select -list-mod *] {
  set path [string range $module [string first \$ $module]+1 end]
  set instance [string range $path [string length $top.] end]
  if {[string equal -length [string length $top.] $path $top.] && $instance in $top_cells} {
    dict set units $instance $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
flatten

# Register arrays
# Every memory left here is a pipeline array of flops, because the SRAMs are macros. It is mapped now
# so that each array index keeps a word of its own. Later, memory_share would join the words into one
# wide word and name the flops after that word's bits.
memory_collect
memory_map
opt_clean

# Generic synthesis
# Booth multipliers and Kogge-Stone carry lookahead, and no full-adder cells, map the
# arithmetic for delay. State machines keep their RTL encoding (-nofsm), because the flops of a
# one-hot recode have no RTL name and the check against the RTL cannot pair them.
synth -top $top -run coarse:fine -booth -nofsm
synth -top $top -run fine:check -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v

# Registers keep their RTL names
# Each flop is named after the net that it drives before the netlist is purged. Up to here every
# opt_clean keeps the register's own variable as the name of its net, while a purge may keep a
# submodule port or a decoded state bit instead.
yosys rename -wire {t:$_*DFF*}
opt -purge
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# Combinational mapping for delay
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
setundef -zero
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Cells by unit
proc stat_modules {liberty_args} {
  set text [tee -q -s result.string stat -json {*}$liberty_args]
  return [dict get [json::json2dict [string range $text [string first \{ $text] end]] modules]
}
proc count_cells {by_type patterns} {
  set count 0
  dict for {type number} $by_type {
    foreach pattern $patterns { if {[string match $pattern $type]} { incr count $number; break } }
  }
  return $count
}
set modules [stat_modules $liberty_args]
set rows {}
dict for {instance module} [dict merge $units [list top $top]] {
  set entry [dict get $modules \\$module]
  set by_type [dict get $entry num_cells_by_type]
  set macros [count_cells $by_type fakeram_*]
  set cells [expr {[dict get $entry num_cells] - [dict get $entry num_submodules] - $macros}]
  set area [dict get $entry area]
  if {$module eq $top} {
    dict for {other submodule} $units { set area [expr {$area - [dict get $modules \\$submodule area]}] }
  }
  set group [regsub -all {\[[0-9]+\]} $instance {[*]}]
  foreach {key value} [list instances 1 cells $cells area $area flops [count_cells $by_type {DFF* SDF*}] macros $macros] {
    dict set rows $group $key [expr {([dict exists $rows $group $key] ? [dict get $rows $group $key] : 0) + $value}]
  }
}

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Stable names and order
# insbuf adds its buffers in an order that changes from run to run, and placement follows the netlist's names and
# order, so the buffers are named after the nets that they drive and the netlist is sorted.
autoname $top/c:*insbuf*
sort
check -assert -mapped
tee -q -o $build_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Synchronizer list for scan stitching
set handle [open $build_dir/sync_first_stages.txt w]
foreach name [tee -q -s result.string select -list $top/a:sync_first_stage] {
  puts $handle [string range $name [string length $top/] end]
}
close $handle

# Area report
set flat [dict get [stat_modules $liberty_args] \\$top]
set by_type [dict get $flat num_cells_by_type]
foreach lef $macro_lefs master $macro_masters {
  set handle [open $lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $handle] -> width height
  close $handle
  set macro_size($master) [expr {$width * $height}]
}

set handle [open $build_dir/synth_stats.txt w]
puts $handle "# Generated by flow/synth.tcl: cells by unit before flattening, then the flat netlist"
puts $handle [format "%-24s %9s %10s %12s %8s %7s" unit instances cells area_um2 flops macros]
foreach key {cells area flops macros} { set total($key) 0 }
foreach group [lsort [dict keys $rows]] {
  set row [dict get $rows $group]
  puts $handle [format "%-24s %9d %10d %12.2f %8d %7d" $group [dict get $row instances] [dict get $row cells] \
    [dict get $row area] [dict get $row flops] [dict get $row macros]]
  foreach key {cells area flops macros} { set total($key) [expr {$total($key) + [dict get $row $key]}] }
}
puts $handle [format "%-24s %9s %10d %12.2f %8d %7d" total "" $total(cells) $total(area) $total(flops) $total(macros)]
puts $handle ""
puts $handle [format "%-24s %10d" "flat standard cells" [expr {[dict get $flat num_cells] - [count_cells $by_type fakeram_*]}]]
puts $handle [format "%-24s %10.2f" "flat cell area_um2" [dict get $flat area]]
puts $handle [format "%-24s %10d" "flat flops" [count_cells $by_type {DFF* SDF*}]]
set macro_area 0.0
foreach master $macro_masters {
  set count [count_cells $by_type $master]
  puts $handle [format "%-24s %10d %10.2f" $master $count [expr {$count * $macro_size($master)}]]
  set macro_area [expr {$macro_area + $count * $macro_size($master)}]
}
puts $handle [format "%-24s %10.2f" "macro area_um2 (LEF)" $macro_area]
close $handle
