# mpic_part abstract and timing view of one corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/part/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set stage place
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
read_db $out_dir/$stage.odb
foreach lib $lib_files {
    read_liberty $lib
}

# Constraints without driving cells
# The writer would count the driver of the clock port into every arc, so the top would read
# hold at the partition's pins about 25 ps too kindly.
set source [open $::env(DESIGN_SDC)]
set lines [split [read $source] \n]
close $source
set sdc_file $out_dir/abstract_${stage}_$corner.sdc
set sdc [open $sdc_file w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc

# A routed stage is timed on its clock tree and extracted wires, a placed one on estimates.
set routed [expr {$stage ne "place"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
run_hook before_views
if {$routed} {
    set_propagated_clock [all_clocks]
    if {$extract_via_resistance} {
        set_cut_resistance
    }
    # The timer sees the extracted wires only once they are read back, so the view's arcs carry them.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/abstract_${stage}_$corner.spef
    read_spef $out_dir/abstract_${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}

# Views
write_timing_model -library_name mpic_part_$corner -cell_name mpic_part $views_dir/mpic_part_$corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/mpic_part.lef
