{
  "top": "vtf_lane",
  "files": [
    "build/eco/src/rtl/vtf_pkg.sv",
    "build/eco/src/rtl/vtf_clock_gate.sv",
    "build/eco/src/rtl/vtf_fp_decode.sv",
    "build/eco/src/rtl/vtf_fp_leading_zeros.sv",
    "build/eco/src/rtl/vtf_fp_multiply.sv",
    "build/eco/src/rtl/vtf_fp_multiply_coordinate.sv",
    "build/eco/src/rtl/vtf_lane.sv",
    "build/eco/src/rtl/vtf_lane_filter.sv",
    "build/eco/src/rtl/vtf_lane_lod.sv",
    "build/eco/src/rtl/vtf_lane_numerator.sv",
    "build/eco/src/rtl/vtf_lane_output_fifo.sv",
    "build/eco/src/rtl/vtf_lane_page.sv",
    "build/eco/src/rtl/vtf_lane_pipe.sv",
    "build/eco/src/rtl/vtf_lane_plane_eval.sv",
    "build/eco/src/rtl/vtf_lane_reciprocal.sv",
    "build/eco/src/rtl/vtf_lane_setup_store.sv",
    "build/eco/src/rtl/vtf_lane_texcoord.sv",
    "build/eco/src/rtl/vtf_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "vtf_tb_lane",
    "files": [
      "build/eco/src/tb/vtf_tb_lane.sv"
    ],
    "inc": [
      "build/eco/src/tests/cases"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/vtf_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtf_lane/settings.mk",
    "sdc": [
      "constraints/vtf_lane.func.sdc"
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
