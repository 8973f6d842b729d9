// Reduction of four results per lane through two merge levels into a register.
module sdm_reduce
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic [3:0][TILE_RESULT_WIDTH-1:0] results,   // pairs {0, 1} and {2, 3}
  output logic [TILE_RESULT_WIDTH-1:0] reduced
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0][RESULT_WIDTH-1:0] pairs;
    logic [RESULT_WIDTH-1:0] merged;

    // FIRST LEVEL
    for (genvar p = 0; p < 2; p++) begin : g_pair
      sdm_merge u_merge (
        .a(results[2*p][RESULT_WIDTH*l +: RESULT_WIDTH]),
        .b(results[2*p+1][RESULT_WIDTH*l +: RESULT_WIDTH]),
        .merged(pairs[p])
      );
    end

    // SECOND LEVEL
    sdm_merge u_merge (
      .a(pairs[0]),
      .b(pairs[1]),
      .merged(merged)
    );

    always_ff @(posedge core_clk) begin
      reduced[RESULT_WIDTH*l +: RESULT_WIDTH] <= merged;
    end
  end

endmodule
