# mpic_top routing, fill and the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Design at both corners
read_db $out_dir/cts.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
    read_liberty -corner $timing_corner $views_dir/${partition_master}_$timing_corner.lib
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
run_hook after_sdc
run_hook route_top

# Shift paths, as in the tree step
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

# Global route
# Without -allow_congestion any overflow that is left ends the stage here.
global_route -congestion_report_file $out_dir/reports/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Setup alone here, since hold waits for the extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_repair_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/reports/route_congestion_repaired.rpt

# Go or stop before detailed routing
# The top is let through with a larger miss than the partition. Its worst paths are the symbol buses to
# the far partitions, over 400 um of wire, which the repair on extracted wires moves to faster layers, and
# the flow read the partition's setup 45 ps worse than sign-off did.
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
    error "timing is missed by more than $route_slack_allowance ps on the global routes"
}
write_db $out_dir/global_route.odb

# Antennas
repair_antennas
check_antennas -report_file $out_dir/reports/antenna_global.rpt

# Detailed route
# The partitions block M1 to M6, so everything that crosses them runs on M7.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc $out_dir/reports/route_drc.rpt

# Every extraction from here on takes the vias' resistance, where the settings ask for it.
if {$extract_via_resistance} {
    set_cut_resistance
}

# Port budgets on the routed tree
# The constraints take each port budget against the register nearest the mean clock arrival at the time they
# are read. At the start of this stage the clock wires are estimated, and in the derivative that put the
# reference on an output bank register 23 ps late at FF, which hid 17 ps of hold at the symbol inputs from the
# repair. Read again on the extracted tree, they take the reference that sign-off takes.
if {$port_budgets_after_route} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/routed_tree.spef
    read_spef $out_dir/routed_tree.spef
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    puts "Port budgets: clk_sym against [get_full_name [lindex [at_mean_arrival clk_sym] 3]]"
}

# Hold from the symbol inputs
# On the recovery layouts flat timing read the symbol input paths 14.2 ps harder at FF than the top's
# sign-off, because it takes the port reference inside a partition, and this timer reads the same paths up
# to 6.2 ps easier than sign-off. So the recovery's last repair sees those inputs 20 ps ahead of their
# budget, which with the 2 ps hold margin of every end covers 14.2 + 6.2 + 1 ps, and the budget is set
# back afterwards. The first layouts keep the repair that they were signed off with.
set symbol_hold_margin [expr {$recovery ? 20 : 0}]
if {$symbol_hold_margin > 0} {
    if {![info exists ::sym_outside]} {
        error "the constraints left no port reference of clk_sym (sym_outside)"
    }
    set symbol_inputs [get_ports {sym_in_valid sym_in_x* sym_in_y*}]
    set_input_delay {*}$::sym_outside -min -$symbol_hold_margin $symbol_inputs
}
run_hook after_route_top
if {$symbol_hold_margin > 0} {
    set_input_delay {*}$::sym_outside -min 0 $symbol_inputs
}
check_antennas -report_file $out_dir/reports/antenna.rpt

# Clock entry
# Each clock port's net runs from the north edge to its root at the north edge of the spine, and must
# cross the north row over a partition on M7, never in a channel. Its wires across the row are listed.
set north_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [$inst getOrient] eq "R0"} {
        lappend north_row [$inst getBBox]
    }
}
set row_bottom [[lindex $north_row 0] yMin]
set row_top [[lindex $north_row 0] yMax]
set dbu [$block getDbUnitsPerMicron]
foreach clock_port {clk_sym apb_pclk} {
    set crossings {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [[[$block findBTerm $clock_port] getNet] getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape yMin] > $row_bottom || [$shape yMax] < $row_top} {
            continue
        }
        set over channel
        foreach box $north_row {
            if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
                set over partition
            }
        }
        lappend crossings [format "%s at x %.2f um over a %s" [[$shape getTechLayer] getName] \
            [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] $over]
    }
    puts "Clock entry $clock_port: [join $crossings {, }]"
}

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

# Routed database
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_tns -max
report_tns -min
report_clock_skew
report_clock_latency -clock clk_sym
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/route_hold.rpt
report_design_area
