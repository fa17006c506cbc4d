# PLACE AND ROUTE
include tools/pnr.mk

BUILD ?= build
PNR_THREADS ?= 4
PNR_TIME_LIMIT ?= 3h
PYTHON_EXE ?= python3
FLOW_DIR := flow
# The timing views, the exported constraints, the spare trial and the
# candidate figures start from a finished stage, so their scripts are no
# input of the layout stages.
VIEW_SCRIPTS := $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/scripts/export_sdc.tcl $(FLOW_DIR)/scripts/spare_trial.tcl \
  $(FLOW_DIR)/scripts/def_compare.tcl $(FLOW_DIR)/scripts/candidate.tcl
FLOW_SCRIPTS := $(filter-out $(VIEW_SCRIPTS),$(wildcard $(FLOW_DIR)/scripts/*.tcl))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LANE_PNR = $(BUILD)/tic_lane/pnr
TOP_PNR = $(BUILD)/tic_top/pnr
LANE_VIEWS = $(LANE_PNR)/tic_lane.lef $(foreach corner,slow typical fast,$(LANE_PNR)/tic_lane_$(corner).lib)
TOP_VIEWS = $(TOP_PNR)/tic_top.lef $(foreach corner,slow typical fast,$(TOP_PNR)/tic_top_$(corner).lib)
WIDE_PNR = $(BUILD)/tic_top_wide/pnr
WIDE_VIEWS = $(WIDE_PNR)/tic_top.lef $(foreach corner,slow typical fast,$(WIDE_PNR)/tic_top_$(corner).lib)
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
WIDE_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# A layout is named by its build folder and settings folder. The derivative
# (tic_top_wide) is a layout of the module tic_top with the base top's
# constraints.
tic_top_wide_MODULE := tic_top
layout_module = $(or $($(1)_MODULE),$(1))

# A stage runs in a session of its own, from the checkpoint of the stage
# before, and keeps its log beside the results.
# $(1) layout, $(2) stage, $(3) script
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/pnr/logs
	@echo "pnr: $(1) $(2)"
	@DESIGN=$(call layout_module,$(1)) SETTINGS=$(1) RESULTS=$(abspath $(BUILD)/$(1)/pnr) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	  SYNTH_NETLIST=$(abspath $(BUILD)/$(1)/synth/$(call layout_module,$(1)).v) \
	  SDC_DIR=$(abspath constraints/$(call layout_module,$(1))) GRADE=$(LAYOUT_GRADE) \
	  PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) CORNER=$(4) \
	  PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) \
	  timeout $(PNR_TIME_LIMIT) $(PNR_RUN) $(FLOW_DIR)/scripts/$(3).tcl \
	  > $(BUILD)/$(1)/pnr/logs/$(2).log 2>&1 \
	  || { tail -n 25 $(BUILD)/$(1)/pnr/logs/$(2).log; echo "pnr: $(1) $(2) failed"; exit 1; }
	@grep -h -e "^check " -e "^scene " -e "^core " -e "^cell area" -e "^spare groups " -e "^time " \
	  $(BUILD)/$(1)/pnr/logs/$(2).log || true
endef

# $(1) layout, $(2) extra prerequisites of the floorplan, $(3) macro LEFs, $(4) macro GDS, $(5) empty cells,
# $(6) settings folders that the layout's own settings source
define pnr_design
$(1)_PNR = $(BUILD)/$(1)/pnr
$(1)_DEPENDS = $(FLOW_SCRIPTS) $(PNR_HOOKS) \
  $(filter-out %/views.tcl,$(wildcard $(foreach folder,$(1) $(6),$(FLOW_DIR)/$(folder)/*.tcl))) \
  $(wildcard constraints/$(call layout_module,$(1))/*.sdc) constraints/grade.sdc

$$($(1)_PNR)/1_floorplan.odb: $(BUILD)/$(1)/synth/$(call layout_module,$(1)).v $$($(1)_DEPENDS) $(2)
	$$(call pnr_stage,$(1),1_floorplan,floorplan)
$$($(1)_PNR)/2_gpl.odb: $$($(1)_PNR)/1_floorplan.odb
	$$(call pnr_stage,$(1),2_gpl,global_place)
$$($(1)_PNR)/3_place.odb: $$($(1)_PNR)/2_gpl.odb
	$$(call pnr_stage,$(1),3_place,place)
$$($(1)_PNR)/3_spares.odb: $$($(1)_PNR)/3_place.odb $(FLOW_DIR)/$(1)/spares.txt
	$$(call pnr_stage,$(1),3_spares,spares)
$$($(1)_PNR)/3_spares.def $$($(1)_PNR)/spares.csv: $$($(1)_PNR)/3_spares.odb
	@test -s $$@
$$($(1)_PNR)/4_cts.odb: $$($(1)_PNR)/3_spares.odb
	$$(call pnr_stage,$(1),4_cts,cts)
$$($(1)_PNR)/5_1_grt.odb: $$($(1)_PNR)/4_cts.odb
	$$(call pnr_stage,$(1),5_1_grt,global_route)
$$($(1)_PNR)/5_2_route.odb: $$($(1)_PNR)/5_1_grt.odb
	$$(call pnr_stage,$(1),5_2_route,detailed_route)
$$($(1)_PNR)/5_3_eco.odb: $$($(1)_PNR)/5_2_route.odb
	$$(call pnr_stage,$(1),5_3_eco,eco)
$$($(1)_PNR)/6_final.odb: $$($(1)_PNR)/5_3_eco.odb
	$$(call pnr_stage,$(1),6_final,finish)
$$($(1)_PNR)/6_final.def $$($(1)_PNR)/6_final.v $$($(1)_PNR)/$(call layout_module,$(1)).lef: $$($(1)_PNR)/6_final.odb
	@test -s $$@

$$($(1)_PNR)/$(call layout_module,$(1))_%.lib: $$($(1)_PNR)/6_final.odb $(FLOW_DIR)/scripts/views.tcl \
  $(wildcard $(foreach folder,$(1) $(6),$(FLOW_DIR)/$(folder)/views.tcl)) constraints/grade.sdc
	$$(call pnr_stage,$(1),views_$$*,views,$$*)

$$($(1)_PNR)/6_final.gds: $$($(1)_PNR)/6_final.def $(FLOW_DIR)/scripts/merge_gds.py $(4)
	@echo "pnr: $(1) gds"
	@$(PYTHON_EXE) $(FLOW_DIR)/scripts/merge_gds.py --def $$< --top $(call layout_module,$(1)) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(5)' \
	  $(foreach file,$(CELL_LEFS) $(3),--lef $(file)) $(foreach file,$(CELL_GDS) $(4),--gds $(file)) \
	  --out $$@ > $$($(1)_PNR)/logs/6_gds.log 2>&1 || { cat $$($(1)_PNR)/logs/6_gds.log; exit 1; }

$(BUILD)/$(1)/$(1).png: $$($(1)_PNR)/6_final.def $(FLOW_DIR)/scripts/picture.tcl
	@echo "pnr: $(1) picture"
	@PICTURE_LEFS="$(CELL_LEFS) $(3)" PICTURE_DEF=$$< PICTURE_FILE=$$@ PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl \
	  > $$($(1)_PNR)/logs/picture.log 2>&1 || { tail -n 20 $$($(1)_PNR)/logs/picture.log; exit 1; }
endef

$(eval $(call pnr_design,tic_lane,,,,))
$(eval $(call pnr_design,tic_top,$(LANE_VIEWS),$(LANE_PNR)/tic_lane.lef $(SRAM_LEFS),$(LANE_PNR)/6_final.gds,fakeram.*))
$(eval $(call pnr_design,tic_top_wide,$(LANE_VIEWS),$(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS),$(LANE_PNR)/6_final.gds,fakeram.*,tic_top))

# CANDIDATE FLOORPLAN
# The derivative's north-band floorplan, on the same netlist, is taken to
# global route to be compared with the east column, and is never routed.
tic_top_wide_north_MODULE := tic_top
WIDE_NORTH_PNR = $(BUILD)/tic_top_wide_north/pnr

$(BUILD)/tic_top_wide_north/synth/tic_top.v: $(WIDE_SYNTH)/tic_top.v
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call pnr_design,tic_top_wide_north,$(LANE_VIEWS),$(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS),,fakeram.*,tic_top_wide tic_top))

.PHONY: wide-north-grt wide-candidates
wide-north-grt: $(WIDE_NORTH_PNR)/5_1_grt.odb

# Both candidates' figures at global route, and their congestion pictures
# with the east channel and the lane gaps as regions.
WIDE_CHANNEL_REGIONS := --region east_channel 101.52 2.16 113.40 331.56 \
  $(foreach k,1 2 3 4 5 6 7,--region lane_gaps 17.28 $(shell echo "2.16 + 8.64 + 41.04 * $(k) - 7.56" | bc) 101.52 \
  $(shell echo "2.16 + 8.64 + 41.04 * $(k)" | bc))
# $(1) layout
define candidate_figures
$(BUILD)/$(1)/pnr/reports/candidate.rpt: $(BUILD)/$(1)/pnr/5_1_grt.odb $(FLOW_DIR)/scripts/candidate.tcl
	$$(call pnr_stage,$(1),candidate,candidate)
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/congestion_picture.py --guide $(BUILD)/$(1)/pnr/reports/5_1_grt.guide \
	  --def $(BUILD)/$(1)/pnr/4_cts.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS)) --settings $(FLOW_DIR)/tic_top/route.tcl \
	  $(WIDE_CHANNEL_REGIONS) --out $(BUILD)/$(1)/$(1)_congestion.png > $(BUILD)/$(1)/pnr/reports/candidate_congestion.txt
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/floorplan_picture.py --def $(BUILD)/$(1)/pnr/4_cts.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS)) \
	  --group 'adc_*=^adc_' --group 'clocks, rst_n=^(clk_|rst_n)' --group 'cfg_*=^cfg_' \
	  --group 'scan_*, test_mode=^(scan_|test_mode)' --group 'cor_*=^cor_' \
	  --alias 'u_cal.u_coef_a.u_ram=coef A' --alias 'u_cal.u_coef_b.u_ram=coef B' \
	  --spares $(BUILD)/$(1)/pnr/spares.csv --size 1000 --out $(BUILD)/$(1)/$(1)_placed.png
endef
$(foreach layout,tic_top_wide tic_top_wide_north,$(eval $(call candidate_figures,$(layout))))

wide-candidates: $(WIDE_PNR)/reports/candidate.rpt $(WIDE_NORTH_PNR)/reports/candidate.rpt
	$(foreach layout,$^,cat $(layout) $(dir $(layout))candidate_congestion.txt &&) true

# CONGESTION PICTURE
# Drawn from the guide of the last global route in the build, which it never
# starts. The regions (um) are the channels of the top's floorplan.
TOP_CONGESTION_PICTURE = $(BUILD)/tic_top/tic_top_congestion.png
TOP_CONGESTION_REGIONS ?= --region west_spine 0 10.8 17.28 331.56 \
  --region east_channel 101.52 2.16 113.42 331.56 --region north_band 0 331.56 132.30 381.24 \
  --region lane_gaps 17.28 44.28 101.52 51.84 --region lane_gaps 17.28 85.32 101.52 92.88 \
  --region lane_gaps 17.28 126.36 101.52 133.92 --region lane_gaps 17.28 167.40 101.52 174.96 \
  --region lane_gaps 17.28 208.44 101.52 216.00 --region lane_gaps 17.28 249.48 101.52 257.04 \
  --region lane_gaps 17.28 290.52 101.52 298.08

.PHONY: top-congestion
top-congestion:
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/congestion_picture.py --guide $(TOP_PNR)/reports/5_1_grt.guide \
	  --def $(TOP_PNR)/4_cts.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(LANE_PNR)/tic_lane.lef $(SRAM_LEFS)) --settings $(FLOW_DIR)/tic_top/route.tcl \
	  $(TOP_CONGESTION_REGIONS) --out $(TOP_CONGESTION_PICTURE)

# TARGETS
PNR_STAGES = floorplan:1_floorplan.odb gpl:2_gpl.odb place:3_place.odb spares:3_spares.odb cts:4_cts.odb \
  grt:5_1_grt.odb route:5_2_route.odb eco:5_3_eco.odb final:6_final.odb \
  gds:6_final.gds
$(foreach stage,$(PNR_STAGES),$(eval lane-$(word 1,$(subst :, ,$(stage))): $(LANE_PNR)/$(word 2,$(subst :, ,$(stage)))))
$(foreach stage,$(PNR_STAGES),$(eval top-$(word 1,$(subst :, ,$(stage))): $(TOP_PNR)/$(word 2,$(subst :, ,$(stage)))))
$(foreach stage,$(PNR_STAGES),$(eval wide-$(word 1,$(subst :, ,$(stage))): $(WIDE_PNR)/$(word 2,$(subst :, ,$(stage)))))

lane-views: $(LANE_VIEWS)
top-views: $(TOP_VIEWS)
wide-views: $(WIDE_VIEWS)
lane-picture: $(BUILD)/tic_lane/tic_lane.png
top-picture: $(BUILD)/tic_top/tic_top.png
wide-picture: $(BUILD)/tic_top_wide/tic_top_wide.png
lane: lane-gds lane-views lane-picture
top: top-gds top-picture
wide: wide-gds wide-picture
pnr: lane top wide

# The CI point: the lane through placement and the spare stage, with its checks.
pnr-ci: lane-spares

.PHONY: $(foreach stage,$(PNR_STAGES),lane-$(word 1,$(subst :, ,$(stage))) top-$(word 1,$(subst :, ,$(stage))) \
  wide-$(word 1,$(subst :, ,$(stage)))) lane-views top-views wide-views lane-picture top-picture wide-picture \
  lane top wide pnr pnr-ci
