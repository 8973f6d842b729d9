// Stage 13 output register, which holds the last LLRs while no sample is valid.
module sdm_output_stage
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic valid_in,
  input  logic [LLR_BUS_WIDTH-1:0] llrs_in,
  output logic out_valid,
  output logic [LLR_BUS_WIDTH-1:0] out_llr
);

  // No reset here: the core reset would have to cross the die from the west pin within the
  // cycle. The valid line before this stage is reset, so out_valid falls one edge after it.
  always_ff @(posedge core_clk) begin
    out_valid <= valid_in;
  end

  always_ff @(posedge core_clk) begin
    if (valid_in)
      out_llr <= llrs_in;
  end

endmodule
