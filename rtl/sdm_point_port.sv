// Point write bus and read select of the four tiles of one spine half, registered beside them.
module sdm_point_port
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
#(
  parameter int GROUP = 0                             // {spine, side}
)(
  input  logic core_clk,

  // FROM THE CONFIGURATION
  input  logic point_write,                           // high between H+1 and H+2
  input  logic point_access,                          // write or read, high between H+1 and H+2
  input  logic [TILE_INDEX_WIDTH-1:0] tile,
  input  logic [SLOT_WIDTH-1:0] slot,
  input  logic [POINT_WIDTH-1:0] wdata,
  input  logic [POINT_BYTES-1:0] wstrb,
  input  logic read_load,                             // high between H+3 and H+4
  output logic [POINT_WIDTH-1:0] read_data,

  // TILES
  output logic [3:0] cfg_we,
  output logic [SLOT_WIDTH-1:0] cfg_addr,
  output logic [POINT_WIDTH-1:0] cfg_wdata,
  output logic [POINT_BYTES-1:0] cfg_wstrb,
  input  logic [3:0][POINT_WIDTH-1:0] cfg_rdata
);

  logic [1:0] member;

  // WRITE BUS
  // Member m of group g is tile {g[1], m[1], g[0], m[0]}.
  for (genvar m = 0; m < 4; m++) begin : g_member
    localparam int TILE = 8 * (GROUP / 2) + 4 * (m / 2) + 2 * (GROUP % 2) + (m % 2);

    always_ff @(posedge core_clk) begin
      cfg_we[m] <= point_write & (tile == TILE_INDEX_WIDTH'(TILE));
    end
  end

  always_ff @(posedge core_clk) begin
    if (point_access) begin
      cfg_addr <= slot;
      member <= {tile[2], tile[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (point_write) begin
      cfg_wdata <= wdata;
      cfg_wstrb <= wstrb;
    end
  end

  // READ SELECT
  always_ff @(posedge core_clk) begin
    if (read_load)
      read_data <= cfg_rdata[member];
  end

endmodule
