{
  "top": "dfu",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/dfu_secded_pkg.sv",
    "rtl/dfu.sv",
    "rtl/dfu_bcd_adder.sv",
    "rtl/dfu_bcd_increment.sv",
    "rtl/dfu_bcd_lzc.sv",
    "rtl/dfu_bcd_prefix.sv",
    "rtl/dfu_checker.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_completion.sv",
    "rtl/dfu_datapath.sv",
    "rtl/dfu_dp_add.sv",
    "rtl/dfu_dp_align.sv",
    "rtl/dfu_dp_decode.sv",
    "rtl/dfu_dp_encode.sv",
    "rtl/dfu_dp_round.sv",
    "rtl/dfu_dpd_declet_decode.sv",
    "rtl/dfu_dpd_declet_encode.sv",
    "rtl/dfu_dpd_unpack.sv",
    "rtl/dfu_fpr.sv",
    "rtl/dfu_issue.sv",
    "rtl/dfu_load_stage.sv",
    "rtl/dfu_mul.sv",
    "rtl/dfu_mul_digit.sv",
    "rtl/dfu_mul_plan.sv",
    "rtl/dfu_mul_resolve.sv",
    "rtl/dfu_mul_step.sv",
    "rtl/dfu_mul_window.sv",
    "rtl/dfu_reset_sync.sv",
    "rtl/dfu_secded_decoder.sv",
    "rtl/dfu_secded_encoder.sv",
    "rtl/dfu_sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dfu_tb",
    "files": [
      "tb/dfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random_arith",
      "+test=mul +also=mul_below_etiny",
      "+test=config",
      "+test=inject +also=config_after_arm",
      "+test=ecc +also=ecc_poison",
      "+test=reset",
      "+test=backpressure",
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dfu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_addsub_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
