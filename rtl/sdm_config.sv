// Core-domain configuration registers and execution of register port accesses.
module sdm_config
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // ISSUE
  // axi_clk registers, held from H until the next access is accepted.
  input  logic issue,
  input  logic issue_write,
  input  access_kind_e kind,
  input  access_word_t access_addr,
  input  logic [7:0] access_data,                    // byte 0 of the write data
  input  logic access_strb,                          // its strobe

  // RESULTS
  output logic result_error,
  output logic [DELAY_WIDTH-1:0] result_delay,
  output logic [REG_DATA_WIDTH-1:0] result_data,
  output logic [POINT_WIDTH-1:0] point_data,

  // ACTIVE PAGE
  output logic page,
  output logic [COMPONENTS-1:0][GAIN_WIDTH-1:0] gains,
  output logic [SHIFT_WIDTH-1:0] shift,

  // TABLE WRITE
  output logic table_write_allowed,

  // POINT PORTS
  output logic point_write,
  output logic point_access,
  output logic read_group_load,
  input  logic [3:0][POINT_WIDTH-1:0] read_groups
);

  logic issue_seen;
  logic execute;
  logic in_reset;
  logic target_page;
  logic target_idle;
  logic write_accepted;
  logic read_accepted;
  logic error;
  logic write_bytes;
  logic [REG_DATA_WIDTH-1:0] read_value;
  logic [DELAY_WIDTH-1:0] delay;

  logic [PAGES-1:0][COMPONENTS-1:0][GAIN_WIDTH-1:0] gain;
  logic [PAGES-1:0][SHIFT_WIDTH-1:0] page_shift;

  logic point_read;
  logic read_request;
  logic read_capture;
  logic read_select;
  logic [1:0] read_group;

  // EXECUTION
  // An access executes at the first core edge that sees issue high, which is H+1. issue_seen
  // has no core reset, so that a core reset at H+1 cannot make the access execute twice.
  always_ff @(posedge core_clk) begin
    issue_seen <= issue;
  end

  assign execute = issue & ~issue_seen;
  assign in_reset = ~core_rst_n;
  assign target_page = (kind == ACCESS_TABLE) ? access_addr.table_row.row[ROW_ADDR_WIDTH-1] : access_addr.page_register.page;
  assign target_idle = target_page != page;

  always_comb begin
    write_accepted = 1'b0;
    read_accepted = 1'b0;
    read_value = '0;
    delay = DELAY_NONE;
    case (kind)
      ACCESS_CTRL: begin
        write_accepted = 1'b1;
        read_accepted = 1'b1;
        read_value = REG_DATA_WIDTH'(page);
      end
      ACCESS_STATUS: begin
        read_accepted = 1'b1;
        read_value = REG_DATA_WIDTH'({in_reset, page});
      end
      ACCESS_GAIN: begin
        write_accepted = target_idle;
        read_accepted = 1'b1;
        read_value = gain[access_addr.page_register.page][access_addr.page_register.component];
      end
      ACCESS_SHIFT: begin
        write_accepted = target_idle;
        read_accepted = 1'b1;
        read_value = REG_DATA_WIDTH'(page_shift[access_addr.page_register.page]);
      end
      ACCESS_POINT: begin
        write_accepted = 1'b1;
        read_accepted = 1'b1;
        delay = issue_write ? DELAY_POINT_WRITE : DELAY_POINT_READ;
      end
      ACCESS_TABLE: begin
        write_accepted = target_idle;
      end
      default: begin
      end
    endcase
  end

  // A core reset at the executing edge refuses every access but a STATUS read.
  always_comb begin
    if (in_reset)
      error = issue_write | (kind != ACCESS_STATUS);
    else
      error = issue_write ? ~write_accepted : ~read_accepted;
  end

  always_ff @(posedge core_clk) begin
    if (execute) begin
      result_error <= error;
      result_delay <= delay;
      result_data <= error ? '0 : read_value;
    end
  end

  // PAGE REGISTERS
  assign write_bytes = execute & issue_write & ~error & access_strb;

  always_ff @(posedge core_clk) begin
    if (in_reset)
      page <= 1'b0;
    else if (write_bytes && kind == ACCESS_CTRL)
      page <= access_data[0];
  end

  for (genvar p = 0; p < PAGES; p++) begin : g_page
    for (genvar c = 0; c < COMPONENTS; c++) begin : g_gain
      always_ff @(posedge core_clk) begin
        if (in_reset)
          gain[p][c] <= GAIN_RESET;
        else if (write_bytes && kind == ACCESS_GAIN && access_addr.page_register.page == p && access_addr.page_register.component == c)
          gain[p][c] <= access_data[GAIN_WIDTH-1:0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (in_reset)
        page_shift[p] <= SHIFT_RESET;
      else if (write_bytes && kind == ACCESS_SHIFT && access_addr.page_register.page == p)
        page_shift[p] <= access_data[SHIFT_WIDTH-1:0];
    end
  end

  // ACTIVE PAGE COPY
  // A copy of the active page's gains and shift keeps the page select out of the quantizer path.
  // Writes to the active page are refused, so the copy only changes with CTRL.PAGE and a reset.
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      gains <= {COMPONENTS{GAIN_RESET}};
      shift <= SHIFT_RESET;
    end else if (write_bytes && kind == ACCESS_CTRL) begin
      gains <= gain[access_data[0]];
      shift <= page_shift[access_data[0]];
    end
  end

  // TABLE WRITE
  always_ff @(posedge core_clk) begin
    table_write_allowed <= execute & issue_write & (kind == ACCESS_TABLE) & ~error;
  end

  // POINT ACCESS
  // Point ports at H+2, point register or cfg_rdata at H+3, spine half at H+4, read word at H+5.
  // Nothing here has a reset, so that a point write executed before a core reset still completes.
  always_ff @(posedge core_clk) begin
    point_write <= execute & issue_write & (kind == ACCESS_POINT) & ~error;
    point_read <= execute & ~issue_write & (kind == ACCESS_POINT) & ~error;
  end

  assign point_access = point_write | point_read;

  always_ff @(posedge core_clk) begin
    if (point_access)
      read_group <= {access_addr.point.tile[3], access_addr.point.tile[1]};
  end

  always_ff @(posedge core_clk) begin
    read_request <= point_read;
    read_capture <= read_request;
    read_select <= read_capture;
  end

  assign read_group_load = read_capture;

  // Tile t is read through spine half {t[3], t[1]}.
  always_ff @(posedge core_clk) begin
    if (read_select)
      point_data <= read_groups[read_group];
  end

endmodule
