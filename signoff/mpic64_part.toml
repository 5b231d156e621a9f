include = ["signoff/mpic64_part.limits.toml", "signoff/revisions/mpic64_part_$revision.toml"]
design = "build/mpic64/designs/mpic_part.json"

# 64 GBd derivative, the production revision at LANES = 8
# The design is the patched copy of the RTL, bench and model that make writes from eco/readback.patch and
# derivative/lanes8.patch. The flow meets the production figures itself, so there is no ECO and no
# [frozen] table.

# The layout revision names its files (signoff/revisions). make passes the revision that it selects.
[vars]
revision = "r12"

[[mode]]
name = "func"
sdc = ["constraints/mpic_part.sdc"]
vars = { MPIC_MODE = "func", MPIC_REVISION = "production" }

[[mode]]
name = "shift"
sdc = ["constraints/mpic_part.sdc"]
vars = { MPIC_MODE = "shift", MPIC_REVISION = "production" }

# Port budgets
# Inputs are registered at the pins and outputs leave registers, so the top gets 65% of the cycle outside.
[[timing.port]]
name = "sym_out_*"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan and structure
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after the floorplan"

# Area and power of the recovery (release 1.3)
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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset synchronously from the top, so it has no reset bypass for test_mode to drive"

