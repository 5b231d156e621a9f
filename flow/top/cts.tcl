# mpic_top clock trees, partition clock offsets and post-tree repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Design at both corners
read_db $out_dir/place.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
    read_liberty -corner $timing_corner $views_dir/${partition_master}_$timing_corner.lib
}

# Constraints
read_sdc $::env(DESIGN_SDC)
source $platform_dir/setRC.tcl
run_hook after_sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain ends of the partitions
# The scan stitch moves each scan_out port from P7's chain end to the top's last flop, and leaves P7's
# pin on a net that still bears the port's name. Sign-off reads a net of that name as the port, which
# then has two drivers, so such nets are renamed.
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net ne "NULL" && $net ne [$port getNet]} {
        $net rename [string map {[ _ ] {}} [$port getName]]_chain
    }
}

set partitions {}
set spine_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
        if {[$inst getOrient] eq "R0" && ($spine_top == 0 || [[$inst getBBox] yMin] < $spine_top)} {
            set spine_top [[$inst getBBox] yMin]
        }
    }
}

# Port bank clocks
# Symbols may change right at the mean clock arrival (minimum delays of 0), and the derates then put an
# input register's capture about 40 ps (FF) after the port's launch with no shared path to credit, which
# costs every input bit a string of hold buffers. The tree is therefore built with the input bank
# bank_clock_offset (SS) before the other registers and the output bank as much after them, inside
# sign-off's port window of 5% of the period.
set input_bank {}
set output_bank {}
foreach pin [all_registers -clock clk_sym -edge_triggered -clock_pins] {
    if {[string match u_sym_in.g_slice* [get_full_name $pin]]} {
        lappend input_bank $pin
    } elseif {[string match u_sym_out.g_slice* [get_full_name $pin]]} {
        lappend output_bank $pin
    }
}
set_clock_latency -$bank_clock_offset $input_bank
set_clock_latency $bank_clock_offset $output_bank

# Clock trees
# The tree builder takes each partition's max_clock_tree_path from its view as the insertion delay of
# that sink, so the partition pins are balanced against the top's registers and reached that much earlier.
# The bank latencies above are built as skew and then removed. The wires are priced as on M5, as in the
# partition.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -latency_as_skew

# Clock entry
# The builder puts each root beside its port on the north edge, and the root's nets would then find
# their own way down to the spine. We move the root under its port to the north edge of the spine, so
# that the port's own net is the only one to cross the north row, straight over P1.
set halo [expr {round($partition_halo * $dbu)}]
foreach clock_port {clk_sym apb_pclk} {
    set port [$block findBTerm $clock_port]
    set port_x [[$port getBBox] xCenter]
    foreach iterm [[$port getNet] getITerms] {
        set root [$iterm getInst]
        set y [expr {$spine_top - $halo - [[$root getMaster] getHeight] - 2 * $dbu}]
        $root setLocation [expr {$port_x - [[$root getMaster] getWidth] / 2}] $y
        puts [format "Clock entry %s: %s moved to (%.2f, %.2f)" $clock_port [$root getName] \
            [expr {$port_x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
detailed_placement

write_db $out_dir/tree.odb

# Constraints on the built tree
# Read again, so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
run_hook after_sdc

# Partition clock offsets
# Each partition's pin must lead the mean arrival at the top's registers by the tree delay inside it,
# which its view gives as max_clock_tree_path at the pin's slew. Both are taken midway between early
# and late at each corner, as the port budgets are.
proc tree_delay {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
        || ![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
        error "$lib_file: no max_clock_tree_path on the clock pin"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

proc partition_offsets {partitions views_dir} {
    set worst 0.0
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk_sym $corner]
        foreach inst $partitions {
            set pin [get_pins [$inst getName]/clk_sym]
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            regexp {\(clk_sym \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            set arrival [expr {($early + $late) / 2}]
            set delay [tree_delay $views_dir/mpic_part_$corner.lib [get_property $pin slew_max_rise]]
            set lead [expr {$mean - $arrival}]
            set error [expr {$lead - $delay}]
            set worst [expr {max($worst, abs($error))}]
            puts [format "Partition clock %s %s: pin %.1f ps, lead %.1f ps on registers at %.1f ps, tree inside %.1f ps, error %+.1f ps" \
                $corner [$inst getName] $arrival $lead $mean $delay $error]
        }
    }
    return $worst
}

estimate_parasitics -placement
set offset_error [partition_offsets $partitions $views_dir]
puts [format "Partition clock offsets after the tree: worst error %.1f ps" $offset_error]

# Bank clock offsets
proc bank_arrivals {pattern corner} {
    set times {}
    foreach pin [all_registers -clock clk_sym -edge_triggered -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp {\(clk_sym \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
    }
    return $times
}

proc bank_offsets {} {
    foreach corner {SS FF} {
        set mean [mean_clock_arrival clk_sym $corner]
        foreach bank {u_sym_in u_sym_out} {
            set offsets [lmap time [bank_arrivals $bank.g_slice* $corner] {expr {$time - $mean}}]
            puts [format "Bank clock %s %s: %+.1f ps from the mean of %.1f ps on average, %+.1f to %+.1f ps" \
                $corner $bank [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $mean \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
}

bank_offsets

# Shift paths in the repair
# The func mode holds scan_en at 0, which leaves the chains' hold paths untimed. We free it here so that the
# repair sees shift and capture paths at once, and keep its own fanout out, since it is timed at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Input buffers
# An input that meets logic straight from its pin gets a buffer there, as in the partition. The clocks
# are left to their trees, and repairs keep these buffers.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in {clk_sym apb_pclk}} {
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
# Hold is repaired once, on extracted wires after routing. Repaired here and again on the global routes,
# the top took 8,200 hold cells (9.3% of its cell area), and 7,500 with the global-route step alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Tree and timing at both corners
estimate_parasitics -placement
set offset_error [partition_offsets $partitions $views_dir]
puts [format "Partition clock offsets after repair: worst error %.1f ps" $offset_error]
bank_offsets
report_clock_skew
report_clock_latency -clock clk_sym
report_clock_latency -clock apb_pclk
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
