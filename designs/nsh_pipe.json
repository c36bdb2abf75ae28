{
  "top": "nsh_pipe",
  "files": [
    "rtl/pkg/nsh_pkg.sv",
    "rtl/common/*.sv",
    "rtl/pipe/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nsh_classifier_tb",
    "files": [
      "rtl/top/*.sv",
      "model/nsh_model_pkg.sv",
      "tb/nsh_stimulus_pkg.sv",
      "tb/nsh_bench_if.sv",
      "tb/nsh_bench_pkg.sv",
      "tb/nsh_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=config",
      "+test=tlv_chains",
      "+test=malformed",
      "+test=tlv132",
      "+test=core_reset",
      "+test=buf_reset",
      "+test=both_reset",
      "+test=reset_resume",
      "+test=config_gap",
      "+test=rule_swap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/nsh_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nsh_pipe/config.mk",
    "sdc": [
      "constraints/nsh_pipe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
