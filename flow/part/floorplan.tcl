# mpic_part floorplan, power grid and scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/part/settings.tcl

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir

# Design
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $::env(DESIGN_NETLIST)
link_design mpic_part

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area
# Flops are counted at the size of their scan twins, which replace them right after this step.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
        set master [$db findMaster SDF${edge}x${drive}$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Die size
# The SRAMs stand flush with the north edge of the core, so each keeps out its halo on three sides.
set sram [$db findMaster $macro_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set keepout [expr {[llength $macros] * ($sram_width + 2 * $macro_halo) * ($sram_height + $macro_halo)}]
set free_area [expr {$cell_area / $utilization}]
set core_area [expr {$free_area + $keepout}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

# Die on the grid
# The width steps by 0.432 um, a whole number of sites and of M3 to M5 tracks. The height is an odd
# multiple of 24 nm, so the M4 pin tracks of a copy mirrored about x still meet the top's tracks.
set row_count [expr {int(ceil($core_height / 0.27))}]
set die_width [expr {0.432 * ceil(($core_width + 2 * $core_margin) / 0.432)}]
set die_height [expr {0.048 * ceil(($row_count * 0.27 + 2 * $core_margin - 0.024) / 0.048) + 0.024}]
set core_top [expr {$core_margin + $row_count * 0.27}]
set core_right [expr {$die_width - $core_margin}]

puts [format "Die: %.1f um2 of cells (flops at scan size) at %.0f%% need %.1f um2" \
    $cell_area [expr {100 * $utilization}] $free_area]
puts [format "Die: %d SRAMs with %.1f um halos keep out %.1f um2, so the core is %.1f um2" \
    [llength $macros] $macro_halo $keepout $core_area]
puts [format "Die: at %.2f:1 the core is %.2f x %.2f um, %d rows" \
    $aspect_ratio $core_width $core_height $row_count]
puts [format "Die: %.3f x %.3f um with %.2f um margins" $die_width $die_height $core_margin]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM pairs
# Each 64-bit slice is one pair along the north edge, bank A mirrored so that its pins face those
# of bank B across the pair's channel. The slice and bank come from the instance names.
# Bank B stands 16 nm off the 48 nm grid, so that an M5 track crosses the outer half of each pin as
# it does on the mirrored bank A. On the grid the track runs through the pin centres, and the router's
# vias there come too close to the SRAM's own M4 supply bars.
set pair_width [expr {2 * $sram_width + $macro_channel}]
set pair_gap [expr {($core_right - $core_margin - 3 * $pair_width) / 4.0}]
set sram_y [expr {0.048 * floor(($core_top - $sram_height) / 0.048)}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp -nocase {slice\W*([0-2])} $name -> slice]
        || ![regexp -nocase {bank_?([ab])} $name -> bank]} {
        error "SRAM $name: no slice and bank in its name"
    }
    set x [expr {$core_margin + $pair_gap + $slice * ($pair_width + $pair_gap)}]
    if {[string equal -nocase $bank a]} {
        set orient $macro_orient_bank_a
        set x [expr {0.048 * round($x / 0.048)}]
    } else {
        set orient $macro_orient_bank_b
        set x [expr {0.048 * round(($x + $sram_width + $macro_channel) / 0.048) + 0.016}]
    }
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "SRAM %s: slice %s bank %s at (%.3f, %.3f) %s" $name $slice $bank $x $sram_y $orient]
}

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $cell_vts 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Symbol pins
# Inputs fill the spine half of the west edge and outputs the outer half of the east edge.
suppress_message PPL 70
set half [expr {$die_height / 2.0}]
set inputs [ports_matching sym_in_valid sym_in_x* sym_in_y*]
place_edge_pins $inputs west $pin_layer_horizontal \
    [spread [llength $inputs] $core_margin $half]
set outputs [ports_matching sym_out_x* sym_out_y*]
place_edge_pins $outputs east $pin_layer_horizontal \
    [spread [llength $outputs] $half $core_top]

# Scan pins
# Chain i covers the i-th sixteenth of the die from west to east, so its two pins sit under it.
set stripe [expr {$die_width / [llength $scan_clocks]}]
set scan_positions {}
for {set i 0} {$i < [llength $scan_clocks]} {incr i} {
    set centre [expr {($i + 0.5) * $stripe}]
    place_edge_pins [list scan_in\[$i\] scan_out\[$i\]] south $pin_layer_vertical \
        [list [expr {$centre - $pin_step / 2}] [expr {$centre + $pin_step / 2}]]
    lappend scan_positions $centre
}

# Spine pins
# The clock takes the centre of the south edge. Inputs from the spine fill the slots to its west and
# outputs those to its east, skipping the slots next to the scan pins.
set centre [expr {$die_width / 2.0}]
place_edge_pins clk_sym south $pin_layer_vertical $centre
set west_ports [ports_matching test_mode scan_en rst_sym_n blk_start cfg_cancel_en cfg_acc_en \
    tbl_wr_en tbl_wr_index* tbl_wr_i* tbl_wr_q* loop_cos* loop_sin*]
set east_ports [ports_matching loop_pd* acc_data* stat_flips*]
place_edge_pins [lreverse $west_ports] south $pin_layer_vertical \
    [slots_from $centre -1 [llength $west_ports] $pin_step $scan_positions]
place_edge_pins $east_ports south $pin_layer_vertical \
    [slots_from $centre 1 [llength $east_ports] $pin_step $scan_positions]

# Power grid
# M1 and M2 rails, M5 and M6 straps, and the SRAMs' M4 supply bars joined from the M5 straps that
# cross them. The M6 straps are the partition's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source $flow_dir/common/scan_swap.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
