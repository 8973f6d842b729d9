// Starts the slice from unknown state and checks that its control outputs are known after reset.
`timescale 1ns / 1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 96;
  localparam int HANDSHAKE_LIMIT = 40;
  localparam int CONTROLS = 10;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;
  logic in_valid;
  logic [63:0] in_data;
  logic [511:0] dfb_in;
  logic [14:0] axi_awaddr;
  logic axi_awvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_bready;
  logic [14:0] axi_araddr;
  logic axi_arvalid;
  logic axi_rready;
  logic scan_en;
  logic [31:0] scan_in;

  wire out_valid;
  wire [95:0] out_llr;
  wire [511:0] dfb_out;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire [31:0] scan_out;

  sdm_slice dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .dfb_in(dfb_in),
    .dfb_out(dfb_out),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // axi_clk is core_clk divided by two, with rising edges together.
  always begin
    #0.4445;
    core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.4445;
    core_clk = 1'b0;
  end

  // CONTROL OUTPUTS
  // out_llr, dfb_out and axi_rdata are data, and scan_out comes from the last flop of a chain,
  // which need not have a reset, so these four may stay unknown after reset.
  wire [CONTROLS-1:0] controls = {out_valid, axi_awready, axi_wready, axi_bresp, axi_bvalid,
                                  axi_arready, axi_rresp, axi_rvalid};
  string control_names [CONTROLS] = '{"axi_rvalid", "axi_rresp[0]", "axi_rresp[1]", "axi_arready",
                                      "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]", "axi_wready",
                                      "axi_awready", "out_valid"};

  int core_cycle = 0;
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int bursts = 0;
  int writes = 0;
  int reads = 0;

  always @(posedge core_clk) core_cycle++;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown < 10) begin
            $display("FAIL unknown: %s is %b in core cycle %0d", control_names[i], controls[i], core_cycle);
          end
          unknown++;
        end
      end
    end
  end

  // AXI MASTER
  task automatic wait_axi_edges(int count);
    repeat (count) @(posedge axi_clk);
    #0.2;
  endtask

  task automatic write_word(logic [14:0] address, logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      @(posedge axi_clk);
      address_done |= (axi_awready === 1'b1);
      data_done |= (axi_wready === 1'b1);
      #0.2;
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      wait_axi_edges(1);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("FAIL handshake: write to 0x%04h not answered in %0d axi cycles", address, HANDSHAKE_LIMIT);
      unknown++;
    end else begin
      $display("write 0x%04h: response %b", address, axi_bresp);
      writes++;
    end
    axi_awaddr = 'x;
    axi_wdata = 'x;
    wait_axi_edges(1);
  endtask

  task automatic read_word(logic [14:0] address);
    int waited = 0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    #0.2;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      wait_axi_edges(1);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("FAIL handshake: read of 0x%04h not answered in %0d axi cycles", address, HANDSHAKE_LIMIT);
      unknown++;
    end else begin
      $display("read 0x%04h: response %b, data 0x%08h", address, axi_rresp, axi_rdata);
      reads++;
    end
    wait_axi_edges(1);
  endtask

  // STIMULUS
  // Data inputs stay unknown throughout, and the valid inputs are low until reset ends, as an
  // upstream block in reset would hold them.
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    dfb_in = 'x;
    axi_awaddr = 'x;
    axi_awvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = 'x;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;

    // RESET
    repeat (2 * RESET_CYCLES) @(posedge core_clk);
    @(posedge axi_clk);
    #0.2;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;

    // TRAFFIC
    // Bursts of samples with unknown data, then a page write and a status read.
    fork
      begin
        for (int burst = 0; burst < 4; burst++) begin
          @(posedge core_clk);
          #0.2;
          in_valid = 1'b1;
          repeat (3 + burst) @(posedge core_clk);
          #0.2;
          in_valid = 1'b0;
          repeat (5) @(posedge core_clk);
          bursts++;
        end
      end
      begin
        wait_axi_edges(3);
        write_word(15'h0000, 32'h0000_0001);
        read_word(15'h0004);
        write_word(15'h0000, 32'h0000_0000);
      end
    join

    while (checked < CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    if (writes != 2 || reads != 1 || bursts != 4) begin
      $display("FAIL traffic: %0d of 2 writes, %0d of 1 reads and %0d of 4 bursts completed", writes, reads, bursts);
      unknown++;
    end
    if (unknown) begin
      $error("X CHECK FAIL: %0d unknown control outputs in %0d core cycles after reset", unknown, checked);
    end else begin
      $display("PASS known: %0d control outputs known in each of %0d core cycles after reset, %0d sample bursts, %0d writes, %0d reads",
               CONTROLS, checked, bursts, writes, reads);
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
