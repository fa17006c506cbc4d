# ECO 2: CALIBRATION HELD DURING A CAPTURE
# Release 1.3's sources stay as they are. The ECO's RTL and bench are copies
# with the patches in eco/ applied, and its layout is a stage on release
# 1.3's routed top that rewires spare cells and changes only metal and vias.
ECO2 := $(BUILD)/tic_top_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_SOURCES := $(wildcard rtl/*.sv macros/*.sv tb/*.sv)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/patched

$(ECO2_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(ECO2_SOURCES) $(ECO2_PATCHES),$(ECO2_PATCHES))

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.sha
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/macros $(ECO2_SRC)/tb
	mkdir -p $(ECO2_SRC)
	cp -r rtl macros tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
# The stage reads release 1.3's final top database, parasitics, netlist and
# spare list as make rebuilds them, and the final stage and the views then
# run in the ECO's own folder with the top's constraints, which the ECO
# leaves as they are.
ECO2_PNR := $(ECO2)/pnr
ECO2_HOOKS := tools/eco_hooks.tcl
ECO2_VIEWS := $(ECO2_PNR)/tic_top.lef $(foreach corner,slow typical fast,$(ECO2_PNR)/tic_top_$(corner).lib)
ECO2_START := $(addprefix $(TOP_PNR)/,6_final.odb 6_final.def 6_final.spef 6_final.v spares.csv)

# $(1) stage, $(2) script, $(3) corner
define eco2_stage
	@mkdir -p $(ECO2_PNR)/logs
	@echo "pnr: tic_top_eco2 $(1)"
	@DESIGN=tic_top RESULTS=$(abspath $(ECO2_PNR)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	  SDC_DIR=$(abspath constraints/tic_top) PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) CORNER=$(3) \
	  PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) ECO_HOOKS=$(abspath $(ECO2_HOOKS)) \
	  ECO_DIR=$(abspath eco) START_DB=$(abspath $(TOP_PNR)/6_final.odb) START_SPEF=$(abspath $(TOP_PNR)/6_final.spef) \
	  START_DEF=$(abspath $(TOP_PNR)/6_final.def) START_NETLIST=$(abspath $(TOP_PNR)/6_final.v) \
	  START_SPARES=$(abspath $(TOP_PNR)/spares.csv) \
	  timeout $(PNR_TIME_LIMIT) $(PNR_RUN) $(2) > $(ECO2_PNR)/logs/$(1).log 2>&1 \
	  || { tail -n 25 $(ECO2_PNR)/logs/$(1).log; echo "pnr: tic_top_eco2 $(1) failed"; exit 1; }
	@grep -h -e "^eco2: " -e "^scene " -e "^time " $(ECO2_PNR)/logs/$(1).log || true
endef

# The start's parasitics are written by release 1.3's final stage.
$(TOP_PNR)/6_final.spef: $(TOP_PNR)/6_final.odb
	@test -s $@

$(ECO2_PNR)/5_3_eco.odb: $(ECO2_START) eco/eco2.tcl eco/eco2_nets.py eco/settings.tcl \
  $(FLOW_DIR)/tic_top/spares_used.csv $(FLOW_DIR)/scripts/def_compare.tcl \
  $(ECO2_HOOKS) $(FLOW_SCRIPTS) $(PNR_HOOKS) $(LANE_VIEWS) $(TOP_SDC)
	$(call eco2_stage,eco2,eco/eco2.tcl,)
	cp $(TOP_PNR)/scan_chains.txt $(TOP_PNR)/spares.csv $(ECO2_PNR)/
$(ECO2_PNR)/6_final.odb: $(ECO2_PNR)/5_3_eco.odb
	$(call eco2_stage,6_final,$(FLOW_DIR)/scripts/finish.tcl,)
$(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v $(ECO2_PNR)/6_final.spef $(ECO2_PNR)/tic_top.lef: $(ECO2_PNR)/6_final.odb
	@test -s $@
$(ECO2_PNR)/tic_top_%.lib: $(ECO2_PNR)/6_final.odb $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/tic_top/views.tcl
	$(call eco2_stage,views_$*,$(FLOW_DIR)/scripts/views.tcl,$*)

$(ECO2_PNR)/6_final.gds: $(ECO2_PNR)/6_final.def $(FLOW_DIR)/scripts/merge_gds.py $(LANE_PNR)/6_final.gds
	@echo "pnr: tic_top_eco2 gds"
	@$(PYTHON_EXE) $(FLOW_DIR)/scripts/merge_gds.py --def $< --top tic_top \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeram.*' \
	  $(foreach file,$(CELL_LEFS) $(LANE_PNR)/tic_lane.lef $(SRAM_LEFS),--lef $(file)) \
	  $(foreach file,$(CELL_GDS) $(LANE_PNR)/6_final.gds,--gds $(file)) \
	  --out $@ > $(ECO2_PNR)/logs/6_gds.log 2>&1 || { cat $(ECO2_PNR)/logs/6_gds.log; exit 1; }

.PHONY: eco2 eco2-views
eco2: $(ECO2_PNR)/6_final.gds
eco2-views: $(ECO2_VIEWS)

# MASKS
# The metal and via layers whose shapes the ECO changed, from a layer-by-layer
# comparison of release 1.3's top GDS and the ECO's. An analysis for the run
# record, not a check.
.PHONY: eco2-layers
eco2-layers: $(ECO2_PNR)/6_final.gds $(TOP_PNR)/6_final.gds
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_layers.py $(TOP_PNR)/6_final.gds $(ECO2_PNR)/6_final.gds --top tic_top \
	  --csv $(ECO2_PNR)/reports/eco2_layers.csv --summary $(ECO2_PNR)/reports/eco2_layers.txt

# START
# The top that the ECO starts from is release 1.3's: its rebuilt netlist,
# GDS and DEF, and the lane's views, against release 1.3's hand-off manifest.
# GDS files are compared without their time fields, which record when the
# stream was written.
ECO2_START_FILES := tic_top/tic_top.gds=$(TOP_PNR)/6_final.gds tic_top/tic_top.v=$(TOP_PNR)/6_final.v \
  tic_top/tic_top_spares.csv=$(TOP_PNR)/spares.csv \
  $(foreach corner,slow typical fast,tic_top/tic_top_$(corner).spef=$(TOP_PNR)/6_final.spef) \
  tic_lane/tic_lane.gds=$(LANE_PNR)/6_final.gds tic_lane/tic_lane.v=$(LANE_PNR)/6_final.v \
  tic_lane/tic_lane.lef=$(LANE_PNR)/tic_lane.lef \
  $(foreach corner,slow typical fast,tic_lane/tic_lane_$(corner).lib=$(LANE_PNR)/tic_lane_$(corner).lib)

.PHONY: eco2-start
eco2-start: $(TOP_PNR)/6_final.gds $(TOP_PNR)/6_final.v $(TOP_PNR)/6_final.spef $(LANE_PNR)/6_final.gds $(LANE_VIEWS) \
  $(FROZEN_START)/tic_top_release_1_3.def
	python3 eco/start_check.py --manifest eco/release_1_3_manifest.txt --content eco/release_1_3_gds.txt \
	  $(foreach file,$(ECO2_START_FILES),--file $(subst =, ,$(file)))
	cmp $(TOP_PNR)/6_final.def $(FROZEN_START)/tic_top_release_1_3.def \
	  && echo "equal tic_top 6_final.def: the rebuilt top's DEF equals release 1.3's committed DEF"

# EQUIVALENCE NAMES
# The cal_hold register is a spare flop that keeps its spare name, and the
# sign-off command pairs registers by name, so the ECO's synthesized netlist
# is given to it with that register under the spare's name.
ECO2_SYNTH_NAMED := $(ECO2_SYNTH)/tic_top_named.v

.PHONY: eco2-synth-named
eco2-synth-named: $(ECO2_SYNTH_NAMED)

$(ECO2_SYNTH_NAMED): $(ECO2_SYNTH)/tic_top.v eco/register_names.py eco/register_names.txt
	python3 eco/register_names.py $< --map eco/register_names.txt --out $@
