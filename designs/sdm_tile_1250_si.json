{
  "top": "sdm_tile",
  "files": [
    "build/eco/src/rtl/sdm_pkg.sv",
    "build/eco/src/rtl/sdm_merge.sv",
    "build/eco/src/rtl/sdm_clock_gate.sv",
    "build/eco/src/rtl/sdm_tile_distance.sv",
    "build/eco/src/rtl/sdm_tile_merge_group.sv",
    "build/eco/src/rtl/sdm_tile_points.sv",
    "build/eco/src/rtl/sdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": null,
  "bench": {
    "top": "sdm_tb",
    "files": [
      "build/eco/src/rtl/sdm_slice_pkg.sv",
      "build/eco/src/rtl/sdm_axi_slave.sv",
      "build/eco/src/rtl/sdm_config.sv",
      "build/eco/src/rtl/sdm_control_line.sv",
      "build/eco/src/rtl/sdm_dfb_stage.sv",
      "build/eco/src/rtl/sdm_llr.sv",
      "build/eco/src/rtl/sdm_llr_stage.sv",
      "build/eco/src/rtl/sdm_merge_stage.sv",
      "build/eco/src/rtl/sdm_output_stage.sv",
      "build/eco/src/rtl/sdm_point_port.sv",
      "build/eco/src/rtl/sdm_quant_stage.sv",
      "build/eco/src/rtl/sdm_quantizer.sv",
      "build/eco/src/rtl/sdm_reduce.sv",
      "build/eco/src/rtl/sdm_sample_stage.sv",
      "build/eco/src/rtl/sdm_table_ram.sv",
      "build/eco/src/rtl/sdm_table_stage.sv",
      "build/eco/src/rtl/sdm_table_write.sv",
      "build/eco/src/rtl/sdm_slice.sv",
      "build/eco/src/models/fakeregfile_128x64.sv",
      "build/eco/src/models/ICGx1_ASAP7_75t_L.v",
      "build/eco/src/tb/sdm_model_pkg.sv",
      "build/eco/src/tb/sdm_tb.sv"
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
  "model": "build/eco/src/tb/sdm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdm_tile_1250.sdc"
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
