THROUGHPUT_DIR       ?= $(BUILD)/throughput
THROUGHPUT_DEPTHS    ?= 24 40
THROUGHPUT_LATENCIES ?= 100 330 350 379 515 550 651
THROUGHPUT_JOBS      ?= 4

THROUGHPUT_FILES := tb/macros/awsb_fault_pkg.sv $(filter-out tb/macros/awsb_fault_pkg.sv,$(wildcard tb/macros/*.sv)) \
                    $(wildcard tb/cells/*.sv) $(sort $(wildcard rtl/*.sv)) \
                    tb/awsb_tb_pkg.sv tb/awsb_tb_host.sv tests/throughput/awsb_throughput_tb.sv

.PHONY: throughput

# Sustained 16-line writes at each depth and host B latency, outside the sign-off's bench list. Runs go
# side by side, THROUGHPUT_JOBS at a time, and each must end with THROUGHPUT PASS. The table lists each
# run's payload rate, the mean slot hold of the measured writes and that of a lone write, in cycles.
throughput: $(THROUGHPUT_FILES)
	mkdir -p $(THROUGHPUT_DIR)
	printf '%s\n' $(THROUGHPUT_FILES) > $(THROUGHPUT_DIR)/files.f
	for depth in $(THROUGHPUT_DEPTHS); do for latency in $(THROUGHPUT_LATENCIES); do echo $$depth $$latency; done; done | \
	  xargs -P $(THROUGHPUT_JOBS) -L 1 sh -c '$(SIM_RUN) -f $(THROUGHPUT_DIR)/files.f --top awsb_throughput_tb \
	    $(SIM_TOP_PARAM)CT_DEPTH=$$0 +latency=$$1 > $(THROUGHPUT_DIR)/depth$${0}_latency$$1.log 2>&1 || true'
	printf '%-9s %-8s %-8s %-10s %s\n' CT_DEPTH latency rate hold lone_hold | tee $(THROUGHPUT_DIR)/throughput.rpt; \
	for depth in $(THROUGHPUT_DEPTHS); do for latency in $(THROUGHPUT_LATENCIES); do \
	  log=$(THROUGHPUT_DIR)/depth$${depth}_latency$$latency.log; \
	  if [ "$$(grep '^THROUGHPUT ' $$log | tail -n 1)" = "THROUGHPUT PASS" ]; then \
	    grep '^RESULT ' $$log | tail -n 1 | awk '{ printf "%-9s %-8s %-8s %-10s %s\n", $$2, $$3, $$4, $$5, $$6 }'; \
	  else echo "FAIL depth $$depth latency $$latency ($$log)"; fi; \
	done; done | tee -a $(THROUGHPUT_DIR)/throughput.rpt; \
	! grep -q '^FAIL' $(THROUGHPUT_DIR)/throughput.rpt
