# RELEASE 1.3: THE SCAN OUTPUT ECO ON RELEASE 1.2'S ROUTED DATABASE

ECO_DIR ?= $(BUILD)/eco
ECO_START = $(FLOW_DIR)/final.odb
# SHA-256 of release 1.2's final DEF (signoff-07), which the unchanged flow must give again byte for byte
ECO_BASE_SUM = eco/release-1.2-final.sha256

# The late rules run again on the ECO's folder. Its final layout is made here, so that make there
# never looks for the flow's stages behind it.
ECO_MAKE = $(MAKE) FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/final.inputs -o $(ECO_DIR)/final.gds

.PHONY: eco eco-base eco-views eco-handoff eco-lef

eco: $(ECO_DIR)/final.gds

ifneq ($(ECO_DIR),$(FLOW_DIR))

$(ECO_DIR)/scan_out.inputs: $(ECO_START) eco/scan_out.tcl flow/settings.tcl constraints/shift.sdc $(PNR_TRUNK_HOOK)
	$(content_stamp)

# The chains keep their flops and order, so the stitching stage's chain report still holds.
$(ECO_DIR)/scan_out.odb: $(ECO_DIR)/scan_out.inputs
	mkdir -p $(ECO_DIR)/reports
	cp $(FLOW_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/scan_chains.txt
	FLOW_RESULTS=$(ECO_DIR) ECO_START=$(ECO_START) FLOW_THREADS=$(LATE_THREADS) FLOW_TRUNK_HOOK=$(PNR_TRUNK_HOOK) \
	    $(PNR_RUN) eco/scan_out.tcl 2>&1 | tee $(ECO_DIR)/scan_out.log

$(ECO_DIR)/scan_out.def $(ECO_DIR)/scan_out.v: $(ECO_DIR)/scan_out.odb ;

# The routed ECO is timed on the open extractor's parasitics, one mode and corner a session, and a miss
# stops the ECO before fill.
ECO_TIMING = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO_DIR)/reports/eco_timing_$(mode)_$(corner).rpt))

$(ECO_DIR)/scan_out_rcx.spef: $(ECO_DIR)/scan_out.def eco/extract.tcl
	FLOW_RESULTS=$(ECO_DIR) FLOW_THREADS=$(LATE_THREADS) $(OPENROAD) -exit -no_init -no_splash eco/extract.tcl \
	    2>&1 | tee $(ECO_DIR)/extract.log

$(ECO_DIR)/reports/eco_timing_%.rpt: $(ECO_DIR)/scan_out_rcx.spef eco/timing.tcl constraints/func.sdc constraints/shift.sdc
	mode=$$(echo $* | cut -d _ -f 1); corner=$$(echo $* | cut -d _ -f 2); \
	ECO_MODE=$$mode ECO_CORNER=$$corner FLOW_RESULTS=$(ECO_DIR) FLOW_THREADS=$(LATE_THREADS) \
	    $(PNR_RUN) eco/timing.tcl 2>&1 | tee $(ECO_DIR)/timing_$*.log

$(ECO_DIR)/final.inputs: $(ECO_DIR)/scan_out.odb $(ECO_TIMING) flow/finish.tcl flow/settings.tcl
	$(content_stamp)

# Fill goes back into the gaps beside the new gates, and the GDS is merged, by the flow's own last stage.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.inputs
	FLOW_RESULTS=$(ECO_DIR) FLOW_ROUTED=$(ECO_DIR)/scan_out.odb FLOW_THREADS=$(LATE_THREADS) \
	    $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(ECO_DIR)/final.log

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.gds ;

endif

# The ECO's start must be release 1.2's layout, not merely the flow's latest one.
eco-base: $(FLOW_DIR)/final.def
	@sum=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ "$$sum" = "$$(cat $(ECO_BASE_SUM))" ]; then echo "ECO BASE $< is release 1.2's ($$sum)"; \
	else echo "ECO BASE $< differs from release 1.2's: $$sum"; exit 1; fi

ifneq ($(ECO_DIR),$(FLOW_DIR))

# Hand-off views of the ECO's layout and their checks
eco-views: eco
	$(ECO_MAKE) views

eco-handoff: eco
	$(ECO_MAKE) views-handoff

# The ECO changes no pin and no obstruction, so its abstract is release 1.2's.
eco-lef: eco-views $(VIEWS_DIR)/awsb.lef
	python3 scripts/lef_diff.py $(VIEWS_DIR)/awsb.lef $(ECO_DIR)/views/awsb.lef

else

# Inside the ECO's own folder these would call themselves.
eco-views eco-handoff eco-lef:
	@echo "$@ runs from the top level only"; exit 1

endif
