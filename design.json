{
  "top": "tdma",
  "files": [
    "rtl/tdma_clock_gate.v",
    "rtl/tdma_sram_64x256.v",
    "rtl/tdma_sync.v",
    "rtl/tdma_frontend.v",
    "rtl/tdma_sram_256x128.v",
    "rtl/tdma_sram_256x64.v",
    "rtl/tdma_issuer.v",
    "rtl/tdma_rf_32x46.v",
    "rtl/tdma_replay.v",
    "rtl/tdma_reset_sync.v",
    "rtl/tdma_resets.v",
    "rtl/tdma_rf_64x64.v",
    "rtl/tdma_staging.v",
    "rtl/tdma_walk_rows.v",
    "rtl/tdma_walk_prefetch.v",
    "rtl/tdma_walk_context.v",
    "rtl/tdma_walker.v",
    "rtl/tdma_xlate_prefetch.v",
    "rtl/tdma_xlate_slot.v",
    "rtl/tdma_xlate.v",
    "rtl/tdma.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dma_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "dma_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdma_tb",
    "files": [
      "tb/tdma_line_memory.sv",
      "tb/tdma_page_table.sv",
      "tb/tdma_ref_model.sv",
      "tb/tdma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alias",
      "+test=fault_storm",
      "+test=invalidate",
      "+test=bus_error",
      "+test=rates +seed=2",
      "+test=reset_dma",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=seq_wrap",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tdma_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdma_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
