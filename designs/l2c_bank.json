{
  "top": "l2c_bank",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_reset_sync.sv",
    "rtl/l2c_data_sram.sv",
    "rtl/l2c_tag_sram.sv",
    "rtl/l2c_bank_lru.sv",
    "rtl/l2c_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bank_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "bank_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "l2c_bank_tb",
    "files": [
      "tb/l2c_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=reset",
      "+test=basic",
      "+test=partial",
      "+test=stream",
      "+test=order",
      "+test=setway",
      "+test=sram",
      "+test=credits",
      "+test=pair",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/l2c_bank/config.mk",
    "sdc": [
      "flow/sdc/l2c_bank_func.sdc"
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
