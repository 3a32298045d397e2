{
  "top": "pfe_engine",
  "files": [
    "build/eco/tree/rtl/pfe_pkg.sv",
    "build/eco/tree/rtl/pfe_clock_gate.sv",
    "build/eco/tree/rtl/pfe_node_bank.sv",
    "build/eco/tree/rtl/pfe_header_copy.sv",
    "build/eco/tree/rtl/pfe_mbist.sv",
    "build/eco/tree/rtl/pfe_rr_arbiter.sv",
    "build/eco/tree/rtl/pfe_field_compare.sv",
    "build/eco/tree/rtl/pfe_lane.sv",
    "build/eco/tree/rtl/pfe_walker_table.sv",
    "build/eco/tree/rtl/pfe_header_stage.sv",
    "build/eco/tree/rtl/pfe_config_stage.sv",
    "build/eco/tree/rtl/pfe_result_queue.sv",
    "build/eco/tree/rtl/pfe_partition.sv",
    "build/eco/tree/rtl/pfe_sync.sv",
    "build/eco/tree/rtl/pfe_sync_areset.sv",
    "build/eco/tree/rtl/pfe_tap.sv",
    "build/eco/tree/rtl/pfe_test_ctrl.sv",
    "build/eco/tree/rtl/pfe_partition_arbiter.sv",
    "build/eco/tree/rtl/pfe_reset.sv",
    "build/eco/tree/rtl/pfe_intake.sv",
    "build/eco/tree/rtl/pfe_dispatch.sv",
    "build/eco/tree/rtl/pfe_spine.sv",
    "build/eco/tree/rtl/pfe_merge.sv",
    "build/eco/tree/rtl/pfe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_engine_tb",
    "files": [
      "build/eco/tree/model/pfe_model_pkg.sv",
      "build/eco/tree/tb/pfe_stimulus_pkg.sv",
      "build/eco/tree/tb/pfe_stream_check.sv",
      "build/eco/tree/tb/pfe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=config",
      "+test=fields",
      "+test=unbalanced",
      "+test=long_walks",
      "+test=engine_reset",
      "+test=tap_reset",
      "+test=mbist",
      "+test=mbist_reset +ram_fault=u_partition_0.g_lane[2].u_node_bank.u_macro,200,37,1"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfe_engine/flow.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/pfe_model_pkg.sv",
  "macros": [
    "pfe_partition",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_packets_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
