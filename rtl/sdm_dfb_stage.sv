// One register of the decision-feedback pass-through bus.
module sdm_dfb_stage
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic [DFB_WIDTH-1:0] data_in,
  output logic [DFB_WIDTH-1:0] data
);

  always_ff @(posedge core_clk) begin
    data <= data_in;
  end

endmodule
