{
  "top": "gmc_top",
  "files": [
    "rtl/gmc_pkg.sv",
    "rtl/gmc_check_enable.sv",
    "rtl/gmc_top*.sv",
    "rtl/gmc_clock_gate.sv",
    "rtl/gmc_sync.sv",
    "rtl/gmc_dist*.sv",
    "rtl/gmc_slice*.sv",
    "rtl/gmc_bank*.sv",
    "rtl/gmc_data_ram.sv",
    "rtl/gmc_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmc_tb",
    "files": [
      "tb/gmc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=collide",
      "+test=one_line",
      "+test=quotas",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=starve",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "gmc_slice",
    "gmc_dist"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gmc_top/settings.tcl",
    "sdc": [
      "constraints/gmc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
