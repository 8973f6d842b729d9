// Stage 12 LLRs of every lane and label bit with their register.
module sdm_llr_stage
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic [TILE_RESULT_WIDTH-1:0] results,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [LLR_BUS_WIDTH-1:0] llrs
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    result_t result;

    assign result = results[RESULT_WIDTH*l +: RESULT_WIDTH];

    for (genvar k = 0; k < LABEL_WIDTH; k++) begin : g_bit
      localparam int INDEX = LABEL_WIDTH * l + k;

      logic [LLR_WIDTH-1:0] llr;

      sdm_llr u_llr (
        .minimum(result.minimum),
        .counter(result.counter[k]),
        .label_bit(result.label[k]),
        .shift(shift),
        .llr(llr)
      );

      always_ff @(posedge core_clk) begin
        llrs[LLR_WIDTH*INDEX +: LLR_WIDTH] <= llr;
      end
    end
  end

endmodule
