// Soft demapper slice: tables, sixteen tiles, reduction network, LLRs and register port.
module sdm_slice
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic axi_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,

  // STREAM
  input  logic in_valid,
  input  logic [SAMPLE_WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [LLR_BUS_WIDTH-1:0] out_llr,

  // PASS-THROUGH
  input  logic [DFB_WIDTH-1:0] dfb_in,
  output logic [DFB_WIDTH-1:0] dfb_out,

  // REGISTER PORT
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [AXI_STRB_WIDTH-1:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // TEST
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // STREAM CONTROL
  logic input_valid;                                   // stage 0
  logic [SAMPLE_WIDTH-1:0] input_data;
  logic sample_valid;                                  // stage 1
  logic [SAMPLE_WIDTH-1:0] sample_data;
  logic read_valid;                                    // stage 2
  logic read_page;
  logic [TABLES-1:0][BIN_WIDTH-1:0] bin_codes;
  logic table_valid;                                   // stage 3
  logic [SHIFT_WIDTH-1:0] llr_shift;                   // stage 11
  logic llr_valid;                                     // stage 12

  // TABLES
  logic [TABLES-1:0][ROW_ADDR_WIDTH-1:0] read_addr;
  logic [TABLE_WIDTH-1:0] table_read_data;
  logic [TABLE_WIDTH-1:0] table_rows;                  // stage 4
  logic [TABLES-1:0] table_write_clk;
  logic [TABLES-1:0] table_write_enable;
  logic [ROW_ADDR_WIDTH-1:0] table_write_addr;
  logic [ROW_WIDTH-1:0] table_write_data;
  logic [ROW_WIDTH-1:0] table_write_mask;

  // RESULTS
  logic [TILES-1:0][TILE_RESULT_WIDTH-1:0] tile_results;   // stage 8
  logic [3:0][TILE_RESULT_WIDTH-1:0] spine_results;        // stage 10
  logic [TILE_RESULT_WIDTH-1:0] center_result;             // stage 11
  logic [LLR_BUS_WIDTH-1:0] llrs;                          // stage 12

  // CONFIGURATION
  logic active_page;
  logic [COMPONENTS-1:0][GAIN_WIDTH-1:0] active_gains;
  logic [SHIFT_WIDTH-1:0] active_shift;
  logic [TILES-1:0] cfg_we;
  logic [3:0][SLOT_WIDTH-1:0] cfg_addr;
  logic [3:0][POINT_WIDTH-1:0] cfg_wdata;
  logic [3:0][POINT_BYTES-1:0] cfg_wstrb;
  logic point_write;
  logic point_access;
  logic [TILES-1:0][POINT_WIDTH-1:0] cfg_rdata;
  logic read_group_load;
  logic [3:0][POINT_WIDTH-1:0] read_groups;

  // ACCESS CROSSING
  logic issue;
  logic issue_write;
  access_kind_e issue_kind;
  access_word_t access_addr;
  access_word_t write_addr;
  logic [AXI_DATA_WIDTH-1:0] write_data;
  logic [AXI_STRB_WIDTH-1:0] write_strb;
  logic result_error;
  logic [DELAY_WIDTH-1:0] result_delay;
  logic [REG_DATA_WIDTH-1:0] result_data;
  logic [POINT_WIDTH-1:0] point_data;
  logic table_write_allowed;

  // STAGE 0 AND 1
  sdm_sample_stage u_input_stage (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .valid_in(in_valid),
    .data_in(in_data),
    .valid(input_valid),
    .data(input_data)
  );

  sdm_sample_stage u_transport_stage (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .valid_in(input_valid),
    .data_in(input_data),
    .valid(sample_valid),
    .data(sample_data)
  );

  // STAGE 2 QUANTIZERS
  sdm_quant_stage u_quant_stage (
    .core_clk(core_clk),
    .sample_data(sample_data),
    .gains(active_gains),
    .bin_codes(bin_codes)
  );

  sdm_control_line u_control_line (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .active_page(active_page),
    .active_shift(active_shift),
    .read_valid(read_valid),
    .read_page(read_page),
    .table_valid(table_valid),
    .llr_shift(llr_shift),
    .llr_valid(llr_valid)
  );

  // STAGE 3 TABLE MACROS
  for (genvar i = 0; i < TABLES; i++) begin : g_read_addr
    assign read_addr[i] = {read_page, bin_codes[i]};
  end

  sdm_table_ram u_table [TABLES-1:0] (
    .read_clk(core_clk),
    .read_enable(read_valid),
    .read_addr(read_addr),
    .read_data(table_read_data),
    .write_clk(table_write_clk),
    .write_enable(table_write_enable),
    .write_addr(table_write_addr),
    .write_data(table_write_data),
    .write_mask(table_write_mask)
  );

  // STAGE 4 TABLE BUS
  sdm_table_stage u_table_stage (
    .core_clk(core_clk),
    .valid(table_valid),
    .rows_in(table_read_data),
    .rows(table_rows)
  );

  // STAGES 5 TO 8 TILES
  // Tile t holds points 16t to 16t+15. Row t[3:2] counts from the north, column t[1:0] from the west.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int POINT_GROUP = 2 * (t / 8) + (t / 2) % 2;

    sdm_tile u_tile (
      .core_clk(core_clk),
      .tbl_data(table_rows),
      .cfg_we(cfg_we[t]),
      .cfg_addr(cfg_addr[POINT_GROUP]),
      .cfg_wdata(cfg_wdata[POINT_GROUP]),
      .cfg_wstrb(cfg_wstrb[POINT_GROUP]),
      .cfg_rdata(cfg_rdata[t]),
      .res_data(tile_results[t]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      /* verilator lint_off PINCONNECTEMPTY */
      // Tile chains end in the top's own segments, which are stitched in layout.
      .scan_out()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // STAGE 9 COLUMN PAIRS
  // The two tiles of one column that face one spine merge right at the spine, since the tile's
  // own output path leaves no room for a second merge in this cycle.
  logic [3:0][TILE_RESULT_WIDTH-1:0] pairs_a;
  logic [3:0][TILE_RESULT_WIDTH-1:0] pairs_b;

  for (genvar column = 0; column < 4; column++) begin : g_pair_a
    sdm_merge_stage u_pair (
      .core_clk(core_clk),
      .results({tile_results[column+4], tile_results[column]}),
      .reduced(pairs_a[column])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_pair_b
    sdm_merge_stage u_pair (
      .core_clk(core_clk),
      .results({tile_results[column+12], tile_results[column+8]}),
      .reduced(pairs_b[column])
    );
  end

  // STAGE 10 SPINE HALVES
  // Each half of a spine merges its two columns beside the inner column.
  sdm_merge_stage u_reduce_a_west (
    .core_clk(core_clk),
    .results(pairs_a[1:0]),
    .reduced(spine_results[0])
  );

  sdm_merge_stage u_reduce_a_east (
    .core_clk(core_clk),
    .results(pairs_a[3:2]),
    .reduced(spine_results[1])
  );

  sdm_merge_stage u_reduce_b_west (
    .core_clk(core_clk),
    .results(pairs_b[1:0]),
    .reduced(spine_results[2])
  );

  sdm_merge_stage u_reduce_b_east (
    .core_clk(core_clk),
    .results(pairs_b[3:2]),
    .reduced(spine_results[3])
  );

  // STAGE 11 CENTER
  sdm_reduce u_reduce_center (
    .core_clk(core_clk),
    .results(spine_results),
    .reduced(center_result)
  );

  // STAGE 12 AND 13 LLR AND OUTPUT
  sdm_llr_stage u_llr_stage (
    .core_clk(core_clk),
    .results(center_result),
    .shift(llr_shift),
    .llrs(llrs)
  );

  sdm_output_stage u_output_stage (
    .core_clk(core_clk),
    .valid_in(llr_valid),
    .llrs_in(llrs),
    .out_valid(out_valid),
    .out_llr(out_llr)
  );

  // PASS-THROUGH
  logic [DFB_WIDTH-1:0] dfb_spine_a;

  sdm_dfb_stage u_dfb_stage_a (
    .core_clk(core_clk),
    .data_in(dfb_in),
    .data(dfb_spine_a)
  );

  sdm_dfb_stage u_dfb_stage_b (
    .core_clk(core_clk),
    .data_in(dfb_spine_a),
    .data(dfb_out)
  );

  // REGISTER PORT
  sdm_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_awaddr(axi_awaddr),
    .axi_araddr(axi_araddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .issue(issue),
    .issue_write(issue_write),
    .issue_kind(issue_kind),
    .access_addr(access_addr),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_strb(write_strb),
    .result_error(result_error),
    .result_delay(result_delay),
    .result_data(result_data),
    .point_data(point_data)
  );

  sdm_table_write u_table_write (
    .axi_clk(axi_clk),
    .scan_en(scan_en),
    .access_addr(write_addr),
    .access_data(write_data),
    .access_strb(write_strb),
    .write_allowed(table_write_allowed),
    .write_clk(table_write_clk),
    .write_enable(table_write_enable),
    .write_addr(table_write_addr),
    .write_data(table_write_data),
    .write_mask(table_write_mask)
  );

  sdm_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .issue(issue),
    .issue_write(issue_write),
    .kind(issue_kind),
    .access_addr(access_addr),
    .access_data(write_data[7:0]),
    .access_strb(write_strb[0]),
    .result_error(result_error),
    .result_delay(result_delay),
    .result_data(result_data),
    .point_data(point_data),
    .page(active_page),
    .gains(active_gains),
    .shift(active_shift),
    .table_write_allowed(table_write_allowed),
    .point_write(point_write),
    .point_access(point_access),
    .read_group_load(read_group_load),
    .read_groups(read_groups)
  );

  // POINT PORTS
  // Each spine half has its own copy of the point write bus and its own read select, so that
  // no point path crosses the die in one cycle.
  for (genvar g = 0; g < 4; g++) begin : g_point_port
    logic [3:0][POINT_WIDTH-1:0] member_rdata;
    logic [3:0] member_we;

    for (genvar m = 0; m < 4; m++) begin : g_member
      localparam int TILE = 8 * (g / 2) + 4 * (m / 2) + 2 * (g % 2) + (m % 2);

      assign member_rdata[m] = cfg_rdata[TILE];
      assign cfg_we[TILE] = member_we[m];
    end

    sdm_point_port #(
      .GROUP(g)
    ) u_point_port (
      .core_clk(core_clk),
      .point_write(point_write),
      .point_access(point_access),
      .tile(access_addr.point.tile),
      .slot(access_addr.point.slot),
      .wdata(write_data[POINT_WIDTH-1:0]),
      .wstrb(write_strb[POINT_BYTES-1:0]),
      .read_load(read_group_load),
      .read_data(read_groups[g]),
      .cfg_we(member_we),
      .cfg_addr(cfg_addr[g]),
      .cfg_wdata(cfg_wdata[g]),
      .cfg_wstrb(cfg_wstrb[g]),
      .cfg_rdata(member_rdata)
    );
  end


  // SCAN
  assign scan_out = '0;

endmodule
