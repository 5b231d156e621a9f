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
# Each partition copy adds its own sign-off power on the workload, taken apart: 19.4 mW of logic and clock in
# the recovery's partition run, and its six SRAMs at 3 mW each. That run's 70.7 mW counts the SRAMs twice, once
# by their Liberty and once by the 3 mW (51.2 mW together), so only the 3 mW is kept. The figure is an
# estimate. The supply enters at the bumps, which the layout gives as the block pins of VDD and VSS on M9.
[power]
macro_mw.mpic_part = 37.4

# Area and power targets of the recovery
# The top's own placed cells without its 12,614 taps, and the power of its own cells on the workload (all but
# the partitions' fixed loads), no more than in release 1.2.
[[goal]]
figure = "placed_cells"
max = 66605

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 54.21
