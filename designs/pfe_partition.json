{
  "top": "pfe_partition",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_node_bank.sv",
    "rtl/pfe_header_copy.sv",
    "rtl/pfe_mbist.sv",
    "rtl/pfe_rr_arbiter.sv",
    "rtl/pfe_field_compare.sv",
    "rtl/pfe_lane.sv",
    "rtl/pfe_walker_table.sv",
    "rtl/pfe_header_stage.sv",
    "rtl/pfe_config_stage.sv",
    "rtl/pfe_result_queue.sv",
    "rtl/pfe_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfe_engine_tb",
    "files": [
      "rtl/pfe_sync.sv",
      "rtl/pfe_sync_areset.sv",
      "rtl/pfe_revision.sv",
      "rtl/pfe_tap.sv",
      "rtl/pfe_test_ctrl.sv",
      "rtl/pfe_partition_arbiter.sv",
      "rtl/pfe_reset.sv",
      "rtl/pfe_intake.sv",
      "rtl/pfe_dispatch.sv",
      "rtl/pfe_spine.sv",
      "rtl/pfe_merge.sv",
      "rtl/pfe_engine.sv",
      "model/pfe_model_pkg.sv",
      "tb/pfe_stimulus_pkg.sv",
      "tb/pfe_stream_check.sv",
      "tb/pfe_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
      "constraints/pfe_partition/flow.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
