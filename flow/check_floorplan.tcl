# Placed layout held to the floorplan and scan targets of its level

set flow_dir [file dirname [file normalize [info script]]]

# A layout may hold cells of any flavor, so every LEF is read.
set ::env(CELL_VTS) {RVT LVT SLVT}
source $flow_dir/common/platform.tcl

set def_file $::env(CHECK_DEF)
set source [open $def_file]
set level ""
while {[gets $source line] >= 0 && $level eq ""} {
    regexp {^DESIGN\s+(\S+)\s*;} $line -> level
}
close $source
if {$level ni {mpic_part mpic_top}} {
    puts "FAIL $def_file: design '$level' is neither mpic_part nor mpic_top"
    exit 1
}

foreach lef $lef_files {
    read_lef $lef
}
if {$level eq "mpic_top"} {
    read_lef $::env(VIEWS_DIR)/mpic_part.lef
    source $flow_dir/top/settings.tcl
} else {
    source $flow_dir/part/settings.tcl
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Edge of the die that a port's pin lies on
proc port_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}

proc port_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Pins on their edges
# Each rule is a glob of ports, the edge, and the span along the edge as shares of its length.
proc check_pins {rules} {
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set rule ""
        foreach candidate $rules {
            if {[string match [lindex $candidate 0] $name]} {
                set rule $candidate
                break
            }
        }
        if {$rule eq ""} {
            check "pin $name" 0 "no rule places this port"
            continue
        }
        lassign $rule pattern edge from to
        set actual [port_edge $bterm]
        lassign [port_centre $bterm] x y
        if {$edge in {west east}} {
            set share [expr {double($y - [$::die yMin]) / [$::die dy]}]
        } else {
            set share [expr {double($x - [$::die xMin]) / [$::die dx]}]
        }
        if {$actual ne $edge || $share < $from || $share > $to} {
            set planned [format "%s edge from %.3f to %.3f planned" $edge $from $to]
            check "pin $name" 0 [format "on the %s edge at %.3f of its length, %s" $actual $share $planned]
        } else {
            dict incr ::pins_ok $pattern
        }
    }
    dict for {pattern count} $::pins_ok {
        check "pins $pattern" 1 "$count on their edge and span"
    }
}
set pins_ok [dict create]

# Layers used by pins and wires
proc check_layers {signal_top supply_top} {
    set highest 0
    set highest_supply 0
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    set highest_supply [expr {max($highest_supply, $level)}]
                } else {
                    set highest [expr {max($highest, $level)}]
                }
            }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        set layer [$box getTechLayer]
                    } elseif {[$box getTechVia] ne "NULL"} {
                        set layer [[$box getTechVia] getTopLayer]
                    } else {
                        set layer [[$box getBlockVia] getTopLayer]
                    }
                    set highest_supply [expr {max($highest_supply, [$layer getRoutingLevel])}]
                }
            }
        }
    }

    # Routed wires
    # The database gives no shapes of a routed wire to Tcl, so the layers are read from the
    # DEF's NETS section instead.
    set def [open $::def_file]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
        } elseif {[string match "END NETS*" $line]} {
            break
        } elseif {$in_nets} {
            foreach {match number} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) M([0-9]+)} $line] {
                set highest [expr {max($highest, $number)}]
            }
        }
    }
    close $def
    check "signal layers" [expr {$highest <= [layer_level $signal_top]}] \
        "pins and wires reach M$highest, $signal_top at most"
    check "supply layers" [expr {$highest_supply <= [layer_level $supply_top]}] \
        "grid and supply pins reach M$highest_supply, $supply_top at most"
}

# Halos on every block
proc check_halos {minimum} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            check "halo [$inst getName]" 0 "none"
            continue
        }
        set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        check "halo [$inst getName]" [expr {$least >= round($minimum * $::dbu)}] \
            "least side [microns $least] um, $minimum um planned"
    }
}

# Scan chains
# Each chain is traced from scan_in to scan_out through SI and QN, past any buffers that repair put on
# the way and through each partition's chain of the same number.
proc check_chains {count} {
    set block $::block
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set lengths {}
    set traced 0
    for {set i 0} {$i < $count} {incr i} {
        set port_in [$block findBTerm scan_in\[$i\]]
        set port_out [$block findBTerm scan_out\[$i\]]
        if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL"} {
            check "scan chain $i" 0 "no scan_in\[$i\] or scan_out\[$i\]"
            continue
        }
        set net [$port_in getNet]
        set length 0
        set crossed 0
        set ended 0
        while {$length <= $scan_flops} {
            set nets [list $net]
            for {set k 0} {$k < [llength $nets]} {incr k} {
                foreach iterm [[lindex $nets $k] getITerms] {
                    set inst [$iterm getInst]
                    # Repair can rebuffer a chain link with inverter pairs and pad it for hold with delay
                    # cells, so all three kinds are followed.
                    set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
                    if {$buffer && [[$iterm getMTerm] getName] eq "A"} {
                        lappend nets [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {[$port_out getNet] in $nets} {
                set ended 1
                break
            }
            set next ""
            foreach candidate $nets {
                foreach iterm [$candidate getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SI"} {
                        set next [[$iterm getInst] findITerm QN]
                    } elseif {$pin eq "scan_in\[$i\]" && [[[$iterm getInst] getMaster] isBlock]} {
                        set next [[$iterm getInst] findITerm scan_out\[$i\]]
                    }
                }
            }
            if {$next eq ""} {
                break
            }
            if {[[[$next getInst] getMaster] isBlock]} {
                incr crossed
            } else {
                incr length
            }
            set net [$next getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        set through [expr {$crossed > 0 ? " through $crossed partitions" : ""}]
        if {$ended} {
            incr traced $length
            lappend lengths $length
            check "scan chain $i" [expr {$length > 0}] \
                "$length flops$through from scan_in\[$i\] to scan_out\[$i\]"
        } else {
            check "scan chain $i" 0 "broken after $length flops$through"
        }
    }
    check "scan coverage" [expr {$traced == $scan_flops && [llength $lengths] == $count}] \
        "[llength $lengths] chains hold $traced of $scan_flops scan flops"
}

if {$level eq "mpic_part"} {

    # Flow settings
    check "settings utilization" [expr {$utilization >= 0.56}] \
        [format "die sized for %.0f%%" [expr {100 * $utilization}]]
    check "settings routing" [expr {$signal_layers eq "M2-M6" && $top_routing_layer eq "M6"}] \
        "signal $signal_layers, highest $top_routing_layer"
    check "settings scan" [expr {[llength $scan_clocks] == 16}] "[llength $scan_clocks] chains"

    # Utilization beside the SRAMs
    set cell_area 0.0
    set keepout 0.0
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend srams $inst
            set halo [$inst getHalo]
            set x1 [expr {max([$core xMin], [$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin]))}]
            set y1 [expr {max([$core yMin], [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]))}]
            set x2 [expr {min([$core xMax], [$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]))}]
            set y2 [expr {min([$core yMax], [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]))}]
            set keepout [expr {$keepout + double($x2 - $x1) * ($y2 - $y1)}]
        } elseif {[$inst isPlaced]} {
            set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
        }
    }
    set free [expr {double([$core dx]) * [$core dy] - $keepout}]
    set placed_utilization [expr {$cell_area / $free}]
    check "utilization" [expr {$placed_utilization >= 0.56}] [format \
        "%.1f%% (%.0f um2 of cells over %.0f um2 of core beside the SRAMs and their halos), 56%% at least" \
        [expr {100 * $placed_utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]

    # SRAMs
    check "SRAM count" [expr {[llength $srams] == 6}] "[llength $srams] $macro_master"
    check_halos $macro_halo
    set bank_edges {}
    foreach inst $srams {
        set name [$inst getName]
        regexp -nocase {slice\W*([0-2])} $name -> slice
        regexp -nocase {bank_?([ab])} $name -> bank
        set bank [string tolower $bank]
        set planned [dict get {a MY b R0} $bank]
        set box [$inst getBBox]
        set flush [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < 48}]
        check "SRAM $name" [expr {[$inst getOrient] eq $planned && $flush}] \
            "[$inst getOrient] with its top at [microns [$box yMax]] um,\
            $planned at the core's north edge [microns [$core yMax]] um planned"
        dict set bank_edges $slice $bank $box
    }
    dict for {slice banks} $bank_edges {
        set channel [expr {[[dict get $banks b] xMin] - [[dict get $banks a] xMax]}]
        check "SRAM pair $slice" [expr {abs($channel - round($macro_channel * $dbu)) <= $dbu / 10}] \
            "pin edges face across [microns $channel] um, $macro_channel um planned"
    }
    set rows_over 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach inst $srams {
            set box [$inst getBBox]
            if {[$row_box xMax] > [$box xMin] - 1 && [$row_box xMin] < [$box xMax] + 1 &&
                [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
                incr rows_over
            }
        }
    }
    check "SRAM keep-out" [expr {$rows_over == 0}] "$rows_over rows reach into an SRAM or its halo"

    # Pins
    set pin_rules {
        {sym_in_*   west  0.0 0.5}
        {sym_out_*  east  0.5 1.0}
        {clk_sym    south 0.49 0.51}
        {*          south 0.0 1.0}
    }
    check_pins $pin_rules
    check_layers $top_routing_layer M6

    check_chains [llength $scan_clocks]
}

if {$level eq "mpic_top"} {

    # Flow settings
    check "settings routing" [expr {$signal_layers eq "M2-M7" && $top_routing_layer eq "M7" &&
        $top_supply_layer eq "M9"}] \
        "signal $signal_layers, highest $top_routing_layer, supply to $top_supply_layer"
    check "settings channels" [expr {$channel_width <= 10.0}] "$channel_width um"
    check "settings scan" [expr {[llength $scan_clocks] == 17}] "[llength $scan_clocks] chains"

    # Partitions in two rows facing the spine
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            regexp {([0-9]+)} [$inst getName] -> index
            dict set partitions $index $inst
        }
    }
    check "partition count" [expr {[dict size $partitions] == 8}] "[dict size $partitions] $partition_master"
    check_halos $partition_halo
    set north_y [[[dict get $partitions 0] getBBox] yMin]
    set south_y [[[dict get $partitions 4] getBBox] yMin]
    dict for {index inst} $partitions {
        set planned [expr {$index < 4 ? "R0" : "MX"}]
        set row_y [expr {$index < 4 ? $north_y : $south_y}]
        set box [$inst getBBox]
        check "partition P$index" [expr {[$inst getOrient] eq $planned && [$box yMin] == $row_y &&
            $north_y > $south_y}] \
            "[$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) um, $planned planned"
    }
    foreach row {0 4} {
        for {set c 0} {$c < 3} {incr c} {
            set west [[dict get $partitions [expr {$row + $c}]] getBBox]
            set east [[dict get $partitions [expr {$row + $c + 1}]] getBBox]
            set gap [expr {[$east xMin] - [$west xMax]}]
            check "channel P[expr {$row + $c}]|P[expr {$row + $c + 1}]" \
                [expr {$gap > 0 && $gap <= round($channel_width * $dbu)}] "[microns $gap] um, 10 um at most"
        }
    }

    # Wires at the cuts
    # Counted from the netlist by the side of the partition that each net leaves from, as the
    # floorplan does, and held to the planned figures.
    foreach index [dict keys $partitions] {
        set inst [dict get $partitions $index]
        set width [[$inst getMaster] getWidth]
        foreach side {west east south} {
            set wires($index,$side) 0
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$mterm getBBox]
            if {[$box xMin] == 0} {
                incr wires($index,west)
            } elseif {[$box xMax] == $width} {
                incr wires($index,east)
            } else {
                incr wires($index,south)
            }
        }
    }
    for {set c 0} {$c < 3} {incr c} {
        set spine 0
        foreach row {0 4} {
            set channel [expr {max($wires([expr {$row + $c + 1}],west), $wires([expr {$row + $c}],east))}]
            set pair "P[expr {$row + $c}]|P[expr {$row + $c + 1}]"
            check "cut channel $pair" [expr {$channel <= $channel_wires}] "$channel wires, $channel_wires at most"
            set lane 0
            for {set k 0} {$k <= $c} {incr k} {
                incr lane $wires([expr {$row + $k}],east)
            }
            check "cut lane P$row column $c|[expr {$c + 1}]" [expr {$lane <= $lane_wires}] \
                "$lane wires, $lane_wires at most"
        }
        foreach index [dict keys $partitions] {
            set column [expr {$index % 4}]
            if {$column > $c} {
                incr spine $wires($index,west)
            }
            if {($c < 2 && $column <= $c) || ($c >= 2 && $column > $c)} {
                incr spine $wires($index,south)
            }
        }
        check "cut spine column $c|[expr {$c + 1}]" [expr {$spine <= $spine_wires}] \
            "$spine wires, $spine_wires at most"
    }

    # Pins
    set part_height [[[dict get $partitions 0] getMaster] getHeight]
    set span_from [expr {($south_y + $part_height / 2.0 - [$die yMin]) / [$die dy] - 0.005}]
    set span_to [expr {($north_y + $part_height / 2.0 - [$die yMin]) / [$die dy] + 0.005}]
    set pin_rules [list \
        [list sym_in_* west $span_from $span_to] \
        {sym_out_* east 0.0 1.0} \
        {clk_sym north 0.45 0.55} \
        {* north 0.0 1.0}]
    check_pins $pin_rules
    set clock_x [lindex [port_centre [$block findBTerm clk_sym]] 0]
    set over 0
    dict for {index inst} $partitions {
        set box [$inst getBBox]
        if {$clock_x > [$box xMin] && $clock_x < [$box xMax]} {
            set over 1
        }
    }
    check "clock entry" $over "clk_sym at [microns $clock_x] um crosses the north row over a partition"
    check_layers $top_routing_layer $top_supply_layer
    check_chains [llength $scan_clocks]
}

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
