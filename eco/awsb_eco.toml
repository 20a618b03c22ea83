include = ["signoff/awsb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# Release 1.3 is release 1.2's routed database with the scan output gates of eco/scan_out.tcl.
[files]
synth = "build/synth/awsb.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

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
start = "build/flow/final.def"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
reason = "release 1.3 is a functional ECO on release 1.2's routed database, so every cell, pin and the outline stay where release 1.2 put them"

# TARGETS OF THE ECO

# Twelve AND gates on scan_mode and twelve port buffers behind them, one of each for every chain
[[goal]]
figure = "cells_added"
min = 24
max = 24

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The twelve scan_out nets, twelve nets from the old output buffers to the gates, twelve from the gates to the
# new buffers, and scan_mode, which gains the gates' inputs
[[goal]]
figure = "nets_rerouted"
max = 37
