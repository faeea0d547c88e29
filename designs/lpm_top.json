{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/level_bank.sv",
    "rtl/level_window.sv",
    "rtl/lpm_level.sv",
    "rtl/apb_bridge.sv",
    "rtl/bist_ctrl.sv",
    "rtl/lpm_regs.sv",
    "rtl/fence_table.sv",
    "rtl/lookup_input.sv",
    "rtl/root_stage.sv",
    "rtl/walker.sv",
    "rtl/nexthop_stage.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lookups",
      "+test=rebuild",
      "+test=errors",
      "+test=bist",
      "+test=bist_invert",
      "+test=resets",
      "+test=apb",
      "+test=bist_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "lpm_level"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpm_top/setup.tcl",
    "sdc": [
      "constraints/lpm_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "rebuild_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
