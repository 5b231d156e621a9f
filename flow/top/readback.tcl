# mpic_top table read-back: a functional ECO on the routed production top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set start_dir $::env(START_LAYOUT_DIR)
set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir/reports

# Routed production top at both corners
read_db $start_dir/final.odb
define_corners SS FF
foreach timing_corner {SS FF} {
    foreach lib [corner_lib_files $timing_corner] {
        read_liberty -corner $timing_corner $lib
    }
    read_liberty -corner $timing_corner $views_dir/${partition_master}_$timing_corner.lib
}

# Production constraints on the built tree
set MPIC_REVISION production
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
run_hook after_sdc
run_hook eco_top

# Shift paths, as in the tree step
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set db [ord::get_db]

# Violations by class
proc report_violations {stage} {
    set counts [list "transition [sta::max_slew_violation_count]"]
    foreach {check scene} {max SS min SS min FF} {
        set report $::out_dir/reports/readback_${stage}_${check}_$scene.rpt
        report_checks -path_delay $check -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
            -format end > $report
        set file [open $report]
        set failing [regexp -all {\(VIOLATED\)} [read $file]]
        close $file
        set worst inf
        report_checks -path_delay $check -scenes $scene -group_path_count 1 -format end > $report.worst
        set file [open $report.worst]
        foreach {row slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} [read $file]] {
            set worst [expr {min($worst, $slack)}]
        }
        close $file
        lappend counts [format "%s %s %d (worst %.1f ps)" [dict get {max setup min hold} $check] $scene $failing $worst]
    }
    puts "Violations $stage: [join $counts {, }]"
    report_check_types -max_slew -max_capacitance -max_count 3
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start timing on the production ECO's extracted wires
read_spef $start_dir/final.spef
report_violations start

# Frozen clock tree and macros
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
    }
}

# Start cells and connections
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# Room for the new cells
remove_fillers
global_route -start_incremental

# Delta
set delta_flop_master SDFHx1_ASAP7_75t_R
source $flow_dir/top/readback_delta.tcl

# First places
# Each new cell starts at the mean place of the cells it connects to, first the routed ones, then the
# new ones already placed. Clock and scan pins are not joined yet, so they do not pull. Cells in
# fixed are not moved.
proc place_by_neighbours {cells fixed} {
    set placed [dict create]
    foreach inst $fixed {
        dict set placed $inst [inst_center $inst]
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $cells {
            if {[dict exists $placed $inst]} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $placed $neighbour]} {
                        lassign [dict get $placed $neighbour] x y
                    } elseif {[dict exists $::start_cells [$neighbour getName]]} {
                        lassign [inst_center $neighbour] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                dict set placed $inst [list $x $y]
            }
        }
    }
    dict for {inst place} $placed {
        lassign $place x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        if {![dict exists $placed $inst]} {
            error "new cell [$inst getName] has no placed neighbour"
        }
    }
}
place_by_neighbours $new_cells $port_buffers

# Clock leaves
# Each group of new flops joins the leaves that already clock its neighbours in the register file: the
# configuration and snapshot registers their own leaves, and the capture register those of the applied
# configuration, which lie between the pair 0 broadcast register that feeds it and the snapshot. A leaf takes at most six new sinks and stays within the
# largest sink count of the tree, since every sink makes it later for the registers already on it, and
# the leaf whose sinks lie nearest is chosen.
set leaf_limit 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf* [$net getName]]} {
        set leaf_limit [expr {max($leaf_limit, [llength [$net getITerms]] - 1)}]
    }
}
puts "Leaf sink limit: $leaf_limit"

set groups {
    cfg_q {apb_pclk {u_apb_regs.cfg_q*}}
    cfg_data {apb_pclk {u_apb_regs.cfg_data*}}
    snap_q {apb_pclk {u_apb_regs.snap_q*}}
    cfg_sym {clk_sym {u_apb_regs.cfg_sym*}}
    capture {clk_sym {u_apb_regs.cfg_sym*}}
    snap_data {clk_sym {u_apb_regs.snap_data*}}
}
set delta_clock_domain {clk_apb apb_pclk clk_apb_snap apb_pclk clk_sym clk_sym clk_sym_snap clk_sym}

set new_flop_names [dict create]
foreach inst $new_flops {
    dict set new_flop_names $inst 1
}
proc leaf_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set leaf_sinks [dict create]
set leaf_start [dict create]
set leaf_centers [dict create]
set leaf_added_limit 6
set touched_leaves [dict create]
set flop_leaf [dict create]
set flop_domain [dict create]
foreach inst $new_flops {
    set name [string map {\\ ""} [$inst getName]]
    regsub {^u_apb_regs\.} $name "" short
    set group ""
    foreach {prefix entry} $groups {
        if {[string match ${prefix}* $short]} {
            set group $prefix
            lassign $entry domain patterns
        }
    }
    if {$group eq ""} {
        error "new flop $name belongs to no clock group"
    }
    if {[dict get $delta_clock_domain [dict get $flop_clock $inst]] ne $domain} {
        error "new flop $name is clocked by [dict get $flop_clock $inst] in the delta, not by $domain"
    }
    dict set flop_domain $inst $domain
    set candidates [dict create]
    dict for {flop_name reference} $flops {
        if {[dict exists $new_flop_names $reference]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match [string map {\\ ""} $pattern] $flop_name]} {
                set net [[$reference findITerm CLK] getNet]
                dict set candidates $net 1
            }
        }
    }
    lassign [inst_center $inst] x y
    set best NULL
    set best_distance inf
    foreach net [dict keys $candidates] {
        if {![dict exists $leaf_sinks $net]} {
            dict set leaf_sinks $net [expr {[llength [$net getITerms]] - 1}]
            dict set leaf_start $net [dict get $leaf_sinks $net]
            dict set leaf_centers $net [leaf_center $net]
        }
        if {[dict get $leaf_sinks $net] >= $leaf_limit || [dict get $leaf_sinks $net] >= [dict get $leaf_start $net] + $leaf_added_limit} {
            continue
        }
        lassign [dict get $leaf_centers $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf with room for $name"
    }
    dict incr leaf_sinks $best
    dict set flop_leaf $inst $best
    dict set touched_leaves $best 1
}

# Each new flop moves to the middle of its leaf's sinks, so that the leaf's wire stays short, and the
# new gates are placed again between the flops and the routed logic.
dict for {inst net} $flop_leaf {
    lassign [dict get $leaf_centers $net] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
}
place_by_neighbours [lmap inst $new_cells {expr {$inst in $new_flops ? [continue] : $inst}}] \
    [concat $new_flops $port_buffers]

# Latency, skew and clock-pin slew at the touched leaves
# With both corners loaded, the late arrival and largest slew are those of SS and the early arrival and
# smallest slew those of FF. Every register on a touched leaf is listed by its worst setup and hold slack.
proc leaf_report {stage} {
    set file [open $::out_dir/reports/readback_leaves_$stage.rpt w]
    puts $file [format "%-28s %5s %9s %9s %8s %8s %9s %9s %8s %8s" leaf sinks SS_late_min SS_late_max SS_skew \
        SS_slew FF_early_min FF_early_max FF_skew FF_slew]
    foreach net [lsort [lmap net [dict keys $::touched_leaves] {$net getName}]] {
        set late {}
        set early {}
        set slew_max 0
        set slew_min inf
        set sinks 0
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            incr sinks
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
            set slew_max [expr {max($slew_max, [get_property $pin slew_max_rise])}]
            set slew_min [expr {min($slew_min, [get_property $pin slew_min_rise])}]
        }
        set late_min [tcl::mathfunc::min {*}$late]
        set late_max [tcl::mathfunc::max {*}$late]
        set early_min [tcl::mathfunc::min {*}$early]
        set early_max [tcl::mathfunc::max {*}$early]
        puts $file [format "%-28s %5d %9.1f %9.1f %8.1f %8.1f %9.1f %9.1f %8.1f %8.1f" $net $sinks $late_min $late_max \
            [expr {$late_max - $late_min}] $slew_max $early_min $early_max [expr {$early_max - $early_min}] $slew_min]
    }
    puts $file ""
    puts $file [format "%-60s %9s %9s" register setup hold]
    foreach net [lsort [lmap net [dict keys $::touched_leaves] {$net getName}]] {
        foreach iterm [[$::block findNet $net] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [$inst findITerm D] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/D]
            puts $file [format "%-60s %9.1f %9.1f" [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    close $file
    puts "Leaf report $stage: $::out_dir/reports/readback_leaves_$stage.rpt"
}
leaf_report before

dict for {inst net} $flop_leaf {
    $net setDoNotTouch 0
    [$inst findITerm CLK] connect $net
}

# Scan chains
# The new symbol-clock flops join the top's own part of chains 0 to 15, so that the chains stay balanced
# with each one at most 4 flops longer, and the new APB flops join chain 16. A new flop goes in after the
# nearest flop of its chain, never after the last one, so no chain end moves.
proc read_chains {path} {
    set chains [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
            set current $index
            dict set chains $index [dict create clock $clock flops {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict with chains $current {
                lappend flops $name
            }
        }
    }
    close $file
    return $chains
}
set chains [read_chains $::env(TOP_CHAINS)]
set part_chains [read_chains $::env(PART_CHAINS)]

set clock_chains [dict create]
set full_length [dict create]
dict for {index chain} $chains {
    set length [llength [dict get $chain flops]]
    if {[dict exists $part_chains $index]} {
        incr length [expr {8 * [llength [dict get $part_chains $index flops]]}]
    }
    dict set full_length $index $length
    dict lappend clock_chains [dict get $chain clock] $index
}

# The chains of a clock share the new flops evenly, and the shortest ones take the remainder.
set room [dict create]
dict for {clock indices} $clock_chains {
    set members [llength [lmap inst $new_flops {expr {[dict get $flop_domain $inst] eq $clock ? $inst : [continue]}}]]
    set by_length [lsort -integer -command {apply {{a b} {
        expr {[dict get $::full_length $a] - [dict get $::full_length $b]}}}} $indices]
    set share [expr {$members / [llength $indices]}]
    set extra [expr {$members % [llength $indices]}]
    foreach index $by_length {
        dict set room $index [expr {$share + ($extra > 0 ? 1 : 0)}]
        incr extra -1
    }
}
dict for {index count} $room {
    if {$index < 16 && $count > 4} {
        error "chain $index would grow by $count flops"
    }
}

# Every pair of a new flop and a chain of its clock, nearest first
set pairs {}
foreach inst $new_flops {
    lassign [inst_center $inst] x y
    foreach index [dict get $clock_chains [dict get $flop_domain $inst]] {
        set best inf
        foreach name [lrange [dict get $chains $index flops] 0 end-1] {
            lassign [inst_center [$block findInst $name]] chain_x chain_y
            set best [expr {min($best, abs($chain_x - $x) + abs($chain_y - $y))}]
        }
        lappend pairs [list $inst $index $best]
    }
}
set flop_chain [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair inst index distance
    if {[dict exists $flop_chain $inst] || [dict get $room $index] == 0} {
        continue
    }
    dict set flop_chain $inst $index
    dict incr room $index -1
}

foreach inst $new_flops {
    set index [dict get $flop_chain $inst]
    set order [dict get $chains $index flops]
    lassign [inst_center $inst] x y
    set best_position -1
    set best inf
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
        lassign [inst_center [$block findInst [lindex $order $position]]] chain_x chain_y
        set distance [expr {abs($chain_x - $x) + abs($chain_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_position $position
        }
    }
    set previous [$block findInst [lindex $order $best_position]]
    set next [$block findInst [lindex $order [expr {$best_position + 1}]]]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    dict set chains $index flops [linsert $order [expr {$best_position + 1}] [$inst getName]]
}

set file [open $out_dir/reports/scan_chains.rpt w]
puts $file "# Generated by flow/top/readback.tcl: each chain, then its flops from scan_in to scan_out"
dict for {index chain} $chains {
    puts $file "chain $index clock [dict get $chain clock] length [llength [dict get $chain flops]]"
    foreach name [dict get $chain flops] {
        puts $file "  $name"
    }
}
close $file
dict for {index chain} $chains {
    set added [expr {[llength [dict get $chain flops]] - ([dict get $full_length $index] -
        ([dict exists $part_chains $index] ? 8 * [llength [dict get $part_chains $index flops]] : 0))}]
    puts "Chain $index: [dict get $full_length $index] + $added flops"
}

# Legalize the new cells
# Every start cell is locked meanwhile, so the legalizer makes room without shifting the rest.
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
            && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
set wanted [dict create]
foreach inst $new_cells {
    dict set wanted $inst [$inst getLocation]
}
legalize_new

set distances {}
foreach inst $new_cells {
    lassign [dict get $wanted $inst] x y
    lassign [$inst getLocation] new_x new_y
    lappend distances [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]
}
puts [format "Legalizer moved the new cells by %.1f um on average and %.1f um at most" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

# Wires of touched nets
# A net is rerouted when its pins changed or one of its cells was added or moved, the touched clock
# leaves included.
proc reroute_touched {} {
    set changed_cells [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $::start_cells $name]} {
            dict set changed_cells $name 1
        } else {
            lassign [dict get $::start_cells $name] master location orient
            if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                dict set changed_cells $name 1
            }
        }
    }
    set touched 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            incr touched
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "Nets rerouted: $touched"
}
reroute_touched

# Incremental global and detailed route
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
    -output_drc $out_dir/reports/readback_drc.rpt
set file [open $out_dir/reports/readback_drc.rpt]
puts "Router markers: [regexp -all -line {^violation type:} [read $file]]"
close $file

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# Touched leaves for the repair stage
set file [open $out_dir/reports/readback_leaves.txt w]
foreach net [lsort [lmap net [dict keys $touched_leaves] {$net getName}]] {
    puts $file $net
}
close $file

# Inserted database
write_db $out_dir/inserted.odb
write_def $out_dir/inserted.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/inserted.spef
read_spef $out_dir/inserted.spef
report_violations inserted
leaf_report inserted
