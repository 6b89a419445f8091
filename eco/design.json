{
  "top": "rds",
  "files": [
    "build/eco1/src/rtl/rds_pkg.sv",
    "build/eco1/src/rtl/rds.sv",
    "build/eco1/src/rtl/rds_clock_gate.sv",
    "build/eco1/src/rtl/rds_cmd.sv",
    "build/eco1/src/rtl/rds_context.sv",
    "build/eco1/src/rtl/rds_fetch.sv",
    "build/eco1/src/rtl/rds_isp_out.sv",
    "build/eco1/src/rtl/rds_live.sv",
    "build/eco1/src/rtl/rds_regfile_128x64.sv",
    "build/eco1/src/rtl/rds_reset_sync.sv",
    "build/eco1/src/rtl/rds_ring_check.sv",
    "build/eco1/src/rtl/rds_sched.sv",
    "build/eco1/src/rtl/rds_sram_256x128.sv",
    "build/eco1/src/rtl/rds_stitch.sv",
    "build/eco1/src/rtl/rds_sync.sv",
    "build/eco1/src/rtl/rds_unpack.sv"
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
    "top": "rds_tb",
    "files": [
      "build/eco1/src/model/fakeregfile_128x64.sv",
      "build/eco1/src/model/fakeram_256x128.sv",
      "build/eco1/src/model/rds_ref_pkg.sv",
      "build/eco1/src/tb/rds_tb_pkg.sv",
      "build/eco1/src/tb/rds_tb_memory.sv",
      "build/eco1/src/tb/rds_tb_live.sv",
      "build/eco1/src/tb/rds_tb_tests.sv",
      "build/eco1/src/tb/rds_tb.sv"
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
  "model": "build/eco1/src/model/rds_ref_pkg.sv",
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
