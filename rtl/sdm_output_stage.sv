// Stage 13 output register, which holds the last LLRs while no sample is valid.
module sdm_output_stage
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic valid_in,
  input  logic [LLR_BUS_WIDTH-1:0] llrs_in,
  output logic out_valid,
  output logic [LLR_BUS_WIDTH-1:0] out_llr
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_in;
  end

  // A sample in flight at the reset edge is discarded, so it must not reach out_llr either.
  always_ff @(posedge core_clk) begin
    if (valid_in && core_rst_n)
      out_llr <= llrs_in;
  end

endmodule
