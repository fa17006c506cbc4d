# ECO 1: SRAM ACCESS DURING SHIFT
# The ECO's testbench and SRAM models run shift_access on release 1.1's RTL
# and on its final netlists, where the SRAM models' check must fail the run
# at all six macros and nothing else may fail it. On the ECO's RTL and final
# netlist the same run must pass. Both layouts default to this build's.
ECO1_TESTS = $(ECO1)/tests
ECO1_SHIFT_RUN ?= +test=shift_access +seed=1 +period_ns=1
ECO1_SHIFT_TIMEOUT ?= 3600
ECO1_REL11_RTL ?= $(TOP_RTL)
ECO1_REL11_NETLISTS ?= $(BUILD)/tic_top/pnr/6_final.v $(BUILD)/tic_lane/pnr/6_final.v
ECO1_NETLISTS ?= $(ECO1_PNR)/6_final.v $(BUILD)/tic_lane/pnr/6_final.v
ECO1_RTL ?= $(call design_files,designs/tic_top_eco1.json)
ECO1_INSTANCES := u_cap.u_cap0.u_ram u_cap.u_cap1.u_ram u_cap.u_cap2.u_ram u_cap.u_cap3.u_ram \
  u_cal.u_coef_a.u_ram u_cal.u_coef_b.u_ram
ECO1_MODELS = $(ECO1_SRC)/macros/fakeram_256x128.sv $(ECO1_SRC)/macros/fakeram7_128x64.sv
ECO1_BENCH = $(ECO1_SRC)/tb/tic_tb.sv

.PHONY: eco1-assert-release11 eco1-assert-release11-rtl eco1-assert-release11-netlist \
  eco1-assert-eco eco1-assert-eco-rtl eco1-assert-eco-netlist
eco1-assert-release11: eco1-assert-release11-rtl eco1-assert-release11-netlist
eco1-assert-eco: eco1-assert-eco-rtl eco1-assert-eco-netlist

# RUNS
# RTL takes the kit cells that it instantiates from sim/cells, a netlist
# takes the kit's models with a register delay from the project's checks.
# $(call eco1_rtl_list,folder,RTL files)
define eco1_rtl_list
	rm -rf $(1)
	mkdir -p $(1)
	realpath sim/cells/*.sv $(ECO1_MODELS) $(2) $(ECO1_BENCH) > $(1)/files.f
endef

# $(call eco1_netlist_list,folder,netlists)
define eco1_netlist_list
	rm -rf $(1)
	mkdir -p $(1)
	for netlist in $(2); do \
	  [ -f $$netlist ] || { echo "FAIL shift_access: $$netlist is missing"; exit 1; }; \
	done
	$(CHECKS_PYTHON) -c 'import sys; sys.path.insert(0, "checks"); from gatesim import cell_models; \
	  print("\n".join(str(f.resolve()) for f in cell_models(sys.argv[1])))' $(1)/cells > $(1)/files.f
	realpath $(2) $(ECO1_MODELS) $(ECO1_BENCH) >> $(1)/files.f
endef

# The simulator's status is kept, since a run that fails is the expected
# outcome on release 1.1.
# $(call eco1_shift_sim,folder)
define eco1_shift_sim
	status=0; timeout $(ECO1_SHIFT_TIMEOUT) \
	  $(subst {top},tic_tb,$(subst {files},$(abspath $(1))/files.f,$(NETLIST_SIM_RANDOM))) $(ECO1_SHIFT_RUN) \
	  > $(1)/run.log 2>&1 || status=$$?; echo $$status > $(1)/status
	@grep -E 'scan_en rises|while scan_en is high|^BENCH' $(1)/run.log | sed 's/^/  /' || true
endef

# VERDICTS
# $(call eco1_expect_assertion,folder,what)
define eco1_expect_assertion
	@status=$$(cat $(1)/status); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -n 1); \
	missing=; \
	for instance in $(ECO1_INSTANCES); do \
	  grep -q "ce_in of tic_tb\.dut\.$$instance is .* while scan_en is high" $(1)/run.log || missing="$$missing $$instance"; \
	done; \
	if [ "$$status" = 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -n "$$missing" ]; then \
	  echo "FAIL shift_access on $(2): simulator status $$status, bench verdict '$$verdict', macros whose check did not fail:$${missing:- none}; log $(1)/run.log"; \
	  exit 1; \
	fi; \
	echo "PASS shift_access on $(2): the SRAM models' check failed the run at all six macros and nothing else failed; log $(1)/run.log"
endef

# $(call eco1_expect_pass,folder,what)
define eco1_expect_pass
	@status=$$(cat $(1)/status); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -n 1); \
	checks=$$(grep -c 'while scan_en is high' $(1)/run.log); \
	if [ "$$status" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ "$$checks" != 0 ]; then \
	  echo "FAIL shift_access on $(2): simulator status $$status, bench verdict '$$verdict', $$checks SRAM check failures; log $(1)/run.log"; \
	  exit 1; \
	fi; \
	echo "PASS shift_access on $(2): the run passed with no SRAM access during shift; log $(1)/run.log"
endef

# TARGETS
eco1-assert-release11-rtl: $(ECO1_SRC)/patched
	$(call eco1_rtl_list,$(ECO1_TESTS)/release11_rtl,$(ECO1_REL11_RTL))
	$(call eco1_shift_sim,$(ECO1_TESTS)/release11_rtl)
	$(call eco1_expect_assertion,$(ECO1_TESTS)/release11_rtl,release 1.1 RTL)

eco1-assert-release11-netlist: $(ECO1_SRC)/patched
	$(call eco1_netlist_list,$(ECO1_TESTS)/release11_netlist,$(ECO1_REL11_NETLISTS))
	$(call eco1_shift_sim,$(ECO1_TESTS)/release11_netlist)
	$(call eco1_expect_assertion,$(ECO1_TESTS)/release11_netlist,release 1.1 final netlists)

eco1-assert-eco-rtl: $(ECO1_SRC)/patched
	$(call eco1_rtl_list,$(ECO1_TESTS)/eco_rtl,$(ECO1_RTL))
	$(call eco1_shift_sim,$(ECO1_TESTS)/eco_rtl)
	$(call eco1_expect_pass,$(ECO1_TESTS)/eco_rtl,ECO 1 RTL)

eco1-assert-eco-netlist: $(ECO1_SRC)/patched
	$(call eco1_netlist_list,$(ECO1_TESTS)/eco_netlist,$(ECO1_NETLISTS))
	$(call eco1_shift_sim,$(ECO1_TESTS)/eco_netlist)
	$(call eco1_expect_pass,$(ECO1_TESTS)/eco_netlist,ECO 1 final netlist)
