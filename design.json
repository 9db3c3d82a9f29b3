{
  "top": "feu",
  "files": [
    "rtl/feu_clock_gate.sv",
    "rtl/feu_sram_64x256.sv",
    "rtl/feu_fma.sv",
    "rtl/feu_fp_add.sv",
    "rtl/feu_front_rom.sv",
    "rtl/feu_front_constants.sv",
    "rtl/feu_sfu_tables.sv",
    "rtl/feu_sfu.sv",
    "rtl/feu_front.sv",
    "rtl/feu_hessian_rom.sv",
    "rtl/feu_orf.sv",
    "rtl/feu_hessian.sv",
    "rtl/feu_acc.sv",
    "rtl/feu_axis_out.sv",
    "rtl/feu_axis_in.sv",
    "rtl/feu_pose_store.sv",
    "rtl/feu_factor_buf.sv",
    "rtl/feu_csr.sv",
    "rtl/feu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lite_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "feu_tb",
    "files": [
      "tests/cases/feu_tb_axis_rules.sv",
      "tests/cases/feu_tb_lite_rules.sv",
      "tests/cases/feu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=odometry +case=odometry,specials",
      "+test=small_angle",
      "+test=malformed",
      "+test=drain_barrier",
      "+test=full",
      "+test=backpressure +case=workload,drain_barrier +seed=3",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=axil",
      "+test=edges",
      "+test=buffer_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/feu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/feu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
