{
  "top": "xeng",
  "files": [
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_clock_gate.sv",
    "rtl/xeng_sram_2p.sv",
    "rtl/xeng_sram_1p.sv",
    "rtl/xeng_bank.sv",
    "rtl/xeng_ingest.sv",
    "rtl/xeng_axil.sv",
    "rtl/xeng_regs.sv",
    "rtl/xeng_list.sv",
    "rtl/xeng_slots.sv",
    "rtl/xeng_resolver.sv",
    "rtl/xeng_gather.sv",
    "rtl/xeng_lane.sv",
    "rtl/xeng_dump.sv",
    "rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axil_clk",
      "period_ns": 14.54,
      "target_ns": 14.54
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xeng_tb",
    "files": [
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=backpressure",
      "+test=lengths",
      "+test=framing",
      "+test=core_reset_ingest",
      "+test=core_reset_correlate",
      "+test=core_reset_axil",
      "+test=axil_reset",
      "+test=registers",
      "+test=workload",
      "+test=same_bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xeng_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
