// Sizes, register map and access decode of the slice top.
package sdm_slice_pkg;

  import sdm_pkg::*;

  // STREAM
  localparam int TABLES = LANES * COMPONENTS;
  localparam int SAMPLE_WIDTH = LANES * COMPONENTS * COMPONENT_WIDTH;
  localparam int ROW_ADDR_WIDTH = 1 + BIN_WIDTH;   // {page, bin}
  localparam int LLR_WIDTH = 6;
  localparam int LLR_BUS_WIDTH = LANES * LABEL_WIDTH * LLR_WIDTH;
  localparam int DFB_WIDTH = 512;

  // PAGE CONFIGURATION
  localparam int PAGES = 2;
  localparam int GAIN_WIDTH = 8;
  localparam int SHIFT_WIDTH = 3;
  localparam logic [GAIN_WIDTH-1:0] GAIN_RESET = 8'd32;   // unity scale is 128
  localparam logic [SHIFT_WIDTH-1:0] SHIFT_RESET = '0;

  // TEST
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS;

  // REGISTER PORT
  localparam int AXI_ADDR_WIDTH = 15;
  localparam int AXI_DATA_WIDTH = 32;
  localparam int AXI_STRB_WIDTH = AXI_DATA_WIDTH / 8;
  localparam int WORD_ADDR_WIDTH = AXI_ADDR_WIDTH - 2;
  localparam int REG_DATA_WIDTH = GAIN_WIDTH;
  localparam int TILE_INDEX_WIDTH = $clog2(TILES);
  localparam int TABLE_INDEX_WIDTH = 4;

  // Extra axi_clk cycles between the result sample (H+2) and the response.
  localparam int DELAY_WIDTH = 2;
  localparam logic [DELAY_WIDTH-1:0] DELAY_NONE = 2'd0;
  localparam logic [DELAY_WIDTH-1:0] DELAY_POINT_WRITE = 2'd1;
  localparam logic [DELAY_WIDTH-1:0] DELAY_POINT_READ = 2'd2;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_CTRL,
    ACCESS_STATUS,
    ACCESS_GAIN,
    ACCESS_SHIFT,
    ACCESS_POINT,
    ACCESS_TABLE
  } access_kind_e;

  // WORD ADDRESS
  // The word address is the byte address without bits 1:0. Page registers: 0x040 + 8 page + c
  // (GAIN) and 0x044 + 8 page (SHIFT). Points: 0x400 + p. Tables: 0x1000 + 256 table + 128 page
  // + 2 bin + half.
  typedef struct packed {
    logic [8:0] region;
    logic page;
    logic is_shift;
    logic [1:0] component;
  } page_register_word_t;

  typedef struct packed {
    logic [4:0] region;
    logic [TILE_INDEX_WIDTH-1:0] tile;
    logic [SLOT_WIDTH-1:0] slot;
  } point_word_t;

  typedef struct packed {
    logic region;
    logic [TABLE_INDEX_WIDTH-1:0] index;
    logic [ROW_ADDR_WIDTH-1:0] row;               // {page, bin}
    logic half;
  } table_word_t;

  typedef union packed {
    logic [WORD_ADDR_WIDTH-1:0] word;
    page_register_word_t page_register;
    point_word_t point;
    table_word_t table_row;
  } access_word_t;

  function automatic access_kind_e access_kind(input access_word_t address);
    access_kind_e kind;
    kind = ACCESS_NONE;
    if (address.word == 13'h0000)
      kind = ACCESS_CTRL;
    else if (address.word == 13'h0001)
      kind = ACCESS_STATUS;
    else if (address.page_register.region == 9'h004 && !address.page_register.is_shift)
      kind = ACCESS_GAIN;
    else if (address.page_register.region == 9'h004 && address.page_register.component == 2'd0)
      kind = ACCESS_SHIFT;
    else if (address.point.region == 5'h04)
      kind = ACCESS_POINT;
    else if (address.table_row.region && 32'(address.table_row.index) < TABLES)
      kind = ACCESS_TABLE;
    return kind;
  endfunction

endpackage
