include = ["signoff/mpic64_top.limits.toml", "signoff/revisions/mpic64_top_$revision.toml"]
design = "build/mpic64/design.json"
patience = 2

# 64 GBd derivative, the production revision at LANES = 8
# The design is the patched copy of the RTL, bench and model that make writes from eco/readback.patch and
# derivative/lanes8.patch, and the top is laid out afresh on the derivative partition's views. The flow
# meets the production figures itself, so there is no ECO and no [frozen] table.
# The layout revision names its files, the partition views that it is built on and the partitions' load
# (signoff/revisions). make passes the revision that it selects.
[vars]
revision = "r13"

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
         "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]",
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
