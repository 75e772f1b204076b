{
  "top": "ptx_top",
  "files": [
    "rtl/sync_cell.v",
    "rtl/adc_side.v",
    "rtl/async_fifo.v",
    "rtl/sram_256x64.v",
    "rtl/capture_store.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/test_mux.v",
    "rtl/reset_sync.v",
    "rtl/clk_rst.v",
    "rtl/dac_side.v",
    "rtl/cnv_if.v",
    "rtl/sram_64x64.v",
    "rtl/coef_store.v",
    "rtl/corr_lane.v",
    "rtl/corr_engine.v",
    "rtl/dpd.v",
    "rtl/env_store.v",
    "rtl/env_unit.v",
    "rtl/feedback.v",
    "rtl/mbist.v",
    "rtl/pad_in.v",
    "rtl/pad_iovdd.v",
    "rtl/pad_iovss.v",
    "rtl/pad_out.v",
    "rtl/pad_out_dac.v",
    "rtl/pad_vdd.v",
    "rtl/pad_vss.v",
    "rtl/regs.v",
    "rtl/rotator.v",
    "rtl/sequencer.v",
    "rtl/spi_slave.v",
    "rtl/ptx_core.v",
    "rtl/scan_out_mux.v",
    "rtl/ptx_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_cnv",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptx_tb",
    "files": [
      "model/ptx_model.sv",
      "tb/ptx_pins.sv",
      "tb/ptx_bench.sv",
      "tb/ptx_reset_rules.sv",
      "tb/ptx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=fault",
      "+test=clk_cnv_stop",
      "+test=collisions",
      "+test=loop_delay,update_time",
      "+test=long_gap",
      "+test=interp",
      "+test=spi_first,mbist,mbist_meet_off",
      "+test=adc_phases",
      "+test=odd_gap",
      "+test=shift_power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ptx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/ptx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
