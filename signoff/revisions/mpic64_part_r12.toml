# Layout of release 1.2
[files]
synth = "build/synth/mpic64_part/netlist.v"
def = "build/layout/mpic64_part/final.def"
gds = "build/layout/mpic64_part/final.gds"
