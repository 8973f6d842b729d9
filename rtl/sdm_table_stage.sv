// Stage 4 table bus register, loaded only by valid samples.
module sdm_table_stage
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic valid,
  input  logic [TABLE_WIDTH-1:0] rows_in,
  output logic [TABLE_WIDTH-1:0] rows
);

  always_ff @(posedge core_clk) begin
    if (valid)
      rows <= rows_in;
  end

endmodule
