# mpic_part clock tree and post-tree repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/part/settings.tcl

set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

# Design at both corners
read_db $out_dir/place.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
}

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. They are fed from an inner branch once
# the tree stands instead, so that they are clocked early and their inputs keep hold without buffers.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}

# Clock tree
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to M6 at about 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
run_hook after_tree

write_db $out_dir/tree.odb

# SRAM taps
# Each SRAM gets a buffer of its own beside its clock pins, which load 25 fF each. The buffer's input is
# the ungated tree net nearest to it whose driver switches at least sram_clock_lead ahead of the registers.
set ::clock_tree_built 1
estimate_parasitics -placement

set register_arrivals {}
foreach pin [all_registers -clock clk_sym -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set taps {}
set nets [list [[$block findBTerm clk_sym] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        if {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] <= $mean_arrival - $sram_clock_lead} {
            lappend taps [list $output {*}[$inst getLocation]]
        }
    }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] [$sram getName]_clock_buffer]
    set pin_box [[$sram findITerm [lindex $sram_clock_pins 0]] getBBox]
    if {[$pin_box xMin] > [[$sram getBBox] xMin]} {
        set x [expr {[$pin_box xMax] + $halo}]
    } else {
        set x [expr {[$pin_box xMin] - $halo - [[$buffer getMaster] getWidth]}]
    }
    set y [$pin_box yMin]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set best {}
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    set tap_net [lindex $best 0]

    set sram_net [odb::dbNet_create $block [$sram getName]_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $sram_net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $sram_net
    }
    puts [format "SRAM tap %s: from %s, %.1f um away" [$sram getName] [$tap_net getName] \
        [expr {[lindex $best 1] / double($dbu)}]]
}
global_connect
detailed_placement

# Constraints on the built tree
# Read again, so that the port delays count from the registers' mean clock arrival.
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
run_hook after_sdc

# Shift paths in the repair
# The func mode holds scan_en at 0, which leaves the chains' hold paths untimed. We free it here so that the
# repair sees shift and capture paths at once, and keep its own fanout out, since it is timed at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Input buffers
# An input that meets logic straight from its pin gets a buffer there, so that the top drives one known
# load. The clock is left to the tree, and repairs keep these buffers.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] eq "clk_sym"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [$port getBBox]
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name input_buffer \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
        set_dont_touch $buffer
    }
}

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Tree and timing at both corners
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk_sym
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes SS -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 3 -fields {fanout cap slew} -digits 1 \
    > $out_dir/reports/cts_hold.rpt
report_design_area

write_db $out_dir/cts.odb
