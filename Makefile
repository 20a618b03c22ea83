SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
CT_DEPTH ?= 24
SYNTH_THREADS ?= 3
EQUIV_THREADS ?= 3
SIGNOFF_ARGS ?=

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/awsb.v
EQUIV_DIR = $(BUILD)/equiv
SYNTH_SDC = constraints/func.sdc

# Layout results that the flow fragment provides.
PLACED_DEF ?= $(BUILD)/flow/4_global_place.def
PLACED_NETLIST ?= $(BUILD)/flow/4_global_place.v

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include tests/unit/unit.mk
-include tests/smoke/smoke.mk
-include flow/flow.mk
-include flow/late.mk
-include tests/checks.mk
-include tests/lockstep/lockstep.mk
-include tests/gates/gates.mk
-include tests/throughput/throughput.mk

.PHONY: synth vt-mix register-report equiv ci-flow check-floorplan clean-synth print-% FORCE

FORCE:

# SYNTHESIS

synth: $(SYNTH_NETLIST)
	python3 scripts/vt_mix.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/vt_mix.rpt

# Synthesis runs again only when the sum of an input or the depth changes, never for a date alone.
$(SYNTH_DIR)/inputs.sum: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ md5sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json; echo "CT_DEPTH $(CT_DEPTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	$(SYNTH_RUN) $(SYNTH_DIR) $(CT_DEPTH) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@if grep -q '$(SYNTH_SDC_WARNING)' $(SYNTH_DIR)/synth.log; then \
	    echo "synthesis could not apply every constraint (see $(SYNTH_DIR)/synth.log)"; rm -f $@; exit 1; fi

vt-mix: $(SYNTH_NETLIST)
	python3 scripts/vt_mix.py $(SYNTH_NETLIST)

# Registers by unit: hold multiplexers, clock gates and the inverters behind QN.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REPORT_NETLIST ?= $(SYNTH_NETLIST)
register-report: $(REPORT_NETLIST)
	python3 scripts/register_report.py $(REPORT_NETLIST) --json $(REPORT_NETLIST:.v=.registers.json) \
	    --liberty $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib*) \
	    $(wildcard $(LIB_DIR)/fake*.lib) | tee $(REPORT_NETLIST:.v=.registers.rpt)

clean-synth:
	rm -rf $(SYNTH_DIR)

# FLOW THROUGH GLOBAL PLACEMENT

ci-flow: $(SYNTH_NETLIST) $(PLACED_DEF)
	python3 scripts/vt_mix.py $(PLACED_NETLIST)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# EQUIVALENCE

# The placed netlist carries scan, so scan_en is held low and the scan outputs are left out.
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_RUN) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR) \
	    --ct-depth $(CT_DEPTH) --threads $(EQUIV_THREADS) $(RTL_FILES)

# Prints a variable, for scripts that need a path from here.
print-%:
	@echo $($*)

# SIGN-OFF

.PHONY: signoff timing-909 lef-pins hold-check handoff views-handoff power-sources frozen-pins picture floorplan-picture congestion-picture

# The hand-off views (GDS, LEF, Liberty and SPEF for each corner, both netlists and both SDCs) of the
# release's layout, their checks, and the port-timing table of the integration notes
handoff: views-handoff

# The views, their checks and the port-timing table of the layout in FLOW_DIR
views-handoff: views view-checks port-table

# The grade keeps release 1.2's abstract in size and pins; obstructions may differ.
RELEASE_PINS_LEF = signoff/release-1.2-pins.lef
lef-pins: $(VIEWS_DIR)/awsb.lef
	python3 scripts/lef_diff.py $(RELEASE_PINS_LEF) $< --allow obstructions

# Every result from the checkout to GDS and the views, then the project's own checks and the sign-off command
# on the layout. Every check runs, and the target fails at the end if one of them failed; an own check that
# fails counts only while tb/pending does not list its key. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv.
signoff: views
	status=0; \
	$(MAKE) -k view-checks || status=1; \
	scripts/own_check.sh lef_pins $(MAKE) lef-pins || status=1; \
	scripts/own_check.sh rules $(MAKE) rules || status=1; \
	scripts/own_check.sh clock_tree $(MAKE) clock-report || status=1; \
	scripts/own_check.sh clock_gates $(MAKE) gate-report || status=1; \
	scripts/own_check.sh axi_fanin $(MAKE) axi-fanin || status=1; \
	scripts/own_check.sh scan_shift $(MAKE) scan-sim NETLIST=$(FLOW_DIR)/final.v || status=1; \
	scripts/own_check.sh xcheck $(MAKE) xcheck || status=1; \
	scripts/own_check.sh xcheck_netlist $(MAKE) xcheck-netlist XCHECK_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	scripts/own_check.sh lockstep $(MAKE) lockstep || status=1; \
	scripts/own_check.sh vt_mix python3 scripts/vt_mix.py $(FLOW_DIR)/final.v || status=1; \
	scripts/own_check.sh floorplan python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def || status=1; \
	scripts/own_check.sh hold_cells $(MAKE) hold-check || status=1; \
	signoff run signoff/awsb.toml $(SIGNOFF_ARGS) || status=1; \
	scripts/own_check.sh cell_power python3 scripts/cell_power.py $(BUILD)/signoff/awsb/report.json \
	    --max-mw $(CELL_POWER_MAX_MW) || status=1; \
	exit $$status

# Bounds of the grade that the sign-off does not hold: hold delay cells, and standard-cell power at the workload
# (release 1.3's 15.58 mW a cycle at 833 ps, plus 5%)
HOLD_CELLS_MAX = 2200
CELL_POWER_MAX_MW = 17.85

hold-check: $(FLOW_DIR)/reports/hold_cells.rpt
	awk '$$1 == "total" { cells = $$3 } END { if (cells == "") { print "hold-check: no total in $<"; exit 2 } \
	    print "hold delay cells " cells ", at most $(HOLD_CELLS_MAX)"; exit (cells > $(HOLD_CELLS_MAX)) }' $<

# The same layout's timing with clk_core at 909 ps, the 1.1 GHz grade
timing-909: finish
	signoff run signoff/awsb.toml --only slack -D core_period=909 --out $(BUILD)/signoff/awsb-909

# The IR-drop check's feed points follow the M9 straps of the routed design. The file is committed, and
# this target writes it again after a change of the outline or the grid.
power-sources: $(FLOW_DIR)/final.def
	python3 scripts/power_sources.py $< --out signoff/power_sources.toml

# The outline, rows and pins of a release for the frozen check. A release's own layout is passed as
# FROZEN_DEF, for example the final DEF of a clean build of its commit.
FROZEN_DEF ?= $(FLOW_DIR)/final.def
FROZEN_PINS ?= signoff/release-1.2-pins.def
frozen-pins: $(FROZEN_DEF)
	python3 scripts/frozen_pins.py $< --out $(FROZEN_PINS)

# The README's picture of the routed block, drawn large enough for the viewer to show cells and then
# scaled down.
picture: $(FLOW_DIR)/final.def flow/picture.tcl
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$(FLOW_DIR)/layout_full.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl
	convert $(FLOW_DIR)/layout_full.png -resize 800x -colors 64 doc/layout.png

# The floorplan picture (macros by kind, unit regions, keep-out and pin sides) from the final DEF. The PNG is
# written without metadata, so a rebuild from the same DEF changes no bytes.
floorplan-picture: $(FLOW_DIR)/final.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(BUILD)/floorplan.svg
	convert -limit thread 1 $(BUILD)/floorplan.svg -strip -depth 8 doc/floorplan.png

# The gcells that the global route filled beyond the adjusted capacity, over the macros.
CONGESTION_TITLE ?= Global route
congestion-picture: $(FLOW_DIR)/route.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(FLOW_DIR)/groute.def $(FLOW_DIR)/reports/groute_congestion.rpt \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --title "$(CONGESTION_TITLE)" --out $(BUILD)/congestion.svg
	convert -limit thread 1 $(BUILD)/congestion.svg -strip -depth 8 doc/congestion.png
