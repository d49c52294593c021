# Slew at every pin of the clock trees, at every corner of one mode, against the SDC's clock-path limit

source [file join [file dirname [info script]] timing_corners.tcl]

set report_file [setting REPORT build/evm_slice/clock_slew_$mode.rpt]

# Limits as the timer holds them after the SDC
set written [file join [setting TMPDIR /tmp] clock_slew.[pid].sdc]
write_sdc -no_timestamp $written
set input [open $written]
set limits {}
foreach line [split [read $input] \n] {
    if {[regexp {^set_max_transition -clock_path (\S+) \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
        dict set limits $clock $value
    }
}
close $input
file delete $written
if {![dict size $limits]} {
    fail "the $mode SDC sets no clock-path transition limit, so this check has nothing to hold the trees to"
}
set tightest [tcl::mathfunc::min {*}[dict values $limits]]

# Every pin on a clock net: ports, buffers, inverters, gates and clock pins
set pins {}
foreach pin [concat [lmap port [get_ports *] { sta::get_port_pin $port }] [get_pins -of_objects [get_cells *]]] {
    if {[sta::is_clock $pin]} {
        dict set pins [get_full_name $pin] $pin
    }
}
if {![dict size $pins]} {
    fail "no clock net was found"
}

set lines [list "Clock-tree slew, mode $mode, parasitics $parasitics" \
                "Limits from the SDC (ps): [join [lmap {clock value} $limits { string cat $clock " " $value }] {, }]" ""]
lappend lines [format "%-6s %6s %10s  %s" corner pins "worst ps" "at"]
set over {}
foreach corner $corners {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set where ""
    dict for {name pin} $pins {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        set limit [expr {[llength $clocks] ? [tcl::mathfunc::min {*}[lmap clock $clocks { expr {[dict exists $limits $clock] ? [dict get $limits $clock] : $tightest} }]] : $tightest}]
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 3]
                if {![string is double -strict $slew]} {
                    fail "no slew at $name ($edge, $corner): '$slew'"
                }
                if {$slew > $worst} {
                    set worst $slew
                    set where $name
                }
                if {$slew > $limit} {
                    lappend over [format "%s %s %s %.1f ps over %.1f" $corner $name $edge $slew $limit]
                }
            }
        }
    }
    lappend lines [format "%-6s %6d %10.1f  %s" $corner [dict size $pins] $worst $where]
}
lappend lines ""
lappend lines {*}[lrange $over 0 49]
if {[llength $over] > 50} {
    lappend lines "... and [expr {[llength $over] - 50}] more"
}
set verdict [expr {[llength $over] ? "FAIL: [llength $over] pin edges over their clock-path limit" : "PASS: every clock-tree pin within its limit at every corner"}]
set output [open $report_file w]
foreach line [concat $lines [list $verdict]] {
    puts $line
    puts $output $line
}
close $output
exit [expr {[llength $over] > 0}]
