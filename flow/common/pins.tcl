# Pin placement procedures for both levels

# Ports whose names match the patterns, each pattern's bits in ascending order
proc ports_matching {args} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Evenly spaced pin centres between two distances along an edge
proc spread {count from to} {
    set step [expr {($to - $from) / double($count)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$from + ($i + 0.5) * $step}]
    }
    return $positions
}

# Places ports in order along a die edge, each on the nearest free track of its layer
proc place_edge_pins {ports edge layer positions} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    foreach port $ports position $positions {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# Pin centres stepping away from an anchor along an edge, clear of pins already placed
proc slots_from {anchor direction count step taken} {
    set positions {}
    set slot 1
    while {[llength $positions] < $count} {
        set position [expr {$anchor + $direction * $slot * $step}]
        set clear 1
        foreach other $taken {
            if {abs($position - $other) < 1.5 * $step} {
                set clear 0
            }
        }
        if {$clear} {
            lappend positions $position
        }
        incr slot
    }
    return $positions
}
