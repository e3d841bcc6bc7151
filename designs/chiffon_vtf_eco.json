{
  "top": "chiffon_vtf",
  "files": [
    "build/eco/src/rtl/vtf_pkg.sv",
    "build/eco/src/rtl/chiffon_vtf.sv",
    "build/eco/src/rtl/vtf_clock_gate.sv",
    "build/eco/src/rtl/vtf_dedupe.sv",
    "build/eco/src/rtl/vtf_dedupe_append.sv",
    "build/eco/src/rtl/vtf_dedupe_bank.sv",
    "build/eco/src/rtl/vtf_dedupe_issue.sv",
    "build/eco/src/rtl/vtf_dedupe_lane_queue.sv",
    "build/eco/src/rtl/vtf_dedupe_list.sv",
    "build/eco/src/rtl/vtf_dedupe_tile.sv",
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
    "build/eco/src/rtl/vtf_sram_128x64.sv",
    "build/eco/src/rtl/vtf_sram_256x64.sv",
    "build/eco/src/rtl/vtf_sram_64x256.sv",
    "build/eco/src/rtl/vtf_top_axil_slave.sv",
    "build/eco/src/rtl/vtf_top_core_control.sv",
    "build/eco/src/rtl/vtf_top_counter.sv",
    "build/eco/src/rtl/vtf_top_dispatch.sv",
    "build/eco/src/rtl/vtf_top_link_input.sv",
    "build/eco/src/rtl/vtf_top_pipe_stage.sv",
    "build/eco/src/rtl/vtf_top_registers.sv",
    "build/eco/src/rtl/vtf_top_reset.sv",
    "build/eco/src/rtl/vtf_top_setup_broadcast.sv",
    "build/eco/src/rtl/vtf_top_tile_order.sv",
    "build/eco/src/rtl/vtf_top_write_master.sv"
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
      "build/eco/src/tests/cases"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=control_ring",
      "+test=core_reset",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+29 +seed=7"
    ],
    "files": [
      "build/eco/src/tb/chiffon_vtf_tb.sv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/vtf_model.py",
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
