# LAYOUT FLOW

FLOW_DIR ?= $(BUILD)/flow
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

# The CI flow ends at global placement. Its DEF and netlist are the placed views of the Makefile.
PLACED_DEF = $(FLOW_DIR)/4_global_place.def
PLACED_NETLIST = $(FLOW_DIR)/4_global_place.v
FINAL_PLACED_DEF = $(FLOW_DIR)/6_place.def

FLOW_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: flow-floorplan flow-pdn flow-scan-swap flow-global-place flow-scan-stitch flow-place ir-estimate FORCE

flow-floorplan: $(FLOW_DIR)/1_floorplan.odb
flow-pdn: $(FLOW_DIR)/2_pdn.odb
flow-scan-swap: $(FLOW_DIR)/3_scan_swap.odb
flow-global-place: $(FLOW_DIR)/4_global_place.odb
flow-scan-stitch: $(FLOW_DIR)/5_scan_stitch.odb
flow-place: $(FLOW_DIR)/6_place.odb

# CONTENT STAMPS

# A stage runs again only when the sum of one of its inputs changes, since a stamp file is rewritten
# only when its content differs. File dates alone never start a stage.
define stamp
$(FLOW_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One stage: the script, its log and its run time.
define run_stage
	@start=$$(date +%s); \
	$(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
endef

FLOW_COMMON = flow/settings.tcl

$(eval $(call stamp,1_floorplan,$(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) flow/floorplan.tcl))
$(eval $(call stamp,2_pdn,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl))
$(eval $(call stamp,3_scan_swap,$(FLOW_DIR)/2_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl))
$(eval $(call stamp,4_global_place,$(FLOW_DIR)/3_scan_swap.odb $(FLOW_SDC) $(FLOW_COMMON) flow/global_place.tcl))
$(eval $(call stamp,5_scan_stitch,$(FLOW_DIR)/4_global_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/scan_stitch.tcl))
$(eval $(call stamp,6_place,$(FLOW_DIR)/5_scan_stitch.odb $(FLOW_SDC) $(FLOW_COMMON) flow/place.tcl))

# STAGES

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,1_floorplan,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sum
	$(call run_stage,2_pdn,pdn)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.sum
	$(call run_stage,3_scan_swap,scan_swap)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/4_global_place.sum
	$(call run_stage,4_global_place,global_place)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/5_scan_stitch.sum
	$(call run_stage,5_scan_stitch,scan_stitch)

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/6_place.sum
	$(call run_stage,6_place,place)

# Each stage writes its DEF and netlist after its database.
$(FLOW_DIR)/%.def $(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb ;

# STATIC DROP ESTIMATE

# The drop of the placed design at estimated power, fed at the same points as the sign-off's check, judges a
# change of the grid in minutes.
ir-estimate: $(FLOW_DIR)/reports/ir_estimate.rpt

$(FLOW_DIR)/reports/ir_estimate.rpt: $(FLOW_DIR)/6_place.odb $(FLOW_DIR)/2_pdn.def flow/ir_estimate.tcl scripts/power_sources.py
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/power_sources.py $(FLOW_DIR)/2_pdn.def --out $(FLOW_DIR)/reports/power_sources.toml \
	    --vsrc $(FLOW_DIR)/reports/ir_sources_NET.csv
	$(FLOW_ENV) $(PNR_RUN) flow/ir_estimate.tcl 2>&1 | tee $(FLOW_DIR)/logs/ir_estimate.log
	grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(FLOW_DIR)/logs/ir_estimate.log > $@.new
	test $$(grep -c 'Percentage drop' $@.new) -eq 2
	mv $@.new $@
