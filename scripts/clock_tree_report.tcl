# Skew and insertion delay of the core clock by macro group, at every corner of one mode

source [file join [file dirname [info script]] timing_corners.tcl]

set skew_limit 80.0
set insertion_limit 350.0
set report_file [setting REPORT build/evm_slice/clock_tree_$mode.rpt]

# Internal clock latency of each SRAM master
# A macro's own clock tree delay is stated in its Liberty as a max_clock_tree_path arc on the clock pin. We read the
# largest value in the file, in ps; a file without such an arc states no internal latency, and counts as 0.
proc internal_latency {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set unit 1000.0
    if {[regexp {time_unit\s*:\s*"1ps"} $text]} {
        set unit 1.0
    } elseif {![regexp {time_unit\s*:\s*"1ns"} $text]} {
        fail "$file: time_unit is neither 1ns nor 1ps"
    }
    set latency 0.0
    foreach {whole body} [regexp -all -inline {timing_type\s*:\s*max_clock_tree_path\s*;(.*?)\}\s*\}} $text] {
        foreach number [regexp -all -inline {[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} [join [regexp -all -inline {values\s*\([^)]*\)} $body]]] {
            set latency [expr {max($latency, $number * $unit)}]
        }
    }
    return $latency
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set internal {}
foreach master {fakeram_256x128 fakeram_256x64} {
    dict set internal $master [internal_latency $kit/$master.lib]
}

# Late arrival of the rising clock edge at a pin, in ps, for each corner
proc arrivals {pin clock} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
        if {$name ne $clock} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Macros go by their instance array, every other sink is a flop
proc group_of {name cell} {
    if {[dict exists $::internal $cell]} {
        if {![regexp {u_(cb|ce|es|tm|ru)_ram} $name -> group]} {
            fail "SRAM $name belongs to no macro group"
        }
        return [string toupper $group]
    }
    return flops
}

# Sinks of the core clock
set groups {CB CE ES TM RU flops}
set latency {}
set missing {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk" ni $clocks} continue
    set times [arrivals $pin clk]
    set extra [expr {[dict exists $internal $cell] ? [dict get $internal $cell] : 0.0}]
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            lappend missing "$name at $corner"
            continue
        }
        dict lappend latency $corner [group_of $name $cell] [expr {[dict get $times $corner] + $extra}]
    }
}
if {[llength $missing]} {
    fail "no propagated clk arrival at [llength $missing] sinks, such as [lrange $missing 0 4]"
}

# Report
set output [open $report_file w]
set lines {}
lappend lines "Core clock tree, mode $mode, parasitics $parasitics"
lappend lines "Latency in ps: late arrival of the rising edge, plus the Liberty's internal clock latency of each SRAM"
dict for {master value} $internal {
    lappend lines "  $master internal latency [format %.1f $value] ps"
}
lappend lines ""
lappend lines [format "%-6s %-6s %6s %8s %8s %8s %8s" corner group sinks min mean max spread]
set misses {}
foreach corner $corners {
    set every {}
    foreach group $groups {
        set values [lsort -real [lmap {key value} [dict get $latency $corner] { if {$key ne $group} continue; set value }]]
        if {![llength $values]} {
            lappend misses "$corner: group $group has no sink"
            continue
        }
        lappend every {*}$values
        set low [lindex $values 0]
        set high [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    set every [lsort -real $every]
    set skew [expr {[lindex $every end] - [lindex $every 0]}]
    set insertion [lindex $every end]
    lappend lines [format "%-6s %-6s %6d %8.1f %8s %8.1f %8.1f   skew limit %.0f, insertion limit %.0f" $corner all [llength $every] \
        [lindex $every 0] "" $insertion $skew $skew_limit $insertion_limit]
    if {$skew > $skew_limit} {
        lappend misses [format "%s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
        lappend misses [format "%s: insertion %.1f ps over %.0f" $corner $insertion $insertion_limit]
    }
}
foreach line $lines {
    puts $line
    puts $output $line
}
set verdict [expr {[llength $misses] ? "FAIL: [join $misses {; }]" : "PASS: skew and insertion within limits at every corner"}]
puts $verdict
puts $output $verdict
close $output
exit [expr {[llength $misses] > 0}]
