# mpic_top production ECO on the routed base database, with the production partition's views

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set base_dir $::env(BASE_LAYOUT_DIR)
set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Routed base at both corners
read_db $base_dir/final.odb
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

# Violations by class
proc report_violations {stage} {
    set counts [list "transition [sta::max_slew_violation_count]"]
    foreach {check scene} {max SS min SS min FF} {
        set report $::out_dir/reports/eco_${stage}_${check}_$scene.rpt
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

# Base timing on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/base.spef
read_spef $out_dir/base.spef
report_violations base

# Frozen clock tree and macros
# Clock nets, the cells that drive them and the partitions are marked dont_touch, so repairs stay on data paths.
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

# Base cells and connections
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set base_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set base_nets [$net getName] [net_pins $net]
    }
}

# Repair by class: transition, hold with delay cells, then setup
# Transition is repaired to 5% under the limit, since sign-off extracts the new wires afresh. A hold margin
# just under zero leaves the ends that already meet hold as they are, so delay cells go only where hold fails.
remove_fillers
global_route -start_incremental

# Sign-off judges the slew of the test_mode tree, which the mode's case analysis hides from this timer, so
# the transition repair runs without it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 5
set_case_analysis [dict get {func 0 shift 1} $mpic_mode] [get_ports test_mode]

# Hold from the symbol inputs
# Flat timing takes the port reference from the whole die's mean clock arrival, which lies in a partition, and
# reads every path from an input port 6.2 ps harder at FF than the top's own sign-off. This timer, on its own
# extraction and reference, reads the same paths on the base top 4.5 to 9.1 ps easier than sign-off. So the
# hold repair sees the symbol inputs 17 ps ahead of their budget (6.2 + 9.1 + 1 ps to spare), and the budget is
# set back afterwards.
if {![info exists ::sym_outside]} {
    error "the constraints left no port reference of clk_sym (sym_outside)"
}
set symbol_hold_margin 17
set symbol_inputs [get_ports {sym_in_valid sym_in_x* sym_in_y*}]
set_input_delay {*}$::sym_outside -min -$symbol_hold_margin $symbol_inputs

unset_dont_use $hold_cells
repair_timing -hold -hold_margin -0.1
set_dont_use $hold_cells
set_input_delay {*}$::sym_outside -min 0 $symbol_inputs

repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp

# Legalize new and resized cells
# Every unchanged cell is locked meanwhile, so the legalizer makes room without shifting the rest.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name]
        && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells
set changes [dict create added {} resized {} moved {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $base_cells $name]} {
        dict lappend changes added $name
    } else {
        lassign [dict get $base_cells $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            dict lappend changes resized $name
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict lappend changes moved $name
        }
    }
}
set changed_cells [dict create]
foreach name [concat {*}[dict values $changes]] {
    dict set changed_cells $name 1
}
set removed [expr {[dict size $base_cells] - [llength [$block getInsts]] + [llength [dict get $changes added]]}]
set standard_cells 0
foreach name [dict keys $base_cells] {
    set master [[ord::get_db] findMaster [lindex [dict get $base_cells $name] 0]]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
        incr standard_cells
    }
}
puts [format "ECO cells: %d added, %d resized, %d moved, %d removed; %.2f%% of %d standard cells changed" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    $removed [expr {100.0 * [dict size $changed_cells] / $standard_cells}] $standard_cells]

# Wires of touched nets
# A net is rerouted when its pins changed or one of its cells was added, resized or moved.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]}]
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
puts "ECO nets rerouted: $touched"

# Incremental global and detailed route
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc $out_dir/reports/eco_drc.rpt
set file [open $out_dir/reports/eco_drc.rpt]
puts "ECO router markers: [regexp -all -line {^violation type:} [read $file]]"
close $file

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Supply grid
# The platform gives M8 and M9 no resistance, so they get the values of the extraction rules before
# the grid is checked.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# Production database
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Production timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_violations production
report_design_area
