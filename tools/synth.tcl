# Synthesis of one level, set up by the SYNTH_* variables of tools.mk

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# The macro views are in ns, so they must come after a cell library that sets ps as the unit.
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Cell choice
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Sources
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)
set_reset_inputs $env(SYNTH_RESETS)

# Registers
# Constant and duplicate registers stay until the outline is frozen, because the
# RTL check of sign-off pairs registers by name and cannot follow merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Timing estimate
# We aim at 97% of the period, because the scan flops that replace the plain ones after
# the floorplan are slower at SS.
set_layout_estimate -figures {aim 0.97}

# Constraints
set MPIC_MODE func
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The clock gates of the RTL are held, since one that is always enabled would be dropped.
set clock_gates [get_cells -hierarchical -quiet *icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

synthesize -stages $out/stages

# Results
write_netlist $out/netlist.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 5 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $out/design_rules.rpt

# Cell summary
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref in $env(SYNTH_BLACKBOXES)} {
        dict incr counts blocks
        continue
    }
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
        dict incr counts flops
    }
    if {[string match ICG* $ref]} {
        dict incr counts clock_gates
    }
    switch -glob -- $ref {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}

set cells [dict get $counts cells]
set summary [open $out/cells.rpt w]
puts $summary [format "%-22s %s" level $top]
foreach name {cells flops clock_gates macros blocks} {
    puts $summary [format "%-22s %d" $name [dict get $counts $name]]
}
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
foreach vt {LVT RVT SLVT} {
    set n [dict get $counts $vt]
    puts $summary [format "%-22s %d (%.1f%%)" $vt $n [expr {$cells ? 100.0 * $n / $cells : 0.0}]]
}
puts $summary [format "%-22s %s" wns_ps [worst_slack -max]]
puts $summary [format "%-22s %s" tns_ps [total_negative_slack -max]]
close $summary
