include = ["signoff/mpic64_part.limits.toml", "signoff/revisions/mpic64_part_$revision.toml"]
design = "build/mpic64/designs/mpic_part.json"

# 64 GBd derivative, the production revision at LANES = 8
# The design is the patched copy of the RTL, bench and model that make writes from eco/readback.patch and
# derivative/lanes8.patch. The flow meets the production figures itself, so there is no ECO and no
# [frozen] table.

# The layout revision names its files (signoff/revisions). make passes the revision that it selects.
[vars]
revision = "r13"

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset synchronously from the top, so it has no reset bypass for test_mode to drive"

