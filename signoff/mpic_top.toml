include = "signoff/mpic_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/mpic_top/netlist.v"
def = "build/layout/mpic_top/final.def"
gds = "build/layout/mpic_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpic_top.sdc"]
vars = { MPIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mpic_top.sdc"]
vars = { MPIC_MODE = "shift" }

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "mpic_part"
lef = "build/views/mpic_part.lef"
gds = "build/views/mpic_part.gds"
lib = { slow = "build/views/mpic_part_SS.lib", typical = "build/views/mpic_part_TT.lib", fast = "build/views/mpic_part_FF.lib" }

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
reason = "configuration word, held from the toggle until its acknowledge returns"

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
reason = "snapshot, held from the toggle until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_seen*"]
reason = "the snapshot acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_in.run_q*"]
reason = "run flag, a level that the APB side reads as the symbol reset"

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
# Sign-off draws each copy's whole current at the partition's centre. The bumps therefore stand in columns
# on every second pair of M9 straps, 43.2 um apart, with VDD and VSS taking turns every 21.3 um along a
# column, so that each rail has a bump 10.65 um from the centre of every partition. Each bump's 16 um pad
# is given as three points along its strap.
[power]
macro_mw.mpic_part = 32.9
sources.VDD = [
    ["M9", 29.316, 27.83], ["M9", 29.316, 33.83], ["M9", 29.316, 39.83], ["M9", 72.516, 27.83], ["M9", 72.516, 33.83], ["M9", 72.516, 39.83],
    ["M9", 115.716, 27.83], ["M9", 115.716, 33.83], ["M9", 115.716, 39.83], ["M9", 158.916, 27.83], ["M9", 158.916, 33.83], ["M9", 158.916, 39.83],
    ["M9", 202.116, 27.83], ["M9", 202.116, 33.83], ["M9", 202.116, 39.83], ["M9", 245.316, 27.83], ["M9", 245.316, 33.83], ["M9", 245.316, 39.83],
    ["M9", 288.516, 27.83], ["M9", 288.516, 33.83], ["M9", 288.516, 39.83], ["M9", 331.716, 27.83], ["M9", 331.716, 33.83], ["M9", 331.716, 39.83],
    ["M9", 374.916, 27.83], ["M9", 374.916, 33.83], ["M9", 374.916, 39.83], ["M9", 418.116, 27.83], ["M9", 418.116, 33.83], ["M9", 418.116, 39.83],
    ["M9", 461.316, 27.83], ["M9", 461.316, 33.83], ["M9", 461.316, 39.83], ["M9", 504.516, 27.83], ["M9", 504.516, 33.83], ["M9", 504.516, 39.83],
    ["M9", 29.316, 70.40], ["M9", 29.316, 76.40], ["M9", 29.316, 82.40], ["M9", 72.516, 70.40], ["M9", 72.516, 76.40], ["M9", 72.516, 82.40],
    ["M9", 115.716, 70.40], ["M9", 115.716, 76.40], ["M9", 115.716, 82.40], ["M9", 158.916, 70.40], ["M9", 158.916, 76.40], ["M9", 158.916, 82.40],
    ["M9", 202.116, 70.40], ["M9", 202.116, 76.40], ["M9", 202.116, 82.40], ["M9", 245.316, 70.40], ["M9", 245.316, 76.40], ["M9", 245.316, 82.40],
    ["M9", 288.516, 70.40], ["M9", 288.516, 76.40], ["M9", 288.516, 82.40], ["M9", 331.716, 70.40], ["M9", 331.716, 76.40], ["M9", 331.716, 82.40],
    ["M9", 374.916, 70.40], ["M9", 374.916, 76.40], ["M9", 374.916, 82.40], ["M9", 418.116, 70.40], ["M9", 418.116, 76.40], ["M9", 418.116, 82.40],
    ["M9", 461.316, 70.40], ["M9", 461.316, 76.40], ["M9", 461.316, 82.40], ["M9", 504.516, 70.40], ["M9", 504.516, 76.40], ["M9", 504.516, 82.40],
    ["M9", 29.316, 112.97], ["M9", 29.316, 118.97], ["M9", 29.316, 124.97], ["M9", 72.516, 112.97], ["M9", 72.516, 118.97], ["M9", 72.516, 124.97],
    ["M9", 115.716, 112.97], ["M9", 115.716, 118.97], ["M9", 115.716, 124.97], ["M9", 158.916, 112.97], ["M9", 158.916, 118.97], ["M9", 158.916, 124.97],
    ["M9", 202.116, 112.97], ["M9", 202.116, 118.97], ["M9", 202.116, 124.97], ["M9", 245.316, 112.97], ["M9", 245.316, 118.97], ["M9", 245.316, 124.97],
    ["M9", 288.516, 112.97], ["M9", 288.516, 118.97], ["M9", 288.516, 124.97], ["M9", 331.716, 112.97], ["M9", 331.716, 118.97], ["M9", 331.716, 124.97],
    ["M9", 374.916, 112.97], ["M9", 374.916, 118.97], ["M9", 374.916, 124.97], ["M9", 418.116, 112.97], ["M9", 418.116, 118.97], ["M9", 418.116, 124.97],
    ["M9", 461.316, 112.97], ["M9", 461.316, 118.97], ["M9", 461.316, 124.97], ["M9", 504.516, 112.97], ["M9", 504.516, 118.97], ["M9", 504.516, 124.97],
    ["M9", 29.316, 155.55], ["M9", 29.316, 161.55], ["M9", 29.316, 167.55], ["M9", 72.516, 155.55], ["M9", 72.516, 161.55], ["M9", 72.516, 167.55],
    ["M9", 115.716, 155.55], ["M9", 115.716, 161.55], ["M9", 115.716, 167.55], ["M9", 158.916, 155.55], ["M9", 158.916, 161.55], ["M9", 158.916, 167.55],
    ["M9", 202.116, 155.55], ["M9", 202.116, 161.55], ["M9", 202.116, 167.55], ["M9", 245.316, 155.55], ["M9", 245.316, 161.55], ["M9", 245.316, 167.55],
    ["M9", 288.516, 155.55], ["M9", 288.516, 161.55], ["M9", 288.516, 167.55], ["M9", 331.716, 155.55], ["M9", 331.716, 161.55], ["M9", 331.716, 167.55],
    ["M9", 374.916, 155.55], ["M9", 374.916, 161.55], ["M9", 374.916, 167.55], ["M9", 418.116, 155.55], ["M9", 418.116, 161.55], ["M9", 418.116, 167.55],
    ["M9", 461.316, 155.55], ["M9", 461.316, 161.55], ["M9", 461.316, 167.55], ["M9", 504.516, 155.55], ["M9", 504.516, 161.55], ["M9", 504.516, 167.55],
    ["M9", 29.316, 198.12], ["M9", 29.316, 204.12], ["M9", 29.316, 210.12], ["M9", 72.516, 198.12], ["M9", 72.516, 204.12], ["M9", 72.516, 210.12],
    ["M9", 115.716, 198.12], ["M9", 115.716, 204.12], ["M9", 115.716, 210.12], ["M9", 158.916, 198.12], ["M9", 158.916, 204.12], ["M9", 158.916, 210.12],
    ["M9", 202.116, 198.12], ["M9", 202.116, 204.12], ["M9", 202.116, 210.12], ["M9", 245.316, 198.12], ["M9", 245.316, 204.12], ["M9", 245.316, 210.12],
    ["M9", 288.516, 198.12], ["M9", 288.516, 204.12], ["M9", 288.516, 210.12], ["M9", 331.716, 198.12], ["M9", 331.716, 204.12], ["M9", 331.716, 210.12],
    ["M9", 374.916, 198.12], ["M9", 374.916, 204.12], ["M9", 374.916, 210.12], ["M9", 418.116, 198.12], ["M9", 418.116, 204.12], ["M9", 418.116, 210.12],
    ["M9", 461.316, 198.12], ["M9", 461.316, 204.12], ["M9", 461.316, 210.12], ["M9", 504.516, 198.12], ["M9", 504.516, 204.12], ["M9", 504.516, 210.12],
    ["M9", 29.316, 240.69], ["M9", 29.316, 246.69], ["M9", 29.316, 252.69], ["M9", 72.516, 240.69], ["M9", 72.516, 246.69], ["M9", 72.516, 252.69],
    ["M9", 115.716, 240.69], ["M9", 115.716, 246.69], ["M9", 115.716, 252.69], ["M9", 158.916, 240.69], ["M9", 158.916, 246.69], ["M9", 158.916, 252.69],
    ["M9", 202.116, 240.69], ["M9", 202.116, 246.69], ["M9", 202.116, 252.69], ["M9", 245.316, 240.69], ["M9", 245.316, 246.69], ["M9", 245.316, 252.69],
    ["M9", 288.516, 240.69], ["M9", 288.516, 246.69], ["M9", 288.516, 252.69], ["M9", 331.716, 240.69], ["M9", 331.716, 246.69], ["M9", 331.716, 252.69],
    ["M9", 374.916, 240.69], ["M9", 374.916, 246.69], ["M9", 374.916, 252.69], ["M9", 418.116, 240.69], ["M9", 418.116, 246.69], ["M9", 418.116, 252.69],
    ["M9", 461.316, 240.69], ["M9", 461.316, 246.69], ["M9", 461.316, 252.69], ["M9", 504.516, 240.69], ["M9", 504.516, 246.69], ["M9", 504.516, 252.69],
]
sources.VSS = [
    ["M9", 26.676, 6.53], ["M9", 26.676, 12.53], ["M9", 26.676, 18.53], ["M9", 69.876, 6.53], ["M9", 69.876, 12.53], ["M9", 69.876, 18.53],
    ["M9", 113.076, 6.53], ["M9", 113.076, 12.53], ["M9", 113.076, 18.53], ["M9", 156.276, 6.53], ["M9", 156.276, 12.53], ["M9", 156.276, 18.53],
    ["M9", 199.476, 6.53], ["M9", 199.476, 12.53], ["M9", 199.476, 18.53], ["M9", 242.676, 6.53], ["M9", 242.676, 12.53], ["M9", 242.676, 18.53],
    ["M9", 285.876, 6.53], ["M9", 285.876, 12.53], ["M9", 285.876, 18.53], ["M9", 329.076, 6.53], ["M9", 329.076, 12.53], ["M9", 329.076, 18.53],
    ["M9", 372.276, 6.53], ["M9", 372.276, 12.53], ["M9", 372.276, 18.53], ["M9", 415.476, 6.53], ["M9", 415.476, 12.53], ["M9", 415.476, 18.53],
    ["M9", 458.676, 6.53], ["M9", 458.676, 12.53], ["M9", 458.676, 18.53], ["M9", 501.876, 6.53], ["M9", 501.876, 12.53], ["M9", 501.876, 18.53],
    ["M9", 26.676, 49.10], ["M9", 26.676, 55.10], ["M9", 26.676, 61.10], ["M9", 69.876, 49.10], ["M9", 69.876, 55.10], ["M9", 69.876, 61.10],
    ["M9", 113.076, 49.10], ["M9", 113.076, 55.10], ["M9", 113.076, 61.10], ["M9", 156.276, 49.10], ["M9", 156.276, 55.10], ["M9", 156.276, 61.10],
    ["M9", 199.476, 49.10], ["M9", 199.476, 55.10], ["M9", 199.476, 61.10], ["M9", 242.676, 49.10], ["M9", 242.676, 55.10], ["M9", 242.676, 61.10],
    ["M9", 285.876, 49.10], ["M9", 285.876, 55.10], ["M9", 285.876, 61.10], ["M9", 329.076, 49.10], ["M9", 329.076, 55.10], ["M9", 329.076, 61.10],
    ["M9", 372.276, 49.10], ["M9", 372.276, 55.10], ["M9", 372.276, 61.10], ["M9", 415.476, 49.10], ["M9", 415.476, 55.10], ["M9", 415.476, 61.10],
    ["M9", 458.676, 49.10], ["M9", 458.676, 55.10], ["M9", 458.676, 61.10], ["M9", 501.876, 49.10], ["M9", 501.876, 55.10], ["M9", 501.876, 61.10],
    ["M9", 26.676, 91.67], ["M9", 26.676, 97.67], ["M9", 26.676, 103.67], ["M9", 69.876, 91.67], ["M9", 69.876, 97.67], ["M9", 69.876, 103.67],
    ["M9", 113.076, 91.67], ["M9", 113.076, 97.67], ["M9", 113.076, 103.67], ["M9", 156.276, 91.67], ["M9", 156.276, 97.67], ["M9", 156.276, 103.67],
    ["M9", 199.476, 91.67], ["M9", 199.476, 97.67], ["M9", 199.476, 103.67], ["M9", 242.676, 91.67], ["M9", 242.676, 97.67], ["M9", 242.676, 103.67],
    ["M9", 285.876, 91.67], ["M9", 285.876, 97.67], ["M9", 285.876, 103.67], ["M9", 329.076, 91.67], ["M9", 329.076, 97.67], ["M9", 329.076, 103.67],
    ["M9", 372.276, 91.67], ["M9", 372.276, 97.67], ["M9", 372.276, 103.67], ["M9", 415.476, 91.67], ["M9", 415.476, 97.67], ["M9", 415.476, 103.67],
    ["M9", 458.676, 91.67], ["M9", 458.676, 97.67], ["M9", 458.676, 103.67], ["M9", 501.876, 91.67], ["M9", 501.876, 97.67], ["M9", 501.876, 103.67],
    ["M9", 26.676, 134.25], ["M9", 26.676, 140.25], ["M9", 26.676, 146.25], ["M9", 69.876, 134.25], ["M9", 69.876, 140.25], ["M9", 69.876, 146.25],
    ["M9", 113.076, 134.25], ["M9", 113.076, 140.25], ["M9", 113.076, 146.25], ["M9", 156.276, 134.25], ["M9", 156.276, 140.25], ["M9", 156.276, 146.25],
    ["M9", 199.476, 134.25], ["M9", 199.476, 140.25], ["M9", 199.476, 146.25], ["M9", 242.676, 134.25], ["M9", 242.676, 140.25], ["M9", 242.676, 146.25],
    ["M9", 285.876, 134.25], ["M9", 285.876, 140.25], ["M9", 285.876, 146.25], ["M9", 329.076, 134.25], ["M9", 329.076, 140.25], ["M9", 329.076, 146.25],
    ["M9", 372.276, 134.25], ["M9", 372.276, 140.25], ["M9", 372.276, 146.25], ["M9", 415.476, 134.25], ["M9", 415.476, 140.25], ["M9", 415.476, 146.25],
    ["M9", 458.676, 134.25], ["M9", 458.676, 140.25], ["M9", 458.676, 146.25], ["M9", 501.876, 134.25], ["M9", 501.876, 140.25], ["M9", 501.876, 146.25],
    ["M9", 26.676, 176.82], ["M9", 26.676, 182.82], ["M9", 26.676, 188.82], ["M9", 69.876, 176.82], ["M9", 69.876, 182.82], ["M9", 69.876, 188.82],
    ["M9", 113.076, 176.82], ["M9", 113.076, 182.82], ["M9", 113.076, 188.82], ["M9", 156.276, 176.82], ["M9", 156.276, 182.82], ["M9", 156.276, 188.82],
    ["M9", 199.476, 176.82], ["M9", 199.476, 182.82], ["M9", 199.476, 188.82], ["M9", 242.676, 176.82], ["M9", 242.676, 182.82], ["M9", 242.676, 188.82],
    ["M9", 285.876, 176.82], ["M9", 285.876, 182.82], ["M9", 285.876, 188.82], ["M9", 329.076, 176.82], ["M9", 329.076, 182.82], ["M9", 329.076, 188.82],
    ["M9", 372.276, 176.82], ["M9", 372.276, 182.82], ["M9", 372.276, 188.82], ["M9", 415.476, 176.82], ["M9", 415.476, 182.82], ["M9", 415.476, 188.82],
    ["M9", 458.676, 176.82], ["M9", 458.676, 182.82], ["M9", 458.676, 188.82], ["M9", 501.876, 176.82], ["M9", 501.876, 182.82], ["M9", 501.876, 188.82],
    ["M9", 26.676, 219.39], ["M9", 26.676, 225.39], ["M9", 26.676, 231.39], ["M9", 69.876, 219.39], ["M9", 69.876, 225.39], ["M9", 69.876, 231.39],
    ["M9", 113.076, 219.39], ["M9", 113.076, 225.39], ["M9", 113.076, 231.39], ["M9", 156.276, 219.39], ["M9", 156.276, 225.39], ["M9", 156.276, 231.39],
    ["M9", 199.476, 219.39], ["M9", 199.476, 225.39], ["M9", 199.476, 231.39], ["M9", 242.676, 219.39], ["M9", 242.676, 225.39], ["M9", 242.676, 231.39],
    ["M9", 285.876, 219.39], ["M9", 285.876, 225.39], ["M9", 285.876, 231.39], ["M9", 329.076, 219.39], ["M9", 329.076, 225.39], ["M9", 329.076, 231.39],
    ["M9", 372.276, 219.39], ["M9", 372.276, 225.39], ["M9", 372.276, 231.39], ["M9", 415.476, 219.39], ["M9", 415.476, 225.39], ["M9", 415.476, 231.39],
    ["M9", 458.676, 219.39], ["M9", 458.676, 225.39], ["M9", 458.676, 231.39], ["M9", 501.876, 219.39], ["M9", 501.876, 225.39], ["M9", 501.876, 231.39],
]
