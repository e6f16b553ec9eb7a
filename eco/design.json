{
  "top": "aegaeon_dgs",
  "files": [
    "rtl/dgs_sync.v",
    "rtl/dgs_reset_sync.v",
    "rtl/dgs_port_flop.v",
    "rtl/dgs_clock_gate.v",
    "rtl/dgs_sram_256x64.v",
    "rtl/dgs_rf_64x64.v",
    "rtl/dgs_rf_128x64.v",
    "rtl/dgs_first_one.v",
    "rtl/dgs_fifo.v",
    "rtl/dgs_frame_ctrl.v",
    "rtl/dgs_normalize.v",
    "rtl/dgs_mask.v",
    "rtl/dgs_labeler.v",
    "rtl/dgs_region_accum.v",
    "rtl/dgs_region_close.v",
    "rtl/dgs_tile_map.v",
    "rtl/dgs_quad_weights.v",
    "rtl/dgs_blend_pixel.v",
    "rtl/dgs_apply.v",
    "rtl/dgs_ring_node.v",
    "rtl/dgs_config_cdc.v",
    "rtl/dgs_status_cdc.v",
    "rtl/aegaeon_dgs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aegaeon_dgs_tb",
    "files": [
      "tb/aegaeon_dgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=numbers",
      "+test=frames",
      "+test=small",
      "+test=errors",
      "+test=resets",
      "+test=commit",
      "+test=ring",
      "+test=limits",
      "+test=tall",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dgs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/flow_900.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
