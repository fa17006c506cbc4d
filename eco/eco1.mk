# ECO 1: NO SRAM ACCESS DURING SHIFT
# Release 1.1's sources stay as they are. The ECO's RTL, bench, SRAM models
# and shift constraints are copies with the patches in eco/ applied, and its
# layout is a stage on release 1.1's final top database.
ECO1 := $(BUILD)/tic_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.sv macros/*.sv tb/*.sv constraints/tic_top/*.sdc)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

$(ECO1_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO1_SOURCES) $(ECO1_PATCHES),$(ECO1_PATCHES))

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/macros $(ECO1_SRC)/tb $(ECO1_SRC)/constraints
	mkdir -p $(ECO1_SRC)/constraints
	cp -r rtl macros tb $(ECO1_SRC)/
	cp -r constraints/tic_top $(ECO1_SRC)/constraints/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
# The ECO stage starts from release 1.1's final top database as make
# rebuilds it, and the final stage and the views then run as for release
# 1.1, in the ECO's own folder and with its constraints.
ECO1_PNR := $(ECO1)/pnr
ECO1_SDC := $(ECO1_SRC)/constraints/tic_top
ECO1_HOOKS := tools/eco_hooks.tcl
ECO1_VIEWS := $(ECO1_PNR)/tic_top.lef $(foreach corner,slow typical fast,$(ECO1_PNR)/tic_top_$(corner).lib)

# $(1) stage, $(2) script, $(3) corner
define eco1_stage
	@mkdir -p $(ECO1_PNR)/logs
	@echo "pnr: tic_top_eco1 $(1)"
	@DESIGN=tic_top RESULTS=$(abspath $(ECO1_PNR)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	  SDC_DIR=$(abspath $(ECO1_SDC)) PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) CORNER=$(3) \
	  PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) ECO_HOOKS=$(abspath $(ECO1_HOOKS)) \
	  ECO_DIR=$(abspath eco) START_DB=$(abspath $(TOP_PNR)/6_final.odb) START_SPEF=$(abspath $(TOP_PNR)/6_final.spef) \
	  timeout $(PNR_TIME_LIMIT) $(PNR_RUN) $(2) > $(ECO1_PNR)/logs/$(1).log 2>&1 \
	  || { tail -n 25 $(ECO1_PNR)/logs/$(1).log; echo "pnr: tic_top_eco1 $(1) failed"; exit 1; }
	@grep -h -e "^eco1: " -e "^scene " -e "^cells added" -e "^nets rerouted" -e "^time " \
	  $(ECO1_PNR)/logs/$(1).log || true
endef

# The stage reads the ECO's constraints through a content stamp, so that a
# change of the bench or the RTL patch alone does not run it again.
ECO1_SDC_FILES := $(patsubst constraints/tic_top/%,$(ECO1_SDC)/%,$(TOP_SDC))
$(ECO1_PNR)/constraints.sha: $(ECO1_SRC)/patched FORCE
	$(call content_stamp,$@,$(ECO1_SDC_FILES),)

# The start's parasitics are written by release 1.1's final stage.
$(TOP_PNR)/6_final.spef: $(TOP_PNR)/6_final.odb
	@test -s $@

$(ECO1_PNR)/5_3_eco.odb: $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.spef eco/eco1.tcl eco/settings.tcl \
  $(ECO1_HOOKS) $(ECO1_PNR)/constraints.sha $(FLOW_SCRIPTS) $(PNR_HOOKS) $(LANE_VIEWS)
	$(call eco1_stage,eco1,eco/eco1.tcl,)
	cp $(TOP_PNR)/scan_chains.txt $(ECO1_PNR)/scan_chains.txt
$(ECO1_PNR)/6_final.odb: $(ECO1_PNR)/5_3_eco.odb
	$(call eco1_stage,6_final,$(FLOW_DIR)/scripts/finish.tcl,)
$(ECO1_PNR)/6_final.def $(ECO1_PNR)/6_final.v $(ECO1_PNR)/6_final.spef $(ECO1_PNR)/tic_top.lef: $(ECO1_PNR)/6_final.odb
	@test -s $@
$(ECO1_PNR)/tic_top_%.lib: $(ECO1_PNR)/6_final.odb $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/tic_top/views.tcl
	$(call eco1_stage,views_$*,$(FLOW_DIR)/scripts/views.tcl,$*)

$(ECO1_PNR)/6_final.gds: $(ECO1_PNR)/6_final.def $(FLOW_DIR)/scripts/merge_gds.py $(LANE_PNR)/6_final.gds
	@echo "pnr: tic_top_eco1 gds"
	@$(PYTHON_EXE) $(FLOW_DIR)/scripts/merge_gds.py --def $< --top tic_top \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeram.*' \
	  $(foreach file,$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(SRAM_LEFS),--lef $(file)) \
	  $(foreach file,$(CELL_GDS) $(LANE_PNR)/6_final.gds,--gds $(file)) \
	  --out $@ > $(ECO1_PNR)/logs/6_gds.log 2>&1 || { cat $(ECO1_PNR)/logs/6_gds.log; exit 1; }

.PHONY: eco1 eco1-views
eco1: $(ECO1_PNR)/6_final.gds
eco1-views: $(ECO1_VIEWS)

# START
# The top that the ECO started from is release 1.1's: its rebuilt GDS and
# netlist, and the lane's views, against release 1.1's hand-off manifest.
# GDS files are compared without their time fields, which record when the
# stream was written.
ECO1_START_FILES := tic_top/tic_top.gds=$(TOP_PNR)/6_final.gds tic_top/tic_top.v=$(TOP_PNR)/6_final.v \
  tic_lane/tic_lane.gds=$(LANE_PNR)/6_final.gds tic_lane/tic_lane.v=$(LANE_PNR)/6_final.v \
  tic_lane/tic_lane.lef=$(LANE_PNR)/tic_lane.lef \
  $(foreach corner,slow typical fast,tic_lane/tic_lane_$(corner).lib=$(LANE_PNR)/tic_lane_$(corner).lib)

.PHONY: eco1-start checks-eco1
eco1-start: $(TOP_PNR)/6_final.gds $(TOP_PNR)/6_final.v $(LANE_PNR)/6_final.gds $(LANE_VIEWS)
	python3 eco/start_check.py --manifest eco/release_1_1_manifest.txt --content eco/release_1_1_gds.txt \
	  $(foreach file,$(ECO1_START_FILES),--file $(subst =, ,$(file)))

# PROJECT CHECKS ON THE ECO
# Every project check, on the ECO's database, netlists and constraints, with
# the lane of release 1.1.
ECO1_CHECKS := $(BUILD)/checks/eco1
ECO1_CHECK_VARS := TOP_PNR=$(ECO1_PNR) TOP_PLACED_DEF=$(ECO1_PNR)/6_final.def \
  TOP_SYNTH_NETLIST=$(ECO1_SYNTH)/tic_top.v TOP_SDC_DIR=$(ECO1_SDC) \
  LATENCY_DESIGN=designs/tic_top_eco1.json CHECKS_OUT=$(ECO1_CHECKS)

# The duty-cycle report runs with them. The scan dump must resume exactly on
# the ECO and change the SRAMs on release 1.1, and the bench's shift_access
# run must pass on the ECO and fail at all six macros on release 1.1.
checks-eco1: eco1 eco1-views synth-eco1
	$(MAKE) checks check-scan-dump duty-cycle $(ECO1_CHECK_VARS)
	$(MAKE) check-scan-dump-release11 CHECKS_OUT=$(ECO1_CHECKS)
	$(MAKE) eco1-assert-eco eco1-assert-release11
