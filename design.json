{
  "top": "dsc_top",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_sram_bank.sv",
    "rtl/dsc_sram_fifo.sv",
    "rtl/dsc_sram_table.sv",
    "rtl/dsc_pack.sv",
    "rtl/dsc_range_interp.sv",
    "rtl/dsc_lateral.sv",
    "rtl/dsc_bist_compare.sv",
    "rtl/dsc_partition.sv",
    "rtl/dsc_raster.sv",
    "rtl/dsc_cordic.sv",
    "rtl/dsc_scale.sv",
    "rtl/dsc_request.sv",
    "rtl/dsc_kernel_table.sv",
    "rtl/dsc_sum.sv",
    "rtl/dsc_out_fifo.sv",
    "rtl/dsc_acq_in.sv",
    "rtl/dsc_ring_node.sv",
    "rtl/dsc_config_cdc.sv",
    "rtl/dsc_mbist.sv",
    "rtl/dsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "acq_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/virus_frame.hex",
      "tests/cases/virus_tables.hex",
      "tests/cases/virus_geometry.hex",
      "tests/cases/virus_expect.hex",
      "tests/cases/update_geometry.hex",
      "tests/cases/update_expect.hex",
      "tests/cases/sector_frame.hex",
      "tests/cases/sector_tables.hex",
      "tests/cases/sector_geometry.hex",
      "tests/cases/sector_expect.hex",
      "tests/cases/limits_frame.hex",
      "tests/cases/limits_tables.hex",
      "tests/cases/limits_geometry.hex",
      "tests/cases/limits_expect.hex",
      "tests/cases/background_first_expect.hex",
      "tests/cases/background_first_geometry.hex",
      "tests/cases/background_first_level.hex",
      "tests/cases/background_second_expect.hex",
      "tests/cases/background_second_geometry.hex",
      "tests/cases/background_second_level.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=mbist",
      "+test=mbist_pattern",
      "+test=backpressure",
      "+test=reset_pix",
      "+test=reset_acq",
      "+test=reset_ring",
      "+test=ring",
      "+test=sector",
      "+test=limits",
      "+test=background",
      "+test=background_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "dsc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}