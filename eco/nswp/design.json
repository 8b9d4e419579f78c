{
  "top": "cfu",
  "files": [
    "build/nswp/src/rtl/cfu_pkg.sv",
    "build/nswp/src/rtl/cfu_sync.sv",
    "build/nswp/src/rtl/cfu_reset_bypass.sv",
    "build/nswp/src/rtl/cfu_icg.sv",
    "build/nswp/src/rtl/cfu_sram.sv",
    "build/nswp/src/rtl/cfu_db_intake.sv",
    "build/nswp/src/rtl/cfu_secded_encode.sv",
    "build/nswp/src/rtl/cfu_secded_decode.sv",
    "build/nswp/src/rtl/cfu_qstate.sv",
    "build/nswp/src/rtl/cfu_arb.sv",
    "build/nswp/src/rtl/cfu_fetch.sv",
    "build/nswp/src/rtl/cfu_stage.sv",
    "build/nswp/src/rtl/cfu_parse.sv",
    "build/nswp/src/rtl/cfu_split.sv",
    "build/nswp/src/rtl/cfu_ctx.sv",
    "build/nswp/src/rtl/cfu_regs.sv",
    "build/nswp/src/rtl/cfu_apb.sv",
    "build/nswp/src/rtl/cfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfu_tb",
    "files": [
      "build/nswp/src/tb/cfu_ref_pkg.sv",
      "build/nswp/src/tb/cfu_tb.sv"
    ],
    "inc": [
      "build/nswp/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arbitration",
      "+test=split",
      "+test=errors",
      "+test=config",
      "+test=context",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/nswp/src/tb/cfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/cfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_command",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
