// Reduction tile that finds the nearest of sixteen points in every lane.
module sdm_tile
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic [TABLE_WIDTH-1:0] tbl_data,
  input  logic cfg_we,
  input  logic [SLOT_WIDTH-1:0] cfg_addr,
  input  logic [POINT_WIDTH-1:0] cfg_wdata,
  input  logic [POINT_BYTES-1:0] cfg_wstrb,
  output logic [POINT_WIDTH-1:0] cfg_rdata,
  output logic [TILE_RESULT_WIDTH-1:0] res_data,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched in layout, so scan_in has no load in RTL.
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = POINTS_PER_TILE / 4;

  point_t [POINTS_PER_TILE-1:0] points;
  logic [TABLE_WIDTH-1:0] table_rows;
  logic [POINTS_PER_TILE-1:0][LABEL_WIDTH-1:0] labels;

  // POINT REGISTERS
  sdm_tile_points u_points (
    .core_clk(core_clk),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .points(points)
  );

  // STAGE 5 TABLE REGISTER
  always_ff @(posedge core_clk) begin
    table_rows <= tbl_data;
  end

  // STAGE 6 LABELS
  // Levels and label are both read at this edge, so a point write never splits them.
  for (genvar p = 0; p < POINTS_PER_TILE; p++) begin : g_label
    always_ff @(posedge core_clk) begin
      labels[p] <= points[p].label;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [POINTS_PER_TILE-1:0][DISTANCE_WIDTH-1:0] distances;
    logic [POINTS_PER_TILE-1:0][RESULT_WIDTH-1:0] singles;
    logic [GROUPS-1:0][RESULT_WIDTH-1:0] group_results;
    logic [GROUPS-1:0][RESULT_WIDTH-1:0] quarters;
    logic [RESULT_WIDTH-1:0] lane_result;

    // STAGE 6 DISTANCES
    for (genvar p = 0; p < POINTS_PER_TILE; p++) begin : g_point
      logic [DISTANCE_WIDTH-1:0] distance;

      sdm_tile_distance u_distance (
        .rows(table_rows[TABLE_LANE_WIDTH*l +: TABLE_LANE_WIDTH]),
        .levels(points[p].levels),
        .distance(distance)
      );

      always_ff @(posedge core_clk) begin
        distances[p] <= distance;
      end

      assign singles[p] = {{LABEL_WIDTH{EMPTY}}, labels[p], distances[p]};
    end

    // STAGE 7 MERGE 16 TO 4
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      sdm_tile_merge_group u_merge_group (
        .results(singles[4*g +: 4]),
        .merged(group_results[g])
      );
    end

    always_ff @(posedge core_clk) begin
      quarters <= group_results;
    end

    // STAGE 8 MERGE 4 TO 1
    sdm_tile_merge_group u_merge_group (
      .results(quarters),
      .merged(lane_result)
    );

    always_ff @(posedge core_clk) begin
      res_data[RESULT_WIDTH*l +: RESULT_WIDTH] <= lane_result;
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
