{
  "top": "crux_tile",
  "files": [
    "rtl/tile/tile_ingress.sv",
    "rtl/tile/splat_queue.sv",
    "rtl/tile/quad_walker.sv",
    "rtl/tile/quad_eval.sv",
    "rtl/tile/depth_ram.sv",
    "rtl/tile/attr_ram.sv",
    "rtl/tile/depth_bank.sv",
    "rtl/tile/tile_drain.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/crux_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crux_ssr_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/common/clock_gate.sv",
      "rtl/top/setup_schedule_pkg.sv",
      "rtl/top/surfel_ingress.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/param_regs.sv",
      "rtl/top/setup_multiplier.sv",
      "rtl/top/setup_seed_unit.sv",
      "rtl/top/setup_result_fifo.sv",
      "rtl/top/setup_engine.sv",
      "rtl/top/splat_cull.sv",
      "rtl/top/splat_broadcast.sv",
      "rtl/top/drain_merge_stage.sv",
      "rtl/top/drain_merge.sv",
      "rtl/top/drain_seq.sv",
      "rtl/top/clock_ctrl.sv",
      "rtl/top/crux_ssr.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/crux_ssr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=backpressure",
      "+test=bands",
      "+test=idle_tiles",
      "+test=first_band",
      "+test=done_stale",
      "+test=beats",
      "+test=shapes",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crux_tile/setup.tcl",
    "sdc": [
      "constraints/crux_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
