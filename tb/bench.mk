# Testbench runs in the simulator, and the generated test cases.

TB_BUILD  ?= $(BUILD)/sim
TB_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TB_RUNS   ?= test=workload \
             test=overlap \
             test=reads \
             test=naks \
             test=replay \
             test=faults \
             test=resets \
             test=regs \
             test=counterexamples \
             test=random,seed=1 \
             test=random,seed=2 \
             test=random,seed=3

TB_FILES  := tb/macros/awsb_fault_pkg.sv $(filter-out tb/macros/awsb_fault_pkg.sv,$(wildcard tb/macros/*.sv)) \
             $(wildcard tb/cells/*.sv) $(sort $(wildcard rtl/*.sv)) \
             tb/awsb_tb_pkg.sv tb/awsb_tb_host.sv tb/awsb_tb.sv

.PHONY: sim cases

# A run passes when the simulator exits 0, which it does not after a failed assertion, and its last BENCH
# line is BENCH PASS. The last run starts the
# design from a random state, with options that the tool settings give.
sim: $(TB_FILES)
	mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_FILES) > $(TB_BUILD)/files.f
	status=0; \
	for run in $(TB_RUNS); do \
	  code=0; args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/'); \
	  log=$(TB_BUILD)/$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_RUN) -f $(TB_BUILD)/files.f --top awsb_tb $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else echo "FAIL $$run (exit $$code)"; status=1; fi; \
	done; \
	log=$(TB_BUILD)/random_start.log; \
	if [ -z "$(SIM_RANDOM_START)" ]; then \
	  echo "FAIL random_start: SIM_RANDOM_START is not set"; status=1; \
	else \
	  code=0; $(SIM_RUN) -f $(TB_BUILD)/files.f --top awsb_tb $(SIM_RANDOM_START) +test=regs +period_ns=$(TB_PERIOD) > $$log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then echo "PASS random_start"; \
	  else echo "FAIL random_start (exit $$code)"; status=1; fi; \
	fi; \
	exit $$status

cases: model/awsb_ref.py
	python3 model/awsb_ref.py --self-test --write-cases tests/cases
