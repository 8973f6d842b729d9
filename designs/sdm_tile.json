{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_merge.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_tile_distance.sv",
    "rtl/sdm_tile_merge_group.sv",
    "rtl/sdm_tile_points.sv",
    "rtl/sdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": null,
  "bench": {
    "top": "sdm_tb",
    "files": [
      "rtl/sdm_slice_pkg.sv",
      "rtl/sdm_axi_slave.sv",
      "rtl/sdm_config.sv",
      "rtl/sdm_control_line.sv",
      "rtl/sdm_dfb_stage.sv",
      "rtl/sdm_llr.sv",
      "rtl/sdm_llr_stage.sv",
      "rtl/sdm_output_stage.sv",
      "rtl/sdm_quant_stage.sv",
      "rtl/sdm_quantizer.sv",
      "rtl/sdm_reduce.sv",
      "rtl/sdm_point_port.sv",
      "rtl/sdm_merge_stage.sv",
      "rtl/sdm_sample_stage.sv",
      "rtl/sdm_table_ram.sv",
      "rtl/sdm_table_stage.sv",
      "rtl/sdm_table_write.sv",
      "rtl/sdm_slice.sv",
      "models/fakeregfile_128x64.sv",
      "models/ICGx1_ASAP7_75t_L.v",
      "tb/sdm_model_pkg.sv",
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdm_tile.sdc"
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
