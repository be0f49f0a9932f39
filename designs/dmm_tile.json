{
  "top": "dmm_tile",
  "files": [
    "rtl/dmm_pkg.sv",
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
    "rtl/tile/dmm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmm_tile_tb",
    "files": [
      "tb/dmm_ref_pkg.sv",
      "tb/dmm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=back_to_back +seed=3",
      "+test=wide_rays +seed=5",
      "+test=directed",
      "+test=reset +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmm_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dmm_tile.sdc"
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
