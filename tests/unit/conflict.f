tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/awsb_clock_gate.sv
rtl/awsb_conflict.sv
tests/unit/conflict_tb.sv
