# Hand-off views of one level's routed layout at one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common/platform.tcl

set level $::env(LEVEL)
source $flow_dir/[dict get {mpic_part part mpic_top top} $level]/settings.tcl
set out_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $out_dir/final.odb
foreach lib $lib_files {
    read_liberty $lib
}
if {$level eq "mpic_top"} {
    read_liberty $::env(VIEWS_DIR)/mpic_part_$corner.lib
}

# Constraints without driving cells
# A timing view written with the clock port's driver counts that driver into every arc.
set source [open $::env(DESIGN_SDC)]
set lines [split [read $source] \n]
close $source
set sdc_file $handoff_dir/${level}_views_$corner.sdc
set sdc [open $sdc_file w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc

set ::clock_tree_built 1

# Constraints of one mode, as the timer reads them on the built tree, in a session of their own
if {[info exists ::env(SDC_ONLY)]} {
    read_sdc $::env(DESIGN_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${level}_$::env(MPIC_MODE).sdc
    exit
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
run_hook before_views
set_propagated_clock [all_clocks]
if {$extract_via_resistance} {
    set_cut_resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Parasitics and timing view of this corner
# The timer sees the extracted wires only once they are read back, so the view's arcs carry them.
write_spef $handoff_dir/${level}_$corner.spef
read_spef $handoff_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

# Corner-free views, written once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
    write_verilog $handoff_dir/$level.v
}
