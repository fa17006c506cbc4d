SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4

.PHONY: all synth eq synth-lane synth-top synth-wide eq-lane eq-top eq-wide clean FORCE
all: synth eq
synth: synth-lane synth-top synth-wide
eq: eq-lane eq-top eq-wide

# SOURCES
# The RTL file lists are those of the design descriptions, so synthesis,
# equivalence and sign-off read the same files.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/tic_lane.json)
TOP_RTL := $(call design_files,designs/tic_top.json)
WIDE_RTL := $(call design_files,designs/tic_top_wide.json)
LANE_SDC := $(wildcard constraints/tic_lane/*.sdc) constraints/grade.sdc
TOP_SDC := $(wildcard constraints/tic_top/*.sdc) constraints/grade.sdc

# SPEED GRADE
# One layout serves both grades of constraints/grade.sdc. It is synthesized,
# placed, clocked, routed and repaired against the fast grade, and signed off
# at both.
LAYOUT_GRADE := fast
GRADES := standard fast

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. The
# stamp holds a hash of the files and settings, and is rewritten only when
# that hash differs, so make sees it as new only then.
# $(call content_stamp,stamp,files,settings)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

FORCE:

# TOOLS AND FLOW
include tools/tools.mk
-include flow/flow.mk
-include flow/spare_trial.mk

clean:
	rm -rf $(BUILD)/tic_lane/synth $(BUILD)/tic_top/synth $(BUILD)/tic_top_wide/synth $(BUILD)/eq

# PROJECT CHECKS
-include checks/checks.mk

# SPARE CELLS AND SCAN ENABLE TIMING
-include checks/spares.mk
-include checks/scan_en.mk

# FROZEN START
# Each level keeps the interface of release 1.4: the lane's is release 1.3's
# layout, the top's ECO 2's. The derivative keeps the ports and pin order of
# release 1.5's top. Their final DEFs are committed compressed, and are
# unpacked and checked against the checksums of the files that those
# releases' builds wrote.
FROZEN_START := $(BUILD)/start

# The derivative's sign-off loads only its own SRAMs, so it reads release
# 1.5's top without the base's capture SRAMs, which hold no port.
$(FROZEN_START)/tic_top_release_1_5_ports.def: $(FROZEN_START)/tic_top_release_1_5.def flow/scripts/def_drop_cells.py
	python3 flow/scripts/def_drop_cells.py $< $@ --cell fakeram_256x128

$(FROZEN_START)/%.def: signoff/start/%.def.xz signoff/start/SHA256SUMS
	@mkdir -p $(@D)
	xz -dc $< > $@.part
	cd $(@D) && grep ' $*.def$$' $(abspath signoff/start/SHA256SUMS) | sed 's/$*.def$$/$*.def.part/' | sha256sum --check --quiet
	mv $@.part $@

# SIGN-OFF
# The lane and both products' tops from a clean checkout to GDS, once, then
# the sign-off command on the six configurations: each layout at the
# standard grade (tic_lane, tic_top, tic_top_wide) and the fast grade
# (tic_lane_1050, tic_top_1050, tic_top_wide_1050), on the same layout files.
# A top's run needs the verdict of its own grade's lane. Then the project's
# checks on both tops: the clock-dependent ones at both grades, the rest
# once.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_LANES := signoff-tic_lane signoff-tic_lane_1050
SIGNOFF_TOPS := signoff-tic_top signoff-tic_top_1050
SIGNOFF_WIDE := signoff-tic_top_wide signoff-tic_top_wide_1050

.PHONY: signoff $(SIGNOFF_LANES) $(SIGNOFF_TOPS) $(SIGNOFF_WIDE) release checks-release ci ci-function ci-lane \
  ci-top ci-wide ci-early
signoff: $(SIGNOFF_LANES) $(SIGNOFF_TOPS) $(SIGNOFF_WIDE)
	$(MAKE) checks-release

$(SIGNOFF_LANES): signoff-%: lane $(FROZEN_START)/tic_lane_release_1_3.def
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

signoff-tic_top signoff-tic_top_wide: signoff-tic_lane
signoff-tic_top_1050 signoff-tic_top_wide_1050: signoff-tic_lane_1050
$(SIGNOFF_TOPS): signoff-%: top top-views $(FROZEN_START)/tic_top_release_1_4.def
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

$(SIGNOFF_WIDE): signoff-%: wide wide-views $(FROZEN_START)/tic_top_release_1_5_ports.def
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# Every project check on the final layouts: the list of `checks`, the scan
# dump with cal_hold set and a capture under way, the spare check, and at
# each grade the flat timing, the timed mode switch, the timing of scan_en to
# the SRAM enables (and that check failing with the constant on the tree's
# leaves) and the duty-cycle report; then the top's checks on the
# derivative, whose scan dump also holds half a pair.
checks-release: lane top top-views wide wide-views
	$(MAKE) checks check-scan-dump check-spares SCAN_DUMP_FLAGS=--cal-hold
	$(foreach grade,$(GRADES),$(MAKE) checks-grade CHECK_GRADE=$(grade) &&) true
	$(MAKE) checks-wide
	$(foreach grade,$(GRADES),$(MAKE) checks-grade-wide CHECK_GRADE=$(grade) &&) true

# RELEASE
# The release bars on the six configurations, on the build that `make
# signoff` left.
SIGNOFF_CONFIGS := tic_lane tic_lane_1050 tic_top tic_top_1050 tic_top_wide tic_top_wide_1050
release:
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run signoff/$(config).toml --release -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/$(config)_release &&) true

# BASE AGAINST RELEASE 1.5
# The base's final DEFs (lane and top) against those of a build of release
# 1.5 at the same thread count, whose build folder RELEASE_1_5_BUILD names.
# Each pair is reported as equal, or with the count of lines that differ by
# DEF section, for the run record to explain.
RELEASE_1_5_BUILD ?=

.PHONY: compare-release-1-5
compare-release-1-5:
	@test -n "$(RELEASE_1_5_BUILD)" || { echo "FAIL: RELEASE_1_5_BUILD names no build of release 1.5"; exit 2; }
	@$(foreach level,tic_lane tic_top,python3 flow/scripts/def_sections.py \
	  $(RELEASE_1_5_BUILD)/$(level)/pnr/6_final.def $(BUILD)/$(level)/pnr/6_final.def &&) true

# FAILING ENDPOINTS
# The setup endpoints under ENDPOINT_SLACK_MAX ps at the slow corner in each
# mode, by group with the worst path of each, on the layout and slow-corner
# parasitics of a sign-off run (ENDPOINT_RUN) at CHECK_GRADE. The timer
# finds no path between two clocks whose periods have no common multiple
# within its search, so cfg_clk's links to the core clocks at the fast grade
# show only in sign-off's own reports.
ENDPOINT_RUN ?= $(SIGNOFF_OUT)/tic_lane_1050
ENDPOINT_SLACK_MAX ?= 0
CHECK_GRADE ?= fast
endpoint_level = $(if $(findstring tic_top,$(ENDPOINT_RUN)),tic_top,tic_lane)
endpoint_libs = $(call handoff_cell_libs,SS) $(if $(findstring tic_top,$(ENDPOINT_RUN)),$(HANDOFF_SRAM_LIBS) $(LANE_PNR)/tic_lane_slow.lib)

.PHONY: failing-endpoints
failing-endpoints:
	@mkdir -p $(ENDPOINT_RUN)/endpoints
	$(foreach mode,$(HANDOFF_MODES),LIBS="$(endpoint_libs)" ODB=$(ENDPOINT_RUN)/layout/final.odb \
	  SPEF=$(ENDPOINT_RUN)/parasitics/SS.spef SDC=constraints/$(endpoint_level)/$(mode).sdc GRADE=$(CHECK_GRADE) \
	  SLACK_MAX=$(ENDPOINT_SLACK_MAX) OUT=$(ENDPOINT_RUN)/endpoints/$(mode)_$(CHECK_GRADE).txt \
	  openroad -no_init -exit -threads 4 checks/failing_endpoints.tcl > $(ENDPOINT_RUN)/endpoints/$(mode)_$(CHECK_GRADE).log 2>&1 \
	  && echo "$(mode):" && grep -e "^group" -e "^endpoints" $(ENDPOINT_RUN)/endpoints/$(mode)_$(CHECK_GRADE).log &&) true

# LEAKAGE BY THRESHOLD VOLTAGE
# Each layout's own cells and their leakage at TT, by threshold voltage,
# from the final DEF, for the power figures of the run record and the
# integration notes.
LEAKAGE_DIR = $(CHECKS_OUT)/leakage

.PHONY: leakage
leakage:
	@mkdir -p $(LEAKAGE_DIR)
	@$(foreach level,tic_lane tic_top tic_top_wide,LEFS="$(CELL_LEFS) $(SRAM_LEFS) $(WIDE_SRAM_LEFS) $(LANE_PNR)/tic_lane.lef" \
	  LIBS="$(call handoff_cell_libs,TT)" DEF=$(BUILD)/$(level)/pnr/6_final.def OUT=$(LEAKAGE_DIR)/$(level).txt \
	  openroad -no_init -exit -threads 2 checks/leakage_by_vt.tcl > $(LEAKAGE_DIR)/$(level).log 2>&1 \
	  && echo "$(level):" && cat $(LEAKAGE_DIR)/$(level).txt &&) true

# CONTINUOUS INTEGRATION
# The function checks (lock, design, bench, mutants and coverage) of the
# fast configurations of the lane and both tops, the derived design
# descriptions, the model's and the checks' own tests, the lane's flow
# through global placement with its floorplan check and the equivalence of
# that netlist, both tops' synthesis and equivalence, and the early sign-off
# of the three fast configurations. The standard
# configurations read the same RTL, bench and layout; only their periods
# differ.
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_FUNCTION_CONFIGS := tic_lane_1050 tic_top_1050 tic_top_wide_1050
CI_FUNCTION_CORES ?= 5

ci: ci-function ci-lane ci-top ci-wide ci-early

# The three configurations' function checks run side by side, each on its
# own share of the cores, with each run's output kept together.
ci-function:
	signoff lock
	python3 designs/fast_grade.py --check
	$(MAKE) -j3 -Otarget $(CI_FUNCTION_TARGETS)
	python3 -m pytest -q model tests

CI_FUNCTION_TARGETS := $(addprefix ci-function-,$(CI_FUNCTION_CONFIGS))
.PHONY: $(CI_FUNCTION_TARGETS)
$(CI_FUNCTION_TARGETS): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/$*_function

ci-lane: pnr-ci
	$(MAKE) check-floorplan-lane
	$(MAKE) eq-lane EQ_LANE_NETLIST=$(LANE_PNR)/2_gpl.v

ci-top: synth-top
	$(MAKE) eq-top

ci-wide: synth-wide
	$(MAKE) eq-wide

ci-early: pnr-ci synth-top synth-wide
	signoff run signoff/tic_lane_1050.toml --early $(LANE_PNR)/2_gpl.def -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_lane_1050_early
	signoff run signoff/tic_top_1050.toml --early $(TOP_SYNTH)/tic_top.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/tic_top_1050_early
	signoff run signoff/tic_top_wide_1050.toml --early $(WIDE_SYNTH)/tic_top.v -j $(SIGNOFF_CORES) \
	  --out $(CI_OUT)/tic_top_wide_1050_early

# HAND-OFF
# The views that chip integration takes, from the final layout of each level:
# GDS, abstract, netlist, Liberty and parasitics at each corner, the
# constraints of every mode and the lane's pin order, with a manifest.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func_a func_b shift
HANDOFF_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
HANDOFF_WIDE_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# $(call handoff_names,level)
handoff_names = $(addprefix $(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),_$(grade)_$(mode).sdc)))
HANDOFF_NAMES := $(call handoff_names,tic_lane) tic_lane/tic_lane_pins.csv tic_lane/tic_lane_spares.csv \
  $(call handoff_names,tic_top) tic_top/tic_top_spares.csv \
  $(call handoff_names,tic_top_wide) tic_top_wide/tic_top_wide_spares.csv
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))

# The run that made each file: the log of its stage in the layout folder.
# $(call handoff_sources,level,layout folder)
handoff_sources = $(1)/$(1).gds=$(2)/logs/6_gds.log $(1)/$(1).lef=$(2)/logs/6_final.log \
  $(1)/$(1).v=$(2)/logs/6_final.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(2)/logs/views_$(corner).log) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(2)/logs/6_final.log) \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(grade)_$(mode).sdc=$(2)/logs/handoff_$(grade)_$(mode).log))
HANDOFF_SOURCES := $(call handoff_sources,tic_lane,$(LANE_PNR)) \
  tic_lane/tic_lane_pins.csv=$(LANE_PNR)/logs/6_final.log tic_lane/tic_lane_spares.csv=$(LANE_PNR)/logs/3_spares.log \
  $(call handoff_sources,tic_top,$(TOP_PNR)) tic_top/tic_top_spares.csv=$(TOP_PNR)/logs/3_spares.log \
  $(call handoff_sources,tic_top_wide,$(WIDE_PNR)) tic_top_wide/tic_top_wide_spares.csv=$(WIDE_PNR)/logs/3_spares.log

# The cells' Liberty at a corner (SS, TT or FF), in the flavours of the layout.
handoff_cell_libs = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))

HANDOFF_NOTES := \
  --note "Times are in ps and capacitances in fF, as in the ASAP7 libraries." \
  --note "The three SPEF files of a level are one extraction with the kit's single rule set, copied once for each corner, so their checksums are equal." \
  --note "Each Liberty view was written in a session of its own corner, from constraints that define every clock with no case analysis and no driving cell." \
  --note "Each SDC was written by OpenSTA's write_sdc in openroad, which runs the same branch of the port budget helper as sign-off, from the final DEF and SPEF at the slow corner. It names no file, and it was read back in a fresh sta session against the delivered netlist at the slow and the fast corner with no warning." \
  --note "The kit's clock gate makes its clock arc depend on ENA, so OpenSTA passes no clock through a gate whose ENA is constant 1 (the port clock mux in func_a and func_b, the scan clock gates in shift). The SDC files were written with that condition removed, so that those registers' ports have reference pins. A timer that reads the stock Liberty leaves those registers unclocked." \
  --note "The SRAM views are the kit's, with one timing view for every corner, so figures that rest on them are estimates." \
  --note "Release 1.5: both levels rebuilt from the RTL, which holds ECO 2, against the fast grade, with spare groups. One layout serves both grades: each SDC file's name gives its grade (standard: clk_a 1000 ps, clk_b 1250 ps; fast: 952 ps and 1190 ps) and its mode. The Liberty views were written at the fast grade's periods; their arcs do not depend on the period." \
  --note "Each level's spare list gives every spare cell's instance, cell, group, region and origin in um. Its last column names the fix that uses a spare, empty where it is unused." \
  --note "Release 1.6: two products. tic_top/ is the base product, release 1.5's layout rebuilt. tic_top_wide/ is the derivative with two fakeram7_256x256 capture SRAMs: its files are named by product and hold the module tic_top, with the base's ports and pin order on each edge, its own outline and pin positions, and the same tic_lane views."

define handoff_copy
@mkdir -p $(@D)
cp $< $@
endef

# The derivative's files are named by its product and hold the module tic_top.
# $(1) product, $(2) layout folder, $(3) Liberty of the level's macros at corner CORNER, $(4) constraints
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(2)/$(call layout_module,$(1)).lef
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(call layout_module,$(1))_%.lib
	$$(handoff_copy)

# The final stage writes the SPEF beside its database.
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/6_final.odb
	@mkdir -p $$(@D)
	test -s $(2)/6_final.spef
	cp $(2)/6_final.spef $$@

endef

# Each mode's constraints at one grade, written out from a session that read
# them and then read back in a fresh one. A copy stays in the layout folder
# when the check fails. One rule for each grade, since a rule with two target
# patterns makes both files in one run.
# $(1) level, $(2) layout folder, $(3) Liberty of the level's macros at corner CORNER, $(4) constraints, $(5) grade
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(5)_%.sdc: $(2)/6_final.odb $(2)/6_final.def $(HANDOFF)/$(1)/$(1).v $(subst CORNER,slow,$(3)) \
  $(subst CORNER,fast,$(3)) $(wildcard $(4)/*.sdc) constraints/grade.sdc flow/scripts/export_sdc.tcl \
  flow/scripts/check_sdc.py
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(5) $$* constraints"
	@DESIGN=$(call layout_module,$(1)) SETTINGS=$(1) RESULTS=$(abspath $(2)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	  SDC_DIR=$(abspath $(4)) GRADE=$(5) \
	  PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) MODE=$$* \
	  SDC_OUT=$(abspath $(2))/handoff_$(5)_$$*.sdc \
	  openroad -threads $(PNR_THREADS) -no_init -no_splash -exit $(FLOW_DIR)/scripts/export_sdc.tcl \
	  > $(2)/logs/handoff_$(5)_$$*.log 2>&1 || { tail -n 25 $(2)/logs/handoff_$(5)_$$*.log; exit 1; }
	python3 flow/scripts/check_sdc.py $(2)/handoff_$(5)_$$*.sdc --top $(call layout_module,$(1)) --netlist $(HANDOFF)/$(1)/$(1).v \
	  --liberty slow $$(call handoff_cell_libs,SS) $(subst CORNER,slow,$(3)) \
	  --liberty fast $$(call handoff_cell_libs,FF) $(subst CORNER,fast,$(3)) \
	  --work $(2)/logs/handoff_$(5)_$$* | tee -a $(2)/logs/handoff_$(5)_$$*.log
	cp $(2)/handoff_$(5)_$$*.sdc $$@
endef

$(eval $(call handoff_level,tic_lane,$(LANE_PNR),,constraints/tic_lane))
$(eval $(call handoff_level,tic_top,$(TOP_PNR),$(HANDOFF)/tic_lane/tic_lane_CORNER.lib $(HANDOFF_SRAM_LIBS),constraints/tic_top))
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc,tic_lane,$(LANE_PNR),,constraints/tic_lane,$(grade))))
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc,tic_top,$(TOP_PNR),$(HANDOFF)/tic_lane/tic_lane_CORNER.lib $(HANDOFF_SRAM_LIBS),constraints/tic_top,$(grade))))
$(eval $(call handoff_level,tic_top_wide,$(WIDE_PNR),$(HANDOFF)/tic_lane/tic_lane_CORNER.lib $(HANDOFF_WIDE_SRAM_LIBS),constraints/tic_top))
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc,tic_top_wide,$(WIDE_PNR),$(HANDOFF)/tic_lane/tic_lane_CORNER.lib $(HANDOFF_WIDE_SRAM_LIBS),constraints/tic_top,$(grade))))

# The spare lists that the spare stage wrote at insertion, with the fix that
# uses each spare from the committed lists of used spares.
# $(call mark_used,spare list,used list)
define mark_used
@mkdir -p $(@D)
awk -F, 'NR == FNR { if (FNR > 1) fix[$$1] = $$2; next } FNR == 1 { print $$0 ",used_by"; next } \
  { print $$0 "," ($$1 in fix ? fix[$$1] : "") }' $(2) $(1) > $@
endef
$(HANDOFF)/tic_lane/tic_lane_spares.csv: $(LANE_PNR)/spares.csv flow/tic_lane/spares_used.csv
	$(call mark_used,$<,flow/tic_lane/spares_used.csv)
$(HANDOFF)/tic_top/tic_top_spares.csv: $(TOP_PNR)/spares.csv flow/tic_top/spares_used.csv
	$(call mark_used,$<,flow/tic_top/spares_used.csv)
$(HANDOFF)/tic_top_wide/tic_top_wide_spares.csv: $(WIDE_PNR)/spares.csv flow/tic_top_wide/spares_used.csv
	$(call mark_used,$<,flow/tic_top_wide/spares_used.csv)

$(HANDOFF)/tic_lane/tic_lane_pins.csv: $(LANE_PNR)/tic_lane.lef flow/scripts/pin_order.py
	@mkdir -p $(@D)
	python3 flow/scripts/pin_order.py $< --out $@

# Files left from an earlier hand-off are removed, and the manifest fails on
# any view that is missing or empty.
.PHONY: handoff
handoff: $(HANDOFF_FILES) $(LANE_VIEWS) $(TOP_VIEWS) $(WIDE_VIEWS)
	find $(HANDOFF) -type f $(foreach file,$(HANDOFF_FILES),-not -path '$(file)') -delete
	find $(HANDOFF) -mindepth 1 -type d -empty -delete
	python3 flow/scripts/manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
	  $(foreach source,$(HANDOFF_SOURCES),--file $(subst =, ,$(source))) \
	  --layout tic_lane $(LANE_PNR) --layout tic_top $(TOP_PNR) --layout tic_top_wide $(WIDE_PNR) \
	  $(foreach config,$(SIGNOFF_CONFIGS),--signoff $(config) $(subst _1050,,$(config)) $(SIGNOFF_OUT)/$(config)) \
	  $(HANDOFF_NOTES)
	@cat $(HANDOFF)/MANIFEST.txt

# CORE RESET PATHS
# The core reset's worst setup and hold slack from each layout's reset
# synchronizer to the registers that take it, in every mode and corner at
# both grades, from the routed layouts with the flow's own extraction.
RESET_PATHS := $(BUILD)/checks/reset_paths.txt
RESET_PATH_LAYOUTS ?= tic_lane tic_top tic_top_wide
.PHONY: reset-paths
reset-paths:
	@mkdir -p $(dir $(RESET_PATHS))
	@rm -f $(RESET_PATHS)
	$(foreach layout,$(RESET_PATH_LAYOUTS),$(foreach grade,$(GRADES),\
	  DESIGN=$(call layout_module,$(layout)) SETTINGS=$(layout) RESULTS=$(abspath $(BUILD)/$(layout)/pnr) \
	  FLOW_DIR=$(abspath $(FLOW_DIR)) SDC_DIR=$(abspath constraints/$(call layout_module,$(layout))) GRADE=$(grade) \
	  PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	  $(PNR_RUN) checks/reset_paths.tcl > $(BUILD)/$(layout)/pnr/logs/reset_paths_$(grade).log 2>&1 && \
	  grep -e "^reset paths" $(BUILD)/$(layout)/pnr/logs/reset_paths_$(grade).log | sed 's/^/$(layout) /' >> $(RESET_PATHS) &&)) true
	@cat $(RESET_PATHS)

# FLOORPLAN PICTURES
# doc/images/tic_lane.png, tic_top.png and tic_top_wide.png and both tops'
# congestion pictures are generated by this target from the final DEFs,
# spare lists and global routes of the three layouts, and committed with it.
# It draws from the layouts that the last run left and never starts one, so
# run `make lane top wide` first.
PICTURE_SCRIPT := flow/scripts/floorplan_picture.py
LANE_PICTURE_GROUPS := --group 'smp_*=^smp_' --group 'nbr_data=^nbr_' \
  --group 'clocks, rst_n=^(clk_|scan_clk|rst_n)' --group 'cal_*=^cal_' \
  --group 'ctl_*, est_sel=^(ctl_|est_sel)' --group 'est_dump=^est_dump' \
  --group 'scan_*, test_mode=^(scan_in|scan_en|test_mode)' --group 'cor_*=^cor_' \
  --group 'cap_data=^cap_' --group 'est_data=^est_data' --group 'scan_out=^scan_out'
TOP_PICTURE_GROUPS := --group 'adc_*=^adc_' --group 'clocks, rst_n=^(clk_|rst_n)' \
  --group 'cfg_*=^cfg_' --group 'scan_*, test_mode=^(scan_|test_mode)' --group 'cor_*=^cor_'

.PHONY: pictures readme-picture
readme-picture: pictures
pictures:
	@test -s $(LANE_PNR)/6_final.def -a -s $(LANE_PNR)/spares.csv -a -s $(TOP_PNR)/6_final.def -a -s $(TOP_PNR)/spares.csv \
	  || { echo "pictures: no final DEF or spare list in $(LANE_PNR) or $(TOP_PNR)"; exit 1; }
	mkdir -p doc/images
	$(PYTHON_EXE) $(PICTURE_SCRIPT) --def $(LANE_PNR)/6_final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  $(LANE_PICTURE_GROUPS) --mark u_clk_mux --mark u_rst_sync --spares $(LANE_PNR)/spares.csv \
	  --size 1400 --out doc/images/tic_lane.png
	$(PYTHON_EXE) $(PICTURE_SCRIPT) --def $(TOP_PNR)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(SRAM_LEFS)) \
	  $(TOP_PICTURE_GROUPS) --alias 'u_cal.u_coef_a.u_ram=coef A' --alias 'u_cal.u_coef_b.u_ram=coef B' \
	  --spares $(TOP_PNR)/spares.csv --size 1300 --out doc/images/tic_top.png
	$(MAKE) top-congestion TOP_CONGESTION_PICTURE=doc/images/tic_top_congestion.png
	@test -s $(WIDE_PNR)/6_final.def -a -s $(WIDE_PNR)/spares.csv \
	  || { echo "pictures: no final DEF or spare list in $(WIDE_PNR)"; exit 1; }
	$(PYTHON_EXE) $(PICTURE_SCRIPT) --def $(WIDE_PNR)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS)) \
	  $(TOP_PICTURE_GROUPS) --alias 'u_cal.u_coef_a.u_ram=coef A' --alias 'u_cal.u_coef_b.u_ram=coef B' \
	  --spares $(WIDE_PNR)/spares.csv --size 1300 --out doc/images/tic_top_wide.png
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/congestion_picture.py --guide $(WIDE_PNR)/reports/5_1_grt.guide \
	  --def $(WIDE_PNR)/4_cts.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(addprefix --lef ,$(LANE_PNR)/tic_lane.lef $(WIDE_SRAM_LEFS)) --settings $(FLOW_DIR)/tic_top/route.tcl \
	  $(WIDE_CHANNEL_REGIONS) --out doc/images/tic_top_wide_congestion.png
