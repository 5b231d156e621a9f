include = "signoff/mpic_part_eco.limits.toml"
design = "designs/mpic_part.json"

[vars]
base_layout = "build/layout/mpic_part"
eco_layout = "build/layout/mpic_part_eco"

[files]
synth = "build/synth/mpic_part/netlist.v"
def = "$eco_layout/final.def"
gds = "$eco_layout/final.gds"

# Production revision
# The ECO repairs hold and transition on the routed base by adding, resizing and moving standard cells.
# Placement is not kept, so the macros' places and the 5% share of changed cells are held by the own
# check scripts/eco_share.py (make check-eco-share).
# The start is the base's DEF, because sign-off reads an older database schema than the router writes.
[frozen]
start = "$base_layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the production revision is an ECO on the routed base revision, which ships to the test chip as it is"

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
