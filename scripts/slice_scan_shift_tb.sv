// Shifts a random pattern through every scan chain of the slice netlist and measures each chain.
`timescale 1ns / 1ps
module slice_scan_shift_tb;

`ifdef TILE_ONLY
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 32;
`endif
  localparam int PATTERN_BITS = 256;
  localparam int MOST_CYCLES = 16384;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // FUNCTIONAL INPUTS
  // Held at zero and the resets held off, so that the chains alone decide what the flops take.
`ifdef TILE_ONLY
  sdm_tile dut (
    .core_clk(clock),
    .tbl_data('0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_wstrb('0),
    .cfg_rdata(),
    .res_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sdm_slice dut (
    .core_clk(clock),
    .axi_clk(clock),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .in_valid(1'b0),
    .in_data('0),
    .out_valid(),
    .out_llr(),
    .dfb_in('0),
    .dfb_out(),
    .axi_awaddr('0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr('0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT CLOCK
  // Both clocks run at 100 MHz on the same edges in the shift mode.
  always #5 clock = ~clock;

  int flops;
  int seed;
  int cycles;
  int total;
  int shortest;
  int longest;
  int errors = 0;
  int length [CHAINS];
  logic [CHAINS-1:0] pattern [PATTERN_BITS];
  logic [CHAINS-1:0] seen [MOST_CYCLES];

  // A chain of length L gives bit k of its pattern back after edge k + L + 1, inverted once
  // for each flop, since every link runs from QN to SI.
  function automatic bit comes_back(int chain, int delay, bit inverted);
    for (int k = 0; k < PATTERN_BITS; k++) begin
      if (seen[delay + k][chain] !== (pattern[k][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      $fatal(1, "SCAN FAIL: no +scan_flops=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Chains may be up to twice the mean length before the search gives up on them.
    cycles = PATTERN_BITS + 2 * ((flops + CHAINS - 1) / CHAINS) + 1;
    if (flops <= 0 || cycles > MOST_CYCLES) begin
      $fatal(1, "SCAN FAIL: %0d scan flops do not fit the %0d shift cycles of this testbench", flops, MOST_CYCLES);
    end
    for (int k = 0; k < PATTERN_BITS; k++) begin
      pattern[k] = CHAINS'({$urandom(seed + 2 * k), $urandom(seed + 2 * k + 1)});
    end
    $display("SCAN: %0d chains, %0d scan flops, %0d shift cycles", CHAINS, flops, cycles);

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in = (cycle < PATTERN_BITS) ? pattern[cycle] : '0;
    end

    // LENGTHS
    total = 0;
    shortest = MOST_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 1; delay + PATTERN_BITS <= cycles && length[chain] < 0; delay++) begin
        if (comes_back(chain, delay, delay % 2)) begin
          length[chain] = delay;
        end
      end
      if (length[chain] < 0) begin
        $display("SCAN: chain %0d gives no copy of its pattern within %0d flops", chain, cycles - PATTERN_BITS);
        errors++;
        continue;
      end
      $display("SCAN: chain %0d has %0d flops", chain, length[chain]);
      total += length[chain];
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Every scan flop lies on exactly one chain when the lengths add up to the flop count.
    if (!errors && total != flops) begin
      $display("SCAN: the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    if (errors) begin
      $error("SCAN FAIL: %0d faults in %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN PASS: %0d bits through each of %0d chains of %0d to %0d flops, %0d flops in all",
               PATTERN_BITS, CHAINS, shortest, longest, total);
    end
    $finish;
  end

endmodule
