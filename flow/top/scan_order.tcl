# Top scan order in parallel tracks through the east margin, the spine and the west margin

# Every clk_sym chain enters the top at P7's spine edge and leaves above the west margin. The chains
# of a clock run side by side: the east margin is cut into as many columns as there are chains, the
# spine into as many rows and the west margin into columns again, each holding the same number of
# flops, and chain k takes the k-th of each. A chain goes up its column of the east margin, west
# along its row of the spine and up its column of the west margin, so it hops between neighbours
# the whole way and none has to cross the die to reach flops of its own.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_boxes [$inst getBBox]
    }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]

dict for {clock flops} $clock_flops {
    set chains {}
    for {set i 0} {$i < [llength $scan_clocks]} {incr i} {
        if {[lindex $scan_clocks $i] eq $clock} {
            lappend chains $i
            dict set orders $i {}
        }
    }

    set parts [dict create east {} spine {} west {}]
    foreach flop $flops {
        set x [lindex $flop 1]
        if {$x > $east_edge} {
            dict lappend parts east $flop
        } elseif {$x < $west_edge} {
            dict lappend parts west $flop
        } else {
            dict lappend parts spine $flop
        }
    }

    # Across and along each part, by the index of x or y in a flop's entry
    foreach part {east spine west} across {1 2 1} along {2 1 2} direction {-increasing -decreasing -increasing} {
        set members [lsort -integer -index $across [dict get $parts $part]]
        set count [llength $members]
        for {set k 0} {$k < [llength $chains]} {incr k} {
            set first [expr {$k * $count / [llength $chains]}]
            set last [expr {($k + 1) * $count / [llength $chains] - 1}]
            set track [lsort -integer $direction -index $along [lrange $members $first $last]]
            set index [lindex $chains $k]
            foreach flop $track {
                dict lappend orders $index [lindex $flop 0]
            }
        }
    }
}
