module sdm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sdm_model_pkg::*;

  // LIMITS
  localparam int RING = 4096;            // schedule of resets, in core edges
  localparam int FLIGHT = 16;            // samples in flight, more than the 14-cycle latency
  localparam int HISTORY = 8;            // pass-through history, in cycles
  localparam int MAX_ACCESSES = 8192;
  localparam int MAX_CYCLES = 24000;
  localparam int QUANTIZER_CYCLES = 100000; // the exhaustive quantizer run alone
  localparam int MAX_ERRORS = 8;
  localparam int ACCESS_TIMEOUT = 400;   // core cycles without a handshake before a wait fails
  localparam int NO_VALUE = -1000;       // no component value reaches the bin

  // RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [14:0] CTRL_ADDRESS = 15'h0000;
  localparam logic [14:0] STATUS_ADDRESS = 15'h0004;

  typedef enum int {KIND_CTRL, KIND_STATUS, KIND_GAIN, KIND_SHIFT, KIND_POINT, KIND_TABLE, KIND_NONE} kind_e;

  typedef struct {
    kind_e kind;
    int page;
    int index;                           // component, point or macro
    int row;
    int half;
  } target_t;

  // PORTS
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic in_valid;
  logic [32*LANES-1:0] in_data;
  wire out_valid;
  wire [48*LANES-1:0] out_llr;
  logic [511:0] dfb_in;
  wire [511:0] dfb_out;
  logic [14:0] axi_awaddr;
  logic axi_awvalid;
  wire axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [14:0] axi_araddr;
  logic axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready;
  logic scan_en;
  logic [2*TILES-1:0] scan_in;
  wire [2*TILES-1:0] scan_out;

  sdm_slice dut (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_llr     (out_llr),
    .dfb_in      (dfb_in),
    .dfb_out     (dfb_out),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // DRIVEN VALUES
  // The class computes the next value of every input and module code applies it. Written from
  // class code, a change of axi_rst_n did not reach the design's ready gating in Verilator.
  logic next_core_rst_n;
  logic next_axi_rst_n;
  logic next_in_valid;
  logic [32*LANES-1:0] next_in_data;
  logic next_scan_en;
  logic [2*TILES-1:0] next_scan_in;
  logic [14:0] next_axi_awaddr;
  logic next_axi_awvalid;
  logic [31:0] next_axi_wdata;
  logic [3:0] next_axi_wstrb;
  logic next_axi_wvalid;
  logic next_axi_bready;
  logic [14:0] next_axi_araddr;
  logic next_axi_arvalid;
  logic next_axi_rready;
  logic [511:0] next_dfb_in;

  // RANDOM NUMBERS
  // Our own generators, so that every simulator draws the same stimulus from one seed.
  // The stream, the pass-through bus and the test each have one, so their draws never interleave.
  logic [63:0] test_state;
  logic [63:0] stream_state;
  logic [63:0] bus_state;

  // CLOCKS
  // axi_clk toggles on every core_clk rising edge, so it rises with core edges 1, 3, 5 and so on.
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  int edge_index;

  // MODEL STATE
  logic active_page;
  logic [7:0] gains [2][COMPONENTS];
  logic [2:0] shifts [2];
  bit config_known;
  row_t table_rows [COMPONENTS*LANES][128];
  row_t table_known [COMPONENTS*LANES][128];
  point_t points [POINTS];
  point_t point_known [POINTS];
  int points_unknown;

  // SAMPLES IN FLIGHT
  typedef struct {
    bit valid;
    bit unknown;
    int present_cycle;
    logic [32*LANES-1:0] data;
    logic page;
    logic [2:0] shift;
    logic [7:0] gain [COMPONENTS];
    logic [5:0] bin [LANES][COMPONENTS];
    lane_rows_t rows [LANES];
    result_t results [LANES];
    logic [48*LANES-1:0] llr;
  } flight_t;

  flight_t flight [FLIGHT];
  bit core_reset_seen;
  bit core_reset_armed;
  bit expected_out_valid;
  logic [48*LANES-1:0] expected_out_llr;
  bit llr_known;
  int expected_slot;

  // EFFECTS
  typedef struct {
    int id;
    int edge_at;
    bit write;
    logic [14:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } execution_t;

  typedef struct {
    int edge_at;
    int macro;
    int row;
    row_t data;
    row_t mask;
  } table_write_t;

  typedef struct {
    int edge_at;
    int point;
    point_t data;
    point_t mask;
  } point_write_t;

  execution_t executions [$];
  table_write_t table_writes [$];
  point_write_t point_writes [$];

  // ACCESSES
  typedef struct {
    bit write;
    logic [14:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;                   // axi cycles before AW or AR is presented
    int data_delay;                      // axi cycles before W is presented
    int issue_edge;
    int predicted_edge;
    bit done;
    bit dropped;
    logic [1:0] expected_resp;
    logic [31:0] expected_rdata;
    logic [31:0] rdata_care;
    logic [1:0] resp;
    logic [31:0] rdata;
    int core_hook_offset;                // core reset sampled from H + offset
    int core_hook_cycles;
    int axi_hook_offset;                 // AXI reset sampled from H + offset (even)
    int axi_hook_cycles;
  } access_t;

  access_t accesses [MAX_ACCESSES];
  int access_count;
  int progress_edge;                     // last handshake of the register port
  int aw_queue [$];
  int w_queue [$];
  int ar_queue [$];
  int aw_age;
  int w_age;
  int ar_age;
  int aw_id;
  int w_id;
  int ar_id;

  // EXPECTED SLAVE
  typedef enum int {S_IDLE, S_WAIT_W, S_WAIT_AW, S_WRITE, S_BRESP, S_READ, S_RRESP} slave_e;

  slave_e slave_state;
  bit axi_reset_seen;
  int slave_aw_id;
  int slave_w_id;
  int current_id;
  int response_edge;
  bit read_waiting;
  int waiting_read_id;

  // DRIVER SETTINGS
  typedef struct {
    bit valid;
    logic [32*LANES-1:0] data;
  } sample_t;

  sample_t sample_queue [$];
  int stream_density;                    // percent of cycles with in_valid
  int x_low [COMPONENTS];
  int x_high [COMPONENTS];
  bit core_reset_mark [RING];
  bit axi_reset_mark [RING];
  int bready_hold;
  int rready_hold;
  int ready_low_percent;
  bit present_in_reset;                  // AW, W and AR stay presented while axi_rst_n is low
  logic [511:0] dfb_history [HISTORY];

  // RECORDS
  bit out_valid_seen [MAX_CYCLES];
  bit in_valid_sent [MAX_CYCLES];
  int cycle_limit;
  int errors;
  int outputs_checked;
  int responses_checked;
  string test_name;
  int dfb_checked;

  logic [255:0] quantizer_checked [COMPONENTS*LANES][256];  // by table and gain, one bit for each x

  // CONFIGURATION PLANS
  point_t plan [POINTS];
  int label_order [POINTS];
  int point_order [POINTS];

  // WORKLOAD FIGURES
  int sustained_first;
  int sustained_last;

  // Every task and function is a static method of this class, because a simulator that
  // inlines module tasks into their callers would otherwise compile each call site anew.
  class bench;

    // INITIAL STATE
    // Every variable is set here, because gate-level runs fill the uninitialised ones at random.
    static task initialise();
      int seed;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      foreach (test_name[i])
        seed = seed * 31 + int'(test_name[i]);
      void'($value$plusargs("seed=%d", seed));
      cycle_limit = (test_name == "quantizer") ? QUANTIZER_CYCLES : MAX_CYCLES;
      test_state = {32'h9e3779b9, 32'(seed)} ^ 64'h0123_4567_89ab_cdef;
      stream_state = {32'h7f4a7c15, 32'(seed)} ^ 64'h5555_aaaa_3333_cccc;
      bus_state = {32'h2545f491, 32'(seed)} ^ 64'h0f0f_f0f0_1234_4321;
      for (int i = 0; i < 4; i++) begin
        void'(test_random());
        void'(stream_random());
        void'(bus_random());
      end
      edge_index = 0;
      active_page = 1'b0;
      for (int p = 0; p < 2; p++) begin
        shifts[p] = 3'd0;
        for (int c = 0; c < COMPONENTS; c++)
          gains[p][c] = 8'd32;
      end
      config_known = 1'b0;
      for (int i = 0; i < COMPONENTS*LANES; i++)
        for (int r = 0; r < 128; r++) begin
          table_rows[i][r] = '0;
          table_known[i][r] = '0;
        end
      for (int p = 0; p < POINTS; p++) begin
        points[p] = '0;
        point_known[p] = '0;
      end
      points_unknown = POINTS;
      for (int i = 0; i < FLIGHT; i++) begin
        flight[i].valid = 1'b0;
        flight[i].unknown = 1'b0;
        flight[i].present_cycle = 0;
      end
      core_reset_seen = 1'b0;
      core_reset_armed = 1'b0;
      expected_out_valid = 1'b0;
      expected_out_llr = '0;
      llr_known = 1'b0;
      expected_slot = -1;
      access_count = 0;
      progress_edge = 0;
      aw_age = 0;
      w_age = 0;
      ar_age = 0;
      aw_id = -1;
      w_id = -1;
      ar_id = -1;
      slave_state = S_IDLE;
      axi_reset_seen = 1'b0;
      slave_aw_id = -1;
      slave_w_id = -1;
      current_id = -1;
      response_edge = 0;
      read_waiting = 1'b0;
      waiting_read_id = -1;
      stream_density = 0;
      for (int c = 0; c < COMPONENTS; c++) begin
        x_low[c] = -128;
        x_high[c] = 127;
      end
      for (int i = 0; i < RING; i++) begin
        core_reset_mark[i] = 1'b0;
        axi_reset_mark[i] = 1'b0;
      end
      bready_hold = 0;
      rready_hold = 0;
      ready_low_percent = 0;
      present_in_reset = 1'b0;
      for (int i = 0; i < MAX_CYCLES; i++) begin
        out_valid_seen[i] = 1'b0;
        in_valid_sent[i] = 1'b0;
      end
      for (int i = 0; i < COMPONENTS*LANES; i++)
        for (int g = 0; g < 256; g++)
          quantizer_checked[i][g] = '0;
      errors = 0;
      outputs_checked = 0;
      responses_checked = 0;
      dfb_checked = 0;

      // Both resets are asserted from the start, for five core edges and three axi edges.
      // Edge 1 takes the values set here, later edges take the marks.
      mark_core_reset(2, 4);
      mark_axi_reset(3, 2);
      next_core_rst_n = 1'b0;
      next_axi_rst_n = 1'b0;
      next_in_valid = 1'b0;
      next_in_data = '0;
      next_scan_en = 1'b0;
      next_scan_in = '0;
      next_axi_awaddr = '0;
      next_axi_awvalid = 1'b0;
      next_axi_wdata = '0;
      next_axi_wstrb = '0;
      next_axi_wvalid = 1'b0;
      next_axi_bready = 1'b1;
      next_axi_araddr = '0;
      next_axi_arvalid = 1'b0;
      next_axi_rready = 1'b1;
      drive_bus(0);
    endtask

    // REGISTER MAP
    static function logic [14:0] gain_address(int page, int component);
      return 15'(32'h100 + 32'h20 * page + 4 * component);
    endfunction

    static function logic [14:0] shift_address(int page);
      return 15'(32'h110 + 32'h20 * page);
    endfunction

    static function logic [14:0] point_address(int point);
      return 15'(32'h1000 + 4 * point);
    endfunction

    static function logic [14:0] table_address(int lane, int component, int page, int bin, int half);
      return 15'(32'h4000 + 8 * ((4 * lane + component) * 128 + 64 * page + bin) + 4 * half);
    endfunction

    static function target_t decode(logic [14:0] address);
      target_t target;
      int word;
      int offset;
      word = int'({address[14:2], 2'b00});
      target.kind = KIND_NONE;
      target.page = 0;
      target.index = 0;
      target.row = 0;
      target.half = 0;
      if (word == 32'h0000) begin
        target.kind = KIND_CTRL;
      end else if (word == 32'h0004) begin
        target.kind = KIND_STATUS;
      end else if (word >= 32'h100 && word < 32'h140) begin
        offset = word - 32'h100;
        target.page = offset / 32'h20;
        offset = offset % 32'h20;
        if (offset < 32'h10) begin
          target.kind = KIND_GAIN;
          target.index = offset / 4;
        end else if (offset == 32'h10) begin
          target.kind = KIND_SHIFT;
        end
      end else if (word >= 32'h1000 && word < 32'h1400) begin
        target.kind = KIND_POINT;
        target.index = (word - 32'h1000) / 4;
      end else if (word >= 32'h4000 && word < 32'h6000) begin
        offset = word - 32'h4000;
        target.kind = KIND_TABLE;
        target.index = offset / 1024;
        target.row = (offset / 8) % 128;
        target.page = target.row / 64;
        target.half = (offset / 4) % 2;
      end
      return target;
    endfunction

    // RANDOM NUMBERS
    static function logic [63:0] step_state(logic [63:0] state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    static function logic [31:0] test_random();
      test_state = step_state(test_state);
      return test_state[63:32];
    endfunction

    static function int random_below(int limit);
      return int'(test_random() % 32'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // Each helper draws in a fixed order. Callers draw once per statement, because the order in
    // which a simulator evaluates the arguments of one call is not defined.
    static function row_t random_row();
      logic [31:0] high;
      logic [31:0] low;
      high = test_random();
      low = test_random();
      return {high, low};
    endfunction

    static function logic [3:0] random_strobe(int one_in);
      if (random_below(one_in) != 0)
        return 4'hf;
      return 4'(test_random());
    endfunction

    static function logic [14:0] random_gain_address();
      int page;
      int component;
      page = random_below(2);
      component = random_below(COMPONENTS);
      return gain_address(page, component);
    endfunction

    static function logic [14:0] random_table_address(int page, int first_bin, int last_bin);
      int lane;
      int component;
      int bin;
      int half;
      lane = random_below(LANES);
      component = random_below(COMPONENTS);
      if (page < 0)
        page = random_below(2);
      bin = random_range(first_bin, last_bin);
      half = random_below(2);
      return table_address(lane, component, page, bin, half);
    endfunction

    static function int random_write(logic [14:0] address, logic [31:0] data, int one_in, int most_delay);
      logic [3:0] strobe;
      int address_delay;
      int data_delay;
      strobe = random_strobe(one_in);
      address_delay = random_below(most_delay + 1);
      data_delay = random_below(most_delay + 1);
      return post_write(address, data, strobe, address_delay, data_delay);
    endfunction

    static function int random_read(logic [14:0] address, int most_delay);
      int address_delay;
      address_delay = random_below(most_delay + 1);
      return post_read(address, address_delay);
    endfunction

    static function logic [31:0] stream_random();
      stream_state = step_state(stream_state);
      return stream_state[63:32];
    endfunction

    static function logic [63:0] stream_row();
      logic [31:0] high;
      logic [31:0] low;
      high = stream_random();
      low = stream_random();
      return {high, low};
    endfunction

    static function logic [31:0] bus_random();
      bus_state = step_state(bus_state);
      return bus_state[63:32];
    endfunction

    // REPORTING
    static function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", edge_index, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, stopped", errors);
        $finish;
      end
    endfunction

    static function string result_text(result_t result);
      string text;
      text = $sformatf("m=%0d L=%02x c=", result.minimum, result.label);
      for (int k = 0; k < LABEL_BITS; k++)
        text = {text, $sformatf("%0d%s", result.counter[k], (k < LABEL_BITS - 1) ? "," : "")};
      return text;
    endfunction

    static function string llr_text(logic [48*LANES-1:0] llr);
      string text;
      text = "";
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < LABEL_BITS; k++) begin
          int value;
          value = int'($signed(llr[48*l + 6*k +: 6]));
          text = {text, $sformatf("%0d", value), (k < LABEL_BITS - 1) ? "," : (l < LANES - 1) ? " | " : ""};
        end
      return text;
    endfunction

    // CORE EDGE
    static task model_core_edge();
      int m;
      bit reset_low;
      logic page_before;
      m = edge_index;
      reset_low = (core_rst_n === 1'b0);
      page_before = active_page;

      // The output register has no reset and follows the valid line one edge later, so its
      // outputs are judged from the edge after the first reset edge on.
      if (core_reset_armed)
        core_reset_seen = 1'b1;

      if (reset_low) begin
        active_page = 1'b0;
        for (int p = 0; p < 2; p++) begin
          shifts[p] = 3'd0;
          for (int c = 0; c < COMPONENTS; c++)
            gains[p][c] = 8'd32;
        end
        config_known = 1'b1;
        core_reset_armed = 1'b1;
        // The sample that reaches the output register at this edge still comes out.
        for (int i = 0; i < FLIGHT; i++)
          if (i != slot_of(m - 13))
            flight[i].valid = 1'b0;
      end

      while (executions.size() > 0 && executions[0].edge_at <= m) begin
        if (executions[0].edge_at != m)
          fail("bench: an access missed its execution edge");
        execute(executions.pop_front(), reset_low, page_before);
      end

      while (table_writes.size() > 0 && table_writes[0].edge_at <= m) begin
        table_write_t write;
        write = table_writes.pop_front();
        table_rows[write.macro][write.row] = (table_rows[write.macro][write.row] & ~write.mask) | (write.data & write.mask);
        table_known[write.macro][write.row] |= write.mask;
      end

      while (point_writes.size() > 0 && point_writes[0].edge_at <= m) begin
        point_write_t write;
        bit was_known;
        write = point_writes.pop_front();
        was_known = (point_known[write.point] == '1);
        points[write.point] = (points[write.point] & ~write.mask) | (write.data & write.mask);
        point_known[write.point] |= write.mask;
        if (!was_known && point_known[write.point] == '1)
          points_unknown--;
      end

      capture_and_bind(m, reset_low);
    endtask

    static function int slot_of(int edge_number);
      return ((edge_number % FLIGHT) + FLIGHT) % FLIGHT;
    endfunction

    // Stage 0 captures at edge n. The page, gains and shift are those after edge n+1, the rows
    // those after edge n+2 (the macro reads at n+3) and the points those after edge n+5
    // (stage 6 registers at n+6). The output register holds the sample after edge n+13.
    static task capture_and_bind(int m, bit reset_low);
      int slot;

      slot = slot_of(m);
      flight[slot].valid = 1'b0;
      flight[slot].unknown = 1'b0;
      if (!reset_low && in_valid === 1'b1) begin
        flight[slot].valid = 1'b1;
        flight[slot].present_cycle = m - 1;
        flight[slot].data = in_data;
        if (m - 1 >= 0 && m - 1 < MAX_CYCLES)
          in_valid_sent[m - 1] = 1'b1;
      end

      slot = slot_of(m - 1);
      if (flight[slot].valid) begin
        flight[slot].page = active_page;
        flight[slot].shift = shifts[active_page];
        for (int c = 0; c < COMPONENTS; c++)
          flight[slot].gain[c] = gains[active_page][c];
        if (!config_known)
          flight[slot].unknown = 1'b1;
        for (int l = 0; l < LANES; l++)
          for (int c = 0; c < COMPONENTS; c++)
            flight[slot].bin[l][c] = quantize(flight[slot].data[32*l + 8*c +: 8], gains[active_page][c]);
      end

      slot = slot_of(m - 2);
      if (flight[slot].valid) begin
        for (int l = 0; l < LANES; l++)
          for (int c = 0; c < COMPONENTS; c++) begin
            int row;
            row = 64 * int'(flight[slot].page) + int'(flight[slot].bin[l][c]);
            flight[slot].rows[l][c] = table_rows[4*l + c][row];
            if (table_known[4*l + c][row] != '1)
              flight[slot].unknown = 1'b1;
          end
      end

      slot = slot_of(m - 5);
      if (flight[slot].valid) begin
        if (points_unknown != 0)
          flight[slot].unknown = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          flight[slot].results[l] = demap(flight[slot].rows[l], points);
          flight[slot].llr[48*l +: 48] = lane_llrs(flight[slot].results[l], flight[slot].shift);
        end
      end

      slot = slot_of(m - 13);
      expected_out_valid = flight[slot].valid;
      expected_slot = flight[slot].valid ? slot : -1;
      if (flight[slot].valid) begin
        if (flight[slot].unknown)
          fail($sformatf("bench: the sample presented in cycle %0d uses a table row or point that was never written", flight[slot].present_cycle));
        expected_out_llr = flight[slot].llr;
      end
    endtask

    // EXECUTION
    // Accesses execute at core edge H+1. A core reset sampled at that edge refuses every access
    // but a STATUS read.
    static task execute(execution_t access, bit reset_low, logic page_before);
      target_t target;
      logic [1:0] resp;
      logic [31:0] rdata;
      logic [31:0] care;
      target = decode(access.address);
      resp = OKAY;
      rdata = '0;
      care = '1;

      if (access.write) begin
        case (target.kind)
          KIND_CTRL: begin
            if (reset_low)
              resp = SLVERR;
            else if (access.strobe[0])
              active_page = access.data[0];
          end
          KIND_GAIN: begin
            if (reset_low || target.page == int'(active_page))
              resp = SLVERR;
            else if (access.strobe[0])
              gains[target.page][target.index] = access.data[7:0];
          end
          KIND_SHIFT: begin
            if (reset_low || target.page == int'(active_page))
              resp = SLVERR;
            else if (access.strobe[0])
              shifts[target.page] = access.data[2:0];
          end
          KIND_POINT: begin
            if (reset_low) begin
              resp = SLVERR;
            end else begin
              point_write_t write;
              write.edge_at = edge_index + 2;
              write.point = target.index;
              write.data = access.data[19:0];
              write.mask = {{4{access.strobe[2]}}, {8{access.strobe[1]}}, {8{access.strobe[0]}}};
              point_writes.push_back(write);
            end
          end
          KIND_TABLE: begin
            if (reset_low || target.page == int'(active_page)) begin
              resp = SLVERR;
            end else begin
              table_write_t write;
              logic [31:0] mask;
              mask = {{8{access.strobe[3]}}, {8{access.strobe[2]}}, {8{access.strobe[1]}}, {8{access.strobe[0]}}};
              write.edge_at = edge_index + 1;
              write.macro = target.index;
              write.row = target.row;
              write.data = target.half ? {access.data, 32'h0} : {32'h0, access.data};
              write.mask = target.half ? {mask, 32'h0} : {32'h0, mask};
              table_writes.push_back(write);
            end
          end
          default: resp = SLVERR;
        endcase
      end else begin
        if (target.kind == KIND_STATUS) begin
          rdata = {30'b0, reset_low, page_before};
          // The page bit is left unchecked where a reset at this very edge clears the page.
          if (reset_low && page_before != active_page)
            care[0] = 1'b0;
        end else if (reset_low) begin
          resp = SLVERR;
        end else begin
          case (target.kind)
            KIND_CTRL: rdata = {31'b0, active_page};
            KIND_GAIN: rdata = {24'b0, gains[target.page][target.index]};
            KIND_SHIFT: rdata = {29'b0, shifts[target.page]};
            KIND_POINT: begin
              rdata = {12'b0, points[target.index]};
              care = {12'hfff, point_known[target.index]};
            end
            default: resp = SLVERR;
          endcase
        end
      end

      if (resp == SLVERR) begin
        rdata = '0;
        care = '1;
      end
      accesses[access.id].expected_resp = resp;
      accesses[access.id].expected_rdata = rdata;
      accesses[access.id].rdata_care = care;
endtask

    // AXI EDGE
    static function logic [2:0] expected_readies();
      case (slave_state)
        S_IDLE: return 3'b111;             // awready, wready, arready
        S_WAIT_W: return 3'b010;
        S_WAIT_AW: return 3'b100;
        default: return 3'b000;
      endcase
    endfunction

    static function int response_delay(int id);
      bit point;
      point = (decode(accesses[id].address).kind == KIND_POINT);
      if (accesses[id].write)
        return point ? 4 : 2;
      return point ? 6 : 2;
    endfunction

    static task issue(int id, int m);
      execution_t access;
      access.id = id;
      access.edge_at = m + 1;
      access.write = accesses[id].write;
      access.address = accesses[id].address;
      access.data = accesses[id].write ? accesses[slave_w_id].data : 32'h0;
      access.strobe = accesses[id].write ? accesses[slave_w_id].strobe : 4'h0;
      executions.push_back(access);
      accesses[id].issue_edge = m;
      if (accesses[id].predicted_edge >= 0 && accesses[id].predicted_edge != m)
        fail($sformatf("bench: access %0d was placed for H = %0d but issued at %0d", id, accesses[id].predicted_edge, m));
      current_id = id;
      response_edge = m + response_delay(id);
      slave_state = accesses[id].write ? S_WRITE : S_READ;
    endtask

    static task model_axi_edge();
      int m;
      logic [2:0] readies;
      bit aw_handshake;
      bit w_handshake;
      bit ar_handshake;
      m = edge_index;

      if (axi_rst_n === 1'b0) begin
        // The ready and valid outputs are gated without a register, so no handshake completes
        // at an edge that samples the reset low, the first one included.
        if ((axi_awvalid === 1'b1 && axi_awready !== 1'b0) || (axi_wvalid === 1'b1 && axi_wready !== 1'b0) ||
            (axi_arvalid === 1'b1 && axi_arready !== 1'b0) || (axi_bvalid !== 1'b0 && axi_bready === 1'b1) ||
            (axi_rvalid !== 1'b0 && axi_rready === 1'b1))
          fail($sformatf("a handshake completes at an edge that samples axi_rst_n low (valid %b, ready %b for aw w ar b r)",
                         {axi_awvalid, axi_wvalid, axi_arvalid, axi_bvalid, axi_rvalid},
                         {axi_awready, axi_wready, axi_arready, axi_bready, axi_rready}));

        // The master abandons the other half of a half-accepted write.
        if (slave_state inside {S_WRITE, S_BRESP, S_READ, S_RRESP})
          accesses[current_id].dropped = 1'b1;
        if (slave_state == S_WAIT_W) begin
          accesses[slave_aw_id].dropped = 1'b1;
          foreach (w_queue[i])
            if (w_queue[i] == slave_aw_id) begin
              w_queue.delete(i);
              break;
            end
        end
        if (slave_state == S_WAIT_AW) begin
          accesses[slave_w_id].dropped = 1'b1;
          foreach (aw_queue[i])
            if (aw_queue[i] == slave_w_id) begin
              aw_queue.delete(i);
              break;
            end
        end
        if (read_waiting)
          accesses[waiting_read_id].dropped = 1'b1;
        slave_state = S_IDLE;
        read_waiting = 1'b0;
        axi_reset_seen = 1'b1;
        progress_edge = m;
        return;
      end
      if (!axi_reset_seen)
        return;

      readies = expected_readies();
      aw_handshake = (axi_awvalid === 1'b1) && readies[2];
      w_handshake = (axi_wvalid === 1'b1) && readies[1];
      ar_handshake = (axi_arvalid === 1'b1) && readies[0];
      if (aw_handshake || w_handshake || ar_handshake || (slave_state == S_BRESP && axi_bready === 1'b1) ||
          (slave_state == S_RRESP && axi_rready === 1'b1))
        progress_edge = m;
      if (aw_handshake) begin
        void'(aw_queue.pop_front());
        aw_age = 0;
      end
      if (w_handshake) begin
        void'(w_queue.pop_front());
        w_age = 0;
      end
      if (ar_handshake) begin
        void'(ar_queue.pop_front());
        ar_age = 0;
      end

      case (slave_state)
        S_IDLE: begin
          if (aw_handshake || w_handshake) begin
            if (aw_handshake)
              slave_aw_id = aw_id;
            if (w_handshake)
              slave_w_id = w_id;
            if (ar_handshake) begin
              read_waiting = 1'b1;
              waiting_read_id = ar_id;
            end
            if (aw_handshake && w_handshake)
              issue(slave_aw_id, m);
            else
              slave_state = aw_handshake ? S_WAIT_W : S_WAIT_AW;
          end else if (ar_handshake) begin
            issue(ar_id, m);
          end
        end
        S_WAIT_W: begin
          if (w_handshake) begin
            slave_w_id = w_id;
            issue(slave_aw_id, m);
          end
        end
        S_WAIT_AW: begin
          if (aw_handshake) begin
            slave_aw_id = aw_id;
            issue(slave_aw_id, m);
          end
        end
        S_WRITE: begin
          if (m == response_edge)
            slave_state = S_BRESP;
        end
        S_BRESP: begin
          if (axi_bready === 1'b1) begin
            accesses[current_id].done = 1'b1;
            responses_checked++;
            if (read_waiting) begin
              read_waiting = 1'b0;
              issue(waiting_read_id, m);
            end else begin
              slave_state = S_IDLE;
            end
          end
        end
        S_READ: begin
          if (m == response_edge)
            slave_state = S_RRESP;
        end
        S_RRESP: begin
          if (axi_rready === 1'b1) begin
            accesses[current_id].done = 1'b1;
            responses_checked++;
            slave_state = S_IDLE;
          end
        end
        default: ;
      endcase
    endtask

    // DRIVERS
    static task drive_inputs();
      int m;
      m = edge_index;
      if (m % 2 == 1)
        drive_axi(m);
      next_core_rst_n = !core_reset_mark[(m + 1) % RING];
      core_reset_mark[(m + 1) % RING] = 1'b0;
      drive_stream(m);
      drive_bus(m);
    endtask

    static function void mark_core_reset(int first_edge, int count);
      for (int e = first_edge; e < first_edge + count; e++)
        core_reset_mark[e % RING] = 1'b1;
    endfunction

    static function void mark_axi_reset(int first_edge, int count);
      for (int i = 0; i < count; i++)
        axi_reset_mark[(first_edge + 2 * i) % RING] = 1'b1;
    endfunction

    // A hook places a reset relative to the edge H at which its access will be issued. H is
    // known once both halves are presented to an idle slave.
    static function void place_hooks(int id, int issue_edge);
      accesses[id].predicted_edge = issue_edge;
      if (accesses[id].core_hook_cycles > 0)
        mark_core_reset(issue_edge + accesses[id].core_hook_offset, accesses[id].core_hook_cycles);
      if (accesses[id].axi_hook_cycles > 0)
        mark_axi_reset(issue_edge + accesses[id].axi_hook_offset, accesses[id].axi_hook_cycles);
    endfunction

    static function bit has_hooks(int id);
      return accesses[id].predicted_edge < 0 && (accesses[id].core_hook_cycles > 0 || accesses[id].axi_hook_cycles > 0);
    endfunction

    static task drive_axi(int m);
      bit reset_next;
      bit aw_on;
      bit w_on;
      bit ar_on;
      reset_next = axi_reset_mark[(m + 2) % RING];
      axi_reset_mark[(m + 2) % RING] = 1'b0;
      next_axi_rst_n = !reset_next;

      aw_on = (!reset_next || present_in_reset) && aw_queue.size() > 0 && aw_age >= accesses[aw_queue[0]].address_delay;
      w_on = (!reset_next || present_in_reset) && w_queue.size() > 0 && w_age >= accesses[w_queue[0]].data_delay;
      ar_on = (!reset_next || present_in_reset) && ar_queue.size() > 0 && ar_age >= accesses[ar_queue[0]].address_delay;
      if (aw_queue.size() > 0 && !aw_on)
        aw_age++;
      if (w_queue.size() > 0 && !w_on)
        w_age++;
      if (ar_queue.size() > 0 && !ar_on)
        ar_age++;

      next_axi_awvalid = aw_on;
      aw_id = aw_on ? aw_queue[0] : -1;
      next_axi_awaddr = aw_on ? accesses[aw_id].address : 15'(bus_random());
      next_axi_wvalid = w_on;
      w_id = w_on ? w_queue[0] : -1;
      next_axi_wdata = w_on ? accesses[w_id].data : bus_random();
      next_axi_wstrb = w_on ? accesses[w_id].strobe : 4'(bus_random());
      next_axi_arvalid = ar_on;
      ar_id = ar_on ? ar_queue[0] : -1;
      next_axi_araddr = ar_on ? accesses[ar_id].address : 15'(bus_random());

      if (slave_state == S_IDLE && !reset_next && axi_reset_seen) begin
        if (aw_on && w_on && aw_id == w_id && has_hooks(aw_id))
          place_hooks(aw_id, m + 2);
        else if (ar_on && !aw_on && !w_on && has_hooks(ar_id))
          place_hooks(ar_id, m + 2);
      end

      if (bready_hold > 0) begin
        next_axi_bready = 1'b0;
        bready_hold--;
      end else begin
        next_axi_bready = !(ready_low_percent > 0 && int'(bus_random() % 100) < ready_low_percent);
      end
      if (rready_hold > 0) begin
        next_axi_rready = 1'b0;
        rready_hold--;
      end else begin
        next_axi_rready = !(ready_low_percent > 0 && int'(bus_random() % 100) < ready_low_percent);
      end
    endtask

    static function logic [32*LANES-1:0] random_sample();
      logic [32*LANES-1:0] data;
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < COMPONENTS; c++) begin
          int span;
          span = x_high[c] - x_low[c] + 1;
          data[32*l + 8*c +: 8] = 8'(x_low[c] + int'(stream_random() % 32'(span)));
        end
      return data;
    endfunction

    static task drive_stream(int m);
      if (sample_queue.size() > 0) begin
        sample_t sample;
        sample = sample_queue.pop_front();
        next_in_valid = sample.valid;
        next_in_data = sample.valid ? sample.data : stream_row();
      end else if (stream_density > 0 && (stream_density >= 100 || int'(stream_random() % 100) < stream_density)) begin
        next_in_valid = 1'b1;
        next_in_data = random_sample();
      end else begin
        next_in_valid = 1'b0;
        next_in_data = stream_row();
      end
    endtask

    static task drive_bus(int m);
      for (int i = 0; i < 16; i++)
        next_dfb_in[32*i +: 32] = bus_random();
      dfb_history[m % HISTORY] = next_dfb_in;
    endtask

    // CHECKS
    static task check_outputs();
      int m;
      logic [2:0] readies;
      m = edge_index;

      if (m < MAX_CYCLES)
        out_valid_seen[m] = (out_valid === 1'b1);

      if (core_reset_seen) begin
        if (out_valid !== expected_out_valid) begin
          fail($sformatf("out_valid is %b, expected %b%s", out_valid, expected_out_valid,
                         expected_out_valid ? $sformatf(" for the sample presented in cycle %0d", flight[expected_slot].present_cycle) : ""));
        end else if (expected_out_valid && out_llr !== expected_out_llr) begin
          flight_t sample;
          sample = flight[expected_slot];
          fail($sformatf("out_llr for the sample presented in cycle %0d (in_data %h, page %0d, shift %0d)\n  got      %s\n  expected %s\n  lane 0 %s\n  lane 1 %s",
                         sample.present_cycle, sample.data, sample.page, sample.shift, llr_text(out_llr), llr_text(expected_out_llr),
                         result_text(sample.results[0]), result_text(sample.results[1])));
        end else if (!expected_out_valid && llr_known && out_llr !== expected_out_llr) begin
          fail($sformatf("out_llr changed while out_valid is low: %h, held %h", out_llr, expected_out_llr));
        end
        if (expected_out_valid) begin
          llr_known = 1'b1;
          outputs_checked++;
        end
        if (expected_out_valid && out_valid === 1'b1 && out_llr === expected_out_llr)
          mark_quantized(flight[expected_slot]);
      end

      if (m >= 2) begin
        if (dfb_out !== dfb_history[(m - 2) % HISTORY])
          fail($sformatf("dfb_out is %h, expected dfb_in of cycle %0d, %h", dfb_out, m - 2, dfb_history[(m - 2) % HISTORY]));
        dfb_checked++;
      end

      if (axi_rst_n === 1'b0) begin
        if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail($sformatf("ready and valid outputs are %b (awready wready arready bvalid rvalid) while axi_rst_n is low",
                         {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
      end else if (axi_reset_seen) begin
        readies = expected_readies();
        if ({axi_awready, axi_wready, axi_arready} !== readies)
          fail($sformatf("awready wready arready are %b, expected %b (slave %s)", {axi_awready, axi_wready, axi_arready}, readies, slave_state.name()));
        if (axi_bvalid !== (slave_state == S_BRESP))
          fail($sformatf("bvalid is %b, expected %b (slave %s, access %0d to %h issued at %0d)", axi_bvalid, slave_state == S_BRESP,
                         slave_state.name(), current_id, (current_id >= 0) ? accesses[current_id].address : 15'h0,
                         (current_id >= 0) ? accesses[current_id].issue_edge : 0));
        if (axi_rvalid !== (slave_state == S_RRESP))
          fail($sformatf("rvalid is %b, expected %b (slave %s, access %0d to %h issued at %0d)", axi_rvalid, slave_state == S_RRESP,
                         slave_state.name(), current_id, (current_id >= 0) ? accesses[current_id].address : 15'h0,
                         (current_id >= 0) ? accesses[current_id].issue_edge : 0));
        if (slave_state == S_BRESP) begin
          accesses[current_id].resp = axi_bresp;
          if (axi_bresp !== accesses[current_id].expected_resp)
            fail($sformatf("bresp of the write of %h to %h (issued at edge %0d) is %b, expected %b", accesses[current_id].data,
                           accesses[current_id].address, accesses[current_id].issue_edge, axi_bresp, accesses[current_id].expected_resp));
        end
        if (slave_state == S_RRESP) begin
          accesses[current_id].resp = axi_rresp;
          accesses[current_id].rdata = axi_rdata;
          if (axi_rresp !== accesses[current_id].expected_resp || (axi_rdata & accesses[current_id].rdata_care) !== (accesses[current_id].expected_rdata & accesses[current_id].rdata_care))
            fail($sformatf("read of %h (issued at edge %0d) gives %b %h, expected %b %h", accesses[current_id].address,
                           accesses[current_id].issue_edge, axi_rresp, axi_rdata, accesses[current_id].expected_resp, accesses[current_id].expected_rdata));
        end
      end
    endtask

    // Each (x, gain) pair of each table whose sample came out as the model expects.
    static function void mark_quantized(flight_t sample);
      for (int l = 0; l < LANES; l++)
        for (int c = 0; c < COMPONENTS; c++)
          quantizer_checked[COMPONENTS*l + c][sample.gain[c]][sample.data[32*l + 8*c +: 8]] = 1'b1;
    endfunction

    // ACCESS REQUESTS
    static function int new_access(bit write, logic [14:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay, int data_delay);
      int id;
      id = access_count;
      if (id >= MAX_ACCESSES) begin
        $display("BENCH FAIL: more than %0d accesses", MAX_ACCESSES);
        $finish;
      end
      access_count++;
      accesses[id].write = write;
      accesses[id].address = address;
      accesses[id].data = data;
      accesses[id].strobe = strobe;
      accesses[id].address_delay = address_delay;
      accesses[id].data_delay = data_delay;
      accesses[id].issue_edge = -1;
      accesses[id].predicted_edge = -1;
accesses[id].done = 1'b0;
      accesses[id].dropped = 1'b0;
      accesses[id].expected_resp = OKAY;
      accesses[id].expected_rdata = '0;
      accesses[id].rdata_care = '1;
      accesses[id].resp = OKAY;
      accesses[id].rdata = '0;
      accesses[id].core_hook_offset = 0;
      accesses[id].core_hook_cycles = 0;
      accesses[id].axi_hook_offset = 0;
      accesses[id].axi_hook_cycles = 0;
      return id;
    endfunction

    static function int post_write(logic [14:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int address_delay = 0, int data_delay = 0);
      int id;
      id = new_access(1'b1, address, data, strobe, address_delay, data_delay);
      aw_queue.push_back(id);
      w_queue.push_back(id);
      return id;
    endfunction

    static function int post_read(logic [14:0] address, int address_delay = 0);
      int id;
      id = new_access(1'b0, address, 32'h0, 4'h0, address_delay, 0);
      ar_queue.push_back(id);
      return id;
    endfunction

    // Half of a write, for the AXI reset cases.
    static function int post_address_only(logic [14:0] address);
      int id;
      id = new_access(1'b1, address, 32'h0, 4'h0, 0, 0);
      aw_queue.push_back(id);
      return id;
    endfunction

    static function int post_data_only(logic [31:0] data, logic [3:0] strobe);
      int id;
      id = new_access(1'b1, 15'h0, data, strobe, 0, 0);
      w_queue.push_back(id);
      return id;
    endfunction

    static function void hook_core_reset(int id, int offset, int cycles);
      accesses[id].core_hook_offset = offset;
      accesses[id].core_hook_cycles = cycles;
    endfunction

    static function void hook_axi_reset(int id, int offset, int cycles);
      accesses[id].axi_hook_offset = offset;
      accesses[id].axi_hook_cycles = cycles;
    endfunction

    static task cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // A wait fails once the register port has made no progress for ACCESS_TIMEOUT cycles.
    static task wait_access(int id);
      while (!accesses[id].done && !accesses[id].dropped) begin
        @(negedge core_clk);
        if (edge_index - progress_edge > ACCESS_TIMEOUT) begin
          fail($sformatf("access %0d to %h got no response, the register port is stuck (slave %s)", id, accesses[id].address, slave_state.name()));
          return;
        end
      end
    endtask

    static task wait_idle();
      while (aw_queue.size() > 0 || w_queue.size() > 0 || ar_queue.size() > 0 || slave_state != S_IDLE ||
             executions.size() > 0 || table_writes.size() > 0 || point_writes.size() > 0) begin
        @(negedge core_clk);
        if (edge_index - progress_edge > ACCESS_TIMEOUT) begin
          fail($sformatf("the register port is stuck (slave %s)", slave_state.name()));
          return;
        end
      end
    endtask

    static task write_register(logic [14:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
      wait_access(post_write(address, data, strobe));
    endtask

    static task read_register(logic [14:0] address, output logic [31:0] data);
      int id;
      id = post_read(address);
      wait_access(id);
      data = accesses[id].rdata;
    endtask

    static task expect_dropped(int id);
      wait_idle();
      cycles(8);
      if (!accesses[id].dropped || accesses[id].done)
        fail($sformatf("bench: access %0d to %h was expected to lose its response to the AXI reset", id, accesses[id].address));
    endtask

    static function void core_reset(int count);
      mark_core_reset(edge_index + 2, count);
    endfunction

    static function void axi_reset(int count);
      int next_drive;
      next_drive = (edge_index % 2 == 1) ? edge_index + 2 : edge_index + 1;
      mark_axi_reset(next_drive + 2, count);
    endfunction

    // CONFIGURATION PLANS
    static function void shuffle_labels();
      for (int p = 0; p < POINTS; p++)
        label_order[p] = p;
      for (int p = POINTS - 1; p > 0; p--) begin
        int other;
        int keep;
        other = random_below(p + 1);
        keep = label_order[p];
        label_order[p] = label_order[other];
        label_order[other] = keep;
      end
    endfunction

    // A full map: random levels and a random permutation of the labels.
    static function void plan_random_map();
      shuffle_labels();
      for (int p = 0; p < POINTS; p++)
        plan[p] = {8'(label_order[p]), 12'(test_random())};
    endfunction

    // A map of 128 pairs (points 2i and 2i+1). Each pair has a coarse code (the upper two bits
    // of each level) of its own, and its two points differ only in the lowest bit of one level.
    // No two points share their four levels, and the only point next to a point in that sense
    // is its pair mate. With complement set, the labels of a pair differ in every bit.
    static function void plan_paired_map(bit complement);
      bit used [256];
      foreach (used[i])
        used[i] = 1'b0;
      shuffle_labels();
      for (int pair = 0; pair < POINTS / 2; pair++) begin
        logic [7:0] coarse;
        logic [3:0] lowest;
        logic [11:0] levels;
        int component;
        do
          coarse = 8'(test_random());
        while (used[coarse]);
        used[coarse] = 1'b1;
        lowest = 4'(test_random());
        component = random_below(COMPONENTS);
        for (int c = 0; c < COMPONENTS; c++)
          levels[3*c +: 3] = {coarse[2*c +: 2], lowest[c]};
        plan[2*pair] = {8'(label_order[2*pair]), levels};
        levels[3*component] = ~levels[3*component];
        plan[2*pair + 1] = {8'(label_order[2*pair + 1]), levels};
      end
      if (complement) begin
        int count;
        count = 0;
        for (int p = 0; p < POINTS; p++)
          if (label_order[p] < POINTS / 2) begin
            plan[2*count][19:12] = 8'(label_order[p]);
            plan[2*count + 1][19:12] = ~8'(label_order[p]);
            count++;
          end
      end
    endfunction

    static task load_points();
      int id;
      for (int p = 0; p < POINTS; p++)
        id = post_write(point_address(p), {12'h0, plan[p]});
      wait_access(id);
    endtask

    static task write_row(int lane, int component, int page, int bin, row_t row);
      void'(post_write(table_address(lane, component, page, bin, 0), row[31:0]));
      void'(post_write(table_address(lane, component, page, bin, 1), row[63:32]));
    endtask

    static task load_rows(int page, int first_bin, int last_bin);
      for (int bin = first_bin; bin <= last_bin; bin++)
        for (int lane = 0; lane < LANES; lane++)
          for (int component = 0; component < COMPONENTS; component++)
            write_row(lane, component, page, bin, random_row());
      wait_idle();
    endtask

    static task load_page_config(int page, int gain_low, int gain_high, int shift_low, int shift_high);
      logic [31:0] value;
      for (int c = 0; c < COMPONENTS; c++) begin
        value = 32'(random_range(gain_low, gain_high));
        value |= test_random() & 32'hffff_ff00;
        void'(post_write(gain_address(page, c), value));
      end
      value = 32'(random_range(shift_low, shift_high));
      value |= test_random() & 32'hffff_fff8;
      void'(post_write(shift_address(page), value));
      wait_idle();
    endtask

    static function void set_x_range(int low, int high);
      for (int c = 0; c < COMPONENTS; c++) begin
        x_low[c] = low;
        x_high[c] = high;
      end
    endfunction

    static function logic [32*LANES-1:0] sample_of(logic [COMPONENTS-1:0][7:0] lane0, logic [COMPONENTS-1:0][7:0] lane1);
      return {lane1, lane0};
    endfunction

    static function void push_sample(logic [32*LANES-1:0] data);
      sample_t sample;
      sample.valid = 1'b1;
      sample.data = data;
      sample_queue.push_back(sample);
    endfunction

    static task wait_samples();
      while (sample_queue.size() > 0)
        @(negedge core_clk);
    endtask

    static task reset_and_wait();
      cycles(8);
      if (!core_reset_seen || !axi_reset_seen)
        fail("bench: the resets did not act");
    endtask

    // Rows and result of one lane for a sample of bins, with the tables and points as they stand.
    static function lane_rows_t lane_rows(int lane, int page, logic [COMPONENTS-1:0][5:0] bin_index);
      lane_rows_t rows;
      for (int c = 0; c < COMPONENTS; c++)
        rows[c] = table_rows[4*lane + c][64*page + int'(bin_index[c])];
      return rows;
    endfunction

    static function result_t lane_result(int lane, int page, logic [COMPONENTS-1:0][5:0] bin_index);
      return demap(lane_rows(lane, page, bin_index), points);
    endfunction

    // A component value that quantizes to bin with this gain, or NO_VALUE.
    static function int x_for_bin(logic [7:0] gain, int bin);
      for (int x = -128; x < 128; x++)
        if (int'(quantize(8'(x), gain)) == bin)
          return x;
      return NO_VALUE;
    endfunction

    // One sample whose lane reads the given row and whose LLRs differ between the row as the
    // model holds it and the row given as other, so that the outcome of a write to it shows.
    // The row's page is made active first. The other components read rows of first_bin to
    // last_bin, or bin 32 where the page's gain cannot reach them.
    static task probe_row(int macro, int row, row_t other, int first_bin, int last_bin);
      int lane;
      int component;
      int page;
      int bin;
      bit found;
      logic [32*LANES-1:0] data;
      lane = macro / COMPONENTS;
      component = macro % COMPONENTS;
      page = row / BINS;
      bin = row % BINS;
      if (int'(active_page) != page)
        write_register(CTRL_ADDRESS, 32'(page));
      if (x_for_bin(gains[page][component], bin) == NO_VALUE)
        fail($sformatf("bench: gain %0d cannot reach bin %0d of macro %0d", gains[page][component], bin, macro));
      found = 1'b0;
      data = '0;
      for (int tries = 0; tries < 400 && !found; tries++) begin
        logic [COMPONENTS-1:0][5:0] bin_index;
        lane_rows_t rows;
        lane_rows_t other_rows;
        for (int l = 0; l < LANES; l++)
          for (int c = 0; c < COMPONENTS; c++) begin
            int x;
            x = x_for_bin(gains[page][c], (l == lane && c == component) ? bin : random_range(first_bin, last_bin));
            if (x == NO_VALUE)
              x = 0;
            data[32*l + 8*c +: 8] = 8'(x);
            if (l == lane)
              bin_index[c] = quantize(8'(x), gains[page][c]);
          end
        rows = lane_rows(lane, page, bin_index);
        other_rows = rows;
        other_rows[component] = other;
        found = (lane_llrs(demap(rows, points), shifts[page]) != lane_llrs(demap(other_rows, points), shifts[page]));
      end
      if (!found)
        fail($sformatf("bench: no sample tells the two contents of row %0d of macro %0d apart", row, macro));
      push_sample(data);
      wait_samples();
      cycles(16);
    endtask

    // WORKLOAD
    // Full random tables on both pages, a full map and random gains and shifts, with sustained
    // traffic from the first page swap to well after the second. Gains of 20 to 44 spread x over
    // the whole bin range with little clipping, so that the winners vary.
    static task test_workload();
      reset_and_wait();
      plan_random_map();
      load_points();
      load_rows(1, 0, BINS - 1);
      load_page_config(1, 20, 44, 1, 3);
      write_register(CTRL_ADDRESS, 32'h1);

      set_x_range(-128, 127);
      stream_density = 100;
      sustained_first = edge_index + 1;
      load_rows(0, 0, BINS - 1);
      load_page_config(0, 20, 44, 1, 3);
      write_register(CTRL_ADDRESS, 32'h0);
      cycles(40);
      sustained_last = edge_index;
      stream_density = 0;
      cycles(20);
      report_workload();
    endtask

    static task report_workload();
      int latency;
      int outputs;
      int window;
      int bus_latency;
      latency = -1;
      for (int t = sustained_first; t < sustained_first + 40 && t < MAX_CYCLES; t++)
        if (out_valid_seen[t] && latency < 0)
          latency = t - sustained_first;
      outputs = 0;
      window = sustained_last - sustained_first + 1;
      if (latency >= 0)
        for (int t = sustained_first + latency; t <= sustained_last + latency && t < MAX_CYCLES; t++)
          outputs += out_valid_seen[t];
      bus_latency = -1;
      for (int k = 1; k < HISTORY && bus_latency < 0; k++)
        if (dfb_out === dfb_history[(edge_index - k) % HISTORY])
          bus_latency = k;
      for (int t = sustained_first; t <= sustained_last; t++)
        if (!in_valid_sent[t])
          fail($sformatf("bench: the stream was not sustained in cycle %0d", t));
      $display("FIGURE symbols_per_cycle %0.3f", (latency < 0) ? 0.0 : real'(LANES * outputs) / real'(window));
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE dfb_latency_cycles %0d", bus_latency);
      $display("workload: %0d cycles of sustained input from cycle %0d, %0d valid outputs in the window", window, sustained_first, outputs);
    endtask

    // PAGE SWAP
    static task test_page_swap();
      logic [COMPONENTS-1:0][5:0] centre;
      result_t old_result;
      result_t new_result;
      logic [31:0] value;
      int tries;
      bit found;
      lane_rows_t rows;
      row_t new_row;

      reset_and_wait();
      plan_random_map();
      load_points();

      // Gains of 3 or less keep every bin within 29 to 35.
      load_rows(1, 29, 35);
      load_page_config(1, 1, 3, 1, 3);
      write_register(CTRL_ADDRESS, 32'h1);
      load_rows(0, 29, 35);

      // Page 0 takes gain 0, so that each of its samples reads bin 32. Its rows for bin 32 are
      // drawn until some counter-minimum lies exactly 21 above the minimum.
      for (int c = 0; c < COMPONENTS; c++)
        centre[c] = 6'd32;
      found = 1'b0;
      tries = 0;
      while (!found && tries < 2000) begin
        tries++;
        for (int c = 0; c < COMPONENTS; c++)
          rows[c] = random_row();
        old_result = demap(rows, plan);
        for (int k = 0; k < LABEL_BITS; k++)
          if (old_result.counter[k] - old_result.minimum == 21)
            found = 1'b1;
        if (found)
          for (int c = 0; c < COMPONENTS; c++) begin
            write_row(0, c, 0, 32, rows[c]);
            write_row(1, c, 0, 32, random_row());
          end
      end
      if (!found)
        fail("bench: no rows with a difference of 21 were found");
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(0, c), 32'h0));
      void'(post_write(shift_address(0), 32'h2));
      wait_idle();

      set_x_range(-128, 127);
      stream_density = 100;
      cycles(30);
      write_register(CTRL_ADDRESS, 32'h0);
      cycles(40);

      // Leave page 0 and rewrite it from the first cycle that B allows, while its last samples
      // are still in flight: shift 2 to 3, new gains, new rows with random strobes.
      void'(post_write(CTRL_ADDRESS, 32'h1));
      void'(post_write(shift_address(0), 32'h3));
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(0, c), 32'(random_range(1, 3))));
      for (int bin = 29; bin <= 35; bin++)
        for (int i = 0; i < 2 * COMPONENTS * LANES; i++)
          void'(random_write(table_address(i / 8, (i / 2) % 4, 0, bin, i % 2), test_random(), 3, 0));
      wait_idle();
      cycles(20);

      // Gains back to 0, then a row write issued in the cycle that the last B allows and the
      // swap right after its B. Every page-0 sample reads bin 32 again, and the new row is drawn
      // until it changes the LLRs of lane 0.
      rows = lane_rows(0, 0, centre);
      old_result = demap(rows, points);
      tries = 0;
      do begin
        rows[0][31:0] = test_random();
        new_result = demap(rows, points);
        tries++;
      end while (lane_llrs(new_result, 3'd3) == lane_llrs(old_result, 3'd3) && tries < 1000);
      new_row = rows[0];
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(0, c), 32'h0));
      void'(post_write(table_address(0, 0, 0, 32, 0), new_row[31:0]));
      void'(post_write(CTRL_ADDRESS, 32'h0));
      wait_idle();
      cycles(40);

      // Writes to the active page are refused and change nothing.
      void'(post_write(gain_address(0, 1), 32'h63));
      void'(post_write(shift_address(0), 32'h6));
      void'(post_write(table_address(0, 0, 0, 32, 0), ~new_row[31:0]));
      void'(post_write(table_address(1, 2, 0, 32, 1), test_random()));
      read_register(gain_address(0, 1), value);
      read_register(shift_address(0), value);
      read_register(CTRL_ADDRESS, value);
      read_register(STATUS_ADDRESS, value);
      cycles(20);

      // Two more rounds of rewrite and swap, with traffic at 75%.
      stream_density = 75;
      for (int round = 0; round < 2; round++) begin
        int idle;
        idle = 1 - round % 2;
        for (int i = 0; i < 24; i++) begin
          logic [14:0] address;
          address = random_table_address(idle, 29, 35);
          void'(random_write(address, test_random(), 2, 0));
        end
        load_page_config(idle, 0, 3, 0, 7);
        write_register(CTRL_ADDRESS, 32'(idle));
        cycles(30);
      end
      stream_density = 0;
      cycles(20);
    endtask

    // AXI RESET
    static task test_axi_reset();
      logic [31:0] value;
      int id;
      int read_id;

      reset_and_wait();
      plan_random_map();
      load_points();
      load_rows(1, 29, 35);
      load_page_config(1, 1, 3, 1, 3);
      write_register(CTRL_ADDRESS, 32'h1);
      set_x_range(-128, 127);
      stream_density = 100;
      load_rows(0, 29, 35);
      load_page_config(0, 1, 3, 1, 3);
      cycles(30);

      // Reset alone, idle slave, and a read presented in the first cycle after it.
      axi_reset(2);
      id = post_read(gain_address(1, 2));
      wait_access(id);
      cycles(10);

      // Each register kind issued (AW and W accepted) one axi cycle before the reset: the write
      // completes once and gives no B. A write to the same register right after the reset
      // shows that it is not replayed.
      id = post_write(CTRL_ADDRESS, 32'h0);
      hook_axi_reset(id, 2, 1);
      expect_dropped(id);
      cycles(20);
      write_register(CTRL_ADDRESS, 32'h1);
      cycles(20);

      id = post_write(gain_address(0, 1), 32'h2);
      hook_axi_reset(id, 2, 2);
      expect_dropped(id);
      read_register(gain_address(0, 1), value);
      write_register(gain_address(0, 1), 32'h1);

      id = post_write(shift_address(0), 32'h5);
      bready_hold = 3;
      hook_axi_reset(id, 4, 1);
      expect_dropped(id);
      read_register(shift_address(0), value);

      for (int c = 0; c < COMPONENTS; c++) begin
        id = post_write(table_address(c % 2, c, 0, 29 + 2 * c, c % 2), test_random(), (c == 3) ? 4'b0110 : 4'hf);
        hook_axi_reset(id, 2, 1 + c);
        expect_dropped(id);
      end

      // A point write lands at H+3, after the first reset edge.
      id = post_write(point_address(17), test_random());
      hook_axi_reset(id, 2, 1);
      expect_dropped(id);
      read_register(point_address(17), value);
      id = post_write(point_address(200), test_random(), 4'b0101);
      hook_axi_reset(id, 4, 1);
      expect_dropped(id);
      write_register(point_address(200), test_random(), 4'b0010);
      read_register(point_address(200), value);

      // Swap to page 0, whose rows were written under the resets.
      write_register(CTRL_ADDRESS, 32'h0);
      cycles(30);

      // Half-accepted writes are discarded.
      id = post_address_only(gain_address(1, 2));
      while (aw_queue.size() > 0)
        @(negedge core_clk);
      cycles(3);
      axi_reset(1);
      void'(post_write(gain_address(1, 3), 32'h3));
      wait_idle();
      read_register(gain_address(1, 2), value);
      read_register(gain_address(1, 3), value);

      id = post_data_only(32'h2, 4'hf);
      while (w_queue.size() > 0)
        @(negedge core_clk);
      cycles(3);
      axi_reset(2);
      void'(post_write(gain_address(1, 2), 32'h1));
      wait_idle();
      read_register(gain_address(1, 2), value);

      id = post_address_only(point_address(90));
      while (aw_queue.size() > 0)
        @(negedge core_clk);
      axi_reset(1);
      void'(post_write(point_address(91), test_random()));
      wait_idle();
      read_register(point_address(90), value);
      read_register(point_address(91), value);

      // Accepted reads get no R.
      id = post_read(gain_address(0, 0));
      hook_axi_reset(id, 2, 1);
      expect_dropped(id);
      id = post_read(point_address(3));
      hook_axi_reset(id, 4, 1);
      expect_dropped(id);
      id = post_read(point_address(4));
      hook_axi_reset(id, 6, 2);
      rready_hold = 0;
      expect_dropped(id);
      id = post_read(STATUS_ADDRESS);
      rready_hold = 4;
      hook_axi_reset(id, 6, 1);
      expect_dropped(id);
      read_register(point_address(4), value);

      // A read waiting behind a write, both accepted at one edge, then the reset: the write
      // completes without B and the read is lost.
      id = post_write(gain_address(1, 0), 32'h2);
      read_id = post_read(gain_address(1, 0));
      hook_axi_reset(id, 2, 1);
      expect_dropped(id);
      if (!accesses[read_id].dropped)
        fail("bench: the waiting read was not lost to the reset");
      read_register(gain_address(1, 0), value);

      // A reset while a B waits for bready.
      id = post_write(gain_address(1, 1), 32'h3);
      bready_hold = 6;
      hook_axi_reset(id, 6, 1);
      expect_dropped(id);
      read_register(gain_address(1, 1), value);

      // Each register kind with the reset on the axi edge after H, and on the edge at which
      // its B would first be taken with bready high. The write takes effect once and gets no
      // B. For GAIN, SHIFT and POINT a write of another value right after shows that it is
      // not replayed.
      for (int late = 0; late < 2; late++) begin
        int component;
        int macro;
        int row;
        int half;
        int point;
        row_t old_row;
        logic [31:0] data;

        id = post_write(CTRL_ADDRESS, 32'(!active_page));
        hook_axi_reset(id, late ? 4 : 2, 1);
        expect_dropped(id);
        read_register(CTRL_ADDRESS, value);
        cycles(20);

        component = random_below(COMPONENTS);
        id = post_write(gain_address(!active_page, component), 32'h1);
        hook_axi_reset(id, late ? 4 : 2, 1);
        expect_dropped(id);
        read_register(gain_address(!active_page, component), value);
        write_register(gain_address(!active_page, component), 32'h3);
        read_register(gain_address(!active_page, component), value);

        id = post_write(shift_address(!active_page), 32'(random_range(0, 3)));
        hook_axi_reset(id, late ? 4 : 2, 1);
        expect_dropped(id);
        read_register(shift_address(!active_page), value);
        write_register(shift_address(!active_page), 32'(random_range(4, 7)));
        read_register(shift_address(!active_page), value);

        point = random_below(POINTS);
        id = post_write(point_address(point), test_random());
        hook_axi_reset(id, late ? 6 : 2, 1);
        expect_dropped(id);
        read_register(point_address(point), value);
        write_register(point_address(point), test_random());
        read_register(point_address(point), value);

        // The row then goes live, and one sample tells whether it was written.
        macro = random_below(COMPONENTS * LANES);
        row = 64 * int'(!active_page) + 32;
        half = random_below(2);
        old_row = table_rows[macro][row];
        data = ~old_row[32*half +: 32];
        id = post_write(table_address(macro / COMPONENTS, macro % COMPONENTS, row / 64, 32, half), data);
        hook_axi_reset(id, late ? 4 : 2, 1);
        expect_dropped(id);
        probe_row(macro, row, old_row, 29, 35);
      end

      // AW, W and AR presented from the first cycle of a reset are not taken at its edges,
      // and are accepted at the edge that ends the first cycle after it.
      present_in_reset = 1'b1;
      axi_reset(1);
      void'(post_write(gain_address(!active_page, 0), 32'h2));
      wait_idle();
      axi_reset(2);
      void'(post_read(point_address(random_below(POINTS))));
      wait_idle();
      axi_reset(1);
      void'(post_read(gain_address(!active_page, 0)));
      void'(post_write(point_address(random_below(POINTS)), test_random()));
      wait_idle();
      present_in_reset = 1'b0;

      // A POINT read lost to a reset while its data is on the way, then a read of a point in
      // another tile, or a write, accepted in the first cycle after the reset.
      for (int i = 0; i < 8; i++) begin
        int point;
        int next_id;
        point = random_below(POINTS);
        id = post_read(point_address(point));
        hook_axi_reset(id, 2 + 2 * (i % 3), 1);
        if (i % 2)
          next_id = post_write(point_address(point ^ (16 * random_range(1, 15))), test_random(), 4'hf, 2, 2);
        else
          next_id = post_read(point_address(point ^ (16 * random_range(1, 15))));
        expect_dropped(id);
        if (!accesses[next_id].done)
          fail($sformatf("bench: access %0d after the reset got no response", next_id));
      end

      // A longer reset in traffic, then a write in its first cycle after.
      axi_reset(5);
      void'(post_write(shift_address(1), 32'h7));
      wait_idle();
      read_register(shift_address(1), value);
      write_register(CTRL_ADDRESS, 32'h1);
      cycles(30);
      stream_density = 0;
      cycles(20);
    endtask

    // CORE RESET
    // With x within -12 to 12 and every gain at 32 or less, the bins stay within 29 to 35.
    static task test_core_reset();
      logic [31:0] value;
      int id;
      int ids [$];

      reset_and_wait();
      plan_random_map();
      load_points();
      load_rows(1, 29, 35);
      load_page_config(1, 0, 32, 1, 4);
      write_register(CTRL_ADDRESS, 32'h1);
      set_x_range(-12, 12);
      stream_density = 100;
      load_rows(0, 29, 35);
      load_page_config(0, 0, 32, 1, 4);
      cycles(30);

      // A reset of six cycles in traffic, then the configuration read back.
      core_reset(6);
      cycles(20);
      read_register(CTRL_ADDRESS, value);
      read_register(STATUS_ADDRESS, value);
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < COMPONENTS; c++)
          read_register(gain_address(p, c), value);
        read_register(shift_address(p), value);
      end
      read_register(point_address(5), value);
      cycles(20);

      // A long reset with an access of every kind executed under it.
      load_page_config(1, 0, 32, 1, 4);
      core_reset(100);
      cycles(2);
      ids.delete();
      ids.push_back(post_write(CTRL_ADDRESS, 32'h1));
      ids.push_back(post_read(CTRL_ADDRESS));
      ids.push_back(post_read(STATUS_ADDRESS));
      ids.push_back(post_write(gain_address(1, 0), 32'h11));
      ids.push_back(post_read(gain_address(1, 0)));
      ids.push_back(post_write(shift_address(1), 32'h2));
      ids.push_back(post_read(shift_address(1)));
      ids.push_back(post_write(point_address(33), test_random()));
      ids.push_back(post_read(point_address(33)));
      ids.push_back(post_write(table_address(0, 1, 1, 30, 0), test_random()));
      ids.push_back(post_write(STATUS_ADDRESS, 32'h3));
      ids.push_back(post_read(table_address(0, 1, 1, 30, 0)));
      wait_idle();
      cycles(20);
      read_register(point_address(33), value);
      read_register(STATUS_ADDRESS, value);

      // One-cycle resets on a write's executing edge H+1 (between axi edges), on H+2 and on H
      // (with an axi edge). Page 1 is idle after every reset.
      load_page_config(1, 0, 31, 1, 4);
      id = post_write(gain_address(1, 0), 32'h14);
      hook_core_reset(id, 1, 1);
      wait_access(id);
      read_register(gain_address(1, 0), value);
      load_page_config(1, 0, 31, 1, 4);
      id = post_write(gain_address(1, 1), 32'h15);
      hook_core_reset(id, 2, 1);
      wait_access(id);
      read_register(gain_address(1, 1), value);
      load_page_config(1, 0, 31, 1, 4);
      id = post_write(gain_address(1, 2), 32'h16);
      hook_core_reset(id, 0, 1);
      wait_access(id);
      read_register(gain_address(1, 2), value);
      id = post_write(gain_address(1, 3), 32'h17);
      hook_core_reset(id, -1, 1);
      wait_access(id);
      read_register(gain_address(1, 3), value);

      // Reads executed at the first edge after a one-cycle reset get the reset values.
      id = post_read(gain_address(1, 2));
      hook_core_reset(id, 0, 1);
      wait_access(id);
      id = post_read(shift_address(1));
      hook_core_reset(id, 0, 1);
      wait_access(id);

      // One-cycle resets from H-1 to H+3 around a GAIN write and a TABLE write to the idle
      // page, with either page active. Odd offsets fall between axi edges, even ones on an axi
      // edge. A reset up to H leaves page 0 active at H+1, so a write to page 0 is refused.
      // Each row then goes live, and one sample tells whether it was written.
      for (int active = 0; active < 2; active++)
        for (int offset = -1; offset <= 3; offset++) begin
          int component;
          int macro;
          int row;
          int half;
          row_t old_row;
          row_t new_row;
          logic [31:0] data;

          write_register(CTRL_ADDRESS, 32'(active));
          component = random_below(COMPONENTS);
          id = post_write(gain_address(1 - active, component), 32'(random_range(16, 31)));
          hook_core_reset(id, offset, 1);
          wait_access(id);
          read_register(gain_address(0, component), value);
          read_register(gain_address(1, component), value);

          write_register(CTRL_ADDRESS, 32'(active));
          macro = random_below(COMPONENTS * LANES);
          row = 64 * (1 - active) + random_range(29, 35);
          half = random_below(2);
          old_row = table_rows[macro][row];
          data = ~old_row[32*half +: 32];
          new_row = old_row;
          new_row[32*half +: 32] = data;
          id = post_write(table_address(macro / COMPONENTS, macro % COMPONENTS, 1 - active, row % 64, half), data);
          hook_core_reset(id, offset, 1);
          wait_access(id);
          probe_row(macro, row, (accesses[id].expected_resp == OKAY) ? old_row : new_row, 29, 35);
        end

      // Table writes to page 1 under the same resets, seen later through the LLRs.
      id = post_write(table_address(0, 0, 1, 31, 0), test_random());
      hook_core_reset(id, 1, 1);
      wait_access(id);
      id = post_write(table_address(1, 1, 1, 32, 1), test_random());
      hook_core_reset(id, 2, 1);
      wait_access(id);
      id = post_write(table_address(0, 2, 1, 33, 0), test_random());
      hook_core_reset(id, 0, 1);
      wait_access(id);
      id = post_write(table_address(1, 3, 1, 30, 1), test_random(), 4'b1001);
      hook_core_reset(id, 3, 2);
      wait_access(id);

      // A page swap under the same resets never leaves a changed page behind.
      id = post_write(CTRL_ADDRESS, 32'h1);
      hook_core_reset(id, 1, 1);
      wait_access(id);
      read_register(CTRL_ADDRESS, value);
      id = post_write(CTRL_ADDRESS, 32'h1);
      hook_core_reset(id, 2, 1);
      wait_access(id);
      read_register(CTRL_ADDRESS, value);

      // Point writes and reads, and STATUS with the page at 0.
      id = post_write(point_address(64), test_random());
      hook_core_reset(id, 1, 1);
      wait_access(id);
      id = post_write(point_address(65), test_random());
      hook_core_reset(id, 3, 1);
      wait_access(id);
      id = post_read(point_address(66));
      hook_core_reset(id, 1, 1);
      wait_access(id);
      id = post_read(STATUS_ADDRESS);
      hook_core_reset(id, 1, 1);
      wait_access(id);
      id = post_read(STATUS_ADDRESS);
      hook_core_reset(id, 2, 1);
      wait_access(id);
      read_register(point_address(64), value);
      read_register(point_address(65), value);

      // Swap to page 1 and read its rows, then a swap that lands at H with a reset at H.
      load_page_config(1, 0, 32, 1, 4);
      write_register(CTRL_ADDRESS, 32'h1);
      cycles(40);
      id = post_write(CTRL_ADDRESS, 32'h1);
      hook_core_reset(id, 0, 1);
      wait_access(id);
      cycles(30);

      // Single resets in traffic on both phases, and a few of two and three cycles.
      for (int i = 0; i < 12; i++) begin
        core_reset(1 + (i % 3));
        cycles(3 + i);
      end
      cycles(20);
      stream_density = 0;
      cycles(20);
    endtask

    // POINT WRITES
    // Each write lands while the same sample repeats, on its winner or on a point that gives
    // one of its counter-minimums, so that the LLRs change exactly at the stated edge.
    static task test_point_write();
      logic [31:0] value;
      logic [COMPONENTS-1:0][5:0] bin_index;
      logic [32*LANES-1:0] data;
      result_t result;
      int target;

      reset_and_wait();
      plan_random_map();
      load_points();
      load_rows(1, 29, 35);
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(1, c), 32'h3));
      void'(post_write(shift_address(1), 32'h1));
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h1);

      for (int round = 0; round < 24; round++) begin
        int lane;
        lane = round % 2;
        data = random_row();
        for (int c = 0; c < COMPONENTS; c++)
          bin_index[c] = quantize(data[32*lane + 8*c +: 8], 8'd3);
        result = lane_result(lane, 1, bin_index);
        target = -1;
        for (int p = 0; p < POINTS; p++) begin
          if (round % 3 == 0 && points[p][19:12] == result.label)
            target = p;
          if (round % 3 != 0 && target < 0 && points[p][12 + round % 8] != result.label[round % 8] &&
              distance(lane_rows(lane, 1, bin_index), points[p]) == result.counter[round % 8])
            target = p;
        end
        if (target < 0)
          fail("bench: no point gives the result of the repeated sample");
        for (int i = 0; i < 40; i++)
          push_sample(data);
        cycles(8);
        case (round % 4)
          0: write_register(point_address(target), test_random());
          1: write_register(point_address(target), test_random(), 4'b0011);
          2: write_register(point_address(target), test_random(), 4'b0100);
          default: write_register(point_address(target), {12'h0, points[target][19:12] ^ 8'(1 << (round % 8)), points[target][11:0]});
        endcase
        wait_samples();
      end

      // Random traffic and random point writes back to back.
      set_x_range(-128, 127);
      stream_density = 100;
      for (int i = 0; i < 48; i++) begin
        target = random_below(POINTS);
        void'(random_write(point_address(target), test_random(), (i % 5 == 0) ? 1 : 1000000, 0));
      end
      wait_idle();

      // Partial strobes, each read back.
      for (int i = 0; i < 16; i++) begin
        target = random_below(POINTS);
        write_register(point_address(target), test_random(), 4'(i));
        read_register(point_address(target), value);
      end
      stream_density = 0;
      cycles(20);
    endtask

    // REGISTERS
    static task test_registers();
      logic [31:0] value;
      logic [14:0] address;
      int id;
      int read_id;
      logic [14:0] unmapped [$];

      reset_and_wait();
      read_register(CTRL_ADDRESS, value);
      read_register(STATUS_ADDRESS, value);
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < COMPONENTS; c++)
          read_register(gain_address(p, c), value);
        read_register(shift_address(p), value);
      end

      // CTRL and STATUS
      write_register(CTRL_ADDRESS, 32'hffff_ffff, 4'b1110);
      read_register(CTRL_ADDRESS, value);
      write_register(CTRL_ADDRESS, 32'hffff_ffff, 4'b0000);
      write_register(CTRL_ADDRESS, 32'hffff_ffff, 4'b0001);
      read_register(CTRL_ADDRESS, value);
      read_register(STATUS_ADDRESS, value);
      write_register(STATUS_ADDRESS, 32'h0);
      write_register(STATUS_ADDRESS, 32'h3, 4'b0000);
      read_register(STATUS_ADDRESS, value);
      write_register(CTRL_ADDRESS, 32'hffff_fffe, 4'b0001);
      read_register(CTRL_ADDRESS, value);

      // GAIN and SHIFT on both pages, with every strobe pattern
      for (int page = 0; page < 2; page++) begin
        write_register(CTRL_ADDRESS, 32'(1 - page));
        for (int c = 0; c < COMPONENTS; c++) begin
          write_register(gain_address(page, c), 32'hffff_ff00 | 32'(test_random() & 8'hff));
          read_register(gain_address(page, c), value);
          write_register(gain_address(1 - page, c), test_random());
        end
        for (int s = 0; s < 16; s++) begin
          write_register(gain_address(page, s % 4), test_random(), 4'(s));
          write_register(shift_address(page), test_random(), 4'(s));
          read_register(gain_address(page, s % 4), value);
          read_register(shift_address(page), value);
        end
        write_register(shift_address(page), 32'hffff_ffff);
        read_register(shift_address(page), value);
        write_register(shift_address(1 - page), 32'h1);
        read_register(shift_address(1 - page), value);
      end

      // Address bits 1:0 are ignored.
      write_register(gain_address(1, 2) | 15'h3, 32'h5a);
      read_register(gain_address(1, 2) | 15'h1, value);
      write_register(CTRL_ADDRESS | 15'h2, 32'h0);
      read_register(STATUS_ADDRESS | 15'h3, value);
      write_register(point_address(7) | 15'h1, 32'h0abcd);
      read_register(point_address(7) | 15'h2, value);

      // POINT with every strobe pattern
      for (int s = 0; s < 16; s++) begin
        int point;
        point = (s == 0) ? 0 : (s == 15) ? 255 : random_below(POINTS);
        write_register(point_address(point), 32'hffff_ffff);
        read_register(point_address(point), value);
        write_register(point_address(point), test_random(), 4'(s));
        read_register(point_address(point), value);
      end

      // TABLE reads and unmapped addresses, with page 0 idle so that a write that aliases
      // onto one of its gains would show
      write_register(CTRL_ADDRESS, 32'h1);
      read_register(table_address(0, 0, 0, 0, 0), value);
      read_register(table_address(1, 3, 1, 63, 1), value);
      unmapped = '{15'h0008, 15'h000c, 15'h00fc, 15'h0114, 15'h0118, 15'h011c, 15'h0134, 15'h013c, 15'h0140,
                   15'h0200, 15'h0800, 15'h0ffc, 15'h1400, 15'h1ffc, 15'h2000, 15'h3ffc, 15'h6000, 15'h7ffc,
                   15'h6008, 15'h7a38, 15'h0010, 15'h0104 | 15'h0400};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hffff_ffff);
        read_register(unmapped[i], value);
      end
      for (int i = 0; i < 8; i++) begin
        address = 15'(test_random());
        if (decode(address).kind == KIND_NONE) begin
          write_register(address, test_random());
          read_register(address, value);
        end
      end
      read_register(CTRL_ADDRESS, value);
      read_register(point_address(0), value);
      read_register(point_address(255), value);
      for (int c = 0; c < COMPONENTS; c++)
        read_register(gain_address(0, c), value);
      read_register(shift_address(0), value);

      // A read and a write accepted at one edge: the write goes first. Then with AW first and
      // W late, and W first and AW late, the read still waits for the B.
      write_register(CTRL_ADDRESS, 32'h1);
      read_id = post_read(gain_address(0, 3));
      id = post_write(gain_address(0, 3), 32'h77);
      wait_idle();
      read_id = post_read(gain_address(0, 2));
      id = post_write(gain_address(0, 2), 32'h78, 4'hf, 0, 3);
      wait_idle();
      read_id = post_read(shift_address(0));
      id = post_write(shift_address(0), 32'h4, 4'hf, 2, 0);
      wait_idle();
      read_id = post_read(point_address(9));
      id = post_write(point_address(9), test_random());
      wait_idle();
      read_id = post_read(CTRL_ADDRESS);
      id = post_write(CTRL_ADDRESS, 32'h0);
      bready_hold = 3;
      wait_idle();

      // A POINT read waiting behind a POINT write to a point of another tile.
      for (int i = 0; i < 8; i++) begin
        int point;
        point = random_below(POINTS);
        read_id = post_read(point_address(point));
        id = post_write(point_address(point ^ (16 * random_range(1, 15))), test_random());
        wait_idle();
      end

      // A read accepted one cycle before a write returns the old value.
      read_id = post_read(gain_address(1, 1));
      id = post_write(gain_address(1, 1), 32'h99, 4'hf, 1, 1);
      wait_idle();
      read_id = post_read(point_address(9));
      id = post_write(point_address(9), test_random(), 4'hf, 1, 1);
      rready_hold = 5;
      wait_idle();
      read_register(point_address(9), value);
      read_register(gain_address(1, 1), value);

      // Random gaps between AW and W, and slow ready on B and R.
      ready_low_percent = 40;
      for (int i = 0; i < 40; i++) begin
        case (random_below(4))
          0: begin
            address = random_gain_address();
            void'(random_write(address, test_random(), 1, 2));
          end
          1: void'(random_read(random_gain_address(), 1));
          2: begin
            address = point_address(random_below(POINTS));
            void'(random_write(address, test_random(), 1, 2));
          end
          default: void'(random_read(point_address(random_below(POINTS)), 1));
        endcase
        if (random_below(3) == 0)
          wait_idle();
      end
      wait_idle();
      ready_low_percent = 0;
      cycles(10);
    endtask

    // SWEEPS
    // With gain 128, x = j reads bin first_bin + j. Those eight bins hold base at level j,
    // base + 1 at level j ^ 1 and base + low to base + high elsewhere. With a paired map, a
    // sample with x = the levels of point p then makes p the only point at distance 4 base and
    // its pair mate the only one at 4 base + 1, so that every first merge in every tile passes
    // a counter-minimum from each of its two points.
    static task write_sweep_rows(int page, int first_bin, int base, int low, int high);
      for (int j = 0; j < LEVELS; j++)
        for (int lane = 0; lane < LANES; lane++)
          for (int c = 0; c < COMPONENTS; c++) begin
            row_t row;
            for (int k = 0; k < LEVELS; k++)
              row[8*k +: 8] = 8'(base + ((k == j) ? 0 : (k == (j ^ 1)) ? 1 : random_range(low, high)));
            write_row(lane, c, page, first_bin + j, row);
          end
      wait_idle();
    endtask

    // Every point wins once in each lane, lane 0 in point order and lane 1 in a random order.
    static task sweep_points(int x_offset);
      logic [COMPONENTS-1:0][7:0] x0;
      logic [COMPONENTS-1:0][7:0] x1;
      for (int p = 0; p < POINTS; p++)
        point_order[p] = p;
      for (int p = POINTS - 1; p > 0; p--) begin
        int other;
        int keep;
        other = random_below(p + 1);
        keep = point_order[p];
        point_order[p] = point_order[other];
        point_order[other] = keep;
      end
      for (int p = 0; p < POINTS; p++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(x_offset + int'(point_level(plan[p], c)));
          x1[c] = 8'(x_offset + int'(point_level(plan[point_order[p]], c)));
        end
        push_sample(sample_of(x0, x1));
      end
      wait_samples();
    endtask

    // Both sweeps on a map whose pairs have complementary labels, with shift 0: near 0 (bins
    // 32 to 39) and near 1000 (bins 40 to 47), where the merges compare real sums with the empty
    // value 1023. The pair mate then gives every counter-minimum of the winner.
    static task test_sweep();
      reset_and_wait();
      plan_paired_map(1'b1);
      load_points();
      write_sweep_rows(1, 32, 0, 8, 30);
      write_sweep_rows(1, 40, 248, 2, 7);
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(1, c), 32'd128));
      void'(post_write(shift_address(1), 32'h0));
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h1);
      sweep_points(0);
      sweep_points(8);
      cycles(20);
    endtask

    // DIRECTED DATA PATH CASES
    static task test_directed();
      result_t brute;
      result_t tree;
      logic [COMPONENTS-1:0][7:0] x0;
      logic [COMPONENTS-1:0][7:0] x1;
      int pairs [8][2];
      int edge_bins [5] = '{0, 31, 32, 33, 63};

      reset_and_wait();

      // The brute-force search and a merge tree agree, duplicate labels included.
      for (int i = 0; i < 16; i++) begin
        lane_rows_t rows;
        for (int c = 0; c < COMPONENTS; c++)
          rows[c] = random_row() & ((i % 2) ? 64'h0707_0707_0707_0707 : 64'hffff_ffff_ffff_ffff);
        for (int p = 0; p < POINTS; p++)
          plan[p] = 20'(test_random()) & ((i % 4 < 2) ? 20'hfffff : 20'h3ffff);
        brute = demap(rows, plan);
        tree = demap_tree(rows, plan);
        if (brute != tree)
          fail($sformatf("model: brute force %s, merge tree %s", result_text(brute), result_text(tree)));
      end

      // Paired levels; label bit 0 set and bit 7 clear everywhere, so that those two bits have
      // no counter set (1023) and saturate with both signs.
      plan_paired_map(1'b0);
      for (int p = 0; p < POINTS; p++)
        plan[p][19:12] = (plan[p][19:12] & 8'h7e) | 8'h01;

      // Tie pairs: in one tile, in two tiles of one column, on one spine and on both spines.
      // Labels are swapped where needed so that pairs 4 to 7 have the lower label on the
      // higher point.
      for (int j = 0; j < 8; j++) begin
        int p;
        int q;
        do begin
          p = random_below(POINTS);
          case (j % 4)
            0: q = (p & 8'hf0) | ((p + 1 + random_below(15)) & 8'h0f);
            1: q = p ^ 8'h40;
            2: q = p ^ 8'h10;
            default: q = p ^ 8'h80;
          endcase
        end while (plan[p][19:12] == plan[q][19:12]);
        if ((j >= 4) != ((p < q) != (plan[p][19:12] < plan[q][19:12]))) begin
          logic [7:0] label;
          label = plan[p][19:12];
          plan[p][19:12] = plan[q][19:12];
          plan[q][19:12] = label;
        end
        pairs[j][0] = p;
        pairs[j][1] = q;
      end
      load_points();

      write_sweep_rows(1, 32, 0, 8, 30);

      // Bins 40 to 47 hold the ties: for pair j, entry 0 at both points' levels in every
      // component.
      for (int j = 0; j < 8; j++)
        for (int lane = 0; lane < LANES; lane++)
          for (int c = 0; c < COMPONENTS; c++) begin
            row_t row;
            for (int k = 0; k < LEVELS; k++)
              row[8*k +: 8] = (k == int'(point_level(plan[pairs[j][0]], c)) || k == int'(point_level(plan[pairs[j][1]], c))) ? 8'd0 : 8'(random_range(30, 60));
            write_row(lane, c, 1, 40 + j, row);
          end
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(1, c), 32'd128));
      void'(post_write(shift_address(1), 32'h1));
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h1);

      sweep_points(0);

      // Ties: both points of the pair at distance 0, the lower label must win.
      for (int j = 0; j < 8; j++) begin
        result_t result;
        logic [COMPONENTS-1:0][5:0] bin_index;
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(8 + j);
          x1[c] = 8'(8 + (j + 3) % 8);
          bin_index[c] = 6'(40 + j);
        end
        result = lane_result(0, 1, bin_index);
        if (distance(lane_rows(0, 1, bin_index), points[pairs[j][0]]) != 0 || distance(lane_rows(0, 1, bin_index), points[pairs[j][1]]) != 0)
          fail($sformatf("bench: tie %0d between points %0d and %0d is not set up (%s)", j, pairs[j][0], pairs[j][1], result_text(result)));
        push_sample(sample_of(x0, x1));
        push_sample(sample_of(x1, x0));
      end
      wait_samples();
      cycles(20);

      // Saturation before the sign on page 0, shift 0: rows for bins 40 and 41 are drawn until
      // a counter-minimum lies exactly 40 above the minimum, with the winner's bit at 0 (bin 40)
      // and at 1 (bin 41).
      for (int bin = 32; bin < 40; bin++)
        for (int lane = 0; lane < LANES; lane++)
          for (int c = 0; c < COMPONENTS; c++)
            write_row(lane, c, 0, bin, random_row() & 64'h3f3f_3f3f_3f3f_3f3f);
      for (int sign = 0; sign < 2; sign++) begin
        bit found;
        int tries;
        found = 1'b0;
        tries = 0;
        while (!found && tries < 5000) begin
          lane_rows_t rows;
          tries++;
          for (int c = 0; c < COMPONENTS; c++)
            rows[c] = random_row() & 64'h3f3f_3f3f_3f3f_3f3f;
          brute = demap(rows, plan);
          for (int k = 1; k < LABEL_BITS - 1; k++)
            if (brute.counter[k] - brute.minimum == 40 && brute.label[k] == sign[0])
              found = 1'b1;
          if (found)
            for (int c = 0; c < COMPONENTS; c++) begin
              write_row(0, c, 0, 40 + sign, rows[c]);
              write_row(1, c, 0, 40 + sign, rows[c]);
            end
        end
        if (!found)
          fail("bench: no rows with a difference of 40 were found");
      end

      // Bins 48 to 55 hold entries of 248 to 255, so that every distance lies above 991 and
      // the merges compare real sums with the empty value 1023.
      for (int bin = 48; bin < 56; bin++)
        for (int lane = 0; lane < LANES; lane++)
          for (int c = 0; c < COMPONENTS; c++)
            write_row(lane, c, 0, bin, random_row() | 64'hf8f8_f8f8_f8f8_f8f8);
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(0, c), 32'd128));
      void'(post_write(shift_address(0), 32'h0));
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h0);
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(8 + i % 2);
          x1[c] = 8'(8 + (i / 2));
        end
        push_sample(sample_of(x0, x1));
      end
      for (int i = 0; i < 32; i++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(random_below(8));
          x1[c] = 8'(random_below(10));
        end
        push_sample(sample_of(x0, x1));
      end
      for (int i = 0; i < 96; i++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(random_range(16, 23));
          x1[c] = 8'(random_range(16, 23));
        end
        push_sample(sample_of(x0, x1));
      end
      wait_samples();
      cycles(20);

      // Shift 7 on the empty counter sets: 1023 plus the rounding needs eleven bits.
      void'(post_write(shift_address(1), 32'h7));
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h1);
      for (int i = 0; i < 24; i++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          x0[c] = 8'(random_below(16));
          x1[c] = 8'(random_below(16));
        end
        push_sample(sample_of(x0, x1));
      end
      wait_samples();

      // Quantizer ends: gain 255 clips to bins 0 and 63, gain 1 rounds half up for both signs.
      for (int c = 0; c < COMPONENTS; c++)
        void'(post_write(gain_address(0, c), (c % 2) ? 32'd1 : 32'd255));
      wait_idle();
      foreach (edge_bins[i])
        for (int lane = 0; lane < LANES; lane++)
          for (int c = 0; c < COMPONENTS; c++)
            write_row(lane, c, 0, edge_bins[i], random_row());
      wait_idle();
      write_register(CTRL_ADDRESS, 32'h0);
      for (int i = 0; i < 24; i++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          int x;
          int side;
          side = random_below(2);
          if (c % 2)
            x = side ? random_range(-64, -63) : random_range(63, 64);
          else
            x = side ? random_range(-128, -17) : random_range(17, 127);
          x0[c] = 8'(x);
          side = random_below(2);
          if (c % 2)
            x = random_range(-65, 65);
          else
            x = side ? -128 + random_below(8) : 127 - random_below(8);
          x1[c] = 8'(x);
        end
        push_sample(sample_of(x0, x1));
      end
      wait_samples();
      cycles(20);
    endtask

    // EXHAUSTIVE QUANTIZER
    // Every x at every gain through all eight quantizers, checked at the LLRs. The only point at
    // distance 0 has levels 0 and label 0. For each component c, one point with level 1 there
    // and label bit 2c set and one with level 2 and label bit 2c+1 set give the counter-minimums
    // 1 + bin[2:0] and 1 + bin[5:3], so with shift 0 the LLRs of bits 2c and 2c+1 spell the bin
    // of component c. Every other point has label 0 and counts for no counter-minimum.
    static function row_t spelling_row(int bin);
      row_t row;
      for (int k = 0; k < LEVELS; k++)
        row[8*k +: 8] = 8'd200;
      row[7:0] = 8'd0;
      row[15:8] = 8'(1 + bin % 8);
      row[23:16] = 8'(1 + bin / 8);
      return row;
    endfunction

    static task test_quantizer();
      bit special [4096];
      int code;
      int checked;

      reset_and_wait();

      // Map: the spelling points in random places, the rest on other codes with label 0.
      for (int p = 0; p < POINTS; p++)
        point_order[p] = p;
      for (int p = POINTS - 1; p > 0; p--) begin
        int other;
        int keep;
        other = random_below(p + 1);
        keep = point_order[p];
        point_order[p] = point_order[other];
        point_order[other] = keep;
      end
      foreach (special[i])
        special[i] = 1'b0;
      plan[point_order[0]] = '0;
      special[0] = 1'b1;
      for (int c = 0; c < COMPONENTS; c++)
        for (int level = 1; level <= 2; level++) begin
          plan[point_order[2*c + level]] = {8'(1 << (2*c + level - 1)), 12'(level << (3*c))};
          special[level << (3*c)] = 1'b1;
        end
      code = 0;
      for (int p = 2*COMPONENTS + 1; p < POINTS; p++) begin
        do
          code++;
        while (special[code]);
        plan[point_order[p]] = {8'h00, 12'(code)};
      end

      // The LLRs must tell every bin of a component from every other.
      for (int c = 0; c < COMPONENTS; c++) begin
        logic [11:0] spelled [BINS];
        for (int bin = 0; bin < BINS; bin++) begin
          lane_rows_t rows;
          lane_llr_t llrs;
          for (int other = 0; other < COMPONENTS; other++)
            rows[other] = spelling_row((other == c) ? bin : 0);
          llrs = lane_llrs(demap(rows, plan), 3'd0);
          spelled[bin] = llrs[12*c +: 12];
          for (int lower = 0; lower < bin; lower++)
            if (spelled[lower] == spelled[bin])
              fail($sformatf("bench: bins %0d and %0d of component %0d give the same LLRs", lower, bin, c));
        end
      end

      load_points();
      for (int page = 1; page >= 0; page--) begin
        for (int bin = 0; bin < BINS; bin++)
          for (int lane = 0; lane < LANES; lane++)
            for (int component = 0; component < COMPONENTS; component++)
              write_row(lane, component, page, bin, spelling_row(bin));
        wait_idle();
        if (page == 1)
          write_register(CTRL_ADDRESS, 32'h1);
      end

      // One gain a page: its samples follow the swap, while the next gain goes to the other page.
      // In sample j, component c of lane l is j XOR 37 (4 l + c), so each takes every x once.
      for (int gain = 0; gain < 256; gain++) begin
        int idle;
        idle = 1 - int'(active_page);
        for (int c = 0; c < COMPONENTS; c++)
          void'(post_write(gain_address(idle, c), 32'(gain)));
        wait_samples();
        wait_idle();
        write_register(CTRL_ADDRESS, 32'(idle));
        for (int j = 0; j < 256; j++) begin
          logic [32*LANES-1:0] data;
          for (int l = 0; l < LANES; l++)
            for (int c = 0; c < COMPONENTS; c++)
              data[32*l + 8*c +: 8] = 8'(j) ^ 8'(37 * (COMPONENTS*l + c));
          push_sample(data);
        end
      end
      wait_samples();
      cycles(20);

      checked = 0;
      for (int i = 0; i < COMPONENTS*LANES; i++)
        for (int gain = 0; gain < 256; gain++)
          checked += $countones(quantizer_checked[i][gain]);
      $display("QUANTIZER %0d of %0d (x, gain) pairs checked on %0d quantizers", checked, 256*256*COMPONENTS*LANES, COMPONENTS*LANES);
      if (checked != 256*256*COMPONENTS*LANES)
        fail($sformatf("%0d (x, gain) pairs were not checked", 256*256*COMPONENTS*LANES - checked));
    endtask

    // RANDOM MIX
    // Traffic, accesses of every kind, both resets and ready stalls at random. Gains stay at 32
    // or less and x within -12 to 12, so the bins stay within the rows loaded.
    static task test_random_mix();
      reset_and_wait();
      plan_random_map();
      load_points();
      load_rows(1, 29, 35);
      load_page_config(1, 0, 32, 0, 7);
      write_register(CTRL_ADDRESS, 32'h1);
      set_x_range(-12, 12);
      stream_density = 90;
      load_rows(0, 29, 35);
      load_page_config(0, 0, 32, 0, 7);
      ready_low_percent = 20;

      for (int i = 0; i < 260; i++) begin
        int choice;
        int id;
        int kind;
        int offset;
        int length;
        logic [14:0] address;
        logic [31:0] data;
        choice = random_below(100);
        if (choice < 12) begin
          address = random_gain_address();
          data = test_random() & 32'hffff_ff00;
          data |= 32'(random_range(0, 32));
          id = random_write(address, data, 4, 2);
        end else if (choice < 20) begin
          address = shift_address(random_below(2));
          id = random_write(address, test_random(), 1000000, 1);
        end else if (choice < 28) begin
          data = test_random();
          id = random_write(CTRL_ADDRESS, data, 5, 1);
        end else if (choice < 44) begin
          address = random_table_address(-1, 29, 35);
          id = random_write(address, test_random(), 3, 1);
        end else if (choice < 56) begin
          address = point_address(random_below(POINTS));
          id = random_write(address, test_random(), 4, 1);
        end else if (choice < 76) begin
          kind = random_below(6);
          case (kind)
            0: address = CTRL_ADDRESS;
            1: address = STATUS_ADDRESS;
            2: address = random_gain_address();
            3: address = shift_address(random_below(2));
            4: address = point_address(random_below(POINTS));
            default: address = 15'(test_random());
          endcase
          id = random_read(address, 1);
        end else if (choice < 82) begin
          address = random_gain_address();
          id = post_write(address, 32'(random_range(0, 32)));
          void'(post_read(address));
        end else if (choice < 90) begin
          wait_idle();
          kind = random_below(2);
          address = kind ? random_gain_address() : random_table_address(-1, 29, 35);
          id = post_write(address, 32'(random_range(0, 32)));
          offset = random_range(-1, 3);
          length = random_range(1, 3);
          hook_core_reset(id, offset, length);
        end else if (choice < 95) begin
          wait_idle();
          kind = random_below(2);
          address = point_address(random_below(POINTS));
          if (kind)
            id = post_write(address, test_random());
          else
            id = post_read(address);
          offset = 2 * random_range(1, 3);
          length = random_range(1, 2);
          hook_axi_reset(id, offset, length);
        end else if (choice < 98) begin
          core_reset(random_range(1, 4));
        end else begin
          axi_reset(random_range(1, 3));
        end
        if (random_below(4) == 0)
          cycles(random_range(1, 12));
        if (random_below(10) == 0)
          stream_density = random_range(40, 100);
      end
      wait_idle();
      ready_low_percent = 0;
      cycles(20);
      stream_density = 0;
      cycles(20);
    endtask

    // TEST SELECTION
    static task run();
      case (test_name)
        "workload": test_workload();
        "page_swap": test_page_swap();
        "axi_reset": test_axi_reset();
        "core_reset": test_core_reset();
        "point_write": test_point_write();
        "registers": test_registers();
        "directed": test_directed();
        "sweep": test_sweep();
        "random": test_random_mix();
        "quantizer": test_quantizer();
        default: fail($sformatf("bench: no test named %s", test_name));
      endcase
      wait_idle();
      cycles(4);
      $display("%s: %0d cycles, %0d valid outputs and %0d responses checked, pass-through checked in %0d cycles, ended at %0.3f ns",
               test_name, edge_index, outputs_checked, responses_checked, dfb_checked, $realtime);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

  endclass

  // PROCESSES
  task automatic apply_inputs();
    core_rst_n = next_core_rst_n;
    axi_rst_n = next_axi_rst_n;
    in_valid = next_in_valid;
    in_data = next_in_data;
    scan_en = next_scan_en;
    scan_in = next_scan_in;
    axi_awaddr = next_axi_awaddr;
    axi_awvalid = next_axi_awvalid;
    axi_wdata = next_axi_wdata;
    axi_wstrb = next_axi_wstrb;
    axi_wvalid = next_axi_wvalid;
    axi_bready = next_axi_bready;
    axi_araddr = next_axi_araddr;
    axi_arvalid = next_axi_arvalid;
    axi_rready = next_axi_rready;
    dfb_in = next_dfb_in;
  endtask

  initial begin : clocks
    real period_ns;
    int period_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    drive_delay = (period_ps / 4) / 1000.0;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_time);
      axi_clk = ~axi_clk;
      core_clk = 1'b1;
      #(high_time);
      core_clk = 1'b0;
    end
  end

  initial begin : setup
    bench::initialise();
    apply_inputs();
  end

  // EDGE PROCESS
  // The model takes each edge with the inputs of the cycle before it, and the inputs of the
  // next cycle are driven a quarter period later.
  always @(posedge core_clk) begin : edges
    edge_index = edge_index + 1;
    if (edge_index >= cycle_limit) begin
      $display("BENCH FAIL: watchdog, the test %s is still running after %0d cycles", test_name, edge_index);
      $finish;
    end
    bench::model_core_edge();
    if (edge_index % 2 == 1)
      bench::model_axi_edge();
    #(drive_delay);
    bench::drive_inputs();
    apply_inputs();
  end

  always @(negedge core_clk) begin : checks
    bench::check_outputs();
  end

  // The test starts at the first falling edge after a rising one, because a four-state
  // simulator sees the clock's step from X to 0 at time 0 as a falling edge.
  initial begin : test
    @(posedge core_clk);
    @(negedge core_clk);
    bench::run();
  end

endmodule
