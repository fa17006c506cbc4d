{
  "top": "tic_top",
  "files": [
    "rtl/lane_diff_pkg.sv",
    "rtl/tic_sync.sv",
    "rtl/tic_rst_sync.sv",
    "rtl/tic_port_rst_sync.sv",
    "rtl/tic_clk_gate.sv",
    "rtl/tic_clk_mux.sv",
    "rtl/tic_test_clk_mux.sv",
    "rtl/lane_window.sv",
    "rtl/lane_diff.sv",
    "rtl/lane_corr.sv",
    "rtl/lane_est.sv",
    "rtl/lane_coef.sv",
    "rtl/tic_lane.sv",
    "rtl_wide/tic_sram_cap_wide.sv",
    "rtl/tic_sram_coef.sv",
    "rtl/top_in.sv",
    "rtl/top_out.sv",
    "rtl_wide/top_cap.sv",
    "rtl/top_cal.sv",
    "rtl/top_regs.sv",
    "rtl/top_mode.sv",
    "rtl/tic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_b",
      "period_ns": 1.19,
      "target_ns": 1.19
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tic_tb",
    "files": [
      "tb/tic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_a",
      "+test=workload_b",
      "+test=nyquist",
      "+test=cases",
      "+test=switch +seed=1",
      "+test=resets +seed=1",
      "+test=regs",
      "+test=capture",
      "+test=cal",
      "+test=cal +seed=2",
      "+test=shift_access",
      "+test=cal_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tic_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "tic_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tic_top/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
