// Sample register with a reset on its valid bit only.
module sdm_sample_stage
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic valid_in,
  input  logic [SAMPLE_WIDTH-1:0] data_in,
  output logic valid,
  output logic [SAMPLE_WIDTH-1:0] data
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      valid <= 1'b0;
    else
      valid <= valid_in;
  end

  always_ff @(posedge core_clk) begin
    data <= data_in;
  end

endmodule
