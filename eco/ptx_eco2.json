{
  "top": "ptx_top",
  "files": [
    "build/ptx_eco2/src/rtl/sync_cell.v",
    "build/ptx_eco2/src/rtl/adc_side.v",
    "build/ptx_eco2/src/rtl/async_fifo.v",
    "build/ptx_eco2/src/rtl/sram_256x64.v",
    "build/ptx_eco2/src/rtl/capture_store.v",
    "build/ptx_eco2/src/rtl/clock_gate.v",
    "build/ptx_eco2/src/rtl/clock_mux.v",
    "build/ptx_eco2/src/rtl/test_mux.v",
    "build/ptx_eco2/src/rtl/reset_sync.v",
    "build/ptx_eco2/src/rtl/clk_rst.v",
    "build/ptx_eco2/src/rtl/dac_side.v",
    "build/ptx_eco2/src/rtl/cnv_if.v",
    "build/ptx_eco2/src/rtl/sram_64x64.v",
    "build/ptx_eco2/src/rtl/coef_store.v",
    "build/ptx_eco2/src/rtl/corr_lane.v",
    "build/ptx_eco2/src/rtl/corr_engine.v",
    "build/ptx_eco2/src/rtl/dpd.v",
    "build/ptx_eco2/src/rtl/env_store.v",
    "build/ptx_eco2/src/rtl/env_unit.v",
    "build/ptx_eco2/src/rtl/feedback.v",
    "build/ptx_eco2/src/rtl/mbist.v",
    "build/ptx_eco2/src/rtl/pad_in.v",
    "build/ptx_eco2/src/rtl/pad_iovdd.v",
    "build/ptx_eco2/src/rtl/pad_iovss.v",
    "build/ptx_eco2/src/rtl/pad_out.v",
    "build/ptx_eco2/src/rtl/pad_out_dac.v",
    "build/ptx_eco2/src/rtl/pad_vdd.v",
    "build/ptx_eco2/src/rtl/pad_vss.v",
    "build/ptx_eco2/src/rtl/revision_tie.v",
    "build/ptx_eco2/src/rtl/regs.v",
    "build/ptx_eco2/src/rtl/rotator.v",
    "build/ptx_eco2/src/rtl/sequencer.v",
    "build/ptx_eco2/src/rtl/spi_slave.v",
    "build/ptx_eco2/src/rtl/ptx_core.v",
    "build/ptx_eco2/src/rtl/scan_out_mux.v",
    "build/ptx_eco2/src/rtl/ptx_top.v"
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
      "build/ptx_eco2/src/model/ptx_model.sv",
      "build/ptx_eco2/src/tb/ptx_pins.sv",
      "build/ptx_eco2/src/tb/ptx_bench.sv",
      "build/ptx_eco2/src/tb/ptx_reset_rules.sv",
      "build/ptx_eco2/src/tb/ptx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets,cnv_resets",
      "+test=fault",
      "+test=clk_cnv_stop,cnv_monitor",
      "+test=collisions,cnv_meet",
      "+test=loop_delay,update_time",
      "+test=long_gap",
      "+test=interp",
      "+test=spi_first,mbist,mbist_meet,mbist_meet_off",
      "+test=adc_phases",
      "+test=odd_gap",
      "+test=shift_power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/ptx_eco2/src/model/ptx_model.sv",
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
