{
  "top": "sdm_slice",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_slice_pkg.sv",
    "rtl/sdm_merge.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_tile_distance.sv",
    "rtl/sdm_tile_merge_group.sv",
    "rtl/sdm_tile_points.sv",
    "rtl/sdm_tile.sv",
    "rtl/sdm_axi_slave.sv",
    "rtl/sdm_config.sv",
    "rtl/sdm_control_line.sv",
    "rtl/sdm_dfb_stage.sv",
    "rtl/sdm_llr.sv",
    "rtl/sdm_llr_stage.sv",
    "rtl/sdm_merge_stage.sv",
    "rtl/sdm_output_stage.sv",
    "rtl/sdm_point_port.sv",
    "rtl/sdm_quant_stage.sv",
    "rtl/sdm_quantizer.sv",
    "rtl/sdm_reduce.sv",
    "rtl/sdm_sample_stage.sv",
    "rtl/sdm_table_ram.sv",
    "rtl/sdm_table_stage.sv",
    "rtl/sdm_table_write.sv",
    "rtl/sdm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sdm_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_L.v",
      "tb/sdm_model_pkg.sv",
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=page_swap",
      "+test=axi_reset",
      "+test=core_reset",
      "+test=point_write",
      "+test=registers",
      "+test=directed",
      "+test=sweep",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sdm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "sdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdm_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
