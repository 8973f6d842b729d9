// One merge level of two results per lane into a register.
module sdm_merge_stage
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic [1:0][TILE_RESULT_WIDTH-1:0] results,
  output logic [TILE_RESULT_WIDTH-1:0] reduced
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [RESULT_WIDTH-1:0] merged;

    sdm_merge u_merge (
      .a(results[0][RESULT_WIDTH*l +: RESULT_WIDTH]),
      .b(results[1][RESULT_WIDTH*l +: RESULT_WIDTH]),
      .merged(merged)
    );

    always_ff @(posedge core_clk) begin
      reduced[RESULT_WIDTH*l +: RESULT_WIDTH] <= merged;
    end
  end

endmodule
