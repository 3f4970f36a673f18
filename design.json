{
  "top": "pauillac_isp",
  "files": [
    "rtl/isp_pkg.sv",
    "rtl/isp_sync_2ff.sv",
    "rtl/isp_reset_sync.sv",
    "rtl/isp_clock_gate.sv",
    "rtl/isp_sram_512x64.sv",
    "rtl/isp_core_adder.sv",
    "rtl/isp_core_alu.sv",
    "rtl/isp_core_decode.sv",
    "rtl/isp_core_hwloop.sv",
    "rtl/isp_core_regfile.sv",
    "rtl/isp_core.sv",
    "rtl/isp_agu.sv",
    "rtl/isp_stall.sv",
    "rtl/isp_linebuf.sv",
    "rtl/isp_window.sv",
    "rtl/isp_coef.sv",
    "rtl/isp_lane_addsub.sv",
    "rtl/isp_lane.sv",
    "rtl/isp_reduce.sv",
    "rtl/isp_median_sort3.sv",
    "rtl/isp_median.sv",
    "rtl/isp_axis_in.sv",
    "rtl/isp_axis_out.sv",
    "rtl/isp_ctrl.sv",
    "rtl/isp_ahb_slave.sv",
    "rtl/isp_cdc_bridge.sv",
    "rtl/pauillac_isp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pauillac_isp_tb",
    "files": [
      "tb/isp_tb_pkg.sv",
      "tb/isp_tb_axis_source.sv",
      "tb/isp_tb_axis_sink.sv",
      "tb/isp_tb_ahb_master.sv",
      "tb/pauillac_isp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=host,stats_w16",
      "+test=backpressure",
      "+test=chue",
      "+test=rates",
      "+test=selftest",
      "+test=errors,reset_hclk",
      "+test=arith",
      "+test=reset_clk",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=short_lines,hold_on_error"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/isp_model.c",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/pauillac_isp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conv3x3_cycles_per_quad",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
