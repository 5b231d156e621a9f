# Flat timing of mpic_top with every partition copy, in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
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
        result 0 "$session inputs" "no $name at $path, so there is no routed and extracted layout to time yet"
        set missing 1
    }
}
if {$missing} {
    finish
}

# Libraries
# The kit's clock gates make one CLK to GCLK fall arc conditional on ENA or SE. With SE held at 1 in shift,
# the timer then drops the hold check at flops behind a gate, the end of the partition's worst hold path
# among them. We read a copy of each sequential library without that condition.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set edited $::env(FLAT_DIR)/liberty
file mkdir $edited
set gate_arcs 0
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library asap7sc7p5t_[format $group $vt $corner]
        if {![string match SEQ_* $group]} {
            read_liberty $nldm/$library
            continue
        }
        set file [open $nldm/$library]
        set text [read $file]
        close $file
        incr gate_arcs [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
            $text {\1} text]
        set file [open $edited/$library w]
        puts -nonewline $file $text
        close $file
        read_liberty $edited/$library
    }
}
read_liberty $nldm/fakeregfile_128x64.lib
result [expr {$gate_arcs > 0}] "$session clock gates" \
    "$gate_arcs conditional fall arcs of the clock gates opened in the sequential libraries"

# Netlists
read_verilog $top_out/layout/final.v
read_verilog $part_out/layout/final.v
link_design mpic_top

set partitions [get_cells -filter "ref_name == mpic_part" *]
result [expr {[llength $partitions] == 8}] "$session partitions" \
    "[llength $partitions] instances of mpic_part linked to its routed netlist"

# Parasitics
# The reader joins each partition port's net onto the top net that it meets, so the top's SPEF must be read
# first. Reading the top again afterwards would start those nets afresh and drop the partition side.
read_spef $top_out/parasitics/$corner.spef
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $part_out/parasitics/$corner.spef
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
# A driver without parasitics counts only where its net reaches a leaf load somewhere in the flat design.
# The top's unused APB inputs, the SRAMs' unused read bits and some unused adder outputs drive nothing and
# have no extracted wire. A partly annotated driver always counts, as some of its loads are not reached.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set whole {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend $section $driver
    }
}

# The net of an unconnected output pin comes back as NULL, which net_load_pins would crash on.
set loaded {}
foreach driver $whole {
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
        set net [get_nets -quiet $driver]
    } else {
        lappend loaded $driver
        continue
    }
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
        lappend loaded $driver
    }
}
result [expr {[llength $loaded] + [llength $partial] == 0}] "$session parasitics" \
    "[llength $loaded] loaded nets without parasitics and [llength $partial] partly annotated,\
     [llength $whole] drivers without parasitics in all"
foreach driver [lrange $loaded 0 19] {
    puts "      unannotated $driver"
}
foreach driver [lrange $partial 0 19] {
    puts "      partly annotated $driver"
}

# Slack
# Each partition copy's worst internal hold is reported beside the flat figure, to compare with the hold
# that the partition's own sign-off found for it alone.
foreach check [dict get {SS {setup hold} FF hold} $corner] {
    set scene "$mode $check $corner"
    set min_max [dict get {setup max hold min} $check]
    set worst [worst_slack -$min_max]
    set total [total_negative_slack -$min_max]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        result 0 $scene "no path was timed"
        continue
    }
    result [expr {$worst >= 0}] $scene [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $min_max -group_path_count 5 -format end
    }

    # Hops between the partitions and the spine centre
    # Each must stay one cycle, so its worst slack is printed beside the flat figure.
    if {$check eq "setup"} {
        foreach {hop pins} {loop_pd loop_pd* loop_correction {loop_cos* loop_sin*} acc_data acc_data* \
                            table_write tbl_wr_*} {
            set through [get_pins -quiet [lmap pattern $pins {string cat "g_part*/" $pattern}]]
            set path [lindex [find_timing_paths -path_delay max -through $through] 0]
            if {$path ne ""} {
                puts [format "      hop %s: WNS %.1f ps through %d partition pins" $hop [get_property $path slack] \
                    [llength $through]]
            }
        }
    }

    if {$check eq "hold"} {
        set worst_inside ""
        set untimed {}
        foreach partition $partitions {
            set name [get_full_name $partition]
            set inside [get_cells $name/*]
            set path [lindex [find_timing_paths -path_delay min -from $inside -to $inside] 0]
            if {$path eq ""} {
                lappend untimed $name
            } elseif {$worst_inside eq "" || [get_property $path slack] < $worst_inside} {
                set worst_inside [get_property $path slack]
                set worst_copy $name
            }
        }
        if {[llength $untimed] > 0} {
            result 0 "$scene inside partitions" "no internal path was timed in [join $untimed {, }]"
        } else {
            result [expr {$worst_inside >= 0}] "$scene inside partitions" \
                [format "WNS %.1f ps, in %s" $worst_inside $worst_copy]
        }
    }
}

finish
