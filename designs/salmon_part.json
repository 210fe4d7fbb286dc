{
  "top": "salmon_part",
  "files": [
    "rtl/salmon_pkg.sv",
    "rtl/salmon_sram_256x64.sv",
    "rtl/salmon_clock_gate.sv",
    "rtl/salmon_baseline.sv",
    "rtl/salmon_delay_line.sv",
    "rtl/salmon_vote.sv",
    "rtl/salmon_merge.sv",
    "rtl/salmon_channel.sv",
    "rtl/salmon_cand_writer.sv",
    "rtl/salmon_cand_drain.sv",
    "rtl/salmon_wave_capture.sv",
    "rtl/salmon_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "salmon_part_tb",
    "files": [
      "tb/salmon_model_pkg.sv",
      "tb/salmon_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=echoes",
      "+test=drops",
      "+test=drain",
      "+test=wave",
      "+test=reset",
      "+test=config",
      "+test=baseline",
      "+test=baseline_hold",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/salmon_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/salmon_part/config.mk",
    "sdc": [
      "constraints/salmon_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Recursive Filtering on SIMD Architectures"
    ]
  }
}
