# Layout timer's slack at every endpoint of one stage, corner and mode, for comparison with sign-off

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
set level $::env(LEVEL)
source $flow_dir/[dict get {mpic_part part mpic_top top} $level]/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set stage $::env(CORRELATE_STAGE)
set wires $::env(CORRELATE_WIRES)
set out_file $::env(CORRELATE_OUT)

# Design at one corner
read_db $out_dir/$stage.odb
foreach lib $lib_files {
    read_liberty $lib
}
if {$level eq "mpic_top"} {
    read_liberty $::env(VIEWS_DIR)/${partition_master}_$corner.lib
}

# Constraints as the stage reads them
set routed [expr {$stage ne "place"}]
if {$routed} {
    set ::clock_tree_built 1
}
proc constrain {} {
    read_sdc $::env(DESIGN_SDC)
    if {$::routed} {
        set_propagated_clock [all_clocks]
    }
    run_hook after_sdc
    if {$::level eq "mpic_top" && $::routed} {
        run_hook route_top
    }
}
constrain
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Wires
# The extraction is read back, since the timer sees extracted wires only from a parasitics file.
switch $wires {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        if {$extract_via_resistance} {
            set_cut_resistance
        }
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_file.spef
        read_spef $out_file.spef
    }
    default {
        read_spef $wires
    }
}

# With CORRELATE_REFERENCE=wires the constraints are read again on these wires, so that the port budgets
# count from the register that is nearest to the mean clock arrival on them, as in sign-off.
if {[info exists ::env(CORRELATE_REFERENCE)] && $::env(CORRELATE_REFERENCE) eq "wires"} {
    constrain
}
report_worst_slack -max
report_worst_slack -min
if {$routed} {
    puts [format "Mean register clock arrival: %.1f ps" [mean_clock_arrival clk_sym]]
}

# Slack by endpoint
proc master_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
}

set out [open $out_file w]
puts $out "side\tslack_ns\tendpoint\tstartpoint\tend_master\tstart_master"
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set end_pin [$end pin]
        set start_pin [get_property $end startpoint]
        puts $out [join [list $side [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $end_pin] \
            [get_full_name $start_pin] [master_of $end_pin] [master_of $start_pin]] \t]
    }
}
close $out
puts "Endpoints written to $out_file"
