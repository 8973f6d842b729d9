// Soft value of one label bit from the minimum and its counter-minimum.
module sdm_llr
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic [DISTANCE_WIDTH-1:0] minimum,
  input  logic [DISTANCE_WIDTH-1:0] counter,
  input  logic label_bit,
  input  logic [SHIFT_WIDTH-1:0] shift,
  output logic [LLR_WIDTH-1:0] llr
);

  localparam int MAGNITUDE_WIDTH = LLR_WIDTH - 1;
  localparam logic [DISTANCE_WIDTH-1:0] MAGNITUDE_MAX = DISTANCE_WIDTH'((1 << MAGNITUDE_WIDTH) - 1);

  logic [DISTANCE_WIDTH-1:0] difference;
  logic [DISTANCE_WIDTH-1:0] scaled;
  logic [SHIFT_WIDTH-1:0] last_out;
  logic round_up;
  logic saturated;
  logic [MAGNITUDE_WIDTH-1:0] truncated;

  // DIFFERENCE
  // A counter-minimum is never below the minimum, so the difference needs no sign.
  assign difference = counter - minimum;

  // SHIFT WITH ROUNDING
  // Adding half an LSB before the shift equals adding the last bit shifted out after it, which
  // keeps the adder off the shift's input.
  assign scaled = difference >> shift;
  assign last_out = shift - 1'b1;
  assign round_up = (shift != '0) & difference[{1'b0, last_out}];

  // SATURATE AND SIGN
  // Below 31 the rounded value cannot overflow. The sign is folded into the rounding increment,
  // because -(x + r) equals ~x + (1 - r).
  assign saturated = scaled >= MAGNITUDE_MAX;
  assign truncated = scaled[MAGNITUDE_WIDTH-1:0];

  always_comb begin
    if (saturated)
      llr = label_bit ? -LLR_WIDTH'(MAGNITUDE_MAX) : LLR_WIDTH'(MAGNITUDE_MAX);
    else
      llr = {label_bit, truncated ^ {MAGNITUDE_WIDTH{label_bit}}} + LLR_WIDTH'(round_up ^ label_bit);
  end

endmodule
