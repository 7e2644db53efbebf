{
  "top": "gating_pair",
  "files": [],
  "defines": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0
    }
  ],
  "bench": {
    "top": "gating_pair_tb",
    "files": [
      "tests/cases/gating_bad/bench.sv"
    ]
  }
}
