// AXI4-Lite slave that serves one access at a time and issues it to the core domain.
module sdm_axi_slave
  import sdm_pkg::*;
  import sdm_slice_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte address bits 1:0 are ignored by the register map.
  input  logic [AXI_ADDR_WIDTH-1:0] axi_awaddr,
  input  logic [AXI_ADDR_WIDTH-1:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [AXI_DATA_WIDTH-1:0] axi_wdata,
  input  logic [AXI_STRB_WIDTH-1:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [AXI_DATA_WIDTH-1:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,

  // ISSUE
  output logic issue,                                // high for one axi_clk cycle after H
  output logic issue_write,
  output access_kind_e issue_kind,
  output access_word_t access_addr,
  output access_word_t write_addr,
  output logic [AXI_DATA_WIDTH-1:0] write_data,
  output logic [AXI_STRB_WIDTH-1:0] write_strb,

  // RESULTS
  input  logic result_error,                         // core_clk registers, loaded at H+1
  input  logic [DELAY_WIDTH-1:0] result_delay,
  input  logic [REG_DATA_WIDTH-1:0] result_data,
  input  logic [POINT_WIDTH-1:0] point_data          // core_clk register, loaded at H+5
);

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic write_busy;
  logic have_address;
  logic have_data;
  logic read_waiting;
  logic read_busy;
  logic [DELAY_WIDTH-1:0] delay;
  logic bresp_error;
  logic rresp_error;
  logic [POINT_WIDTH-1:0] rdata;
  access_word_t read_addr;
  access_word_t write_addr_next;
  access_word_t read_addr_next;
  access_word_t issue_addr_next;
  access_kind_e issue_kind_next;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;
  logic write_start;
  logic address_next;
  logic data_next;
  logic write_issue_now;
  logic read_issue_now;
  logic write_busy_next;
  logic have_address_next;
  logic have_data_next;
  logic read_waiting_next;
  logic read_busy_next;
  logic idle_next;
  logic respond;

  // OUTPUTS
  // The reset gates the five handshake outputs directly, because a registered ready would
  // still complete a handshake at the first reset edge.
  assign axi_awready = awready_q & axi_rst_n;
  assign axi_wready = wready_q & axi_rst_n;
  assign axi_arready = arready_q & axi_rst_n;
  assign axi_bvalid = bvalid_q & axi_rst_n;
  assign axi_rvalid = rvalid_q & axi_rst_n;
  assign axi_bresp = {bresp_error, 1'b0};
  assign axi_rresp = {rresp_error, 1'b0};
  assign axi_rdata = AXI_DATA_WIDTH'(rdata);

  // HANDSHAKES
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign ar_handshake = axi_arvalid & axi_arready;
  assign b_handshake = axi_bvalid & axi_bready;
  assign r_handshake = axi_rvalid & axi_rready;

  // SERVING ORDER
  // Readies are high together only while idle. A read accepted with the first half of a
  // write waits until the write's B handshake, and is issued at that edge.
  assign write_start = (aw_handshake | w_handshake) & ~write_busy;
  assign address_next = have_address | aw_handshake;
  assign data_next = have_data | w_handshake;
  assign write_issue_now = (aw_handshake | w_handshake) & address_next & data_next;
  assign read_issue_now = (ar_handshake & ~write_start) | (read_waiting & b_handshake);

  assign write_busy_next = (write_busy | write_start) & ~b_handshake;
  assign have_address_next = address_next & ~b_handshake;
  assign have_data_next = data_next & ~b_handshake;
  assign read_waiting_next = (read_waiting | (ar_handshake & write_start)) & ~b_handshake;
  assign read_busy_next = (read_busy | read_issue_now) & ~r_handshake;
  assign idle_next = ~write_busy_next & ~read_waiting_next & ~read_busy_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_busy <= 1'b0;
      have_address <= 1'b0;
      have_data <= 1'b0;
      read_waiting <= 1'b0;
      read_busy <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      arready_q <= 1'b1;
    end else begin
      write_busy <= write_busy_next;
      have_address <= have_address_next;
      have_data <= have_data_next;
      read_waiting <= read_waiting_next;
      read_busy <= read_busy_next;
      awready_q <= idle_next | (write_busy_next & ~have_address_next);
      wready_q <= idle_next | (write_busy_next & ~have_data_next);
      arready_q <= idle_next;
    end
  end

  // ADDRESS AND DATA
  // These stay unchanged from H until the next access is accepted, which the core side and the
  // table write port rely on.
  assign write_addr_next = aw_handshake ? axi_awaddr[AXI_ADDR_WIDTH-1:2] : write_addr;

  always_ff @(posedge axi_clk) begin
    write_addr <= write_addr_next;
    if (w_handshake) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
  end

  assign read_addr_next = ar_handshake ? axi_araddr[AXI_ADDR_WIDTH-1:2] : read_addr;

  always_ff @(posedge axi_clk) begin
    read_addr <= read_addr_next;
  end

  // ISSUE
  // The access is decoded here at H, so that the core's path at H+1 starts from a register.
  assign issue_addr_next = write_issue_now ? write_addr_next : read_addr_next;
  assign issue_kind_next = access_kind(issue_addr_next);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      issue <= 1'b0;
      issue_write <= 1'b0;
      issue_kind <= ACCESS_NONE;
    end else begin
      issue <= write_issue_now | read_issue_now;
      if (write_issue_now | read_issue_now) begin
        issue_write <= write_issue_now;
        issue_kind <= issue_kind_next;
      end
    end
  end

  assign access_addr = issue_write ? write_addr : read_addr;

  // RESPONSE
  // The core's result is sampled at H+2, the last edge with issue high. Point accesses then
  // wait one or two more axi_clk cycles.
  assign respond = issue ? (result_delay == DELAY_NONE) : (delay == DELAY_WIDTH'(1));

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n)
      delay <= DELAY_NONE;
    else if (issue)
      delay <= result_delay;
    else if (delay != DELAY_NONE)
      delay <= delay - 1'b1;
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else if (issue && issue_write) begin
      bvalid_q <= respond;
      bresp_error <= result_error;
    end else if (respond && issue_write) begin
      bvalid_q <= 1'b1;
    end else if (b_handshake) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
    end else if (issue && !issue_write) begin
      rvalid_q <= respond;
      rresp_error <= result_error;
    end else if (respond && !issue_write) begin
      rvalid_q <= 1'b1;
    end else if (r_handshake) begin
      rvalid_q <= 1'b0;
    end
  end

  // READ DATA
  always_ff @(posedge axi_clk) begin
    if (issue && respond && !issue_write)
      rdata <= POINT_WIDTH'(result_data);
    else if (respond && !issue_write)
      rdata <= rresp_error ? '0 : point_data;
  end

endmodule
