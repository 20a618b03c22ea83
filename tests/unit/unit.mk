UNIT_OUT  ?= build/unit
UNIT_SEED ?= 1

.PHONY: unit unit-conflict unit-crc unit-regs unit-simulator

unit: unit-conflict unit-crc unit-regs

unit-simulator:
	@test -n "$(SIM_RUN)" || { echo "unit: SIM_RUN is not set (the tools make include defines it)"; exit 1; }

unit-conflict: unit-simulator
	$(SIM_RUN) -f tests/unit/conflict.f --top tb +seed=$(UNIT_SEED)

unit-regs: unit-simulator
	$(SIM_RUN) -f tests/unit/regs.f --top tb +seed=$(UNIT_SEED)

# The corrupted vector set must make the bench fail on its own mismatch
# message, so a bench that has stopped checking is noticed.
unit-crc: unit-simulator
	mkdir -p $(UNIT_OUT)
	python3 tests/unit/crc_check.py --seed $(UNIT_SEED) --out $(UNIT_OUT)/crc_vectors.hex
	$(SIM_RUN) -f tests/unit/crc.f --top tb +vectors=$(UNIT_OUT)/crc_vectors.hex +seed=$(UNIT_SEED)
	python3 tests/unit/crc_check.py --seed $(UNIT_SEED) --corrupt --out $(UNIT_OUT)/crc_vectors_bad.hex
	if $(SIM_RUN) -f tests/unit/crc.f --top tb +vectors=$(UNIT_OUT)/crc_vectors_bad.hex +seed=$(UNIT_SEED) \
	    > $(UNIT_OUT)/crc_bad.log 2>&1; then \
	  echo "unit-crc: corrupted vectors passed"; exit 1; \
	fi
	grep -q "running CRC mismatch" $(UNIT_OUT)/crc_bad.log
