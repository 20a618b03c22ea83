# CLOCK TREE, ROUTING, ECO, FINISHING AND VIEWS

FLOW_DIR ?= $(BUILD)/flow
LATE_PLACED ?= $(FLOW_DIR)/6_place.odb
LATE_THREADS ?= 4
LATE_SDC ?= constraints/func.sdc
LATE_CORNERS = SS TT FF
# The trunk layer hook holds the router's own command, so its path comes from the tools' make include.
LATE_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(LATE_THREADS) FLOW_SDC=$(LATE_SDC) FLOW_TRUNK_HOOK=$(PNR_TRUNK_HOOK) \
    FLOW_EXTRACTOR=$(OPENROAD)
LATE_SCRIPTS = flow/settings.tcl $(LATE_SDC) /opt/signoff/sdc.tcl
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_MODES = func shift
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: cts route eco finish views view-checks port-table view-check-abstract view-check-timing rules route-rules \
    clock-report cts-clock-report gate-report hold-report channel-report $(foreach mode,$(VIEW_MODES),view-check-sdc-$(mode))

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.gds
views: $(VIEWS_DIR)/awsb.lef $(foreach corner,$(LATE_CORNERS),$(VIEWS_DIR)/awsb_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc)
view-checks: view-check-abstract view-check-timing $(foreach mode,$(VIEW_MODES),view-check-sdc-$(mode))
rules: $(FLOW_DIR)/reports/rules.rpt
route-rules: $(FLOW_DIR)/reports/route_rules.rpt
clock-report: $(foreach corner,$(LATE_CORNERS),$(FLOW_DIR)/reports/clock_$(corner).rpt)
cts-clock-report: $(foreach corner,$(LATE_CORNERS),$(FLOW_DIR)/reports/cts_clock_$(corner).rpt)
gate-report: $(FLOW_DIR)/reports/clock_gates_SS.rpt
hold-report: $(FLOW_DIR)/reports/hold_cells.rpt
channel-report: $(FLOW_DIR)/reports/channel_usage.rpt

# A stage runs again only when the content of its inputs changes. Each stamp lists their checksums
# and is rewritten only when one of them differs, so a file that was merely touched starts nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/cts.inputs: $(LATE_PLACED) flow/cts.tcl flow/scan_reorder.tcl $(LATE_SCRIPTS)
	$(content_stamp)

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/cts.odb flow/route.tcl flow/extract.tcl $(LATE_SCRIPTS) $(PNR_TRUNK_HOOK)
	$(content_stamp)

$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.odb flow/eco.tcl flow/extract.tcl $(LATE_SCRIPTS) constraints/shift.sdc $(PNR_TRUNK_HOOK)
	$(content_stamp)

$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/settings.tcl
	$(content_stamp)

$(FLOW_DIR)/views.inputs: $(FLOW_DIR)/final.gds flow/views.tcl flow/extract.tcl $(LATE_SCRIPTS) constraints/shift.sdc
	$(content_stamp)

$(FLOW_DIR)/abstract.inputs: $(FLOW_DIR)/views.inputs scripts/abstract_lef.py
	$(content_stamp)

# STAGES

# One stage: its script, its log and its run time.
define late_stage
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(LATE_ENV) $(2) $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(3).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
endef

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call late_stage,cts,FLOW_PLACED=$(LATE_PLACED),cts)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(call late_stage,route,,route)

# Four passes of repair, each in a session of its own: both corners, FF alone, shift mode at SS and FF.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call late_stage,eco,FLOW_ECO_PASS=func,eco)
	$(call late_stage,eco,FLOW_ECO_PASS=fast,eco_fast)
	$(call late_stage,eco,FLOW_ECO_PASS=shift_slow,eco_shift_slow)
	$(call late_stage,eco,FLOW_ECO_PASS=shift_fast,eco_shift_fast)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.inputs
	$(call late_stage,finish,,final)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds

# VIEWS

# The abstract session also copies the GDS and writes both netlists.
$(VIEWS_DIR)/awsb.lef: $(FLOW_DIR)/abstract.inputs
	$(LATE_ENV) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views.log

$(VIEWS_DIR)/awsb.gds $(VIEWS_DIR)/awsb.v $(VIEWS_DIR)/awsb_lvs.v: $(VIEWS_DIR)/awsb.lef ;

# The final layout's parasitics, from the open extractor in a session of its own
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/views.inputs flow/extract.tcl
	$(LATE_ENV) FLOW_EXTRACT_DEF=$(FLOW_DIR)/final.def FLOW_EXTRACT_SPEF=$@.new \
	    $(OPENROAD) -exit -no_init -no_splash flow/extract.tcl > $(FLOW_DIR)/logs/extract_final.log 2>&1
	mv $@.new $@

# Each corner's Liberty view and SPEF are written in a session of their own.
$(VIEWS_DIR)/awsb_%.lib: $(FLOW_DIR)/views.inputs $(FLOW_DIR)/final.spef
	$(LATE_ENV) VIEW_CORNER=$* VIEW_SPEF=$(FLOW_DIR)/final.spef $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

$(VIEWS_DIR)/awsb_%.spef $(VIEWS_DIR)/func_%_undriven.sdc: $(VIEWS_DIR)/awsb_%.lib ;

# Each mode's stand-alone SDC is written on the SS parasitics, one mode a session.
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc): $(VIEWS_DIR)/%.sdc: $(VIEWS_DIR)/awsb_SS.spef
	$(LATE_ENV) VIEW_CORNER=SS VIEW_MODE=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

# CHECKS OF THE VIEWS

# Each check runs under its own key, so that a known miss listed in tb/pending lets the hand-off go on.
view-check-abstract: $(VIEWS_DIR)/awsb.lef
	scripts/own_check.sh view_abstract python3 scripts/check_abstract.py $< --def $(FLOW_DIR)/final.def \
	    --tech $(TECH_LEF) --shapes $(FLOW_DIR)/abstract_shapes.lef --report $(FLOW_DIR)/reports/abstract.rpt

view-check-timing: $(VIEWS_DIR)/awsb.lef $(foreach corner,$(LATE_CORNERS),$(FLOW_DIR)/reports/ports_$(corner).txt)
	scripts/own_check.sh view_timing python3 scripts/compare_views.py \
	    $(foreach corner,$(LATE_CORNERS),--corner $(VIEWS_DIR)/awsb_$(corner).lib $(FLOW_DIR)/reports/ports_$(corner).txt) \
	    --sdc $(VIEWS_DIR)/func_SS_undriven.sdc --lef $(VIEWS_DIR)/awsb.lef --report $(FLOW_DIR)/reports/view_timing.rpt

$(foreach mode,$(VIEW_MODES),view-check-sdc-$(mode)): view-check-sdc-%: $(VIEWS_DIR)/%.sdc
	SDC_FILE=$< SDC_RECORD=$(FLOW_DIR)/reports/sdc_$*.txt SDC_DATABASE=$(FLOW_DIR)/final.odb \
	    SDC_SPEF=$(VIEWS_DIR)/awsb_SS.spef SDC_REPORT=$(FLOW_DIR)/reports/sdc_$*.rpt FLOW_THREADS=$(LATE_THREADS) \
	    scripts/own_check.sh view_sdc_$* $(PNR_RUN) scripts/check_sdc.tcl

# The integration notes' port-timing table, from the views at SS and FF (make port-table).
port-table: $(FLOW_DIR)/reports/port_table.rst
$(FLOW_DIR)/reports/port_table.rst: $(VIEWS_DIR)/awsb_SS.lib $(VIEWS_DIR)/awsb_FF.lib scripts/port_table.py
	python3 scripts/port_table.py --slow $(VIEWS_DIR)/awsb_SS.lib --fast $(VIEWS_DIR)/awsb_FF.lib \
	    --sdc $(VIEWS_DIR)/func_SS_undriven.sdc --out $@.new
	mv $@.new $@

# The block's own timing at a few ports of each interface, from the SDC that the view was written from.
$(FLOW_DIR)/reports/ports_%.txt: $(VIEWS_DIR)/awsb_%.lib scripts/port_timing.tcl
	PORTS_CORNER=$* PORTS_DATABASE=$(FLOW_DIR)/final.odb PORTS_SDC=$(VIEWS_DIR)/func_$*_undriven.sdc \
	    PORTS_SPEF=$(VIEWS_DIR)/awsb_$*.spef PORTS_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) \
	    $(PNR_RUN) scripts/port_timing.tcl
	mv $@.new $@

# PRODUCT RULES AND CLOCK TREE

$(FLOW_DIR)/reports/rules.rpt: $(FLOW_DIR)/final.odb scripts/check_rules.tcl
	RULES_DATABASE=$< RULES_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/check_rules.tcl
	mv $@.new $@

$(FLOW_DIR)/reports/route_rules.rpt: $(FLOW_DIR)/route.odb scripts/check_rules.tcl
	RULES_DATABASE=$< RULES_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/check_rules.tcl
	mv $@.new $@

# Before routing the clock report goes by the placement estimate.
$(FLOW_DIR)/reports/cts_clock_%.rpt: $(FLOW_DIR)/cts.odb scripts/clock_report.tcl $(LATE_SDC)
	CLOCK_CORNER=$* CLOCK_DATABASE=$< CLOCK_SPEF=estimate CLOCK_SDC=$(LATE_SDC) \
	    CLOCK_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/clock_report.tcl
	mv $@.new $@

# Each clock gate class with its registers, its worst enable slack and how far ahead of its registers it is
# clocked, at SS on the final layout.
$(FLOW_DIR)/reports/clock_gates_%.rpt: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/awsb_%.spef scripts/clock_gate_report.tcl $(LATE_SDC)
	GATE_CORNER=$* GATE_DATABASE=$< GATE_SPEF=$(VIEWS_DIR)/awsb_$*.spef GATE_SDC=$(LATE_SDC) \
	    GATE_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/clock_gate_report.tcl
	mv $@.new $@

# Hold delay cells of the final layout by the kind of path that they pad
$(FLOW_DIR)/reports/hold_cells.rpt: $(FLOW_DIR)/final.odb scripts/hold_report.tcl
	HOLD_DATABASE=$< HOLD_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/hold_report.tcl
	mv $@.new $@

# M6 and M7 use of the global route in the data SRAMs' pin channels
$(FLOW_DIR)/reports/channel_usage.rpt: $(FLOW_DIR)/route.odb scripts/channel_usage.py
	python3 scripts/channel_usage.py $(FLOW_DIR)/groute.def $(FLOW_DIR)/groute.guide \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef > $@.new
	mv $@.new $@

$(FLOW_DIR)/reports/clock_%.rpt: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/awsb_%.spef scripts/clock_report.tcl $(LATE_SDC)
	CLOCK_CORNER=$* CLOCK_DATABASE=$< CLOCK_SPEF=$(VIEWS_DIR)/awsb_$*.spef CLOCK_SDC=$(LATE_SDC) \
	    CLOCK_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/clock_report.tcl
	mv $@.new $@

# AXI inputs in the fan-in of a clock-gate enable, and the registers that each AXI input reaches
AXI_FANIN_DEF ?= $(FLOW_DIR)/final.def
.PHONY: axi-fanin
axi-fanin: $(AXI_FANIN_DEF) scripts/axi_fanin.tcl
	@mkdir -p $(FLOW_DIR)/reports
	FLOW_RESULTS=$(FLOW_DIR) FANIN_DEF=$(AXI_FANIN_DEF) FANIN_OUT=$(FLOW_DIR)/reports/axi_fanin.rpt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/axi_fanin.tcl > $(FLOW_DIR)/logs/axi_fanin.log 2>&1 \
	    || { tail -n 5 $(FLOW_DIR)/logs/axi_fanin.log; cat $(FLOW_DIR)/reports/axi_fanin.rpt; false; }
	grep -v '^m_axi_rdata' $(FLOW_DIR)/reports/axi_fanin.rpt
