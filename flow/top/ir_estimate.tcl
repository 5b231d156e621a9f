# mpic_top static IR drop estimate on the floorplan or a later database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

set out_dir $::env(LAYOUT_DIR)
set stage floorplan
if {[info exists ::env(IR_STAGE)]} {
    set stage $::env(IR_STAGE)
}
file mkdir $out_dir/reports/ir

# The router's own drop analysis read 10.6 mV where sign-off read 28 mV on the first top's grid, so the
# estimate runs in OpenROAD, as sign-off does, on the stage's DEF.
foreach lef [concat $lef_files $::env(VIEWS_DIR)/$partition_master.lef] {
    read_lef $lef
}
read_def $out_dir/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances
# These are the kit's typical values in ohms a square and ohms a cut. The platform leaves M8, M9 and
# V9 unpriced, and we take them as M7 and V8, as sign-off does.
set resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# Loads
# Each partition draws its whole power at its supply terminal, as the top's sign-off models it. The top's
# own power is spread over its standard cells by area where the database has them.
set volts 0.7
set partition_watts [expr {$partition_mw * 1e-3}]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    } elseif {![$master isBlock] && [$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
foreach inst $cells {
    set master [$inst getMaster]
    set_pdnsim_inst_power -inst [$inst getName] \
        -power [expr {$top_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
}
puts [format "IR estimate on %s: %d partitions at %.1f mW, %d cells sharing %.1f mW" $stage 8 $partition_mw \
    [llength $cells] [expr {[llength $cells] ? $top_mw : 0.0}]]

# Drop by net
# The bumps are the nets' block pins, so the solver feeds each net there.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/reports/ir/$net.csv
    set worst 0.0
    set place {}
    set file [open $out_dir/reports/ir/$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place "$inst ($x, $y)"
        }
    }
    close $file
    puts [format "IR estimate %s: %.2f%% (%.1f mV) at %s" $net [expr {100 * $worst / $volts}] [expr {1e3 * $worst}] $place]
}
