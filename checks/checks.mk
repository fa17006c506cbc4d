# PROJECT CHECKS
CHECKS_PYTHON ?= python3
CHECKS_OUT ?= build/checks
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The top's SRAMs, capture buffers first, as the kit's cell names
TOP_SRAMS ?= fakeram_256x128 fakeram7_128x64
RAM_LEFS = $(foreach ram,$(TOP_SRAMS),$(KIT_DIR)/lef/$(ram).lef)
RAM_LIBS = $(foreach ram,$(TOP_SRAMS),$(KIT_DIR)/lib/NLDM/$(ram).lib)

LANE_PNR ?= build/tic_lane/pnr
TOP_PNR ?= build/tic_top/pnr
LANE_SYNTH_NETLIST ?= build/tic_lane/synth/tic_lane.v
TOP_SYNTH_NETLIST ?= build/tic_top/synth/tic_top.v
# The placement with its spares where it exists, else the detailed
# placement, else the global one.
LANE_PLACED_DEF ?= $(firstword $(wildcard $(LANE_PNR)/3_spares.def $(LANE_PNR)/3_place.def) $(LANE_PNR)/2_gpl.def)
TOP_PLACED_DEF ?= $(firstword $(wildcard $(TOP_PNR)/3_spares.def $(TOP_PNR)/3_place.def) $(TOP_PNR)/2_gpl.def)
LANE_SETTINGS ?= $(addprefix flow/tic_lane/,design.tcl floorplan.tcl route.tcl)
TOP_SETTINGS ?= $(addprefix flow/tic_top/,design.tcl floorplan.tcl route.tcl)
TOP_SDC_DIR ?= constraints/tic_top
LATENCY_DESIGN ?= designs/tic_top.json

# SPEED GRADE
# The clock-dependent checks run at one grade of constraints/grade.sdc, with
# its periods from that table. Each check sets GRADE for the constraints it
# reads, fails when they create other periods, and writes to a folder named
# with the grade, so that both grades' results stand side by side.
CHECK_GRADE ?= fast
CHECK_PERIODS = $(shell $(CHECKS_PYTHON) checks/grade.py --periods $(CHECK_GRADE))
grade_options = --grade $(CHECK_GRADE) --periods $(CHECK_PERIODS) --clocks-sdc $(TOP_SDC_DIR)/clocks.sdc

# SPARE LISTS
# The spare stage follows detailed placement and lists the cells that it
# inserted. A layout past detailed placement without that list comes from
# before the spare stage, and the checks that read the list fail on it.
# Global placement, as far as the flow in CI goes, has no spares yet.
LANE_SPARES ?= $(LANE_PNR)/spares.csv
TOP_SPARES ?= $(TOP_PNR)/spares.csv
before_spares = $(filter %/1_floorplan.def %/2_gpl.def,$(1))

# $(call spare_test,check,layout,spare list)
spare_test = $(if $(call before_spares,$(2)),echo "note: $(2) comes before the spare stage and needs no spare list", \
  test -f $(3) || { echo "FAIL $(1): no spare list $(3) beside $(2) because that layout comes from before the spare stage"; exit 2; })

# $(call spare_option,option,layout,spare list)
spare_option = $(if $(call before_spares,$(2)),,$(1) $(3))

# USED SPARES
# The committed lists of spares that a fix has used, and the fixes that the
# layouts hold (eco2, say). A row of a fix that is not named is judged as an
# unused spare, so release 1.3's layouts are checked with no fix.
LANE_SPARES_USED ?= flow/tic_lane/spares_used.csv
TOP_SPARES_USED ?= flow/tic_top/spares_used.csv
LANE_FIXES ?=
TOP_FIXES ?=
fix_options = $(foreach fix,$(1),--fix $(fix))

# The final netlist where the layout is done, else the synthesized one.
lane_netlist = $(firstword $(wildcard $(LANE_PNR)/6_final.v) $(LANE_SYNTH_NETLIST))
top_netlist = $(firstword $(wildcard $(TOP_PNR)/6_final.v) $(TOP_SYNTH_NETLIST))

# The stitched netlist: the final one, else the one from placement.
lane_stitched = $(firstword $(wildcard $(LANE_PNR)/6_final.v) $(LANE_PNR)/2_gpl.v)
top_stitched = $(firstword $(wildcard $(TOP_PNR)/6_final.v) $(TOP_PNR)/2_gpl.v)

# Four-state netlist simulation with timing off, as a command template with
# {top} and {files} (a file list); the tools' make include sets it. The
# testbench's own runs start the design's registers at random two-state
# values instead, as sign-off's netlist runs do, since the bench judges its
# ports from the start of reset.
NETLIST_SIM ?=
NETLIST_SIM_RANDOM ?=
CHECKS_SIM_JOBS ?= 4
CHECKS_CPUS ?=
RAM_MODELS = $(foreach ram,$(TOP_SRAMS),macros/$(ram).sv)

.PHONY: checks checks-grade check-floorplan check-floorplan-lane check-floorplan-top check-slvt \
  check-slvt-lane check-slvt-top check-flat-timing \
  check-scan check-scan-lane check-scan-top check-mode-switch check-xprop check-latency check-tests \
  duty-cycle

# The checks that do not depend on the clock periods run once; the others
# run at CHECK_GRADE through checks-grade, once for each grade.
checks: check-floorplan check-slvt check-scan check-xprop check-latency

checks-grade: check-flat-timing check-mode-switch check-scan-en check-scan-en-leaves duty-cycle

# FLOORPLAN AND SCAN
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane:
	@$(call spare_test,check-floorplan-lane,$(LANE_PLACED_DEF),$(LANE_SPARES))
	$(CHECKS_PYTHON) checks/floorplan.py --def $(LANE_PLACED_DEF) --lef $(KIT_LEFS) \
	  --settings $(LANE_SETTINGS) \
	  --util-max 52 --aspect 0.4 --inputs-west --outputs-east --max-layer M6 \
	  --setting core_utilization le 0.52 --setting core_aspect eq 0.4 \
	  --setting scan_exclude within "u_clk_mux u_rst_sync" --setting scan_chains eq 2 \
	  --setting signal_layers le M6 --setting clock_layers le M6 \
	  --chains 2 --sync-first 'sync_meta' --sync-first-may-be-absent \
	  $(call spare_option,--spares,$(LANE_PLACED_DEF),$(LANE_SPARES)) \
	  $(call spare_option,--used,$(LANE_PLACED_DEF),$(LANE_SPARES_USED) $(call fix_options,$(LANE_FIXES)))

# Samples enter west, corrected samples leave east and the register port sits
# north. The clocks and the core reset enter by the west spine and scan takes
# the south edge. The port side has its own clock mux and reset synchronizer,
# kept out of the chains like the core's. Chain 2k+c passes the top's own
# flops, then lane k's chain c.
#
# The macro pins, the lane order and the required channels are the product's
# own. In the base the capture buffers' pins face west, while the coefficient
# stores' face each other. Each line of the rules ends in a continuation, so
# that the command shows one rule a line.
TOP_CHANNEL_MAX = 12
backslash := \$(strip)
define TOP_FLOORPLAN_OPTIONS ?=
--macro-pins fakeram_256x128 west $(backslash)
  --channel-max $(TOP_CHANNEL_MAX) --block-order $(foreach k,0 1 2 3 4 5 6 7,u_lane$(k)) $(backslash)
  $(foreach k,1 2 3 4 5 6 7,--channel-required u_lane$(k) u_lane$(word $(k),0 1 2 3 4 5 6)) $(backslash)
  --channel-required 'u_cap.u_cap*.u_ram' 'u_lane*' $(backslash)
  $(foreach k,1 2 3,--channel-required u_cap.u_cap$(k).u_ram u_cap.u_cap$(word $(k),0 1 2).u_ram) $(backslash)
  --channel-required 'u_cal.u_coef_*.u_ram' u_lane0 $(backslash)
  --channel-required u_cal.u_coef_a.u_ram u_cal.u_coef_b.u_ram
endef

# A placeholder (NAME_UNSET) in place of a product's rules fails the check
# before it runs.
# $(call unset_test,check,options)
unset_test = $(if $(filter %_UNSET,$(2)),echo "FAIL $(1): the product's rules are not set ($(filter %_UNSET,$(2)))"; exit 2)

check-floorplan-top:
	@$(call unset_test,check-floorplan-top,$(TOP_FLOORPLAN_OPTIONS))
	@$(call spare_test,check-floorplan-top,$(TOP_PLACED_DEF),$(TOP_SPARES))
	$(CHECKS_PYTHON) checks/floorplan.py --def $(TOP_PLACED_DEF) \
	  --lef $(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef --settings $(TOP_SETTINGS) \
	  --side west 'adc_*' --side west clk_a --side west clk_b --side west rst_n \
	  --side east 'cor_*' --side north 'cfg_*' --side south 'scan_*' --side south test_mode \
	  --every-pin-ruled --max-layer M7 \
	  --setting signal_layers le M7 --setting clock_layers le M7 \
	  --nonscan-scope u_clk_mux u_rst_sync u_cfg_clk_mux u_cfg_rst_sync \
	  $(TOP_FLOORPLAN_OPTIONS) \
	  --chains 16 --chain-through 'u_lane{n//2}/scan_in[{n%2}]' --sync-first 'sync_meta' \
	  $(call spare_option,--spares,$(TOP_PLACED_DEF),$(TOP_SPARES)) \
	  $(call spare_option,--used,$(TOP_PLACED_DEF),$(TOP_SPARES_USED) $(call fix_options,$(TOP_FIXES)))

# SLVT SHARE
check-slvt: check-slvt-lane check-slvt-top

check-slvt-lane:
	$(CHECKS_PYTHON) checks/slvt_share.py $(lane_netlist) --top tic_lane --max-pct 25

check-slvt-top:
	$(CHECKS_PYTHON) checks/slvt_share.py $(top_netlist) --top tic_top --stop tic_lane --max-pct 25

# FLAT TIMING
# Each level's latest layout gives its netlist and parasitics: the routed one
# is extracted with the kit's rules, a placed one estimated from placement.
# Skew and insertion delay need both levels past the clock tree. Every mode
# is timed at the slow and the fast corner, one timer session each.
FLAT_DIR ?= $(CHECKS_OUT)/flat_$(CHECK_GRADE)
FLAT_TIMER ?= sta -no_init -exit
CHECKS_THREADS ?= 2
latest_layout = $(firstword $(wildcard $(1)/6_final.def $(1)/4_cts.def $(1)/3_spares.def $(1)/3_place.def) \
  $(1)/2_gpl.def)
LANE_LAYOUT = $(call latest_layout,$(LANE_PNR))
TOP_LAYOUT = $(call latest_layout,$(TOP_PNR))
routed = $(if $(filter %/6_final.def,$(1)),1,0)
parasitics_source = $(if $(filter %/6_final.def,$(1)),extracted from,estimated from the placement in) $(1)
with_trees = $(and $(filter %/6_final.def %/4_cts.def,$(LANE_LAYOUT)),$(filter %/6_final.def %/4_cts.def,$(TOP_LAYOUT)))

# $(call level_parasitics,level,layout,LEFs,more Liberty,folder)
define level_parasitics
	LEFS="$(3)" EXTRA_LIBS="$(4)" DEF=$(2) ROUTED=$(call routed,$(2)) OUT=$(5)/$(1) \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/level_parasitics.tcl > $(5)/$(1).log 2>&1 \
	  || { tail -n 20 $(5)/$(1).log; echo "FAIL: no parasitics for $(1) in $(5)"; exit 2; }
endef

# The lane's spare list holds for each of the eight lanes.
check-flat-timing:
	@$(call spare_test,check-flat-timing,$(LANE_LAYOUT),$(LANE_SPARES))
	@$(call spare_test,check-flat-timing,$(TOP_LAYOUT),$(TOP_SPARES))
	mkdir -p $(FLAT_DIR)
	$(call level_parasitics,tic_lane,$(LANE_LAYOUT),$(KIT_LEFS),,$(FLAT_DIR))
	$(call level_parasitics,tic_top,$(TOP_LAYOUT),$(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef,$(LANE_PNR)/tic_lane_slow.lib,$(FLAT_DIR))
	$(CHECKS_PYTHON) checks/flat_timing.py $(grade_options) $(if $(with_trees),--clock-tree) \
	  --top-netlist $(FLAT_DIR)/tic_top.v --lane-netlist $(FLAT_DIR)/tic_lane.v \
	  --top-spef $(FLAT_DIR)/tic_top.spef --lane-spef $(FLAT_DIR)/tic_lane.spef \
	  --top-source "$(call parasitics_source,$(TOP_LAYOUT))" --lane-source "$(call parasitics_source,$(LANE_LAYOUT))" \
	  --sdc-dir $(TOP_SDC_DIR) --macro-liberty $(RAM_LIBS) --port-clock cfg_clk --mux-scope u_clk_mux \
	  $(call spare_option,--spares,$(TOP_LAYOUT),$(TOP_SPARES)) \
	  $(call spare_option,--lane-spares,$(LANE_LAYOUT),$(LANE_SPARES)) \
	  $(call spare_option,--used,$(TOP_LAYOUT),$(TOP_SPARES_USED)) \
	  $(call spare_option,--lane-used,$(LANE_LAYOUT),$(LANE_SPARES_USED)) \
	  $(call fix_options,$(sort $(LANE_FIXES) $(TOP_FIXES))) \
	  --timer '$(FLAT_TIMER)' --jobs $(CHECKS_THREADS) --out $(FLAT_DIR)/run

# DUTY CYCLE
# Rise and fall arrivals of clk_a and clk_b from their ports to each of the
# nine muxes, on the layouts and parasitics of the flat timing check, one
# timer session per corner. It shows which stages narrow the phases that the
# timed mode-switch check measures, and is not part of the checks. It
# extracts into its own folder, so that it can run beside the flat timing.
DUTY_DIR ?= $(CHECKS_OUT)/duty_cycle_$(CHECK_GRADE)

duty-cycle:
	mkdir -p $(DUTY_DIR)
	$(call level_parasitics,tic_lane,$(LANE_LAYOUT),$(KIT_LEFS),,$(DUTY_DIR))
	$(call level_parasitics,tic_top,$(TOP_LAYOUT),$(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef,$(LANE_PNR)/tic_lane_slow.lib,$(DUTY_DIR))
	$(CHECKS_PYTHON) checks/duty_cycle.py $(grade_options) \
	  --top-netlist $(DUTY_DIR)/tic_top.v --lane-netlist $(DUTY_DIR)/tic_lane.v \
	  --top-spef $(DUTY_DIR)/tic_top.spef --lane-spef $(DUTY_DIR)/tic_lane.spef \
	  --top-source "$(call parasitics_source,$(TOP_LAYOUT))" --lane-source "$(call parasitics_source,$(LANE_LAYOUT))" \
	  --sdc checks/duty_cycle.sdc --macro-liberty $(RAM_LIBS) --mux-scope u_clk_mux \
	  --timer '$(FLAT_TIMER)' --jobs $(CHECKS_THREADS) --out $(DUTY_DIR)

# SCAN SHIFT
check-scan: check-scan-lane check-scan-top

check-scan-lane:
	$(CHECKS_PYTHON) checks/scan_shift.py --top tic_lane --netlist $(lane_stitched) \
	  --chains $(LANE_PNR)/scan_chains.txt --simulator '$(NETLIST_SIM)' \
	  $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) --out $(CHECKS_OUT)/scan/tic_lane

check-scan-top:
	$(CHECKS_PYTHON) checks/scan_shift.py --top tic_top --netlist $(top_stitched) $(lane_stitched) \
	  --chains $(TOP_PNR)/scan_chains.txt --block tic_lane --block-chains $(LANE_PNR)/scan_chains.txt \
	  --block-of-chain 'u_lane{n//2}:{n%2}' --models $(RAM_MODELS) \
	  --simulator '$(NETLIST_SIM)' $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) --out $(CHECKS_OUT)/scan/tic_top

# SCAN DUMP
# Every chain shifted out and back in during a capture and a calibration
# write-back in test mode, against the same run without the shift, on the
# final netlists. Both runs go at once, one thread each. The ECO's top runs
# with SCAN_DUMP_FLAGS=--cal-hold, which sets CTRL cal_hold before the
# capture and places the dump while it holds rounds. The derivative adds
# --half-pair, which places the dump while its capture unit holds an even
# word without its odd partner.
SCAN_DUMP_CHAINS ?= $(TOP_PNR)/scan_chains.txt
SCAN_DUMP_FLAGS ?=

.PHONY: check-scan-dump

check-scan-dump:
	$(CHECKS_PYTHON) checks/scan_dump.py --top tic_top --netlist $(TOP_PNR)/6_final.v $(LANE_PNR)/6_final.v \
	  --chains $(SCAN_DUMP_CHAINS) --block tic_lane --block-chains $(LANE_PNR)/scan_chains.txt \
	  --block-of-chain 'u_lane{n//2}:{n%2}' --models $(RAM_MODELS) --simulator '$(NETLIST_SIM)' --jobs 2 \
	  $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) $(SCAN_DUMP_FLAGS) --out $(CHECKS_OUT)/scan_dump/tic_top

# MODE SWITCH
# The routed netlists of both levels, every lane linked in, timed from SDF at
# the slow corner with its max delays and at the fast one with its min. Each
# level's SDF is written from its own extracted parasitics, and the lane's is
# applied to all eight lanes. The zero-delay runs on the synthesized netlists
# stay as a quicker check of the switching sequence.
#
# The timed runs are 14 of the 22, to stay near 15 minutes at four jobs: five
# clk_b phases of the plain switches, and four and five reset delays of the
# two reset scenarios. The bench's clocks, phases and reset delays follow the
# grade. The SDF files hold no constraints, so both grades share them.
#
# The specification's limit of 450 ps holds at both grades. The project's
# own goal at SS is 470 ps at the standard grade and 460 ps at the fast one,
# and is reported without failing the check.
NETLIST_SIM_TIMED ?=
MODE_SWITCH_RUNS ?= 0 2 4 6 8 10 12 13 15 16 17 18 19 21
MODE_SWITCH_DIR = $(CHECKS_OUT)/mode_switch_timed_$(CHECK_GRADE)
MODE_SWITCH_SDF = $(CHECKS_OUT)/mode_switch_timed/sdf
MODE_SWITCH_GOAL_PS_standard = 470
MODE_SWITCH_GOAL_PS_fast = 460
MODE_SWITCH_SDFS = $(foreach level,tic_lane tic_top,$(foreach corner,slow fast,$(MODE_SWITCH_SDF)/$(level)_$(corner).sdf))

.PHONY: check-mode-switch-zero-delay

check-mode-switch: $(MODE_SWITCH_SDFS)
	$(CHECKS_PYTHON) checks/mode_switch.py $(grade_options) --goal-ps $(MODE_SWITCH_GOAL_PS_$(CHECK_GRADE)) \
	  --netlist $(TOP_PNR)/6_final.v $(LANE_PNR)/6_final.v --models $(RAM_MODELS) --simulator '$(NETLIST_SIM_TIMED)' \
	  --corner slow max $(MODE_SWITCH_SDF)/tic_top_slow.sdf $(MODE_SWITCH_SDF)/tic_lane_slow.sdf \
	  --corner fast min $(MODE_SWITCH_SDF)/tic_top_fast.sdf $(MODE_SWITCH_SDF)/tic_lane_fast.sdf \
	  --runs $(MODE_SWITCH_RUNS) --jobs $(CHECKS_SIM_JOBS) $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) --out $(MODE_SWITCH_DIR)

check-mode-switch-zero-delay:
	$(CHECKS_PYTHON) checks/mode_switch.py $(grade_options) --netlist $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST) \
	  --rtl $(RAM_MODELS) --simulator '$(NETLIST_SIM)' --jobs $(CHECKS_SIM_JOBS) \
	  $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) --out $(CHECKS_OUT)/mode_switch_$(CHECK_GRADE)

# $(call switch_parasitics,level,layout,LEFs,more Liberty)
define switch_parasitics
	LEFS="$(3)" EXTRA_LIBS="$(4)" DEF=$(2) ROUTED=1 OUT=$(basename $@) \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/level_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { rm -f $@; tail -n 20 $(basename $@).log; echo "FAIL mode_switch: no parasitics for $(1)"; exit 2; }
endef

# $(call switch_sdf,level,netlist,LEFs,more Liberty)
define switch_sdf
	LEFS="$(3)" EXTRA_LIBS="$(4)" NETLIST=$(2) TOP=$(1) SPEF=$< CORNER=$* OUT=$@ \
	  openroad -no_init -exit -threads 1 checks/level_sdf.tcl > $(basename $@).log 2>&1 \
	  || { rm -f $@; tail -n 20 $(basename $@).log; echo "FAIL mode_switch: no $* SDF for $(1)"; exit 2; }
endef

# The layouts are read through content stamps, not as prerequisites, so that
# this check never starts the layout flow.
$(MODE_SWITCH_SDF)/tic_lane.sha: FORCE
	$(call content_stamp,$@,$(addprefix $(LANE_PNR)/,6_final.def 6_final.v),)

$(MODE_SWITCH_SDF)/tic_top.sha: FORCE
	$(call content_stamp,$@,$(addprefix $(TOP_PNR)/,6_final.def 6_final.v) \
	  $(addprefix $(LANE_PNR)/,tic_lane.lef tic_lane_slow.lib tic_lane_fast.lib),)

$(MODE_SWITCH_SDF)/tic_lane.spef: $(MODE_SWITCH_SDF)/tic_lane.sha checks/level_parasitics.tcl
	$(call switch_parasitics,tic_lane,$(LANE_PNR)/6_final.def,$(KIT_LEFS),)

$(MODE_SWITCH_SDF)/tic_top.spef: $(MODE_SWITCH_SDF)/tic_top.sha checks/level_parasitics.tcl
	$(call switch_parasitics,tic_top,$(TOP_PNR)/6_final.def,$(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef,$(LANE_PNR)/tic_lane_slow.lib)

$(MODE_SWITCH_SDF)/tic_lane_%.sdf: $(MODE_SWITCH_SDF)/tic_lane.spef checks/level_sdf.tcl
	$(call switch_sdf,tic_lane,$(LANE_PNR)/6_final.v,$(KIT_LEFS),)

$(MODE_SWITCH_SDF)/tic_top_%.sdf: $(MODE_SWITCH_SDF)/tic_top.spef checks/level_sdf.tcl
	$(call switch_sdf,tic_top,$(TOP_PNR)/6_final.v,$(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef,$(LANE_PNR)/tic_lane_$*.lib $(RAM_LIBS))

# FOUR-STATE START
check-xprop:
	$(CHECKS_PYTHON) checks/xprop.py --files $(top_netlist) $(lane_netlist) $(RAM_MODELS) \
	  --simulator '$(NETLIST_SIM)' --jobs $(CHECKS_SIM_JOBS) $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) \
	  --out $(CHECKS_OUT)/xprop

# LATENCY
# The testbench's workload run on the synthesized netlists of both levels.
check-latency:
	$(CHECKS_PYTHON) checks/latency.py --design $(LATENCY_DESIGN) --expect 14 \
	  --files $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST) $(RAM_MODELS) \
	  --simulator '$(NETLIST_SIM_RANDOM)' $(if $(CHECKS_CPUS),--cpus $(CHECKS_CPUS)) --out $(CHECKS_OUT)/latency

# DERIVATIVE
# The derivative product (tic_top_wide) is the module tic_top with a capture
# unit of its own on two fakeram7_256x256, and the base's lane as hardened.
# Its top takes the base top's checks in a second make, with its own build,
# settings, SRAMs and floorplan rules, and writes under
# $(CHECKS_OUT)/tic_top_wide beside the base's results. The lane's checks are
# the base's and are not repeated.
WIDE_PNR ?= build/tic_top_wide/pnr
WIDE_SYNTH_NETLIST ?= build/tic_top_wide/synth/tic_top.v
WIDE_SRAMS ?= fakeram7_256x256 fakeram7_128x64
WIDE_SCAN_EN_SRAMS ?= u_cap.u_cap0.u_ram u_cap.u_cap1.u_ram u_cal.u_coef_a.u_ram u_cal.u_coef_b.u_ram

# The derivative's design and route settings source the base's, which the
# settings reader does not follow, so the base's files are read first.
WIDE_SETTINGS ?= flow/tic_top/design.tcl flow/tic_top/route.tcl \
  $(addprefix flow/tic_top_wide/,design.tcl floorplan.tcl route.tcl)

# The derivative's macro pins, lane order and required channels for
# check-floorplan-top, and its spare regions for check-spares-top. Every
# SRAM faces west, the wide ones and the stores across the east channel from
# the lanes, and the stores stack on the upper wide SRAM.
WIDE_FLOORPLAN_OPTIONS ?= --macro-pins fakeram7_256x256 west --macro-pins fakeram7_128x64 west \
  --block-order $(foreach k,0 1 2 3 4 5 6 7,u_lane$(k)) \
  $(foreach k,1 2 3 4 5 6 7,--channel-required u_lane$(k) u_lane$(word $(k),0 1 2 3 4 5 6)) \
  --channel-required 'u_cap.u_cap*.u_ram' 'u_lane*' --channel-required u_cap.u_cap1.u_ram u_cap.u_cap0.u_ram \
  --channel-required 'u_cal.u_coef_*.u_ram' 'u_lane*' --channel-required u_cal.u_coef_b.u_ram u_cap.u_cap0.u_ram \
  --channel-required u_cal.u_coef_a.u_ram u_cal.u_coef_b.u_ram
WIDE_SPARE_REGIONS ?= east_column west_spine east_channel

# The values are passed as references, which the second make expands, so
# that quoted patterns in the rules reach the check as they are written.
wide_variables = TOP_PNR=$(WIDE_PNR) TOP_SYNTH_NETLIST=$(WIDE_SYNTH_NETLIST) CHECKS_OUT=$(CHECKS_OUT)/tic_top_wide \
  'TOP_SRAMS=$$(WIDE_SRAMS)' 'TOP_SETTINGS=$$(WIDE_SETTINGS)' LATENCY_DESIGN=designs/tic_top_wide.json \
  SCAN_DUMP_CHAINS=$(WIDE_PNR)/scan_chains.txt 'SCAN_DUMP_FLAGS=--cal-hold --half-pair' \
  'TOP_FLOORPLAN_OPTIONS=--channel-max $$(TOP_CHANNEL_MAX) $$(WIDE_FLOORPLAN_OPTIONS)' \
  TOP_SPARE_PLAN=flow/tic_top_wide/spares.txt TOP_SPARES_USED=flow/tic_top_wide/spares_used.csv TOP_FIXES= \
  'TOP_SPARE_REGIONS=$$(WIDE_SPARE_REGIONS)' 'SCAN_EN_SRAMS=$$(WIDE_SCAN_EN_SRAMS)'

.PHONY: checks-wide checks-grade-wide

# The top's checks that run once, then those that run at CHECK_GRADE, as for
# the base.
checks-wide:
	$(MAKE) check-floorplan-top check-slvt-top check-scan-top check-xprop check-latency \
	  check-scan-dump check-spares-top $(wide_variables)

checks-grade-wide:
	$(MAKE) check-flat-timing check-mode-switch check-scan-en check-scan-en-leaves duty-cycle \
	  $(wide_variables)

# TESTS OF THE CHECKS
check-tests:
	NETLIST_SIM='$(NETLIST_SIM)' $(CHECKS_PYTHON) -m pytest -q tests
