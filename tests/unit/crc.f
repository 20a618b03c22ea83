rtl/awsb_crc_line.sv
rtl/awsb_crc_run.sv
tests/unit/crc_tb.sv
