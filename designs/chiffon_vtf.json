{
  "top": "chiffon_vtf",
  "files": [
    "rtl/vtf_pkg.sv",
    "rtl/chiffon_vtf.sv",
    "rtl/vtf_clock_gate.sv",
    "rtl/vtf_dedupe.sv",
    "rtl/vtf_dedupe_append.sv",
    "rtl/vtf_dedupe_bank.sv",
    "rtl/vtf_dedupe_issue.sv",
    "rtl/vtf_dedupe_lane_queue.sv",
    "rtl/vtf_dedupe_list.sv",
    "rtl/vtf_dedupe_tile.sv",
    "rtl/vtf_fp_decode.sv",
    "rtl/vtf_fp_leading_zeros.sv",
    "rtl/vtf_fp_multiply.sv",
    "rtl/vtf_fp_multiply_coordinate.sv",
    "rtl/vtf_lane.sv",
    "rtl/vtf_lane_filter.sv",
    "rtl/vtf_lane_lod.sv",
    "rtl/vtf_lane_numerator.sv",
    "rtl/vtf_lane_output_fifo.sv",
    "rtl/vtf_lane_page.sv",
    "rtl/vtf_lane_pipe.sv",
    "rtl/vtf_lane_plane_eval.sv",
    "rtl/vtf_lane_reciprocal.sv",
    "rtl/vtf_lane_setup_store.sv",
    "rtl/vtf_lane_texcoord.sv",
    "rtl/vtf_sram_128x64.sv",
    "rtl/vtf_sram_256x64.sv",
    "rtl/vtf_sram_64x256.sv",
    "rtl/vtf_top_axil_slave.sv",
    "rtl/vtf_top_core_control.sv",
    "rtl/vtf_top_counter.sv",
    "rtl/vtf_top_dispatch.sv",
    "rtl/vtf_top_link_input.sv",
    "rtl/vtf_top_pipe_stage.sv",
    "rtl/vtf_top_registers.sv",
    "rtl/vtf_top_reset.sv",
    "rtl/vtf_top_setup_broadcast.sv",
    "rtl/vtf_top_tile_order.sv",
    "rtl/vtf_top_write_master.sv"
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
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_late",
      "+test=workload_late_full",
      "+test=basic",
      "+test=errors",
      "+test=fabric_holds",
      "+test=epoch",
      "+test=control",
      "+test=ring_races",
      "+test=core_reset",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+29 +seed=7"
    ],
    "files": [
      "tb/chiffon_vtf_tb.sv"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vtf_model.py",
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
