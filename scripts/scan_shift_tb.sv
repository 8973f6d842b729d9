// Shifts a random pattern through each scan chain of the tile netlist and checks it at scan_out.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int PATTERN_BITS = 256;
  localparam int MOST_FLOPS = 8192;

  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL INPUTS
  // Held at zero, so that the chains alone decide what the flops take.
  sdm_tile dut (
    .core_clk(core_clk),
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

  // SHIFT CLOCK
  // 100 MHz, as in the shift mode.
  always #5 core_clk = ~core_clk;

  int flops;
  int length;
  int seed;
  logic inverted;
  logic [CHAINS-1:0] pattern [MOST_FLOPS + PATTERN_BITS];
  int errors = 0;

  initial begin
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      $fatal(1, "SCAN FAIL: no +scan_flops=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The chains are balanced, and every link runs from QN to SI, so a chain inverts once per flop.
    length = flops / CHAINS;
    inverted = length % 2;
    if (length * CHAINS != flops || length > MOST_FLOPS) begin
      $fatal(1, "SCAN FAIL: %0d flops do not make %0d chains of equal length", flops, CHAINS);
    end
    for (int bit_index = 0; bit_index < length + PATTERN_BITS; bit_index++) begin
      pattern[bit_index] = CHAINS'($urandom(seed + bit_index));
    end
    $display("SCAN: %0d chains of %0d flops, output %s", CHAINS, length, inverted ? "inverted" : "as shifted in");

    // SHIFT
    // Bit k goes in before rising edge k + 1, so after edge k the last flop holds bit k - length.
    for (int edge_count = 0; edge_count < length + PATTERN_BITS; edge_count++) begin
      @(negedge core_clk);
      if (edge_count >= length) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== (pattern[edge_count - length][chain] ^ inverted)) begin
            if (errors < 10) begin
              $display("SCAN: chain %0d after edge %0d gives %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[edge_count - length][chain] ^ inverted);
            end
            errors++;
          end
        end
      end
      scan_in = pattern[edge_count];
    end

    if (errors) begin
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, CHAINS * PATTERN_BITS);
    end else begin
      $display("SCAN PASS: %0d bits through each of %0d chains of %0d flops", PATTERN_BITS, CHAINS, length);
    end
    $finish;
  end

endmodule
