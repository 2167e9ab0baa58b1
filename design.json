{
  "top": "hlt",
  "files": [
    "rtl/hlt_pkg.sv",
    "rtl/hlt_sram_256x128.sv",
    "rtl/hlt_sram_64x256.sv",
    "rtl/hlt_sram_256x34.sv",
    "rtl/hlt_clock_gate.sv",
    "rtl/hlt_sync.sv",
    "rtl/hlt_rx_link.sv",
    "rtl/hlt_stage_ring.sv",
    "rtl/hlt_rx_stage.sv",
    "rtl/hlt_cmd_gearbox.sv",
    "rtl/hlt_tag_map.sv",
    "rtl/hlt_cmd.sv",
    "rtl/hlt_rob.sv",
    "rtl/hlt_tx_pack.sv",
    "rtl/hlt_tx_link.sv",
    "rtl/hlt_regs.sv",
    "rtl/hlt_ring_node.sv",
    "rtl/hlt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hlt_tb",
    "files": [
      "tb/hlt_ref_pkg.sv",
      "tb/hlt_tb_pkg.sv",
      "tb/hlt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc",
      "+test=write_ahead",
      "+test=replay128",
      "+test=core_reset",
      "+test=ring",
      "+test=tags",
      "+test=reset_twice",
      "+test=link_rules",
      "+test=staging",
      "+test=slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hlt_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "blocks/hlt/settings.tcl",
    "sdc": [
      "constraints/hlt_func.sdc",
      "constraints/hlt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "dram_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
