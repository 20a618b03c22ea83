GATES_DIR := $(BUILD)/gates
GATES_REPORT ?=

.PHONY: gate-share

# The bench's workload run with a probe on every clock gate; the open share of each class follows.
gate-share: $(TB_FILES) tests/gates/awsb_gate_probe.sv
	mkdir -p $(GATES_DIR)
	printf '%s\n' $(TB_FILES) tests/gates/awsb_gate_probe.sv > $(GATES_DIR)/files.f
	$(SIM_RUN) -f $(GATES_DIR)/files.f --top awsb_tb +test=workload +period_ns=$(TB_PERIOD) > $(GATES_DIR)/workload.log 2>&1
	test "$$(grep '^BENCH ' $(GATES_DIR)/workload.log | tail -n 1)" = "BENCH PASS"
	python3 scripts/gate_share.py $(GATES_DIR)/workload.log $(if $(GATES_REPORT),--gates $(GATES_REPORT)) \
	    | tee $(GATES_DIR)/gate_share.rpt
