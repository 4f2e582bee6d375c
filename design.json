{
  "top": "pcache",
  "files": [
    "rtl/pcache.sv",
    "rtl/pcache_bank.sv",
    "rtl/pcache_bank_input.sv",
    "rtl/pcache_clock_gate.sv",
    "rtl/pcache_distributor.sv",
    "rtl/pcache_fill_assembly.sv",
    "rtl/pcache_fill_broadcast.sv",
    "rtl/pcache_fill_request.sv",
    "rtl/pcache_miss_arbiter.sv",
    "rtl/pcache_miss_queue.sv",
    "rtl/pcache_request_port.sv",
    "rtl/pcache_reset_pipeline.sv",
    "rtl/pcache_return_lane.sv",
    "rtl/pcache_return_network.sv",
    "rtl/pcache_return_queue.sv",
    "rtl/pcache_ring_node.sv",
    "rtl/pcache_sram.sv",
    "rtl/pcache_sync.sv",
    "rtl/pcache_tag_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pcache_tb",
    "files": [
      "tb/pcache_model.sv",
      "tb/pcache_launcher.sv",
      "tb/pcache_prim_ring.sv",
      "tb/pcache_reg_master.sv",
      "tb/pcache_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=locks",
      "+test=replay",
      "+test=conflict",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=ring",
      "+test=errors",
      "+test=backpressure",
      "+test=rule_break"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pcache_model.sv",
  "macros": [
    "fakeram_256x64",
    "pcache_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/pcache.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
