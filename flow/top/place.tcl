# mpic_top placement around the fixed partitions, scan stitch and placed timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Design
read_db $out_dir/floorplan.odb
foreach lib $lib_files {
    read_liberty $lib
}
read_liberty $views_dir/mpic_part_$corner.lib

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]

# Global placement
# The placer leaves the netlist alone, and the buffers come after it along the final wires. The unit
# regions go once the cells are spread, because repair puts each new buffer into the group of its
# driver, and would keep the buffers of a long net inside the bank that it leaves.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Scan chains
set scan_order_script $flow_dir/top/scan_order.tcl
source $flow_dir/common/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

set scan_net [[$block findBTerm scan_en] getNet]
puts "Scan enable: [llength [$scan_net getITerms]] loads left on the port net after repair"

# Timing at SS
# The partitions are timed by their placed views, so paths inside them are left out here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/reports/place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/place_paths.rpt
report_design_area
run_hook after_place

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $out_dir/reports/place_congestion.rpt
