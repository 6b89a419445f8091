{
  "top": "rds_deep",
  "files": [
    "build/eco2/src/rtl/rds_pkg.sv",
    "build/eco2/src/rtl/rds.sv",
    "build/eco2/src/rtl/rds_deep.sv",
    "build/eco2/src/rtl/rds_clock_gate.sv",
    "build/eco2/src/rtl/rds_cmd.sv",
    "build/eco2/src/rtl/rds_context.sv",
    "build/eco2/src/rtl/rds_deadline_order.sv",
    "build/eco2/src/rtl/rds_fetch.sv",
    "build/eco2/src/rtl/rds_isp_out.sv",
    "build/eco2/src/rtl/rds_live.sv",
    "build/eco2/src/rtl/rds_regfile_128x64.sv",
    "build/eco2/src/rtl/rds_reset_sync.sv",
    "build/eco2/src/rtl/rds_ring_check.sv",
    "build/eco2/src/rtl/rds_sched.sv",
    "build/eco2/src/rtl/rds_sram_256x128.sv",
    "build/eco2/src/rtl/rds_stitch.sv",
    "build/eco2/src/rtl/rds_sync.sv",
    "build/eco2/src/rtl/rds_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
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
    "top": "rds_deep_tb",
    "files": [
      "build/eco2/src/model/fakeregfile_128x64.sv",
      "build/eco2/src/model/fakeram_256x128.sv",
      "build/eco2/src/model/rds_ref_pkg.sv",
      "build/eco2/src/tb/rds_tb_pkg.sv",
      "build/eco2/src/tb/rds_tb_live.sv",
      "build/eco2/src/tb/rds_tb_tests.sv",
      "build/eco2/src/tests/bench/rds_reset_outputs.sv",
      "build/eco2/src/tests/bench/rds_response_outputs.sv",
      "build/eco2/src/tests/deep/rds_deep_pkg.sv",
      "build/eco2/src/tests/deep/rds_deep_memory.sv",
      "build/eco2/src/tests/deep/rds_deep_tests.sv",
      "build/eco2/src/tests/eco2/rds_eco2_tests.sv",
      "build/eco2/src/tests/deep/rds_deep_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency375",
      "+test=packing +then=budget_bits",
      "+test=frames +then=job_end",
      "+test=ring +then=boundary",
      "+test=deadline +then=overload_kept",
      "+test=live",
      "+test=commands +then=race",
      "+test=resets",
      "+test=ring_rules",
      "+test=deep +then=overload_aborted",
      "+test=reset_deep +then=reset_bit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/rds_ref_pkg.sv",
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
