{
  "top": "feu",
  "files": [
    "build/eco/src/rtl/feu_clock_gate.sv",
    "build/eco/src/rtl/feu_sram_64x256.sv",
    "build/eco/src/rtl/feu_fma.sv",
    "build/eco/src/rtl/feu_fp_add.sv",
    "build/eco/src/rtl/feu_front_rom.sv",
    "build/eco/src/rtl/feu_front_constants.sv",
    "build/eco/src/rtl/feu_sfu_tables.sv",
    "build/eco/src/rtl/feu_sfu.sv",
    "build/eco/src/rtl/feu_front.sv",
    "build/eco/src/rtl/feu_hessian_rom.sv",
    "build/eco/src/rtl/feu_orf.sv",
    "build/eco/src/rtl/feu_hessian.sv",
    "build/eco/src/rtl/feu_acc.sv",
    "build/eco/src/rtl/feu_axis_out.sv",
    "build/eco/src/rtl/feu_axis_in.sv",
    "build/eco/src/rtl/feu_pose_store.sv",
    "build/eco/src/rtl/feu_factor_buf.sv",
    "build/eco/src/rtl/feu_csr.sv",
    "build/eco/src/rtl/feu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lite_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "build/eco/src/tests/cases/feu_tb_axis_rules.sv",
      "build/eco/src/tests/cases/feu_tb_lite_rules.sv",
      "build/eco/src/tests/cases/feu_tb.sv"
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
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/feu_model.py",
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
