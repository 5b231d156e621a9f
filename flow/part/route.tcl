# mpic_part routing, fill and the routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/part/settings.tcl

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

# Design at both corners
read_db $out_dir/cts.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
run_hook after_sdc

# Shift paths, as in the tree step
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global route
# Without -allow_congestion any overflow that is left ends the stage here.
global_route -congestion_report_file $out_dir/reports/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
if {$port_reference_on_wires} {
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    puts "Port budgets: clk_sym against [get_full_name [lindex [at_mean_arrival clk_sym] 3]]"
}
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out_dir/reports/route_congestion_repaired.rpt

# Go or stop before detailed routing
# A miss that the global routes already show only grows in detail, so we stop here instead.
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_slack_allowance || $hold_slack < -$route_slack_allowance} {
    error "timing is missed by more than $route_slack_allowance ps on the global routes"
}
write_db $out_dir/global_route.odb

# Antennas
check_antennas -report_file $out_dir/reports/antenna_global.rpt

# Detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc $out_dir/reports/route_drc.rpt
run_hook after_route
check_antennas -report_file $out_dir/reports/antenna.rpt

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Routed database
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Extracted timing at both corners
if {$extract_via_resistance} {
    set_cut_resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$port_reference_on_wires} {
    # The timer reads the extraction only from its file.
    write_spef $out_dir/final.spef
    read_spef $out_dir/final.spef
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    puts "Port budgets: clk_sym against [get_full_name [lindex [at_mean_arrival clk_sym] 3]]"
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/route_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/route_hold.rpt
report_design_area
