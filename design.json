{
  "top": "hsr",
  "files": [
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_table_ram.sv",
    "rtl/hsr_lane.sv",
    "rtl/hsr_crossbar.sv",
    "rtl/hsr_sector_fifo.sv",
    "rtl/hsr_road_buffer.sv",
    "rtl/hsr_road_merge.sv",
    "rtl/hsr_ring_node.sv",
    "rtl/hsr_cdc.sv",
    "rtl/hsr_status.sv",
    "rtl/hsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "tb/hsr_bank_model.sv",
      "tb/hsr_ring_driver.sv",
      "tb/hsr_ring_node_model.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_sector",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=mask_change",
      "+test=table",
      "+test=road_limit",
      "+test=backpressure",
      "+test=framing",
      "+test=road_return",
      "+test=hit_admission"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hsr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
