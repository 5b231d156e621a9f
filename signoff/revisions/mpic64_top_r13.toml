# Layout of the area and power recovery (release 1.3), on the partition views of that layout
[files]
synth = "build/synth/mpic64_top/netlist.v"
def = "build/layout/mpic64_top_r13/final.def"
gds = "build/layout/mpic64_top_r13/final.gds"

[[macro]]
name = "mpic_part"
lef = "build/views64_r13/mpic_part.lef"
gds = "build/views64_r13/mpic_part.gds"
lib = { slow = "build/views64_r13/mpic_part_SS.lib", typical = "build/views64_r13/mpic_part_TT.lib", fast = "build/views64_r13/mpic_part_FF.lib" }

# Power and IR drop
[power]
macro_mw.mpic_part = 38.3
