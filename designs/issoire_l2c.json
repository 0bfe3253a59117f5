{
  "top": "issoire_l2c",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c_clock_buf.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_clock_mux.sv",
    "rtl/l2c_reset_sync.sv",
    "rtl/l2c_reset_sync_clocked.sv",
    "rtl/l2c_reset_catch.sv",
    "rtl/l2c_bit_sync.sv",
    "rtl/l2c_data_sram.sv",
    "rtl/l2c_tag_sram.sv",
    "rtl/l2c_async_fifo.sv",
    "rtl/l2c_bank.sv",
    "rtl/l2c_bank_lru.sv",
    "rtl/l2c_cfg_port.sv",
    "rtl/l2c_cfg_regs.sv",
    "rtl/l2c_cfg_slave.sv",
    "rtl/l2c_cfg_sweep.sv",
    "rtl/l2c_cru.sv",
    "rtl/l2c_dma_history.sv",
    "rtl/l2c_dma_issue.sv",
    "rtl/l2c_dma_port.sv",
    "rtl/l2c_dma_slave.sv",
    "rtl/l2c_dma_snoop.sv",
    "rtl/l2c_dma_track.sv",
    "rtl/l2c_l1_beats.sv",
    "rtl/l2c_l1_port.sv",
    "rtl/l2c_mem_port.sv",
    "rtl/l2c_wmb.sv",
    "rtl/l2c_xbar.sv",
    "rtl/issoire_l2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "dma_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "issoire_l2c_tb",
    "files": [
      "tb/l2c_ref_model.sv",
      "tb/issoire_l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit_latency",
      "+test=stopped_bank",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=dma_reset",
      "+test=way_change",
      "+test=dma",
      "+test=write_merge",
      "+test=miss_storm",
      "+test=races",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l2c_ref_model.sv",
  "macros": [
    "l2c_bank",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/issoire_l2c/config.mk",
    "sdc": [
      "flow/sdc/issoire_l2c_func.sdc"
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
