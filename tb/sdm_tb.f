rtl/sdm_pkg.sv
rtl/sdm_slice_pkg.sv
rtl/sdm_merge.sv
rtl/sdm_clock_gate.sv
rtl/sdm_tile_points.sv
rtl/sdm_tile_distance.sv
rtl/sdm_tile_merge_group.sv
rtl/sdm_tile.sv
rtl/sdm_sample_stage.sv
rtl/sdm_quantizer.sv
rtl/sdm_quant_stage.sv
rtl/sdm_control_line.sv
rtl/sdm_table_ram.sv
rtl/sdm_table_stage.sv
rtl/sdm_table_write.sv
rtl/sdm_merge_stage.sv
rtl/sdm_reduce.sv
rtl/sdm_point_port.sv
rtl/sdm_llr.sv
rtl/sdm_llr_stage.sv
rtl/sdm_output_stage.sv
rtl/sdm_dfb_stage.sv
rtl/sdm_axi_slave.sv
rtl/sdm_config.sv
rtl/sdm_slice.sv
models/fakeregfile_128x64.sv
models/ICGx1_ASAP7_75t_L.v
tb/sdm_model_pkg.sv
tb/sdm_tb.sv
