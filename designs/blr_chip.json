{
  "top": "blr_chip",
  "files": [
    "rtl/blr_sync_bit.sv",
    "rtl/blr_reset_sync.sv",
    "rtl/blr_clock_gate.sv",
    "rtl/blr_clock_mux.sv",
    "rtl/blr_sram_256x32.sv",
    "rtl/blr_sram_1024x32.sv",
    "rtl/blr_zone_rx.sv",
    "rtl/blr_zone_writer.sv",
    "rtl/blr_spi_slave.sv",
    "rtl/blr_spi_bridge.sv",
    "rtl/blr_csr.sv",
    "rtl/blr_mac_lane.sv",
    "rtl/blr_operand_window.sv",
    "rtl/blr_field_writer.sv",
    "rtl/blr_field_engine.sv",
    "rtl/blr_line_timing.sv",
    "rtl/blr_vinterp.sv",
    "rtl/blr_hinterp.sv",
    "rtl/blr_lum_out.sv",
    "rtl/blr_core.sv",
    "rtl/blr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tcon_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "zone_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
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
    "top": "blr_tb",
    "files": [
      "tb/blr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=zone_rules",
      "+test=late_field",
      "+test=filters_a",
      "+test=filters_b",
      "+test=taps_during_engine",
      "+test=resets +seed=1",
      "+test=lines +seed=2",
      "+test=force",
      "+test=zone_reset_field",
      "+test=engine_reset_lum"
    ],
    "defines": [
      "BLR_TB_CHIP"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/blr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "blr_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/blr_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
