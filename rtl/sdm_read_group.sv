// Point read select over the four tiles of one spine half, registered beside them.
module sdm_read_group
  import sdm_pkg::*;
(
  input  logic core_clk,
  input  logic load,
  input  logic [1:0] member,
  input  logic [3:0][POINT_WIDTH-1:0] cfg_rdata,
  output logic [POINT_WIDTH-1:0] data
);

  always_ff @(posedge core_clk) begin
    if (load)
      data <= cfg_rdata[member];
  end

endmodule
