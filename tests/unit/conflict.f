rtl/awsb_conflict.sv
tests/unit/conflict_tb.sv
