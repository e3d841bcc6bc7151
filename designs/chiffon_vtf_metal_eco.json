{
  "top": "chiffon_vtf",
  "files": [
    "build/metal_eco/src/rtl/vtf_pkg.sv",
    "build/metal_eco/src/rtl/chiffon_vtf.sv",
    "build/metal_eco/src/rtl/vtf_clock_gate.sv",
    "build/metal_eco/src/rtl/vtf_dedupe.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_append.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_bank.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_issue.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_lane_queue.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_list.sv",
    "build/metal_eco/src/rtl/vtf_dedupe_tile.sv",
    "build/metal_eco/src/rtl/vtf_fp_decode.sv",
    "build/metal_eco/src/rtl/vtf_fp_leading_zeros.sv",
    "build/metal_eco/src/rtl/vtf_fp_multiply.sv",
    "build/metal_eco/src/rtl/vtf_fp_multiply_coordinate.sv",
    "build/metal_eco/src/rtl/vtf_lane.sv",
    "build/metal_eco/src/rtl/vtf_lane_filter.sv",
    "build/metal_eco/src/rtl/vtf_lane_lod.sv",
    "build/metal_eco/src/rtl/vtf_lane_numerator.sv",
    "build/metal_eco/src/rtl/vtf_lane_output_fifo.sv",
    "build/metal_eco/src/rtl/vtf_lane_page.sv",
    "build/metal_eco/src/rtl/vtf_lane_pipe.sv",
    "build/metal_eco/src/rtl/vtf_lane_plane_eval.sv",
    "build/metal_eco/src/rtl/vtf_lane_reciprocal.sv",
    "build/metal_eco/src/rtl/vtf_lane_setup_store.sv",
    "build/metal_eco/src/rtl/vtf_lane_texcoord.sv",
    "build/metal_eco/src/rtl/vtf_sram_128x64.sv",
    "build/metal_eco/src/rtl/vtf_sram_256x64.sv",
    "build/metal_eco/src/rtl/vtf_sram_64x256.sv",
    "build/metal_eco/src/rtl/vtf_top_axil_slave.sv",
    "build/metal_eco/src/rtl/vtf_top_core_control.sv",
    "build/metal_eco/src/rtl/vtf_top_counter.sv",
    "build/metal_eco/src/rtl/vtf_top_dispatch.sv",
    "build/metal_eco/src/rtl/vtf_top_link_input.sv",
    "build/metal_eco/src/rtl/vtf_top_pipe_stage.sv",
    "build/metal_eco/src/rtl/vtf_top_registers.sv",
    "build/metal_eco/src/rtl/vtf_top_reset.sv",
    "build/metal_eco/src/rtl/vtf_top_setup_broadcast.sv",
    "build/metal_eco/src/rtl/vtf_top_tile_order.sv",
    "build/metal_eco/src/rtl/vtf_top_write_master.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chiffon_vtf_tb",
    "inc": [
      "build/metal_eco/src/tests/cases"
    ],
    "data": [
      "build/metal_eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mip_clamp",
      "+test=workload_late",
      "+test=workload_late_full",
      "+test=basic",
      "+test=errors",
      "+test=fabric_holds",
      "+test=epoch",
      "+test=control_stop",
      "+test=core_reset",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+29 +seed=7"
    ],
    "files": [
      "build/metal_eco/src/tb/chiffon_vtf_tb.sv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal_eco/src/model/vtf_model.py",
  "macros": [
    "vtf_lane",
    "vtf_dedupe",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chiffon_vtf/settings.mk",
    "sdc": [
      "constraints/chiffon_vtf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
