# Guards that stop the read of these constraints

# Units
# Every number in these constraints is in ps and fF, the units of the ASAP7 cell Liberty. A session that read
# another library first (the SRAM views are in ns and pF) would take them a thousand times off.
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-3 || abs([sta::capacitance_ui_sta 1.0] / 1e-15 - 1.0) > 1e-3} {
    error "the session's units are not ps and fF; read the ASAP7 cell Liberty before the SRAM views"
}

# Queries
# OpenSTA only warns when a get_* pattern finds nothing, and a constraint on an empty list then binds nothing.
# Every pattern in the list must match on its own, so a renamed port or register fails the read at that line.
proc matching {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [get_$kind $pattern]
        if {![llength $objects]} {
            error "get_$kind $pattern matches nothing"
        }
        lappend found {*}$objects
    }
    return $found
}
