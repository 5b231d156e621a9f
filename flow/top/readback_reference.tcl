# Equivalence reference of the table read-back: the production top's synthesized netlist with the delta
# written in, so that sign-off's equivalence check compares the routed change with a netlist of the same
# structure. Synthesis of the whole patched top maps the unchanged logic afresh, and the checker then leaves
# deep arithmetic cones undecided.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl

read_lef [lindex $lef_files 0]
foreach lef [lrange $lef_files 1 end] {
    read_lef $lef
}
read_lef $::env(VIEWS_DIR)/${partition_master}.lef
foreach lib [corner_lib_files SS] {
    read_liberty $lib
}
read_liberty $::env(VIEWS_DIR)/${partition_master}_SS.lib
read_verilog $::env(DESIGN_NETLIST)
link_design mpic_top

set block [ord::get_db_block]
set db [ord::get_db]
source $flow_dir/top/readback_delta.tcl

# Clocks
# In the synthesized netlist each register group has one clock net, the port's or its clock gate's.
set groups {
    cfg_q u_apb_regs.cfg_q
    cfg_data u_apb_regs.cfg_data
    snap_q u_apb_regs.snap_q
    cfg_sym u_apb_regs.cfg_sym
    capture u_apb_regs.cfg_sym
    snap_data u_apb_regs.snap_data
}
foreach inst $new_flops {
    set name [string map {\\ ""} [$inst getName]]
    regsub {^u_apb_regs\.} $name "" short
    set clock NULL
    foreach {prefix reference} $groups {
        if {[string match ${prefix}* $short]} {
            set reference_flop [lindex [lmap {flop_name flop_inst} $flops {
                expr {[string match "${reference}*" $flop_name] ? $flop_inst : [continue]}}] 0]
            set clock [[$reference_flop findITerm CLK] getNet]
        }
    }
    if {$clock eq "NULL"} {
        error "no clock for new flop $name"
    }
    [$inst findITerm CLK] connect $clock
}

write_verilog $::env(REFERENCE_NETLIST)
puts "Reference with the read-back: [llength $new_cells] cells added to [llength [$block getInsts]]"
