LOCKSTEP_DIR    ?= $(BUILD)/lockstep
LOCKSTEP_RTL    ?= rtl
LOCKSTEP_CYCLES ?= 20000
# Release 1.3 with the port changes that the documents have made since, each named in the patch
LOCKSTEP_PATCH  ?= tests/lockstep/release-1.3-repairs.patch

# Seeds of the random start state, in the register test as in the bench's own random-start run
LOCKSTEP_START_SEEDS ?= 7 8 9 10

# Random bench runs as depth:seed
LOCKSTEP_RANDOM ?= $(foreach seed,$(shell seq 1 100),24:$(seed)) \
                   $(foreach seed,$(shell seq 101 120),32:$(seed)) \
                   $(foreach seed,$(shell seq 121 140),40:$(seed))

# Allocator runs beside release 1.3's allocator as depth:seed
LOCKSTEP_ALLOC ?= 24:1 32:2 40:3 24:4 32:5
LOCKSTEP_ALLOC_CYCLES ?= 50000

LOCKSTEP_DESIGN := tests/lockstep/awsb_fault_pkg.sv \
                   $(filter-out tb/macros/awsb_fault_pkg.sv,$(wildcard tb/macros/*.sv)) \
                   $(wildcard tb/cells/*.sv) $(sort $(wildcard $(LOCKSTEP_RTL)/*.sv))

# The wrapper's last line must read LOCKSTEP PASS, after a clean exit of the simulator.
LOCKSTEP_PASSED = [ $$code -eq 0 ] && [ "$$(grep '^LOCKSTEP ' $$log | tail -n 1 | cut -d ' ' -f 2)" = PASS ]

.PHONY: lockstep

# The locked bench runs from a copy of its top in the build folder, with the wrapper in place of the design.
lockstep:
	@test -n "$(TB_RUNS)" || { echo "lockstep: TB_RUNS is not set (tb/bench.mk defines it)"; exit 1; }
	@test -n "$(wildcard $(LOCKSTEP_RTL)/awsb.sv)" || { echo "lockstep: no awsb.sv in $(LOCKSTEP_RTL)"; exit 1; }
	@test -n "$(call SIM_RANDOM_START_OF,awsb,1)" || { echo "lockstep: SIM_RANDOM_START_OF is not set (tools/tools.mk defines it)"; exit 1; }
	mkdir -p $(LOCKSTEP_DIR)
	python3 tests/lockstep/release_rtl.py --out $(LOCKSTEP_DIR)/release $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH))

	sed 's/^  awsb dut (/  awsb_lockstep dut (/' tb/awsb_tb.sv > $(LOCKSTEP_DIR)/awsb_tb.sv
	test $$(grep -c '^  awsb_lockstep dut (' $(LOCKSTEP_DIR)/awsb_tb.sv) -eq 1

	{ printf '%s\n' $(LOCKSTEP_DESIGN); cat $(LOCKSTEP_DIR)/release/files.f; \
	  printf '%s\n' tests/lockstep/awsb_lockstep.sv tb/awsb_tb_pkg.sv; } > $(LOCKSTEP_DIR)/design.f
	{ cat $(LOCKSTEP_DIR)/design.f; printf '%s\n' tb/awsb_tb_host.sv $(LOCKSTEP_DIR)/awsb_tb.sv; } > $(LOCKSTEP_DIR)/bench.f
	{ cat $(LOCKSTEP_DIR)/design.f; printf '%s\n' tests/lockstep/awsb_random_tb.sv; } > $(LOCKSTEP_DIR)/random.f
	printf '%s\n' $(wildcard tb/cells/*.sv) $(LOCKSTEP_RTL)/awsb_clock_gate.sv $(LOCKSTEP_RTL)/awsb_alloc.sv \
	    $(LOCKSTEP_DIR)/release/awsb_clock_gate.sv $(LOCKSTEP_DIR)/release/awsb_alloc.sv \
	    tb/awsb_tb_pkg.sv tests/lockstep/awsb_alloc_lockstep_tb.sv > $(LOCKSTEP_DIR)/alloc.f

	passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  code=0; args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/'); \
	  log=$(LOCKSTEP_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_RUN) -f $(LOCKSTEP_DIR)/bench.f --top awsb_tb $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || code=$$?; \
	  if $(LOCKSTEP_PASSED) && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; passed=$$((passed + 1)); \
	  else echo "FAIL $$run (exit $$code, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	for seed in $(LOCKSTEP_START_SEEDS); do \
	  code=0; log=$(LOCKSTEP_DIR)/random_start_$$seed.log; \
	  $(SIM_RUN) -f $(LOCKSTEP_DIR)/bench.f --top awsb_tb $(call SIM_RANDOM_START_OF,awsb awsb_release,$$seed) \
	      +test=regs +period_ns=$(TB_PERIOD) > $$log 2>&1 || code=$$?; \
	  if $(LOCKSTEP_PASSED) && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS random start $$seed"; passed=$$((passed + 1)); \
	  else echo "FAIL random start $$seed (exit $$code, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	for run in $(LOCKSTEP_RANDOM); do \
	  depth=$${run%:*}; seed=$${run#*:}; code=0; \
	  log=$(LOCKSTEP_DIR)/random_$${depth}_$${seed}.log; \
	  $(SIM_RUN) -f $(LOCKSTEP_DIR)/random.f --top awsb_random_tb $(SIM_TOP_PARAM)CT_DEPTH=$$depth \
	      +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) > $$log 2>&1 || code=$$?; \
	  if $(LOCKSTEP_PASSED) && grep -q '^RANDOM ' $$log; then passed=$$((passed + 1)); \
	  else echo "FAIL random seed $$seed at CT_DEPTH $$depth (exit $$code, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	for run in $(LOCKSTEP_ALLOC); do \
	  depth=$${run%:*}; seed=$${run#*:}; code=0; \
	  log=$(LOCKSTEP_DIR)/alloc_$${depth}_$${seed}.log; \
	  $(SIM_RUN) -f $(LOCKSTEP_DIR)/alloc.f --top awsb_alloc_lockstep_tb $(SIM_TOP_PARAM)CT_DEPTH=$$depth \
	      +seed=$$seed +cycles=$(LOCKSTEP_ALLOC_CYCLES) > $$log 2>&1 || code=$$?; \
	  if $(LOCKSTEP_PASSED); then echo "PASS allocator seed $$seed at CT_DEPTH $$depth"; passed=$$((passed + 1)); \
	  else echo "FAIL allocator seed $$seed at CT_DEPTH $$depth (exit $$code, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
