# Release 1.2's routed top on the recovery's partition views, for the slack check that a new partition view
# passes before any top is built on it. The outline and pins are frozen, so the routed top stays legal.
[files]
synth = "build/synth/mpic64_top/netlist.v"
def = "build/layout/mpic64_top/final.def"
gds = "build/layout/mpic64_top/final.gds"

[[macro]]
name = "mpic_part"
lef = "build/views64_r13/mpic_part.lef"
gds = "build/views64_r13/mpic_part.gds"
lib = { slow = "build/views64_r13/mpic_part_SS.lib", typical = "build/views64_r13/mpic_part_TT.lib", fast = "build/views64_r13/mpic_part_FF.lib" }

[power]
macro_mw.mpic_part = 38.3
