# SCAN SHIFT AND UNKNOWN OUTPUTS

CHECKS_DIR ?= $(BUILD)/checks
NETLIST ?= $(BUILD)/flow/5_scan_stitch.v
XCHECK_NETLIST ?= $(BUILD)/flow/6_place.v

.PHONY: scan-sim xcheck xcheck-netlist macro-access

# Every chain in shift mode. The chain report beside the netlist (reports/scan_chains.txt) gives
# the lengths, and the netlist the inversions along each chain.
scan-sim: $(NETLIST)
	python3 scripts/scan_shift_sim.py $(NETLIST) --sim "$(SIM_RUN)" --work $(CHECKS_DIR)/scan

# No control output unknown after both resets, on the RTL and on a gate-level netlist.
xcheck:
	python3 scripts/xcheck.py --sim "$(SIM_RUN)" --work $(CHECKS_DIR)/xcheck

xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/xcheck.py --sim "$(SIM_RUN)" --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_netlist

# MACRO ACCESSES

# Reads and writes per cycle of each macro kind at the workload run, from a monitor beside the bench.
ACCESS_DUT ?= awsb_tb.dut

macro-access: $(TB_FILES)
	python3 scripts/macro_access.py --sim "$(SIM_RUN)" --work $(CHECKS_DIR)/access --dut $(ACCESS_DUT) \
	    --period $(TB_PERIOD) $(TB_FILES)
