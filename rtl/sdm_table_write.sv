// Table write port on axi_clk, with one clock gate per macro.
module sdm_table_write
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic axi_clk,
  input  logic scan_en,
  input  access_word_t access_addr,                 // axi_clk registers, held from H on
  input  logic [AXI_DATA_WIDTH-1:0] access_data,
  input  logic [AXI_STRB_WIDTH-1:0] access_strb,
  input  logic write_allowed,                       // core_clk register, high from H+1 to H+2
  output logic [TABLES-1:0] write_clk,
  output logic [TABLES-1:0] write_enable,
  output logic [ROW_ADDR_WIDTH-1:0] write_addr,
  output logic [ROW_WIDTH-1:0] write_data,
  output logic [ROW_WIDTH-1:0] write_mask
);

  localparam int ROW_BYTES = ROW_WIDTH / 8;

  logic [ROW_BYTES-1:0] byte_enable;

  // ROW, DATA AND MASK
  // The slave holds address, data and strobe from H until it accepts the next access, which is
  // after the write at H+2, so the macro takes them without a register of its own.
  assign write_addr = access_addr.table_row.row;
  assign write_data = {access_data, access_data};
  assign byte_enable = access_addr.table_row.half ? {access_strb, AXI_STRB_WIDTH'(0)} : {AXI_STRB_WIDTH'(0), access_strb};

  for (genvar b = 0; b < ROW_BYTES; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{byte_enable[b]}};
  end

  // CLOCK GATES
  // write_allowed is set at H+1 only for a table write to the idle page outside a core reset.
  // It is settled in the low phase of axi_clk before H+2, the one edge at which the gate opens.
  for (genvar i = 0; i < TABLES; i++) begin : g_gate
    assign write_enable[i] = write_allowed & (access_addr.table_row.index == TABLE_INDEX_WIDTH'(i));

    sdm_clock_gate u_clock_gate (
      .clk(axi_clk),
      .enable(write_enable[i]),
      .test_enable(scan_en),
      .gated_clk(write_clk[i])
    );
  end

endmodule
