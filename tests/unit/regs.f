rtl/awsb_sync.sv
rtl/awsb_reset_sync.sv
rtl/awsb_reg_cdc.sv
rtl/awsb_regs.sv
tests/unit/regs_tb.sv
