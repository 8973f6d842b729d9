package sdm_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LANES = 2;
  localparam int COMPONENTS = 4;
  localparam int LEVELS = 8;
  localparam int LABEL_BITS = 8;
  localparam int POINTS = 256;
  localparam int TILES = 16;
  localparam int BINS = 64;
  localparam int EMPTY = 1023;           // above any sum of four entries (at most 1020)
  localparam int MAX_MAGNITUDE = 31;

  typedef logic [63:0] row_t;            // level k in bits 8k+7:8k
  typedef logic [19:0] point_t;          // levels in bits 11:0, label in bits 19:12
  typedef logic [COMPONENTS-1:0][63:0] lane_rows_t;
  typedef logic [47:0] lane_llr_t;

  // Same packing as a tile result: minimum in 9:0, label in 17:10, counter k in 18+10k.
  typedef struct packed {
    logic [LABEL_BITS-1:0][9:0] counter;
    logic [LABEL_BITS-1:0] label;
    logic [9:0] minimum;
  } result_t;

  // QUANTIZER
  function automatic logic [5:0] quantize(logic [7:0] x, logic [7:0] gain);
    int product;
    int bin;
    product = int'($signed(x)) * int'(gain);
    bin = ((product + 64) >>> 7) + 32;
    if (bin < 0) bin = 0;
    if (bin > BINS - 1) bin = BINS - 1;
    return 6'(bin);
  endfunction

  // POINTS
  function automatic logic [2:0] point_level(point_t point, int component);
    return point[3*component +: 3];
  endfunction

  function automatic logic [7:0] point_label(point_t point);
    return point[19:12];
  endfunction

  function automatic point_t make_point(logic [3:0][2:0] levels, logic [7:0] label);
    return {label, levels};
  endfunction

  function automatic logic [7:0] row_entry(row_t row, logic [2:0] level);
    return row[8*level +: 8];
  endfunction

  // DISTANCE
  function automatic logic [9:0] distance(lane_rows_t rows, point_t point);
    int sum;
    sum = 0;
    for (int c = 0; c < COMPONENTS; c++)
      sum += int'(row_entry(rows[c], point_level(point, c)));
    return 10'(sum);
  endfunction

  // RESULTS
  function automatic result_t single_point(logic [9:0] point_distance, logic [7:0] label);
    result_t result;
    result.minimum = point_distance;
    result.label = label;
    for (int k = 0; k < LABEL_BITS; k++)
      result.counter[k] = 10'(EMPTY);
    return result;
  endfunction

  function automatic logic [9:0] min10(logic [9:0] a, logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  // Merge node as the plan defines it. Only used to cross-check the brute-force search.
  function automatic result_t merge(result_t a, result_t b);
    result_t win;
    result_t lose;
    result_t result;
    if ({a.minimum, a.label} < {b.minimum, b.label}) begin
      win = a;
      lose = b;
    end else begin
      win = b;
      lose = a;
    end
    result.minimum = win.minimum;
    result.label = win.label;
    for (int k = 0; k < LABEL_BITS; k++)
      result.counter[k] = min10(win.counter[k], (win.label[k] == lose.label[k]) ? lose.counter[k] : lose.minimum);
    return result;
  endfunction

  // Brute force over every point: the minimum with ties to the lower label, and for each
  // label bit the minimum over the points whose bit differs from the winner's.
  function automatic result_t demap(lane_rows_t rows, point_t points [POINTS]);
    logic [9:0] point_distance [POINTS];
    result_t result;
    int winner;
    winner = 0;
    for (int p = 0; p < POINTS; p++) begin
      point_distance[p] = distance(rows, points[p]);
      if ({point_distance[p], point_label(points[p])} < {point_distance[winner], point_label(points[winner])})
        winner = p;
    end
    result.minimum = point_distance[winner];
    result.label = point_label(points[winner]);
    for (int k = 0; k < LABEL_BITS; k++) begin
      result.counter[k] = 10'(EMPTY);
      for (int p = 0; p < POINTS; p++)
        if (points[p][12 + k] != result.label[k])
          result.counter[k] = min10(result.counter[k], point_distance[p]);
    end
    return result;
  endfunction

  // The same search over a set of any size, such as the sixteen points of one tile.
  function automatic result_t demap_set(lane_rows_t rows, point_t points []);
    logic [9:0] point_distance [];
    result_t result;
    int winner;
    point_distance = new[points.size()];
    winner = 0;
    for (int p = 0; p < points.size(); p++) begin
      point_distance[p] = distance(rows, points[p]);
      if ({point_distance[p], point_label(points[p])} < {point_distance[winner], point_label(points[winner])})
        winner = p;
    end
    result.minimum = point_distance[winner];
    result.label = point_label(points[winner]);
    for (int k = 0; k < LABEL_BITS; k++) begin
      result.counter[k] = 10'(EMPTY);
      for (int p = 0; p < points.size(); p++)
        if (points[p][12 + k] != result.label[k])
          result.counter[k] = min10(result.counter[k], point_distance[p]);
    end
    return result;
  endfunction

  // Reduction in the order of the hardware: 16 points per tile, then 16 tiles.
  function automatic result_t demap_tree(lane_rows_t rows, point_t points [POINTS]);
    result_t level [POINTS];
    int count;
    for (int p = 0; p < POINTS; p++)
      level[p] = single_point(distance(rows, points[p]), point_label(points[p]));
    count = POINTS;
    while (count > 1) begin
      for (int i = 0; i < count / 2; i++)
        level[i] = merge(level[2*i], level[2*i + 1]);
      count = count / 2;
    end
    return level[0];
  endfunction

  // LLR
  // The magnitude saturates before the sign is applied, so the range is -31 to 31.
  function automatic logic [5:0] llr(logic [9:0] counter, logic [9:0] minimum, logic [2:0] shift, logic label_bit);
    int difference;
    int magnitude;
    difference = int'(counter) - int'(minimum);
    if (shift != 0)
      difference += 1 << (shift - 1);
    magnitude = difference >> shift;
    if (magnitude > MAX_MAGNITUDE)
      magnitude = MAX_MAGNITUDE;
    return label_bit ? 6'(-magnitude) : 6'(magnitude);
  endfunction

  function automatic lane_llr_t lane_llrs(result_t result, logic [2:0] shift);
    lane_llr_t out;
    for (int k = 0; k < LABEL_BITS; k++)
      out[6*k +: 6] = llr(result.counter[k], result.minimum, shift, result.label[k]);
    return out;
  endfunction

endpackage
