# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODELS := awsb_protocol awsb_lookup

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -a -A2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -a -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    tail -60 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED (exit $$status, see $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --colour off $< -o $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
