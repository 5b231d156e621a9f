# ASAP7 views and run settings shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 4
}

# Technology and cell LEFs
set cell_vts {RVT LVT}
if {[info exists ::env(CELL_VTS)]} {
    set cell_vts $::env(CELL_VTS)
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $cell_vts {
    set tag [string map {VT ""} $vt]
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_128x64.lef

# Liberty by corner
# The SRAM view is in ns and must follow a cell library, which sets ps as the unit.
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
proc corner_lib_files {corner} {
    set files {}
    foreach vt $::cell_vts {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $::platform_dir/lib/NLDM/fakeregfile_128x64.lib
    return $files
}
set lib_files [corner_lib_files $corner]

# Via resistance for extraction
# The platform's setRC.tcl gives the vias' resistance to the estimates alone. The extraction reads it from the
# technology, where the LEF leaves it at zero, and then read the partition's nets 45% lower in resistance than
# sign-off (median). These are the same values, in ohms per cut, for a stage to set before it extracts.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
proc set_cut_resistance {} {
    foreach {layer ohms} $::cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Cells kept out of repairs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Router-specific steps, sourced where present
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
