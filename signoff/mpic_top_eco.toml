include = "signoff/mpic_top_eco.limits.toml"
design = "design.json"
patience = 2

[vars]
base_layout = "build/layout/mpic_top"
eco_layout = "build/layout/mpic_top_eco"
part_views = "build/views_eco"

[files]
synth = "build/synth/mpic_top/netlist.v"
def = "$eco_layout/final.def"
gds = "$eco_layout/final.gds"

# Production revision
# The ECO repairs hold and transition on the routed base by adding, resizing and moving standard cells,
# on the production partition's views. Placement is not kept, so the partitions' places are held by the
# own check scripts/eco_share.py (make check-eco-share).
# The start is the base's DEF, because sign-off reads an older database schema than the router writes.
[frozen]
start = "$base_layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the production revision is an ECO on the routed base revision, which ships to the test chip as it is"

[[mode]]
name = "func"
sdc = ["constraints/mpic_top.sdc"]
vars = { MPIC_MODE = "func", MPIC_REVISION = "production" }

[[mode]]
name = "shift"
sdc = ["constraints/mpic_top.sdc"]
vars = { MPIC_MODE = "shift", MPIC_REVISION = "production" }

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "mpic_part"
lef = "$part_views/mpic_part.lef"
gds = "$part_views/mpic_part.gds"
lib = { slow = "$part_views/mpic_part_SS.lib", typical = "$part_views/mpic_part_TT.lib", fast = "$part_views/mpic_part_FF.lib" }

# Resets
# Test mode passes both reset pins around their synchronizers, so these entries hold in function only.
[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
modes = ["func"]
reason = "symbol reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

# Configuration, APB to symbol clock
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req*"]
reason = "the configuration request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_data*"]
reason = "configuration word, loaded only at the edge that toggles the request and held until its acknowledge returns, through an APB reset as well"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_seen*"]
reason = "the configuration acknowledge toggle"

# Snapshot and run flag, symbol clock to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_req*"]
reason = "the snapshot request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_data*"]
reason = "snapshot, loaded only out of reset at the edge that toggles the request and held until its acknowledge returns, through a symbol reset as well"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_seen*"]
reason = "the snapshot acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_in.run_q*"]
reason = "run flag, a level that the APB side reads as the symbol reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_run*"]
reason = "APB reset as a registered level, which the snapshot sender reads to restart its request from 0 in a reset of both domains"

# Scan and structure
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the top's own chains after the floorplan"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "APB3 ready is tied high because every access completes without wait states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB address is word-aligned and the write data bits outside the register fields are ignored"

# Coverage
[[coverage.exclude]]
module = "mpic_reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n_in : second;"]
reason = "test_mode is tied to 0 in function, so the pin bypass is selected only in scan test, which the scan shift check of the top simulates"

[[coverage.exclude]]
module = "mpic_sincos"
text = ["default: quarter_wave = 7'd0;"]
reason = "the quarter-wave index is angle[5:0] or 64 minus it, so it stays within 0..64, and each of those values has its own case item"

# Power and IR drop
# Each partition copy adds its own sign-off power on the workload, taken apart: 14.9 mW of logic and clock,
# and its six SRAMs at 3 mW each. That run's 66.1 mW counts the SRAMs twice, once by their Liberty and once
# by the 3 mW, so only the 3 mW is kept. The figure is an estimate.
# The supply enters at the bumps, which the layout gives as the block pins of VDD and VSS on M9.
[power]
macro_mw.mpic_part = 32.9
