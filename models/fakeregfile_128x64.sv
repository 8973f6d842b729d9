// Simulation model of the two-clock table macro, written from its Liberty and LEF pins.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int ROWS = 128;

  logic [63:0] rows [ROWS];

  // READ PORT
  // The output holds its value in every cycle without a read.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= rows[raddr_in];
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      rows[waddr_in] <= (wdata_in & wmask_in) | (rows[waddr_in] & ~wmask_in);
  end

endmodule
