{
  "top": "temuco_dmm",
  "files": [
    "rtl/dmm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dmm_ancestor_cache.sv",
    "rtl/dmm_block_fetch.sv",
    "rtl/dmm_decode_lane.sv",
    "rtl/dmm_dispatch.sv",
    "rtl/dmm_fp16_to_fp32.sv",
    "rtl/dmm_fp_add.sv",
    "rtl/dmm_fp_mul.sv",
    "rtl/dmm_fp_unorm_mul_k.sv",
    "rtl/dmm_fp_weight.sv",
    "rtl/dmm_fp_weight_mul.sv",
    "rtl/dmm_intake.sv",
    "rtl/dmm_interpolator.sv",
    "rtl/dmm_output.sv",
    "rtl/dmm_path_classes.sv",
    "rtl/dmm_path_fields.sv",
    "rtl/dmm_path_origin.sv",
    "rtl/dmm_reg_cdc.sv",
    "rtl/dmm_regs.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/temuco_dmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "temuco_dmm_tb",
    "files": [
      "tb/dmm_tb_l1_model.sv",
      "tb/dmm_tb_reg_master.sv",
      "tb/dmm_tb_scoreboard.sv",
      "tb/temuco_dmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=malformed",
      "+test=miss_storm",
      "+test=flush",
      "+test=cache_race",
      "+test=refill",
      "+test=probe_disable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
