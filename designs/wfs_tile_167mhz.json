{
  "top": "wfs_tile",
  "files": [
    "rtl/wfs_pkg.sv",
    "rtl/wfs_clock_gate.sv",
    "rtl/wfs_tile.sv",
    "rtl/wfs_tile_accum.sv",
    "rtl/wfs_tile_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wfs_tb",
    "files": [
      "rtl/wfs.sv",
      "rtl/wfs_apb_bridge.sv",
      "rtl/wfs_coef_buffer.sv",
      "rtl/wfs_interp.sv",
      "rtl/wfs_lane.sv",
      "rtl/wfs_lane_channel.sv",
      "rtl/wfs_regs.sv",
      "rtl/wfs_reset_sync.sv",
      "rtl/wfs_revision.sv",
      "rtl/wfs_sequencer.sv",
      "rtl/wfs_sine_rom.sv",
      "rtl/wfs_spine.sv",
      "rtl/wfs_sram.sv",
      "rtl/wfs_stream.sv",
      "rtl/wfs_sync.sv",
      "rtl/wfs_weight_buffer.sv",
      "rtl/wfs_weight_compute.sv",
      "rtl/wfs_weight_unit.sv",
      "model/wfs_model_pkg.sv",
      "tb/wfs_tb_pkg.sv",
      "tb/wfs_tb_if.sv",
      "tb/wfs_bench_pkg.sv",
      "tb/wfs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=swap",
      "+test=stream",
      "+test=apb",
      "+test=resets",
      "+test=corners"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/plan.rst",
  "model": "model/wfs_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/wfs_tile.mk",
    "sdc": [
      "constraints/wfs_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
