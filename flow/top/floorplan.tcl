# mpic_top floorplan, partition placement, power grid and scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir

# Design
foreach lef $lef_files {
    read_lef $lef
}
read_lef $views_dir/mpic_part.lef
foreach lib $lib_files {
    read_liberty $lib
}
read_liberty $views_dir/mpic_part_$corner.lib
read_verilog $::env(DESIGN_NETLIST)
link_design mpic_top

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions by index
# P0 to P3 form the north row from west to east and P4 to P7 the south row.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        regexp {([0-9]+)} [$inst getName] -> index
        dict set partitions $index $inst
    }
}
set partition [$db findMaster $partition_master]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]

# Wires at each side of each partition
# A pin's side comes from its place on the partition's outline: symbols in on the west, symbols out on
# the east and everything else on the spine edge.
foreach index [dict keys $partitions] {
    set inst [dict get $partitions $index]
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
        } elseif {[$box xMax] == [$partition getWidth]} {
            incr wires($index,east)
        } else {
            incr wires($index,south)
        }
    }
}

# Cut counts
# A channel carries the inputs of the partition east of it near the spine and the outputs of the
# partition west of it near the outer lane. A spine cut carries the inputs of every partition east
# of it, and the spine pins of the partitions on the far side from the centre units. A lane cut
# carries the outputs of the partitions of its row west of it.
proc column_of {index} {
    return [expr {$index % 4}]
}
set spine_peak 0
set lane_peak 0
set channel_peak 0
puts "Cuts: place                      inputs  outputs  others"
for {set c 0} {$c < 3} {incr c} {
    foreach row {0 4} name {north south} {
        set inputs $wires([expr {$row + $c + 1}],west)
        set outputs $wires([expr {$row + $c}],east)
        puts [format "Cuts: channel P%d|P%d %-10s %7d %8d" [expr {$row + $c}] [expr {$row + $c + 1}] \
            "" $inputs $outputs]
        set channel_peak [expr {max($channel_peak, $inputs, $outputs)}]

        set lane 0
        for {set k 0} {$k <= $c} {incr k} {
            incr lane $wires([expr {$row + $k}],east)
        }
        puts [format "Cuts: %s lane column %d|%d %8s %8d" $name $c [expr {$c + 1}] "" $lane]
        set lane_peak [expr {max($lane_peak, $lane)}]
    }
    set inputs 0
    set others 0
    foreach index [dict keys $partitions] {
        if {[column_of $index] > $c} {
            incr inputs $wires($index,west)
        }
        if {($c < 2 && [column_of $index] <= $c) || ($c >= 2 && [column_of $index] > $c)} {
            incr others $wires($index,south)
        }
    }
    puts [format "Cuts: spine column %d|%d %11d %8s %7d" $c [expr {$c + 1}] $inputs "" $others]
    set spine_peak [expr {max($spine_peak, $inputs + $others)}]
}

# Die size
# The spine and the outer lanes are as tall as their busiest cut needs on the M4 and M6 tracks at the
# planned share of them. The channels and the west margin are fixed.
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set spine_height [expr {ceil($spine_peak / ($track_share * $tracks_per_um))}]
set lane_height [expr {ceil($lane_peak / ($track_share * $tracks_per_um))}]
set channel_tracks [expr {int($channel_width / 0.036) + int($channel_width / 0.048)
    + int($channel_width / 0.064)}]
puts [format "Die: channels %d wires at most against %d tracks of M3, M5 and M7 in %.0f um (%.0f%%)" \
    $channel_peak $channel_tracks $channel_width [expr {100.0 * $channel_peak / $channel_tracks}]]
puts [format "Die: spine %d wires at %.0f%% of %.1f tracks per um of M4 and M6 need %.0f um" \
    $spine_peak [expr {100 * $track_share}] $tracks_per_um $spine_height]
puts [format "Die: lanes %d wires at the same share need %.0f um" $lane_peak $lane_height]

# The output bank takes each row's lane and its last partition's outputs, and spreads them over
# the east edge on the vertical layers of its margin.
set east_peak 0
foreach row {0 4} {
    set east_wires 0
    for {set k 0} {$k < 4} {incr k} {
        incr east_wires $wires([expr {$row + $k}],east)
    }
    set east_peak [expr {max($east_peak, $east_wires)}]
}
set vertical_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
set east_margin [expr {max($bank_margin, ceil($east_peak / ($track_share * $vertical_per_um)))}]
puts [format "Die: output bank %d wires at %.0f%% of %.1f tracks per um of M3, M5 and M7 need %.0f um" \
    $east_peak [expr {100 * $track_share}] $vertical_per_um $east_margin]

set row_width [expr {$bank_margin + $east_margin + 4 * $part_width + 3 * $channel_width}]
set die_width [expr {0.432 * ceil($row_width / 0.432)}]
set die_height [expr {0.27 * ceil((2 * $lane_height + 2 * $part_height + $spine_height) / 0.27)}]
set row_count [expr {int(($die_height - 2 * $core_margin) / 0.27)}]
set core_top [expr {$core_margin + $row_count * 0.27}]
set core_right [expr {$die_width - $core_margin}]
puts [format "Die: %.3f x %.3f um (%.2f:1) from partitions of %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $part_width $part_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# The south row is mirrored about x so that every spine edge faces the spine. Origins sit on the
# 48 nm grid of the M4 and M5 pin tracks, and the channels round down to it.
set halo [expr {round($partition_halo * $dbu)}]
set north_y [expr {0.048 * round(($die_height - $lane_height - $part_height) / 0.048)}]
set south_y [expr {0.048 * round($lane_height / 0.048)}]
set column_pitch [expr {0.048 * floor(($part_width + $channel_width) / 0.048)}]
dict for {index inst} $partitions {
    set x [expr {0.048 * round($bank_margin / 0.048) + [column_of $index] * $column_pitch}]
    if {$index < 4} {
        set y $north_y
        set orient R0
    } else {
        set y $south_y
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Partition P%d %s at (%.3f, %.3f) %s" $index [$inst getName] $x $y $orient]
}
set spine_bottom [expr {$south_y + $part_height}]
set spine_top $north_y
set west_end [expr {$bank_margin + $part_width}]

# Unit regions
# The input bank fills the west margin over the pin span and the spine's west end, the output bank
# the east margin, and the loop, estimator, registers and counters the spine centre. Registers named
# pair_* are left free, because they belong beside each pair of partitions.
set centre_units {u_phase_loop u_table_est u_apb_regs u_status u_block_timer}
set region_of_unit [dict create u_sym_in u_sym_in u_sym_out u_sym_out]
foreach unit $centre_units {
    dict set region_of_unit $unit spine_centre
}
set member [dict create]
set flat {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^([^.]+)\.} $name -> unit]} {
        lappend flat $inst
    } elseif {![string match *pair_* $name] && [dict exists $region_of_unit $unit]} {
        dict set member $inst [dict get $region_of_unit $unit]
    }
}

# Synthesis keeps the hierarchy in the names of registers and clock gates only. A region is a fence
# that keeps other cells out, so we give each unnamed cell the region of its neighbours when they
# all belong to one, and the logic of a unit (the inverters of the banks too) stands with its
# registers. Nets of over 16 pins, such as resets and enables, take no part.
set pending $flat
while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
        if {[dict exists $member $inst]} {
            continue
        }
        set near_regions {}
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $member $neighbour]} {
                    lappend near_regions [dict get $member $neighbour]
                } elseif {$neighbour ne $inst} {
                    lappend neighbours $neighbour
                }
            }
        }
        if {[llength [lsort -unique $near_regions]] == 1} {
            dict set member $inst [lindex $near_regions 0]
            lappend next {*}$neighbours
        }
    }
    set pending [lsort -unique $next]
}

set region_area [dict create u_sym_in 0.0 u_sym_out 0.0 spine_centre 0.0]
dict for {inst region} $member {
    set master [$inst getMaster]
    dict set region_area $region [expr {[dict get $region_area $region]
        + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set centre_area [dict get $region_area spine_centre]
set centre_width [expr {ceil($centre_area / (0.5 * ($spine_top - $spine_bottom)))}]
set centre [expr {$die_width / 2}]
puts [format "Regions: input bank %.0f um2, output bank %.0f um2, spine centre %.0f um2 at 50%% in %.0f um" \
    [dict get $region_area u_sym_in] [dict get $region_area u_sym_out] $centre_area $centre_width]

set regions [dict create \
    u_sym_in [list [list $core_margin [expr {$south_y + $part_height / 2}] $bank_margin \
                         [expr {$north_y + $part_height / 2}]] \
                   [list $bank_margin $spine_bottom [expr {$bank_margin + $part_width / 4}] $spine_top]] \
    u_sym_out [list [list [expr {$die_width - $east_margin}] $core_margin $core_right $core_top]] \
    spine_centre [list [list [expr {$centre - $centre_width / 2}] $spine_bottom \
                             [expr {$centre + $centre_width / 2}] $spine_top]]]
dict for {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
    dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst region} $member {
    [dict get $groups $region] addInst $inst
}

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $cell_vts 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# Symbol pins
# Inputs span the spine and the spine halves of P0 and P4. Each partition's bits sit in the order in
# which their wires leave the spine: P4 at the south end, then P5 to P7 along the spine's south
# side, P3 to P1 along its north side and P0 at the north end. Outputs cover the whole east edge,
# the south row's below the north row's. Within a partition the ports follow its own pins, X lanes
# then Y lanes from the spine edge outward, so the south row, which is mirrored, takes them in
# reverse and no two wires of a bus cross on the way.
suppress_message PPL 70
set order {4 5 6 7 3 2 1 0}
set in_bits [expr {[llength [ports_matching sym_in_x*]] / 8}]
set out_bits [expr {[llength [ports_matching sym_out_x*]] / 8}]
set inputs {}
set outputs {}
foreach index $order {
    set part_inputs {}
    set part_outputs {}
    foreach bus {sym_in_x sym_in_y} {
        for {set bit [expr {$in_bits * $index}]} {$bit < $in_bits * ($index + 1)} {incr bit} {
            lappend part_inputs $bus\[$bit\]
        }
    }
    foreach bus {sym_out_x sym_out_y} {
        for {set bit [expr {$out_bits * $index}]} {$bit < $out_bits * ($index + 1)} {incr bit} {
            lappend part_outputs $bus\[$bit\]
        }
    }
    if {$index >= 4} {
        set part_inputs [lreverse $part_inputs]
        set part_outputs [lreverse $part_outputs]
    }
    lappend inputs {*}$part_inputs
    lappend outputs {*}$part_outputs
    if {$index == 7} {
        lappend inputs sym_in_valid
        lappend outputs sym_out_valid
    }
}
place_edge_pins $inputs west $pin_layer_horizontal \
    [spread [llength $inputs] [expr {$south_y + $part_height / 2}] [expr {$north_y + $part_height / 2}]]
place_edge_pins $outputs east $pin_layer_horizontal [spread [llength $outputs] $core_margin $core_top]

# North pins
# The top's clk_sym chains end at the north end of the west margin, so their outputs sit above it.
# Chain i enters over P0 straight above P0's own scan_in pin. The clock enters near the centre but
# over P1, so that it crosses the north row on M7 above a partition and not in a channel. APB sits
# to its west, and the resets, test controls and the APB chain to its east.
set scan_positions [spread 16 $core_margin $bank_margin]
set scan_outputs [ports_matching {scan_out\[[0-9]\]} {scan_out\[1[0-5]\]}]
place_edge_pins $scan_outputs north $pin_layer_vertical $scan_positions
set scan_inputs [ports_matching {scan_in\[[0-9]\]} {scan_in\[1[0-5]\]}]
set input_positions {}
foreach port $scan_inputs {
    regexp {\[([0-9]+)\]} $port -> i
    set position [expr {$bank_margin + ($i + 0.5) * $part_width / 16}]
    foreach other $scan_positions {
        if {abs($position - $other) < 1.5 * $pin_step} {
            set position [expr {$other - 2 * $pin_step}]
        }
    }
    lappend input_positions $position
}
place_edge_pins $scan_inputs north $pin_layer_vertical $input_positions
lappend scan_positions {*}$input_positions
set clock_x [expr {$west_end + $part_width + $channel_width - 4.0}]
place_edge_pins clk_sym north $pin_layer_vertical $clock_x
set west_ports [lreverse [ports_matching apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* \
    apb_pwdata* apb_prdata* apb_pready apb_pslverr]]
set east_ports [ports_matching rst_sym_n test_mode scan_en {scan_in\[16\]} {scan_out\[16\]}]
place_edge_pins $west_ports north $pin_layer_vertical \
    [slots_from $clock_x -1 [llength $west_ports] $pin_step $scan_positions]
place_edge_pins $east_ports north $pin_layer_vertical \
    [slots_from $clock_x 1 [llength $east_ports] $pin_step $scan_positions]

# Power grid
# Rails and M5 and M6 straps serve the top's own rows. M7 straps cross the partitions and join their
# M6 supply pins, and M8 and M9 form the mesh above. Every pitch divides the partitions' pitch, so that
# each copy sees the same grid, with a VDD and VSS pair of M7, M8 and M9 straps on its centre lines.
# The M6 to M7 and M8 to M9 cuts are spread out because the default via arrays break the deck's cut
# spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set centre_x [expr {0.048 * round($bank_margin / 0.048) + $part_width / 2}]
set centre_y [expr {$south_y + $part_height / 2}]
set row_pitch [expr {$north_y - $south_y}]
proc pair_offset {centre width spacing pitch} {
    set start [expr {$centre - $spacing / 2 - $width / 2 - $::core_margin}]
    return [expr {$start - $pitch * floor($start / $pitch)}]
}
set m7_pitch [expr {$column_pitch / $m7_per_column}]
set m8_pitch [expr {$row_pitch / $m8_per_row}]
set m9_pitch [expr {$column_pitch / $m9_per_column}]

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [pair_offset $centre_x $m7_width $m7_spacing $m7_pitch]
add_pdn_stripe -grid core -layer M8 -starts_with POWER -extend_to_boundary -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [pair_offset $centre_y $m8_width $m8_spacing $m8_pitch]
add_pdn_stripe -grid core -layer M9 -starts_with POWER -extend_to_boundary -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [pair_offset $centre_x $m9_width $m9_spacing $m9_pitch]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -macro -cells $partition_master -halo $partition_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
pdngen

# Bumps
# One regular array for the whole die, a checkerboard of VDD and VSS bumps. Each partition's centre has a
# bump of each rail about 22 um away, VDD toward one corner and VSS toward the opposite one, on the M9
# strap of its net bump_strap_steps straps from the centre pair, and the array repeats at half the
# partitions' pitch. A bump lands on 16 um of its M9 strap, and that landing is the net's block pin, where
# the supply is taken to enter.
set bump_pitch_x [expr {$column_pitch / $bumps_per_column}]
set bump_pitch_y [expr {$row_pitch / $bumps_per_row}]
set bump_dx [expr {$m9_spacing / 2 + $m9_width / 2 + $bump_strap_steps * $m9_pitch}]
set bump_dy [expr {$bump_pitch_y / 4}]
set tech [ord::get_db_tech]
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
set bump_count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} side {-1 1} {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    # Straps that reach the die's edge come with pins there, which are not where the supply enters.
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDX] < [$box getDY]} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    set x0 [expr {$centre_x + $side * $bump_dx}]
    set y0 [expr {$centre_y - $side * $bump_dy}]
    set x0 [expr {$x0 - $bump_pitch_x * floor($x0 / $bump_pitch_x)}]
    set y0 [expr {$y0 - $bump_pitch_y * floor($y0 / $bump_pitch_y)}]
    for {set y $y0} {$y + $bump_length / 2 <= [$die_box yMax] / double($dbu)} {set y [expr {$y + $bump_pitch_y}]} {
        if {$y - $bump_length / 2 < 0} {
            continue
        }
        for {set x $x0} {$x + $m9_width / 2 <= [$die_box xMax] / double($dbu)} {set x [expr {$x + $bump_pitch_x}]} {
            # The landing takes the exact edges of the strap nearest its place.
            set strap [lindex [lsort -real -index 0 [lmap strap $straps {
                list [expr {abs([lindex $strap 0] - $x * $dbu)}] {*}[lrange $strap 1 2]
            }]] 0]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin [$tech findLayer M9] [lindex $strap 1] [expr {round(($y - $bump_length / 2) * $dbu)}] \
                [lindex $strap 2] [expr {round(($y + $bump_length / 2) * $dbu)}]
            $pin setPlacementStatus FIRM
            dict incr bump_count $net_name
        }
    }
}
puts [format "Bumps: %d VDD and %d VSS, %.3f by %.3f um for each rail, the nearest of the other rail %.1f um away" \
    [dict get $bump_count VDD] [dict get $bump_count VSS] $bump_pitch_x $bump_pitch_y \
    [expr {hypot(2 * $bump_dx, 2 * $bump_dy)}]]

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source $flow_dir/common/scan_swap.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
