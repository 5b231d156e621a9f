# Timing repair on extracted wires
repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

# Markers left at SRAM pins
# Two neighbouring SRAM pins whose nets leave on M6 get vias on the one M5 track that crosses both, and
# their stubs break M5's end-of-line rule. Such nets are kept to M2-M4 and routed again.
set drc_report $::out_dir/reports/route_drc.rpt
detailed_route -check_only -output_drc $drc_report
set marked {}
set report [open $drc_report]
foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend marked $net
        }
    }
}
close $report
set marked [lsort -unique $marked]
if {[llength $marked]} {
    puts "Markers left on [llength $marked] nets, routed again on M2-M4: [lmap net $marked {$net getName}]"
    set_net_routing -layers M2-M4 [lmap net $marked {sta::find_net [$net getName]}]
    foreach net $marked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::top_routing_layer -output_drc $drc_report
}
