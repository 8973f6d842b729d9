// Valid, page and shift of each sample, carried beside the data from stage 2 to the LLR stage.
module sdm_control_line
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic sample_valid,                    // stage 1
  input  logic active_page,
  input  logic [SHIFT_WIDTH-1:0] active_shift,
  output logic read_valid,                      // stage 2
  output logic read_page,                       // stage 2
  output logic table_valid,                     // stage 3
  output logic [SHIFT_WIDTH-1:0] llr_shift,     // stage 11
  output logic llr_valid                        // stage 12
);

  localparam int FIRST = 2;
  localparam int LAST_VALID = 12;
  localparam int LAST_SHIFT = 11;

  logic [LAST_VALID:FIRST] valid;
  logic [LAST_SHIFT:FIRST][SHIFT_WIDTH-1:0] shift;
  logic page;

  // VALID
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      valid <= '0;
    else
      valid <= {valid[LAST_VALID-1:FIRST], sample_valid};
  end

  // PAGE AND SHIFT
  // The page is only needed for the table read, the shift travels on to the LLR stage.
  always_ff @(posedge core_clk) begin
    page <= active_page;
    shift <= {shift[LAST_SHIFT-1:FIRST], active_shift};
  end

  assign read_valid = valid[FIRST];
  assign read_page = page;
  assign table_valid = valid[FIRST+1];
  assign llr_shift = shift[LAST_SHIFT];
  assign llr_valid = valid[LAST_VALID];

endmodule
