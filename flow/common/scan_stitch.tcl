# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Scan flops by clock
set flop_clock [dict create]
set clock_flops [dict create]
foreach clock [lsort -unique $scan_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict set flop_clock $inst $clock
        }
    }
    dict set clock_flops $clock [lsort -integer -index 1 $flops]
}

# Flops fed from another clock
# A flop whose data comes from a flop of another clock, straight or through buffers and inverters,
# may be a synchronizer's first stage, so no chain ends on one.
set first_stages [dict create]
dict for {inst clock} $flop_clock {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set net NULL
        if {$driver eq "NULL"} {
            break
        }
        if {[dict exists $flop_clock $driver]} {
            if {[dict get $flop_clock $driver] ne $clock} {
                dict set first_stages $inst 1
            }
        } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        }
    }
}

# Chain ends
# A chain starts at its scan_in port, or on the net of its scan_out port when the partitions' own
# chains already lead there, possibly through port buffers.
set chain_starts [dict create]
set chain_ends [dict create]
for {set i 0} {$i < [llength $scan_clocks]} {incr i} {
    set out_port [$block findBTerm scan_out\[$i\]]
    set start_net NULL
    set source [$out_port getNet]
    while {$source ne "NULL"} {
        set driver NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[[$driver getMaster] isBlock]} {
            set start_net [$out_port getNet]
            break
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set source [[$driver findITerm A] getNet]
    }
    if {$start_net eq "NULL"} {
        set in_port [$block findBTerm scan_in\[$i\]]
        set start_net [$in_port getNet]
        if {$start_net eq "NULL"} {
            set start_net [odb::dbNet_create $block scan_in\[$i\]]
            $in_port connect $start_net
        }
    }
    dict set chain_starts $i $start_net
    set box [[lindex [$out_port getBPins] 0] getBBox]
    dict set chain_ends $i [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders
# A level may order its flops by a script of its own (scan_order_script). Otherwise the chains of a
# clock share its flops equally, each in its own stripe of the die from west to east. A chain runs
# through the west half of its stripe away from its output port and back through the east half
# towards it.
set orders [dict create]
if {[info exists scan_order_script]} {
    source $scan_order_script
} else {
    dict for {clock flops} $clock_flops {
        set chains {}
        for {set i 0} {$i < [llength $scan_clocks]} {incr i} {
            if {[lindex $scan_clocks $i] eq $clock} {
                lappend chains [list $i [lindex [dict get $chain_ends $i] 0]]
            }
        }
        set chains [lsort -integer -index 1 $chains]
        set count [llength $flops]
        set first 0
        for {set k 0} {$k < [llength $chains]} {incr k} {
            set index [lindex $chains $k 0]
            set last [expr {($k + 1) * $count / [llength $chains] - 1}]
            set stripe [lrange $flops $first $last]
            set middle [expr {[llength $stripe] / 2}]
            set outward [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
            set inward [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
            if {[lindex [dict get $chain_ends $index] 1] > $die_middle} {
                set outward [lreverse $outward]
                set inward [lreverse $inward]
            }
            set order {}
            foreach flop [concat $outward $inward] {
                lappend order [lindex $flop 0]
            }
            dict set orders $index $order
            set first [expr {$last + 1}]
        }
    }
}

# No chain ends on a flop fed from another clock
dict for {index order} $orders {
    set end [expr {[llength $order] - 1}]
    for {set j $end} {$j > 0 && [dict exists $first_stages [lindex $order $j]]} {incr j -1} {}
    if {$j != $end} {
        set tail [lindex $order $end]
        lset order $end [lindex $order $j]
        lset order $j $tail
        dict set orders $index $order
    }
}

# Stitch
# Each QN feeds the next SI, and the last QN drives the output port. The tie cell and buffers that
# held the output port before are removed once they drive nothing.
set report [open $out_dir/reports/scan_chains.rpt w]
puts $report "# Generated by flow/common/scan_stitch.tcl: each chain, then its flops from scan_in to scan_out"
for {set i 0} {$i < [llength $scan_clocks]} {incr i} {
    set order [dict get $orders $i]
    set net [dict get $chain_starts $i]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $net
        }
    }

    set out_port [$block findBTerm scan_out\[$i\]]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            break
        }
        set upstream NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upstream
    }

    puts $report "chain $i clock [lindex $scan_clocks $i] length [llength $order]"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
}
close $report

set lengths {}
dict for {index order} $orders {
    lappend lengths [llength $order]
}
puts "Scan stitch: [dict size $flop_clock] flops in [llength $scan_clocks] chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
    [dict size $first_stages] flops fed from another clock kept off the chain ends"
