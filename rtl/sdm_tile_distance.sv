// Distance of one point to one symbol, summed from its four table entries.
module sdm_tile_distance
  import sdm_pkg::*;
(
  input  logic [TABLE_LANE_WIDTH-1:0] rows,
  input  logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] levels,
  output logic [DISTANCE_WIDTH-1:0] distance
);

  logic [COMPONENTS-1:0][ENTRY_WIDTH-1:0] entries;

  // ENTRY SELECT
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
    logic [LEVELS-1:0][ENTRY_WIDTH-1:0] row;

    assign row = rows[ROW_WIDTH*c +: ROW_WIDTH];
    assign entries[c] = row[levels[c]];
  end

  // SUM
  assign distance = DISTANCE_WIDTH'(entries[0]) + DISTANCE_WIDTH'(entries[1]) + DISTANCE_WIDTH'(entries[2]) + DISTANCE_WIDTH'(entries[3]);

endmodule
