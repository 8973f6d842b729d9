// Scaling, rounding and clipping of one symbol component to its table bin.
module sdm_quantizer
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic signed [COMPONENT_WIDTH-1:0] sample,
  input  logic [GAIN_WIDTH-1:0] gain,
  output logic [BIN_WIDTH-1:0] bin
);

  // The gain is a fraction of 128 and the bin is centred on 32. Both the rounding half and the
  // centre go into one constant, which the product's adder tree takes in, so the clip needs
  // only a sign and a range test.
  localparam int FRACTION_BITS = 7;
  localparam int PRODUCT_WIDTH = COMPONENT_WIDTH + GAIN_WIDTH + 1;
  localparam int CENTER = 1 << (BIN_WIDTH - 1);
  localparam logic signed [PRODUCT_WIDTH-1:0] OFFSET = PRODUCT_WIDTH'((CENTER << FRACTION_BITS) + (1 << (FRACTION_BITS - 1)));

  logic signed [PRODUCT_WIDTH-1:0] biased;
  logic below;
  logic above;

  assign biased = sample * $signed({1'b0, gain}) + OFFSET;

  assign below = biased[PRODUCT_WIDTH-1];
  assign above = |biased[PRODUCT_WIDTH-2:FRACTION_BITS+BIN_WIDTH];
  assign bin = below ? '0 : (above ? '1 : biased[FRACTION_BITS +: BIN_WIDTH]);

endmodule
