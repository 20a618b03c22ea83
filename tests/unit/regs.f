tb/cells/INVx1_ASAP7_75t_L.sv
tb/cells/AO22x1_ASAP7_75t_L.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/awsb_sync.sv
rtl/awsb_reset_sync.sv
rtl/awsb_clock_gate.sv
rtl/awsb_reg_cdc.sv
rtl/awsb_regs.sv
tests/unit/regs_tb.sv
