{
  "top": "pipe",
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "bench": {
    "top": "latency_tb",
    "files": ["tests/cases/checks/latency/latency_tb.sv"],
    "plusargs": ["+test=workload_pipe"]
  }
}
