# mpic_part placement, scan stitch and placed timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/part/settings.tcl

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

# Design
read_db $out_dir/floorplan.odb
foreach lib $lib_files {
    read_liberty $lib
}

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Room for the ECO
# Partial blockages thin out the cells at the SRAM pin channels and along the symbol and spine pins,
# where a later hold and slew ECO will add and move buffers.
set eco_areas {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach bank_a $srams {
    foreach bank_b $srams {
        set box_a [$bank_a getBBox]
        set box_b [$bank_b getBBox]
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        if {[$bank_a getOrient] eq $macro_orient_bank_a && [$bank_b getOrient] eq $macro_orient_bank_b
            && $gap > 0 && $gap <= round(($macro_channel + 0.5) * $dbu)} {
            set bottom [expr {[$box_a yMin] - 2 * $dbu}]
            lappend eco_areas [list [$box_a xMax] $bottom [$box_b xMin] [$box_a yMax]]
        }
    }
}
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set depth [expr {4 * $dbu}]
lappend eco_areas [list 0 0 $depth [expr {$height / 2}]]
lappend eco_areas [list [expr {$width - $depth}] [expr {$height / 2}] $width $height]
lappend eco_areas [list [expr {$width / 4}] 0 [expr {3 * $width / 4}] $depth]
set blockages {}
foreach area $eco_areas {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setMaxDensity $eco_room_density
    lappend blockages $blockage
}

# Global placement
# The blockages go once the cells are spread, because taps lie under them and legalizing would
# count those as misplaced.
set place_options {}
if {!$place_keeps_repairs} {
    lappend place_options -keep_resize_below_overflow 0
}
global_placement -timing_driven -density $place_density {*}$place_options
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Scan chains
source $flow_dir/common/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set scan_net [[$block findBTerm scan_en] getNet]
puts "Scan enable: [llength [$scan_net getITerms]] loads left on the port net after repair"

# Timing at SS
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
