# Flat timing of mpic_top with every partition copy, in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check [dict get {SS setup FF hold} $corner]
set scene "$mode $check $corner"
set top_out $::env(FLAT_TOP_OUT)
set part_out $::env(FLAT_PART_OUT)
set passed 0
set failed 0

proc result {ok name text} {
    if {$ok} {
        incr ::passed
        puts "pass  $name: $text"
    } else {
        incr ::failed
        puts "FAIL  $name: $text"
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# Inputs
# Sign-off writes each level's routed netlist and its parasitics by corner into its own output folder.
set inputs [dict create \
    "mpic_top netlist" $top_out/layout/final.v \
    "mpic_part netlist" $part_out/layout/final.v \
    "mpic_top $corner parasitics" $top_out/parasitics/$corner.spef \
    "mpic_part $corner parasitics" $part_out/parasitics/$corner.spef \
    "$mode constraints" $::env(FLAT_SDC)]
set missing 0
dict for {name path} $inputs {
    if {![file isfile $path]} {
        result 0 "$scene inputs" "no $name at $path, so there is no routed and extracted layout to time yet"
        set missing 1
    }
}
if {$missing} {
    finish
}

# Libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $nldm/fakeregfile_128x64.lib

# Netlists
read_verilog $top_out/layout/final.v
read_verilog $part_out/layout/final.v
link_design mpic_top

set partitions [get_cells -filter "ref_name == mpic_part" *]
result [expr {[llength $partitions] == 8}] "$scene partitions" \
    "[llength $partitions] instances of mpic_part linked to its routed netlist"

# Parasitics
# Sign-off writes a divider of | where the flat names hold slashes, and the reader must know it.
proc read_level_spef {file {path ""}} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    sta::set_path_divider /
}
read_level_spef $top_out/parasitics/$corner.spef
foreach partition $partitions {
    read_level_spef $part_out/parasitics/$corner.spef [get_full_name $partition]
}

# Constraints
set ::clock_tree_built 1
set ::MPIC_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The top's constraints leave out the partitions' SRAMs, which have a typical view only and take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Annotation
# A driver without parasitics counts only where its net has a load, since the SRAMs' unused read bits
# drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set drivers {}
set partial 0
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated} $line -> count partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        if {$section eq "partial"} {
            set partial $count
        }
    } elseif {$section eq "whole" && [string trim $line] ne ""} {
        lappend drivers [string trim $line]
    }
}
set loaded 0
if {[llength $drivers] > 1000} {
    set loaded [llength $drivers]
} else {
    foreach driver $drivers {
        set pin [get_pins -quiet $driver]
        if {$pin eq ""} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
        }
    }
}
result [expr {$loaded == 0}] "$scene parasitics" \
    "$loaded loaded nets without parasitics, [llength $drivers] drivers without them in all, $partial partly annotated"

# Slack
set min_max [dict get {setup max hold min} $check]
set worst [worst_slack -$min_max]
set total [total_negative_slack -$min_max]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
    result 0 $scene "no path was timed"
} else {
    result [expr {$worst >= 0}] $scene [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $min_max -group_path_count 5 -format end
    }
}

finish
