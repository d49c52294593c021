# Hold-buffer area and SLVT count of the final layout's standard cells

set odb [expr {[info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "build/evm_slice/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? $::env(REPORT) : "build/evm_slice/cell_mix.rpt"}]
set hold_limit_pct 10.0
set slvt_limit_pct 25.0

if {![file exists $odb]} {
    puts "FAIL: $odb is missing"
    exit 1
}
read_db $odb

# Standard cells, without taps, fill and decaps
# Hold buffers are the ones that hold repair names hold*, and any delay cell (HB*), which only hold fixing places.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
        continue
    }
    if {![string match CORE* [$master getType]]} {
        puts "FAIL: [$inst getName] is a [$master getType] cell, which this script does not know how to count"
        exit 1
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]] || [string match HB* $name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {!$cells} {
    puts "FAIL: $odb holds no standard cell"
    exit 1
}

set hold_pct [expr {100.0 * $hold_area / $area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set lines [list "Cell mix of $odb" \
    [format "standard cells %d, area %.1f um2 (taps, fill and decaps left out)" $cells $area] \
    [format "hold buffers %d, area %.1f um2, %.2f%% of the area (limit under %.0f%%)" $hold_cells $hold_area $hold_pct $hold_limit_pct] \
    [format "SLVT cells %d, %.2f%% of the cells (limit %.0f%%)" $slvt_cells $slvt_pct $slvt_limit_pct]]
set misses {}
if {$hold_pct >= $hold_limit_pct} {
    lappend misses [format "hold buffers %.2f%% of the area" $hold_pct]
}
if {$slvt_pct > $slvt_limit_pct} {
    lappend misses [format "SLVT %.2f%% of the cells" $slvt_pct]
}
lappend lines [expr {[llength $misses] ? "FAIL: [join $misses {; }]" : "PASS: hold-buffer area and SLVT count within limits"}]
set output [open $report_file w]
foreach line $lines {
    puts $line
    puts $output $line
}
close $output
exit [expr {[llength $misses] > 0}]
