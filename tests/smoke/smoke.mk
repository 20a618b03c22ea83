SMOKE_DIR := $(BUILD)/smoke
SMOKE_SOURCES := tb/macros/awsb_fault_pkg.sv $(filter-out tb/macros/awsb_fault_pkg.sv,$(wildcard tb/macros/*.sv)) \
                 $(wildcard tb/cells/*.sv) $(wildcard rtl/*.sv) tests/smoke/awsb_smoke_tb.sv

.PHONY: smoke

# A run passes only when the simulator exits cleanly and the bench printed its pass line.
smoke:
	mkdir -p $(SMOKE_DIR)
	printf '$(CURDIR)/%s\n' $(SMOKE_SOURCES) > $(SMOKE_DIR)/files.f
	cd $(SMOKE_DIR) && $(SIM_RUN) -f files.f --top awsb_smoke_tb > smoke.log 2>&1 || (tail -n 20 smoke.log; false)
	tail -n 5 $(SMOKE_DIR)/smoke.log
	grep -q '^SMOKE PASS' $(SMOKE_DIR)/smoke.log
