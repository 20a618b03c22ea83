tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/awsb_clock_gate.sv
rtl/awsb_crc_line.sv
rtl/awsb_crc_run.sv
tests/unit/crc_tb.sv
