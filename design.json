{
  "top": "rds",
  "files": [
    "rtl/rds_pkg.sv",
    "rtl/rds.sv",
    "rtl/rds_clock_gate.sv",
    "rtl/rds_cmd.sv",
    "rtl/rds_context.sv",
    "rtl/rds_deadline_order.sv",
    "rtl/rds_fetch.sv",
    "rtl/rds_isp_out.sv",
    "rtl/rds_live.sv",
    "rtl/rds_regfile_128x64.sv",
    "rtl/rds_reset_sync.sv",
    "rtl/rds_ring_check.sv",
    "rtl/rds_sched.sv",
    "rtl/rds_sram_256x128.sv",
    "rtl/rds_stitch.sv",
    "rtl/rds_sync.sv",
    "rtl/rds_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cam_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rds_checked_bench",
    "files": [
      "model/fakeregfile_128x64.sv",
      "model/fakeram_256x128.sv",
      "model/rds_ref_pkg.sv",
      "tb/rds_tb_pkg.sv",
      "tb/rds_tb_memory.sv",
      "tb/rds_tb_live.sv",
      "tb/rds_tb_tests.sv",
      "tb/rds_tb.sv",
      "tests/bench/rds_reset_outputs.sv",
      "tests/bench/rds_bench.sv",
      "tests/bench/rds_response_outputs.sv",
      "tests/bench/rds_checked_bench.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency220",
      "+test=packing",
      "+test=frame1080",
      "+test=ring",
      "+test=deadline",
      "+test=live",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_cam",
      "+test=reset_both",
      "+test=ring_rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rds_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rds_func.sdc"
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
