// Wrapper of one two-clock table macro.
module sdm_table_ram
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic read_clk,
  input  logic read_enable,
  input  logic [ROW_ADDR_WIDTH-1:0] read_addr,
  output logic [ROW_WIDTH-1:0] read_data,
  input  logic write_clk,
  input  logic write_enable,
  input  logic [ROW_ADDR_WIDTH-1:0] write_addr,
  input  logic [ROW_WIDTH-1:0] write_data,
  input  logic [ROW_WIDTH-1:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
