{
  "top": "dsc_partition",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_sram_bank.sv",
    "rtl/dsc_pack.sv",
    "rtl/dsc_range_interp.sv",
    "rtl/dsc_lateral.sv",
    "rtl/dsc_bist_compare.sv",
    "rtl/dsc_partition.sv"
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
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "rtl/dsc_sram_fifo.sv",
      "rtl/dsc_sram_table.sv",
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
      "rtl/dsc_top.sv",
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
      "tests/cases/limits_expect.hex"
    ],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=mbist",
      "+test=mbist_pattern",
      "+test=mbist_fault +bank_fault=u_bank3.u_macro:1022:6:1",
      "+test=acq_errors +bank_fault=u_bank1.u_macro:0:4:1,u_bank2.u_macro:0:0:1 +window",
      "+test=backpressure",
      "+test=reset_pix",
      "+test=reset_acq",
      "+test=reset_ring",
      "+test=ring",
      "+test=sector",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "flow/partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}