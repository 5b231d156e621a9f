# Table read-back delta, written into a top netlist held by the router

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Registers by name
# Flop names carry escaped brackets and the synthesis cell suffix, so they are looked up without either.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm QN] ne "NULL"} {
        set name [string map {\\ ""} [$inst getName]]
        regsub {\$.*$} $name "" name
        dict set flops $name $inst
    }
}

proc flop {name} {
    if {![dict exists $::flops $name]} {
        error "no register $name in the routed top"
    }
    return [dict get $::flops $name]
}

proc flop_qn {name} {
    return [[[flop $name] findITerm QN] getNet]
}

# A port is joined at the end of its buffer chain, where the rest of the logic reads it near the
# register file. An input that nothing read before the change gets a port buffer of its own beside its pin,
# as every other input has.
set port_buffers {}

proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    if {[llength [$net getITerms]] == 0} {
        set label [regsub -all {\W} $name _]
        set buffer [odb::dbInst_create $::block [$::db findMaster $::port_buffer] readback_input_$label]
        [$buffer findITerm A] connect $net
        set out [odb::dbNet_create $::block readback_$label]
        [$buffer findITerm Y] connect $out
        foreach pin [[$::block findBTerm $name] getBPins] {
            set box [$pin getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $buffer setPlacementStatus PLACED
        }
        lappend ::port_buffers $buffer
        return $out
    }
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Delta netlist
# The delta is synthesized alone. Its instances and nets are read from the netlist text, since the
# router holds one design at a time.
set file [open $::env(DELTA_NETLIST)]
set delta_text [read $file]
close $file

set delta_ports [dict create]
foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} \
        $delta_text] {
    if {$msb eq ""} {
        dict set delta_ports $name $direction
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            dict set delta_ports $name\[$bit\] $direction
        }
    }
}

set delta_cells {}
foreach statement [split $delta_text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)$} $statement -> master name pins]
        || $master in {module input output wire assign}} {
        continue
    }
    set connections {}
    foreach {pin_text pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        lappend connections $pin [string trim [string map {\\ ""} $net]]
    }
    lappend delta_cells [list $master [string trim [string map {\\ ""} $name]] $connections]
}

set delta_aliases [dict create]
foreach {text target source} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $delta_text] {
    dict set delta_aliases $target $source
}
puts "Delta: [llength $delta_cells] cells, [dict size $delta_ports] port bits, [dict size $delta_aliases] feedthroughs"

# Nets the delta reads
# Flops are read at QN, so the delta's logic takes their inversion into account.
set inputs [dict create \
    test_mode [port_net test_mode] \
    apb_presetn [port_net apb_presetn] \
    apb_reset_qn [flop_qn u_apb_reset_sync.second] \
    apb_psel [port_net apb_psel] \
    apb_penable [port_net apb_penable] \
    apb_pwrite [port_net apb_pwrite] \
    run_sync_qn [flop_qn u_apb_regs.u_run_sync.second] \
    pend_qn [flop_qn u_apb_regs.pend] \
    cfg_req_qn [flop_qn u_apb_regs.cfg_req] \
    cfg_ack_sync_qn [flop_qn u_apb_regs.u_cfg_ack_sync.second] \
    snap_valid_qn [flop_qn u_apb_regs.snap_valid] \
    rst_top_qn [flop_qn u_reset_tree.rst_top_q] \
    cfg_req_sync_qn [flop_qn u_apb_regs.u_cfg_req_sync.second] \
    cfg_seen_qn [flop_qn u_apb_regs.cfg_seen] \
    tbl_wr_en_qn [flop_qn u_table_est.pair_en_q\[0\]]]
for {set bit 2} {$bit <= 11} {incr bit} {
    dict set inputs apb_paddr\[$bit\] [port_net apb_paddr\[$bit\]]
}
for {set bit 0} {$bit <= 4} {incr bit} {
    dict set inputs apb_pwdata\[$bit\] [port_net apb_pwdata\[$bit\]]
    dict set inputs tbl_wr_index_qn\[$bit\] [flop_qn u_table_est.pair_index_q\[$bit\]]
}
for {set bit 0} {$bit <= 7} {incr bit} {
    dict set inputs tbl_wr_i_qn\[$bit\] [flop_qn u_table_est.pair_i_q\[$bit\]]
    dict set inputs tbl_wr_q_qn\[$bit\] [flop_qn u_table_est.pair_q_q\[$bit\]]
}

# Nets the delta drives
# Each output takes over the sink that its base value fed, and the base value becomes the delta's input:
# pend's D pin, and the read data and error ports ahead of their port buffers.
proc split_sink {iterm base_name} {
    set base [$iterm getNet]
    $iterm disconnect
    set net [odb::dbNet_create $::block readback_$base_name]
    $iterm connect $net
    return [list $base $net]
}

# An output port is driven through a chain of buffers from the logic near the register file, and the
# delta takes over the input of the chain's first buffer, so its gate sits beside that logic. A port
# without buffers is taken over at its own net.
proc take_port {port base_name} {
    set net [[$::block findBTerm $port] getNet]
    set sink NULL
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            error "port $port has no driver"
        }
        set inst [$driver getInst]
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {![string match BUF* [[$inst getMaster] getName]] || $loads != 1} {
            break
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    if {$sink ne "NULL"} {
        return [split_sink $sink $base_name]
    }
    set port_net [[$::block findBTerm $port] getNet]
    $driver disconnect
    set base [odb::dbNet_create $::block readback_$base_name]
    $driver connect $base
    return [list $base $port_net]
}

set outputs [dict create]
lassign [split_sink [[flop u_apb_regs.pend] findITerm D] pend_next] base net
dict set inputs pend_next_base $base
dict set outputs pend_next $net
lassign [take_port apb_pslverr pslverr] base net
dict set inputs pslverr_base $base
dict set outputs pslverr $net
for {set bit 0} {$bit <= 24} {incr bit} {
    if {[dict exists $delta_aliases prdata\[$bit\]]} {
        continue
    }
    lassign [take_port apb_prdata\[$bit\] prdata_$bit] base net
    dict set inputs prdata_base\[$bit\] $base
    dict set outputs prdata\[$bit\] $net
}

dict for {port direction} $delta_ports {
    if {[string match clk_* $port] || [dict exists $delta_aliases $port] || $port in [dict values $delta_aliases]} {
        continue
    }
    if {$direction eq "input" && ![dict exists $inputs $port]} {
        error "delta input $port has no net in the routed top"
    }
    if {$direction eq "output" && ![dict exists $outputs $port]} {
        error "delta output $port has no net in the routed top"
    }
}

# Delta cells
# Flops take the names of the patched register file, and the layout makes them scan flops
# (delta_flop_master). Their clocks are joined by the caller.
set new_cells {}
set new_flops {}
set delta_nets [dict create]
foreach cell $delta_cells {
    lassign $cell master name connections
    if {[string match DFFHQN* $master]} {
        if {[info exists delta_flop_master]} {
            set master $delta_flop_master
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} u_apb_regs.$name]]
        lappend new_flops $inst
    } else {
        set cell_master [$db findMaster $master]
        if {$cell_master eq "NULL"} {
            error "no cell $master for $name"
        }
        set inst [odb::dbInst_create $block $cell_master readback_$name]
    }
    lappend new_cells $inst
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$pin eq "CLK"} {
            dict set flop_clock $inst $net_name
            continue
        }
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
        } elseif {[dict exists $outputs $net_name]} {
            set net [dict get $outputs $net_name]
        } elseif {[dict exists $delta_ports $net_name]} {
            error "delta port $net_name of $name is not mapped"
        } else {
            if {![dict exists $delta_nets $net_name]} {
                dict set delta_nets $net_name [odb::dbNet_create $block readback_$net_name]
            }
            set net [dict get $delta_nets $net_name]
        }
        $iterm connect $net
    }
}
puts "Delta placed into the top: [llength $new_cells] cells, [llength $new_flops] flops, [dict size $delta_nets] nets,\
    [llength $port_buffers] port buffers"

