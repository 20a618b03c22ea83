# CLOCK TREE, ROUTING, ECO, FINISHING AND VIEWS

FLOW_DIR ?= $(BUILD)/flow
LATE_PLACED ?= $(FLOW_DIR)/6_place.odb
LATE_THREADS ?= 4
LATE_SDC ?= constraints/func.sdc
LATE_CORNERS = SS TT FF
LATE_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(LATE_THREADS) FLOW_SDC=$(LATE_SDC)
LATE_SCRIPTS = flow/settings.tcl $(LATE_SDC) /opt/signoff/sdc.tcl
VIEWS_DIR = $(FLOW_DIR)/views

.PHONY: cts route eco finish views rules clock-report

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.gds
views: $(VIEWS_DIR)/awsb.lef $(foreach corner,$(LATE_CORNERS),$(VIEWS_DIR)/awsb_$(corner).lib)
rules: $(FLOW_DIR)/reports/rules.rpt
clock-report: $(foreach corner,$(LATE_CORNERS),$(FLOW_DIR)/reports/clock_$(corner).rpt)

# A stage runs again only when the content of its inputs changes. Each stamp lists their checksums
# and is rewritten only when one of them differs, so a file that was merely touched starts nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/cts.inputs: $(LATE_PLACED) flow/cts.tcl $(LATE_SCRIPTS)
	$(content_stamp)

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/cts.odb flow/route.tcl $(LATE_SCRIPTS)
	$(content_stamp)

$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.odb flow/eco.tcl $(LATE_SCRIPTS)
	$(content_stamp)

$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/settings.tcl
	$(content_stamp)

$(FLOW_DIR)/views.inputs: $(FLOW_DIR)/final.gds flow/views.tcl $(LATE_SCRIPTS) constraints/shift.sdc
	$(content_stamp)

# STAGES

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(LATE_ENV) FLOW_PLACED=$(LATE_PLACED) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(LATE_ENV) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(LATE_ENV) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.inputs
	$(LATE_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.gds

# Each corner's Liberty view is written in a session of its own.
$(VIEWS_DIR)/awsb.lef: $(FLOW_DIR)/views.inputs
	$(LATE_ENV) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views.log

$(VIEWS_DIR)/awsb_%.lib: $(FLOW_DIR)/views.inputs
	$(LATE_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

$(VIEWS_DIR)/awsb_%.spef: $(VIEWS_DIR)/awsb_%.lib ;

# PRODUCT RULES AND CLOCK TREE

$(FLOW_DIR)/reports/rules.rpt: $(FLOW_DIR)/final.odb scripts/check_rules.tcl
	RULES_DATABASE=$< RULES_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/check_rules.tcl
	mv $@.new $@

$(FLOW_DIR)/reports/clock_%.rpt: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/awsb_%.spef scripts/clock_report.tcl $(LATE_SDC)
	CLOCK_CORNER=$* CLOCK_DATABASE=$< CLOCK_SPEF=$(VIEWS_DIR)/awsb_$*.spef CLOCK_SDC=$(LATE_SDC) \
	    CLOCK_REPORT=$@.new FLOW_THREADS=$(LATE_THREADS) $(PNR_RUN) scripts/clock_report.tcl
	mv $@.new $@
