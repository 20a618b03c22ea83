# TOOLS

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# SYNTHESIS

# The run record makes the exit code tell a failed or unfinished run.
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
# An SDC line that synthesis cannot apply, or that matches nothing, is only a warning there.
SYNTH_SDC_WARNING = \[SDC-002\]

# LAYOUT

PNR_RUN = $(PNR) -exit -no_init -no_splash
# The router's own per-net layer range, which keeps the clock trunks on M6 and M7.
PNR_TRUNK_HOOK = tools/trunk_layers.tcl

# SIMULATION

SIM_THREADS ?= 2
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS)
# A random start state for the design alone, from a fixed seed.
SIM_RANDOM_START = $(call SIM_RANDOM_START_OF,awsb,7)
# The same for the modules listed first, from the seed given second. Each register's value is drawn from the
# seed and its instance path.
SIM_RANDOM_START_OF = --two-state=random:$(2) $(addprefix --two-state-module ,$(1))
# Sets a parameter of the top module, written as NAME=VALUE right after it.
SIM_TOP_PARAM = -G

# EQUIVALENCE

EQUIV_RUN = python3 tools/equiv_job.py
