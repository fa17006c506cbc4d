ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl_lane
TAPS  ?= 39
SEED  ?= 1

CELLS := $(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/cells/OR3x1_ASAP7_75t_R.sv
MUX   := $(ROOT)/rtl/tic_clk_mux.sv
LANE  := $(addprefix $(ROOT)/rtl/, lane_diff_pkg.sv tic_sync.sv tic_rst_sync.sv tic_clk_gate.sv \
           tic_clk_mux.sv lane_window.sv lane_diff.sv lane_corr.sv lane_est.sv lane_coef.sv tic_lane.sv)

VERILATOR_FLAGS := --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps -Wno-lint -Wno-style

.PHONY: all lane mux lint

all: lint mux lane

lint:
	verilator --lint-only -Wall --top-module tic_lane -GTAPS=$(TAPS) $(CELLS) $(LANE)

mux:
	rm -rf $(BUILD)/mux
	verilator $(VERILATOR_FLAGS) --top-module clk_mux_tb -GSEED=$(SEED) -Mdir $(BUILD)/mux \
	  clk_mux_tb.sv $(CELLS) $(MUX) > $(BUILD)/mux.build.log
	$(BUILD)/mux/Vclk_mux_tb

lane:
	rm -rf $(BUILD)/lane$(TAPS)
	verilator $(VERILATOR_FLAGS) --top-module lane_tb -GTAPS=$(TAPS) -GSEED=$(SEED) -Mdir $(BUILD)/lane$(TAPS) \
	  lane_tb.sv $(CELLS) $(LANE) > $(BUILD)/lane$(TAPS).build.log
	$(BUILD)/lane$(TAPS)/Vlane_tb
