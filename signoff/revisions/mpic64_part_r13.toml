# Layout of the area and power recovery (release 1.3)
[files]
synth = "build/synth/mpic64_part/netlist.v"
def = "build/layout/mpic64_part_r13/final.def"
gds = "build/layout/mpic64_part_r13/final.gds"
