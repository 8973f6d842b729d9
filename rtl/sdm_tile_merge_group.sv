// Two merge levels that reduce a group of four results to one.
module sdm_tile_merge_group
  import sdm_pkg::*;
(
  input  logic [3:0][RESULT_WIDTH-1:0] results,
  output logic [RESULT_WIDTH-1:0] merged
);

  logic [1:0][RESULT_WIDTH-1:0] pairs;

  // FIRST LEVEL
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    sdm_merge u_merge (
      .a(results[2*pair]),
      .b(results[2*pair+1]),
      .merged(pairs[pair])
    );
  end

  // SECOND LEVEL
  sdm_merge u_merge (
    .a(pairs[0]),
    .b(pairs[1]),
    .merged(merged)
  );

endmodule
