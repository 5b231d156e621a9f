# Placed layout held to its constraints, macro placement and supply connections

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl

set database $::env(LAYOUT_DIR)/place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# Design
read_db $database
foreach lib $lib_files {
    read_liberty $lib
}
read_sdc $::env(DESIGN_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed {}
proc gate {name ok detail} {
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        lappend ::failed $name
        puts "FAIL  $name: $detail"
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Constraints
# check_setup returns 0 when it has warned, and lists each port, pin or clock behind a warning.
if {[check_setup -verbose]} {
    gate "constraints" 1 "no unconstrained endpoint, unclocked register or port without a delay"
} else {
    gate "constraints" 0 "check_setup warned of the endpoints, pins or ports listed above"
}

# Macros
# A quarter turn is refused whatever the LEF allows, since it would put the macro's pins across
# the preferred direction of their layer.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set problems {}
    if {![$inst isPlaced]} {
        lappend problems "not placed"
    }
    if {[catch {dict get {R0 {} MX X MY Y R180 {X Y}} $orient} axes]} {
        lappend problems "turned a quarter"
    } else {
        foreach axis $axes {
            if {![$master getSymmetry$axis]} {
                lappend problems "mirrored about $axis, which its LEF does not allow"
            }
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems [format "outside the core (%s, %s) to (%s, %s) um" [microns [$core xMin]] \
            [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    set where [format "%s %s at (%s, %s) to (%s, %s) um" [string tolower [$inst getPlacementStatus]] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[llength $problems] > 0} {
        append where ", " [join $problems ", "]
    }
    gate "macro [$inst getName]" [expr {[llength $problems] == 0}] $where
}

# Supply pins
set supply_nets {POWER VDD GROUND VSS}
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type] || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin [lrange $unconnected 0 19] {
    puts "  unconnected $pin"
}
gate "supply" [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
    "[llength $unconnected] of $supply_pins supply pins not on VDD or VSS"

# Verdict
set mode [expr {[info exists ::env(MPIC_MODE)] ? $::env(MPIC_MODE) : "func"}]
if {[llength $failed] > 0} {
    puts "ci_gates [$block getName] [file tail $database] $mode: FAIL [join $failed {, }]"
    exit 1
}
puts "ci_gates [$block getName] [file tail $database] $mode: pass"
