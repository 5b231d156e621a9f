# Scan flops in place of plain ones

set db [ord::get_db]
set block [ord::get_db_block]

# Shift enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap
# ASAP7's scan flops have QN only, like the DFFHQN and DFFLQN that synthesis maps to, so the
# function is kept and the chains invert at every stage. The database swaps only masters with the
# same pins, so each flop is made again under its own name, with its nets and placement group.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $master -> edge drive suffix]} {
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}$suffix] $name]
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        dict set nets SE $enable_net
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        incr swapped
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend unswapped "[$inst getName] ($master)"
    }
}

# Supply pins
# A cell made in the database gets no supply connections, so the global connections are applied again.
global_connect

puts "Scan swap: $swapped flops replaced, [llength $unswapped] left as they are"
foreach flop $unswapped {
    puts "  not scanned: $flop"
}
