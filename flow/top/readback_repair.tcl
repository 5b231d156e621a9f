# mpic_top table read-back: repairs on the extracted wires of the inserted change

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Inserted change at both corners
read_db $out_dir/inserted.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
    read_liberty -corner $timing_corner $views_dir/${partition_master}_$timing_corner.lib
}

# Production constraints on the built tree
set MPIC_REVISION production
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
run_hook after_sdc
run_hook eco_top

# Shift paths, as in the tree step
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set db [ord::get_db]

# Violations by class
proc report_violations {stage} {
    set counts [list "transition [sta::max_slew_violation_count]"]
    foreach {check scene} {max SS min SS min FF} {
        set report $::out_dir/reports/readback_${stage}_${check}_$scene.rpt
        report_checks -path_delay $check -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
            -format end > $report
        set file [open $report]
        set failing [regexp -all {\(VIOLATED\)} [read $file]]
        close $file
        set worst inf
        report_checks -path_delay $check -scenes $scene -group_path_count 1 -format end > $report.worst
        set file [open $report.worst]
        foreach {row slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} [read $file]] {
            set worst [expr {min($worst, $slack)}]
        }
        close $file
        lappend counts [format "%s %s %d (worst %.1f ps)" [dict get {max setup min hold} $check] $scene $failing $worst]
    }
    puts "Violations $stage: [join $counts {, }]"
    report_check_types -max_slew -max_capacitance -max_count 3
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing on the inserted change's extracted wires
read_spef $out_dir/inserted.spef
report_violations repair_start

# Frozen clock tree and macros
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
    }
}

set touched_leaves [dict create]
set file [open $out_dir/reports/readback_leaves.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set touched_leaves [$block findNet $name] 1
}
close $file

# Latency, skew and clock-pin slew at the touched leaves
# With both corners loaded, the late arrival and largest slew are those of SS and the early arrival and
# smallest slew those of FF. Every register on a touched leaf is listed by its worst setup and hold slack.
proc leaf_report {stage} {
    set file [open $::out_dir/reports/readback_leaves_$stage.rpt w]
    puts $file [format "%-28s %5s %9s %9s %8s %8s %9s %9s %8s %8s" leaf sinks SS_late_min SS_late_max SS_skew \
        SS_slew FF_early_min FF_early_max FF_skew FF_slew]
    foreach net [lsort [lmap net [dict keys $::touched_leaves] {$net getName}]] {
        set late {}
        set early {}
        set slew_max 0
        set slew_min inf
        set sinks 0
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            incr sinks
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
            set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
            set slew_min [expr {min($slew_min, [get_property $pin slew_min_rise])}]
        }
        set late_min [tcl::mathfunc::min {*}$late]
        set late_max [tcl::mathfunc::max {*}$late]
        set early_min [tcl::mathfunc::min {*}$early]
        set early_max [tcl::mathfunc::max {*}$early]
        puts $file [format "%-28s %5d %9.1f %9.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f" $net $sinks $late_min $late_max \
            [expr {$late_max - $late_min}] $slew_max $early_min $early_max [expr {$early_max - $early_min}] $slew_min]
    }
    puts $file ""
    puts $file [format "%-60s %9s %9s" register setup hold]
    foreach net [lsort [lmap net [dict keys $::touched_leaves] {$net getName}]] {
        foreach iterm [[$::block findNet $net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [$inst findITerm D] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/D]
            puts $file [format "%-60s %9.1f %9.1f" [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    close $file
    puts "Leaf report $stage: $::out_dir/reports/readback_leaves_$stage.rpt"
}

# Legalize new and resized cells
# Every unchanged cell is locked meanwhile, so the legalizer makes room without shifting the rest.
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
            && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Wires of touched nets
# A net is rerouted when its pins changed or one of its cells was added, resized or moved.
proc reroute_touched {} {
    set changed_cells [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $::start_cells $name]} {
            dict set changed_cells $name 1
        } else {
            lassign [dict get $::start_cells $name] master location orient
            if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                dict set changed_cells $name 1
            }
        }
    }
    set touched 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            incr touched
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "Nets rerouted: $touched"
}

# Repair rounds on extracted wires
# Each round repairs by class (transition, hold with delay cells, then setup), legalizes what changed with
# the rest locked, routes the touched nets and extracts again. Transition is repaired without the test_mode
# case analysis, which hides the test_mode tree. The delta's small gates drive nets that are routed only
# after the repair, so two nets came out at 117 ps after a single round with the production ECO's 5% of
# margin, and a round follows while any item is open, three at most.
for {set round 1} {$round <= 3} {incr round} {
    # Cells and connections at the round's start
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    set start_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set start_nets [$net getName] [net_pins $net]
        }
    }

    remove_fillers
    global_route -start_incremental

    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 5
    set_case_analysis [dict get {func 0 shift 1} $mpic_mode] [get_ports test_mode]

    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin -0.1
    set_dont_use $hold_cells

    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp

    legalize_new
    reroute_touched

    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
        -output_drc $out_dir/reports/readback_repair_${round}_drc.rpt
    set file [open $out_dir/reports/readback_repair_${round}_drc.rpt]
    puts "Router markers after round $round: [regexp -all -line {^violation type:} [read $file]]"
    close $file

    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/repair.spef
    read_spef $out_dir/repair.spef
    report_violations round_$round
    set open_items [sta::max_slew_violation_count]
    foreach {check scene} {max SS min SS min FF} {
        if {[worst_slack -$check -scene $scene] < 0} {
            incr open_items
        }
    }
    if {$open_items == 0} {
        break
    }
}

# Supply grid
# The platform gives M8 and M9 no resistance, so they get the values of the extraction rules before
# the grid is checked.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Read-back database
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Read-back timing on extracted wires
write_spef $out_dir/final.spef
report_violations final
leaf_report after
report_design_area
