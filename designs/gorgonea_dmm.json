{
  "top": "gorgonea_dmm",
  "files": [
    "rtl/dmm_pkg.sv",
    "rtl/common/dmm_clock_gate.sv",
    "rtl/common/dmm_fp32_scale.sv",
    "rtl/common/dmm_fp32_sub.sv",
    "rtl/common/dmm_fp32_to_fixed.sv",
    "rtl/common/dmm_mul_csa.sv",
    "rtl/common/dmm_regfile_128x64.sv",
    "rtl/common/dmm_reset_copy.sv",
    "rtl/common/dmm_reset_sync.sv",
    "rtl/common/dmm_sram_256x128.sv",
    "rtl/common/dmm_sram_64x256.sv",
    "rtl/common/dmm_sync.sv",
    "rtl/tile/dmm_bary_divider.sv",
    "rtl/tile/dmm_best_hit.sv",
    "rtl/tile/dmm_booth_constant.sv",
    "rtl/tile/dmm_booth_encode.sv",
    "rtl/tile/dmm_booth_rows.sv",
    "rtl/tile/dmm_csa_tree.sv",
    "rtl/tile/dmm_depth_stage.sv",
    "rtl/tile/dmm_divider.sv",
    "rtl/tile/dmm_edge_stage.sv",
    "rtl/tile/dmm_fp_multiply.sv",
    "rtl/tile/dmm_lane.sv",
    "rtl/tile/dmm_leading_zeros.sv",
    "rtl/tile/dmm_result_unit.sv",
    "rtl/tile/dmm_shear_stage.sv",
    "rtl/tile/dmm_tile.sv",
    "rtl/top/dmm_booth_digits.sv",
    "rtl/top/dmm_collector.sv",
    "rtl/top/dmm_commit.sv",
    "rtl/top/dmm_commit_bank.sv",
    "rtl/top/dmm_east.sv",
    "rtl/top/dmm_feeder.sv",
    "rtl/top/dmm_north.sv",
    "rtl/top/dmm_origin_shear.sv",
    "rtl/top/dmm_product_rows.sv",
    "rtl/top/dmm_ray_intake.sv",
    "rtl/top/dmm_ray_loader.sv",
    "rtl/top/dmm_reg_port.sv",
    "rtl/top/dmm_request_table.sv",
    "rtl/top/dmm_scheduler.sv",
    "rtl/top/dmm_stream_turn.sv",
    "rtl/top/dmm_triangle_emitter.sv",
    "rtl/top/dmm_vertex_divide.sv",
    "rtl/top/dmm_vertex_generator.sv",
    "rtl/top/dmm_vertex_store.sv",
    "rtl/gorgonea_dmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gorgonea_dmm_tb",
    "files": [
      "tb/dmm_ref_pkg.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/gorgonea_dmm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=east_stall",
      "+test=errors",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reg_in_reset",
      "+test=ray_late",
      "+test=reuse",
      "+test=flush",
      "+test=short_batches",
      "+test=many_requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmm_ref_pkg.sv",
  "macros": [
    "dmm_tile",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gorgonea_dmm.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
