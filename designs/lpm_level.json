{
  "top": "lpm_level",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/level_bank.sv",
    "rtl/level_window.sv",
    "rtl/lpm_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_level_tb",
    "files": [
      "tb/lpm_level_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=scrub",
      "+test=errors",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpm_level/setup.tcl",
    "sdc": [
      "constraints/lpm_level/func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
