module sdm_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sdm_model_pkg::*;

  // LIMITS
  localparam int SLOTS = 16;
  localparam int RING = 8;               // expected results, in core edges
  localparam int MAX_CYCLES = 12000;
  localparam int MAX_ERRORS = 8;

  // PORTS
  logic core_clk;
  logic [256*LANES-1:0] tbl_data;
  logic cfg_we;
  logic [3:0] cfg_addr;
  logic [19:0] cfg_wdata;
  logic [2:0] cfg_wstrb;
  wire [19:0] cfg_rdata;
  wire [98*LANES-1:0] res_data;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  sdm_tile dut (
    .core_clk  (core_clk),
    .tbl_data  (tbl_data),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_wstrb (cfg_wstrb),
    .cfg_rdata (cfg_rdata),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // MODEL STATE
  point_t points [SLOTS];
  point_t point_known [SLOTS];
  logic [256*LANES-1:0] table_sampled;   // stage 5
  bit table_sampled_known;
  result_t due [RING][LANES];            // by the edge after which res_data shows it
  bit due_known [RING];
  point_t read_expected;
  point_t read_care;

  // RECORDS
  realtime drive_delay;
  string test_name;
  logic [63:0] test_state;
  int edge_index;
  int errors;
  int results_checked;
  int reads_checked;
  int ties_checked;

  // RANDOM NUMBERS
  // Our own generator, so that every simulator draws the same stimulus from one seed.
  function automatic logic [31:0] test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(test_random() % 32'(limit));
  endfunction

  function automatic row_t random_row();
    logic [31:0] high;
    logic [31:0] low;
    high = test_random();
    low = test_random();
    return {high, low};
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", edge_index, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic string result_text(result_t result);
    string text;
    text = $sformatf("m=%0d L=%02x c=", result.minimum, result.label);
    for (int k = 0; k < LABEL_BITS; k++)
      text = {text, $sformatf("%0d%s", result.counter[k], (k < LABEL_BITS - 1) ? "," : "")};
    return text;
  endfunction

  // MODEL
  // At edge e, stage 6 takes the rows sampled at e-1 with the points as they stand before e,
  // and res_data shows that result after edge e+2. The registered read takes the point before
  // the writes of its own edge.
  task automatic model_edge();
    int e;
    bit known;
    point_t set [];

    e = edge_index;
    known = table_sampled_known;
    set = new[SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      set[s] = points[s];
      if (point_known[s] != '1)
        known = 1'b0;
    end
    due_known[(e + 2) % RING] = known;
    if (known)
      for (int l = 0; l < LANES; l++)
        due[(e + 2) % RING][l] = demap_set(table_sampled[256*l +: 256], set);

    read_expected = '0;
    read_care = '0;
    if (!$isunknown(cfg_addr)) begin
      read_expected = points[cfg_addr];
      read_care = point_known[cfg_addr];
    end

    if (cfg_we === 1'b1) begin
      point_t mask;
      mask = {{4{cfg_wstrb[2]}}, {8{cfg_wstrb[1]}}, {8{cfg_wstrb[0]}}};
      points[cfg_addr] = (points[cfg_addr] & ~mask) | (cfg_wdata & mask);
      point_known[cfg_addr] |= mask;
    end

    table_sampled = tbl_data;
    table_sampled_known = !$isunknown(tbl_data);
  endtask

  task automatic check_outputs();
    int e;
    e = edge_index;
    if (due_known[e % RING]) begin
      for (int l = 0; l < LANES; l++)
        if (res_data[98*l +: 98] !== due[e % RING][l])
          fail($sformatf("res_data lane %0d is %s, expected %s", l, result_text(result_t'(res_data[98*l +: 98])),
                         result_text(due[e % RING][l])));
      results_checked++;
    end
    due_known[e % RING] = 1'b0;
    if (read_care != '0) begin
      if ((cfg_rdata & read_care) !== (read_expected & read_care))
        fail($sformatf("cfg_rdata is %h, expected %h (bits %h known)", cfg_rdata, read_expected, read_care));
      reads_checked++;
    end
  endtask

  // STIMULUS
  // Inputs change a quarter period after the rising edge, while the clock gates' latches are
  // closed, and are sampled at the next rising edge.
  task automatic cycle();
    @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic idle_inputs();
    cfg_we = 1'b0;
    cfg_addr = 4'(test_random());
    cfg_wdata = 20'(test_random());
    cfg_wstrb = 3'(test_random());
  endtask

  task automatic write_point(int slot, point_t value, logic [2:0] strobe = 3'b111);
    cfg_we = 1'b1;
    cfg_addr = 4'(slot);
    cfg_wdata = value;
    cfg_wstrb = strobe;
  endtask

  // Rows of one lane: full random, entries of 0 to 3 (many ties in distance), or entries of 248
  // to 255 (sums near the empty value 1023).
  function automatic lane_rows_t random_lane_rows();
    lane_rows_t rows;
    int kind;
    kind = random_below(4);
    for (int c = 0; c < COMPONENTS; c++) begin
      rows[c] = random_row();
      if (kind == 1)
        rows[c] &= 64'h0303_0303_0303_0303;
      else if (kind == 2)
        rows[c] |= 64'hf8f8_f8f8_f8f8_f8f8;
    end
    return rows;
  endfunction

  task automatic random_tables();
    for (int l = 0; l < LANES; l++)
      tbl_data[256*l +: 256] = random_lane_rows();
  endtask

  task automatic load_random_points();
    for (int s = 0; s < SLOTS; s++) begin
      write_point(s, 20'(test_random()));
      random_tables();
      cycle();
    end
    idle_inputs();
  endtask

  // TESTS
  // Random points and tables, with writes of random strobes and a register read every cycle.
  // Labels come from few values in half of the rounds, so that ties in distance meet near labels.
  task automatic test_random_traffic();
    load_random_points();
    for (int i = 0; i < 3000; i++) begin
      idle_inputs();
      if (random_below(4) == 0) begin
        point_t value;
        value = 20'(test_random());
        if ((i / 500) % 2)
          value[19:12] &= 8'h23;
        write_point(random_below(SLOTS), value, (random_below(3) == 0) ? 3'(test_random()) : 3'b111);
      end
      random_tables();
      cycle();
    end
    idle_inputs();
  endtask

  // Every two slots tie at the least distance, with labels n - 1 and n where bit k is the lowest
  // set bit of n, for each k and with either slot on the lower label. The lower label must win
  // at whichever merge the two slots meet. Then groups of slots that share one code tie together.
  task automatic test_ties();
    logic [11:0] code;
    load_random_points();
    for (int a = 0; a < SLOTS; a++)
      for (int b = a + 1; b < SLOTS; b++)
        for (int k = 0; k < LABEL_BITS; k++)
          for (int order = 0; order < 2; order++) begin
            int upper;
            logic [7:0] lower_label;
            logic [7:0] upper_label;
            upper = ((2 * random_below(128 >> k)) + 1) << k;
            upper_label = 8'(upper);
            lower_label = 8'(upper - 1);
            code = fresh_code(a, b);
            write_point(a, {order ? upper_label : lower_label, code});
            random_tables();
            cycle();
            write_point(b, {order ? lower_label : upper_label, code});
            tie_tables(code);
            expect_tie(b, {order ? lower_label : upper_label, code}, lower_label);
            cycle();
          end
    for (int round = 0; round < 64; round++) begin
      int size;
      int first;
      size = (round % 2) ? 16 : 2 + random_below(7);
      first = random_below(SLOTS);
      code = fresh_code(-1, -1);
      for (int i = 0; i < size; i++) begin
        write_point((first + i) % SLOTS, {8'(test_random()), code});
        random_tables();
        cycle();
      end
      idle_inputs();
      tie_tables(code);
      expect_tie(first, points[first], lowest_label(code));
      cycle();
    end
    idle_inputs();
  endtask

  // A code that no slot but a and b holds.
  function automatic logic [11:0] fresh_code(int a, int b);
    logic [11:0] code;
    bit used;
    do begin
      code = 12'(test_random());
      used = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (s != a && s != b && points[s][11:0] == code)
          used = 1'b1;
    end while (used);
    return code;
  endfunction

  // Rows whose entry is 0 at the code's level and 1 to 255 elsewhere, so that only the slots
  // holding the code reach distance 0.
  task automatic tie_tables(logic [11:0] code);
    for (int l = 0; l < LANES; l++)
      for (int c = 0; c < COMPONENTS; c++)
        for (int level = 0; level < LEVELS; level++)
          tbl_data[256*l + 64*c + 8*level +: 8] = (level == int'(code[3*c +: 3])) ? 8'd0 : 8'(1 + random_below(255));
  endtask

  // The tie must be set up as planned: distance 0 and the lower label winning in both lanes,
  // with the write to the slot still pending at this edge.
  function automatic void expect_tie(int slot, point_t pending, logic [7:0] label);
    point_t set [];
    result_t result;
    set = new[SLOTS];
    for (int s = 0; s < SLOTS; s++)
      set[s] = (s == slot) ? pending : points[s];
    for (int l = 0; l < LANES; l++) begin
      result = demap_set(tbl_data[256*l +: 256], set);
      if (result.minimum != 0 || result.label != label)
        fail($sformatf("bench: the tie for label %02x is not set up (%s)", label, result_text(result)));
    end
    ties_checked++;
  endfunction

  function automatic logic [7:0] lowest_label(logic [11:0] code);
    logic [7:0] label;
    label = 8'hff;
    for (int s = 0; s < SLOTS; s++)
      if (points[s][11:0] == code && points[s][19:12] < label)
        label = points[s][19:12];
    return label;
  endfunction

  // PROCESSES
  initial begin : clocks
    real period_ns;
    int period_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    drive_delay = (period_ps / 4) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Every variable is set here, because gate-level runs fill the uninitialised ones at random.
  initial begin : test
    int seed;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    test_state = {32'h9e3779b9, 32'(seed)} ^ 64'h0123_4567_89ab_cdef;
    for (int i = 0; i < 4; i++)
      void'(test_random());
    edge_index = 0;
    errors = 0;
    results_checked = 0;
    reads_checked = 0;
    ties_checked = 0;
    for (int s = 0; s < SLOTS; s++) begin
      points[s] = '0;
      point_known[s] = '0;
    end
    table_sampled = '0;
    table_sampled_known = 1'b0;
    for (int i = 0; i < RING; i++) begin
      due_known[i] = 1'b0;
      for (int l = 0; l < LANES; l++)
        due[i][l] = '0;
    end
    read_expected = '0;
    read_care = '0;
    scan_en = 1'b0;
    scan_in = '0;
    tbl_data = '0;
    idle_inputs();

    @(posedge core_clk);
    cycle();
    case (test_name)
      "random": test_random_traffic();
      "ties": test_ties();
      default: fail($sformatf("bench: no test named %s", test_name));
    endcase
    repeat (RING) cycle();
    $display("%s: %0d cycles, %0d results, %0d reads and %0d ties checked", test_name, edge_index, results_checked,
             reads_checked, ties_checked);
    if (results_checked == 0)
      fail("bench: no result was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge core_clk) begin : edges
    edge_index = edge_index + 1;
    if (edge_index >= MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog, the test %s is still running after %0d cycles", test_name, edge_index);
      $finish;
    end
    model_edge();
  end

  always @(negedge core_clk) begin : checks
    check_outputs();
  end

endmodule
