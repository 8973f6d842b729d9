// Point registers of one tile with their byte-wise clock gates and read port.
module sdm_tile_points
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic cfg_we,
  input  logic [SLOT_WIDTH-1:0] cfg_addr,
  input  logic [POINT_WIDTH-1:0] cfg_wdata,
  input  logic [POINT_BYTES-1:0] cfg_wstrb,
  output logic [POINT_WIDTH-1:0] cfg_rdata,
  input  logic scan_en,
  output logic [POINTS_PER_TILE-1:0][POINT_WIDTH-1:0] points
);

  // POINT REGISTERS
  // Every slot and byte has its own clock gate, so the registers take cfg_wdata without a hold mux.
  for (genvar slot = 0; slot < POINTS_PER_TILE; slot++) begin : g_slot
    for (genvar group = 0; group < POINT_BYTES; group++) begin : g_byte
      localparam int LOW = 8 * group;
      localparam int WIDTH = (POINT_WIDTH - LOW < 8) ? POINT_WIDTH - LOW : 8;

      logic write_enable;
      logic write_clk;
      logic [WIDTH-1:0] field;

      assign write_enable = cfg_we & (cfg_addr == SLOT_WIDTH'(slot)) & cfg_wstrb[group];

      sdm_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      always_ff @(posedge write_clk) begin
        field <= cfg_wdata[LOW +: WIDTH];
      end

      assign points[slot][LOW +: WIDTH] = field;
    end
  end

  // READ PORT
  always_ff @(posedge core_clk) begin
    cfg_rdata <= points[cfg_addr];
  end

endmodule
