include = ["signoff/awsb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The 1.2 GHz grade. -D core_period=909 times the same layout for the 1.1 GHz grade.
[vars]
core_period = "833"

[files]
synth = "build/synth/awsb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN

# scan_out is compared in func, where the gate on scan_mode holds each pin low as the RTL does.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.cfg_req", "u_reg_cdc.core_ack"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_write", "u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata", "u_reg_cdc.core_rdata_hold"]
reason = "held while the handshake is busy and read only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain; clk_core has a second one for the five AXI handshake outputs, which may release a cycle apart from the first while the handshake registers behind both are still low"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the cfg_clk segment and the clk_core flops of its scan chain"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "m_axi_rlast"]
reason = "no register holds a field in write-data bits 11:8, and the register port stays 32 bits wide as the interface gives it; the read path counts the beats of each burst it asked for, so rlast adds nothing"

# FROZEN AT RELEASE 1.2

[frozen]
start = "signoff/release-1.2-pins.def"
keep = ["ports", "pin_order", "pins", "outline"]
reason = "the 1.2 GHz grade swaps into the chip's floorplan in place of release 1.2 and 1.3, so ports, pin order, pin shapes and the outline stay where release 1.2 put them"

# TARGETS OF THE GRADE

[[goal]]
figure = "period_ns"
max = 0.833

# Release 1.3's placed cells plus 5%
[[goal]]
figure = "placed_cells"
max = 91000
