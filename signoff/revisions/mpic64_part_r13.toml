# Layout of the area and power recovery (release 1.3)
[files]
synth = "build/synth/mpic64_part/netlist.v"
def = "build/layout/mpic64_part_r13/final.def"
gds = "build/layout/mpic64_part_r13/final.gds"

# Area and power targets of the recovery
# Sign-off counts placed cells without taps, and the 2,661 taps are fixed by the floorplan, so the target of
# 45,000 cells per copy is 42,339 here. The cell area is 7% under release 1.2's 6,481.6 um2, and the logic
# and clock power on the workload (all but the SRAMs) under release 1.2's 20.3 mW.
[[goal]]
figure = "placed_cells"
max = 42339

[[goal]]
figure = "cell_area_um2"
max = 6027.9

[[goal]]
figure = "logic_clock_power_mw"
value = "power_mw - macro_power_mw"
max = 20.3
