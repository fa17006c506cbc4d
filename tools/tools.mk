# SYNTHESIS
# RVT and LVT, against the layout's grade. SLVT is added only by the layout's
# setup repair where a path needs it, and must stay at most a quarter of the
# cells; the equivalence reads all three.
SYNTH_VT ?= R L
EQ_VT := R L SL
LANE_PARAMS ?=
LANE_SYNTH := $(BUILD)/tic_lane/synth
TOP_SYNTH := $(BUILD)/tic_top/synth
TOP_MACROS := fakeram_256x128 fakeram7_128x64

synth-lane: $(LANE_SYNTH)/tic_lane.v
synth-top: $(TOP_SYNTH)/tic_top.v

LANE_SYNTH_SETTINGS := $(SYNTH_VT) | $(LAYOUT_GRADE) | $(LANE_PARAMS) | $(shell gatesyn --version)
$(LANE_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$@,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(LANE_SYNTH_SETTINGS))

$(LANE_SYNTH)/tic_lane.v: $(LANE_SYNTH)/inputs.sha
	rm -rf $(LANE_SYNTH)/stages
	GRADE=$(LAYOUT_GRADE) SYNTH_TOP=tic_lane SYNTH_DIR=$(LANE_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_VT='$(SYNTH_VT)' SYNTH_MACROS= SYNTH_BLACKBOXES= SYNTH_PARAMS='$(LANE_PARAMS)' \
	SYNTH_SDC=constraints/tic_lane/func_a.sdc SYNTH_FILES='$(LANE_RTL)' \
	gatesyn tools/synth.tcl > $(LANE_SYNTH)/synth.log 2>&1 || { tail -40 $(LANE_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LANE_SYNTH)/synth.log || true
	@cat $(LANE_SYNTH)/cell_count.txt

WIDE_SYNTH := $(BUILD)/tic_top_wide/synth
WIDE_MACROS := fakeram7_256x256 fakeram7_128x64

synth-wide: $(WIDE_SYNTH)/tic_top.v

# Both products' tops: the base and the derivative with wide capture SRAMs.
# $(call top_synth,folder,RTL,macros)
define top_synth
$(1)/inputs.sha: FORCE
	$$(call content_stamp,$$@,$(2) $$(TOP_SDC) tools/synth.tcl,$$(SYNTH_VT) | $$(LAYOUT_GRADE) | $(3) | $$(shell gatesyn --version))

$(1)/tic_top.v: $(1)/inputs.sha
	rm -rf $(1)/stages
	GRADE=$$(LAYOUT_GRADE) SYNTH_TOP=tic_top SYNTH_DIR=$(1) SYNTH_THREADS=$$(THREADS) \
	SYNTH_VT='$$(SYNTH_VT)' SYNTH_MACROS='$(3)' SYNTH_BLACKBOXES=tic_lane SYNTH_PARAMS= \
	SYNTH_SDC=constraints/tic_top/func_a.sdc SYNTH_FILES='$(2)' \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log || true
	@cat $(1)/cell_count.txt
endef

$(eval $(call top_synth,$(TOP_SYNTH),$(TOP_RTL),$(TOP_MACROS)))
$(eval $(call top_synth,$(WIDE_SYNTH),$(WIDE_RTL),$(WIDE_MACROS)))

# EQUIVALENCE
# The netlist is proved against a reference written from the RTL. Any netlist
# of the level can be given, such as the layout's (EQ_LANE_NETLIST=...): its
# scan outputs are removed from a copy and scan_en is held at 0, so chains
# that the layout stitched are compared in functional mode.
EQ_LANE_NETLIST ?= $(LANE_SYNTH)/tic_lane.v
EQ_TOP_NETLIST ?= $(TOP_SYNTH)/tic_top.v
EQ_WIDE_NETLIST ?= $(WIDE_SYNTH)/tic_top.v
EQ_LANE := $(BUILD)/eq/tic_lane
EQ_TOP := $(BUILD)/eq/tic_top
EQ_WIDE := $(BUILD)/eq/tic_top_wide
EQ_BUDGET_S ?= 3600
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eq_libs = $(foreach vt,$(EQ_VT),$(addprefix $(PLATFORM_LIB)/asap7sc7p5t_,SEQ_$(vt)VT_SS_nldm_220123.lib \
  INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(foreach macro,$(1),$(PLATFORM_LIB)/$(macro).lib)
yaml_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
comma := ,

eq-lane: $(EQ_LANE)/pass
eq-top: $(EQ_TOP)/pass
eq-wide: $(EQ_WIDE)/pass

# $(call eq_rule,level,folder,netlist,rtl,macros,blackboxes,clocks)
define eq_rule
$(2)/inputs.sha: $(3) FORCE
	$$(call content_stamp,$$@,$(3) $(4) tools/eqcheck/job.yaml tools/eqcheck/remove_ports.py,$(3) $(5) $(6) $(EQ_VT) $(LANE_PARAMS) $(EQ_BUDGET_S) $$(shell gatesyn --version) $$(shell eqcheck --version))

$(2)/pass: $(2)/inputs.sha
	rm -rf $(2)/in
	mkdir -p $(2)/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(call eq_libs,$(5))) $$(addprefix --blackbox ,$(6)) \
	  $$(addprefix -G ,$(if $(filter tic_lane,$(1)),$(LANE_PARAMS))) \
	  --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	if [ -d $(dir $(3))stages ]; then cp -r $(dir $(3))stages $(2)/in/stages; else mkdir -p $(2)/in/stages; fi
	python3 tools/eqcheck/remove_ports.py --top $(1) --port scan_out -o $(2)/in/net.v $(3)
	sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$$(call yaml_list,$$(call eq_libs,$(5)))|" \
	  -e "s|@CLOCKS@|$$(call yaml_list,$(7))|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/job.yaml > $(2)/job.yaml
	cd $$$$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  tail -15 eqcheck.out; exit $$$$status
	touch $$@
endef

$(eval $(call eq_rule,tic_lane,$(EQ_LANE),$(EQ_LANE_NETLIST),$(LANE_RTL),,,clk_a clk_b scan_clk))
$(eval $(call eq_rule,tic_top,$(EQ_TOP),$(EQ_TOP_NETLIST),$(TOP_RTL),$(TOP_MACROS),tic_lane,clk_a clk_b cfg_clk scan_clk))
$(eval $(call eq_rule,tic_top,$(EQ_WIDE),$(EQ_WIDE_NETLIST),$(WIDE_RTL),$(WIDE_MACROS),tic_lane,clk_a clk_b cfg_clk scan_clk))

# NETLIST SIMULATION
# Four-state runs of a netlist with timing off, and two-state runs from a
# random start, as command templates for the project's own checks.
export NETLIST_SIM = poppy sim -nospecify --threads 1 --build-threads 1 --top {top} -f {files}
export NETLIST_SIM_RANDOM = poppy sim -nospecify --threads 4 --build-threads 4 --two-state=random:1 --two-state-module tic_top --top {top} -f {files}

# Timed four-state runs from SDF, where {annotations} stands for the SDF
# arguments that tools/sdf_annotation.py writes for each scope. Timing checks
# are off, because the clock muxes' synchronizers violate them by design, and
# wires into a scope's output ports are annotated too.
export NETLIST_SIM_TIMED = poppy sim -notimingchecks -sdf_port_wires --threads 1 --build-threads 1 {annotations} --top {top} -f {files}
