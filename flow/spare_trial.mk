# SPARE TRIAL
# Two spare inverters of one group go in series into a net of the routed top,
# on a copy in a folder of its own, and only the changed nets are routed. The
# sign-off command's frozen check then compares the result with the routed
# top. The trial is no part of the release.
SPARE_TRIAL = $(BUILD)/spare_trial
SPARE_TRIAL_SIGNOFF = $(BUILD)/signoff/spare_trial
SPARE_TRIAL_HOOKS = tools/eco_hooks.tcl
SPARE_TRIAL_START = $(addprefix $(TOP_PNR)/,6_final.odb 6_final.def 6_final.spef spares.csv)
SPARE_TRIAL_LANE = $(LANE_PNR)/tic_lane.lef $(LANE_PNR)/tic_lane_slow.lib $(LANE_PNR)/tic_lane_fast.lib

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL)/spare_trial.rpt

# The routed top is read through a content stamp, not as a prerequisite, so
# that the trial never starts the layout flow.
$(SPARE_TRIAL)/start.sha: FORCE
	@for file in $(SPARE_TRIAL_START) $(SPARE_TRIAL_LANE); do \
	  test -s $$file || { echo "spare trial: $$file is missing, build the top first"; exit 1; }; \
	done
	$(call content_stamp,$@,$(SPARE_TRIAL_START) $(SPARE_TRIAL_LANE),)

$(SPARE_TRIAL)/spare_trial.def: $(SPARE_TRIAL)/start.sha $(FLOW_DIR)/scripts/spare_trial.tcl \
  $(FLOW_DIR)/scripts/def_compare.tcl \
  $(FLOW_DIR)/scripts/common.tcl $(FLOW_DIR)/scripts/checks.tcl $(wildcard $(FLOW_DIR)/tic_top/*.tcl) \
  $(wildcard constraints/tic_top/*.sdc) $(PNR_HOOKS) $(SPARE_TRIAL_HOOKS)
	rm -rf $(SPARE_TRIAL)/start $(SPARE_TRIAL)/reports $(SPARE_TRIAL)/logs
	mkdir -p $(SPARE_TRIAL)/start $(SPARE_TRIAL)/logs
	cp $(SPARE_TRIAL_START) $(SPARE_TRIAL)/start/
	@echo "pnr: tic_top spare trial"
	@DESIGN=tic_top RESULTS=$(abspath $(SPARE_TRIAL)) FLOW_DIR=$(abspath $(FLOW_DIR)) \
	  SDC_DIR=$(abspath constraints/tic_top) PNR_THREADS=$(PNR_THREADS) LANE_PNR=$(abspath $(LANE_PNR)) \
	  PNR_HOOKS=$(if $(PNR_HOOKS),$(abspath $(PNR_HOOKS))) ECO_HOOKS=$(abspath $(SPARE_TRIAL_HOOKS)) \
	  START_DIR=$(abspath $(SPARE_TRIAL)/start) \
	  timeout $(PNR_TIME_LIMIT) $(PNR_RUN) $(FLOW_DIR)/scripts/spare_trial.tcl \
	  > $(SPARE_TRIAL)/logs/spare_trial.log 2>&1 \
	  || { tail -n 25 $(SPARE_TRIAL)/logs/spare_trial.log; echo "pnr: tic_top spare trial failed"; exit 1; }
	@grep -h "^trial: " $(SPARE_TRIAL)/logs/spare_trial.log

# The frozen check's start is the routed top itself, under the same build
# folder as the trial.
$(SPARE_TRIAL)/spare_trial.rpt: $(SPARE_TRIAL)/spare_trial.def signoff/spare_trial.toml signoff/tic_top.limits.toml
	signoff run signoff/spare_trial.toml --only frozen -v -j $(PNR_THREADS) -D build=$(BUILD) \
	  --out $(SPARE_TRIAL_SIGNOFF) | tee $(SPARE_TRIAL)/logs/frozen.log
	{ cat $(SPARE_TRIAL)/reports/spare_trial.rpt; echo; echo FROZEN; \
	  sed -n '/ frozen /,/^SIGNOFF/p' $(SPARE_TRIAL)/logs/frozen.log; } > $@.part
	mv $@.part $@
	@cat $@
