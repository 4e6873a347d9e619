{
  "top": "lle",
  "files": [
    "rtl/lle_sync.sv",
    "rtl/lle_rst_sync.sv",
    "rtl/lle_clkgate.sv",
    "rtl/lle_sram_2p_512x16.sv",
    "rtl/lle_sram_2p_512x32.sv",
    "rtl/lle_sram_1p_512x64.sv",
    "rtl/lle_pixin.sv",
    "rtl/lle_linebuf.sv",
    "rtl/lle_conv_dot.sv",
    "rtl/lle_conv.sv",
    "rtl/lle_ridge.sv",
    "rtl/lle_cand.sv",
    "rtl/lle_rank.sv",
    "rtl/lle_calib.sv",
    "rtl/lle_axis_out.sv",
    "rtl/lle_regport.sv",
    "rtl/lle_regs.sv",
    "rtl/lle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lle_tb",
    "files": [
      "tb/lle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=overflow,stall_regport",
      "+test=registers",
      "+test=config",
      "+test=calib",
      "+test=rows8",
      "+test=rows1024",
      "+test=markers",
      "+test=core_reset,reset_calib +verilator+rand+reset+2",
      "+test=reg_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lle_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lle_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Programming for Stereo Matching"
    ]
  }
}
