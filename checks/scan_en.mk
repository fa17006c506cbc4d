# SCAN ENABLE TO THE SRAM ENABLES
# Worst setup and hold path from scan_en to each SRAM's ce_in in shift, on
# the top's final layout and the flow's parasitics, one timer session per
# corner. The layout is read through no prerequisite, so that the check never
# starts the layout flow. The shift constraints read the grade's periods, and
# the check fails when the timer's clocks differ from them.
CHECK_GRADE ?= fast
SCAN_EN_PERIODS = $(shell $(or $(CHECKS_PYTHON),python3) checks/grade.py --periods $(CHECK_GRADE))
SCAN_EN_OUT ?= $(or $(CHECKS_OUT),build/checks)/scan_en_$(CHECK_GRADE)
SCAN_EN_SDC ?= $(TOP_SDC_DIR)/shift.sdc
# The threshold voltages that the layout keeps to, from the last setting in
# the top's design settings
SCAN_EN_SETTINGS ?= $(or $(filter %/design.tcl,$(TOP_SETTINGS)),flow/tic_top/design.tcl)
SCAN_EN_FLAVOURS ?= $(shell sed -n 's/^set vt_flavors {\(.*\)}$$/\1/p' $(SCAN_EN_SETTINGS) | tail -n 1)
# The SRAMs whose chip enables are timed. When empty, the check takes its own
# list, the base's six.
SCAN_EN_SRAMS ?=
SCAN_EN_JOBS ?= $(or $(CHECKS_THREADS),2)

# $(call scan_en_timing,constraints,output folder)
scan_en_timing = $(CHECKS_PYTHON) checks/scan_en_timing.py --def $(TOP_PNR)/6_final.def \
  --spef $(TOP_PNR)/6_final.spef --lef $(KIT_LEFS) $(RAM_LEFS) $(LANE_PNR)/tic_lane.lef --sdc $(1) \
  --lane-liberty '$(LANE_PNR)/tic_lane_{corner}.lib' --macro-liberty $(RAM_LIBS) --flavours $(SCAN_EN_FLAVOURS) \
  --grade $(CHECK_GRADE) --periods $(SCAN_EN_PERIODS) --clocks-sdc $(dir $(SCAN_EN_SDC))clocks.sdc \
  $(if $(SCAN_EN_SRAMS),--srams $(SCAN_EN_SRAMS) )--corners slow fast --timer 'openroad -no_init -exit -threads 1' --jobs $(SCAN_EN_JOBS) --out $(2)

.PHONY: check-scan-en check-scan-en-leaves

check-scan-en:
	$(call scan_en_timing,$(SCAN_EN_SDC),$(SCAN_EN_OUT)/shift)

# Release 1.2's form of the shift constraints, with the constant on the
# outputs of the enable tree's leaves. In a rebuild every SRAM gate hangs on
# a leaf, so each chip enable is then a constant and the check must fail.
# The copy sources the other constraint files from the constraints folder.
SCAN_EN_LEAVES_SDC = $(SCAN_EN_OUT)/leaves/shift.sdc

$(SCAN_EN_LEAVES_SDC): $(SCAN_EN_SDC)
	mkdir -p $(@D)
	sed -e '1i # Generated from $< by checks/scan_en.mk, with the constant on scan_en_leaf*/Y.' \
	  -e 's|\[file dirname \[info script\]\]|$(abspath $(dir $<))|' \
	  -e 's|^set_case_analysis 1 \$$shift_sinks$$|set_case_analysis 1 [get_pins scan_en_leaf*/Y]|' $< > $@.tmp
	@grep -qxF 'set_case_analysis 1 [get_pins scan_en_leaf*/Y]' $@.tmp && ! grep -q 'info script' $@.tmp \
	  || { echo "FAIL scan_en_timing: $< no longer has the lines that the leaf copy replaces"; rm -f $@.tmp; exit 2; }
	mv $@.tmp $@

# Passes only when the check fails (exit 1) with an SRAM enable that has no
# path from scan_en; a run that cannot be judged fails the target too.
check-scan-en-leaves: $(SCAN_EN_LEAVES_SDC)
	status=0; $(call scan_en_timing,$(SCAN_EN_LEAVES_SDC),$(SCAN_EN_OUT)/leaves) || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL scan_en_timing .*: no path from the port' $(SCAN_EN_OUT)/leaves/report.txt; then \
	  echo "PASS scan_en_timing with the constant on the leaves: the check failed, as expected"; \
	else echo "FAIL scan_en_timing with the constant on the leaves: the check was expected to fail on a missing path, and it exited with $$status"; exit 1; fi
