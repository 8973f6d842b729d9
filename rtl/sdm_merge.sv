// Merge of two partial results into the result of their union.
module sdm_merge
  import sdm_pkg::*;
(
  input  logic [RESULT_WIDTH-1:0] a,
  input  logic [RESULT_WIDTH-1:0] b,
  output logic [RESULT_WIDTH-1:0] merged
);

  result_t result_a;
  result_t result_b;
  logic a_wins;
  logic [DISTANCE_WIDTH-1:0] minimum;
  logic [LABEL_WIDTH-1:0] label;
  logic [LABEL_WIDTH-1:0][DISTANCE_WIDTH-1:0] counter;

  assign result_a = a;
  assign result_b = b;

  // WINNER
  // Ties on the distance go to the lower label.
  assign a_wins = {result_a.minimum, result_a.label} < {result_b.minimum, result_b.label};

  // COUNTER-MINIMUMS
  // The candidates are formed beside the compare, which drives only the last select.
  for (genvar k = 0; k < LABEL_WIDTH; k++) begin : g_bit
    logic [DISTANCE_WIDTH-1:0] both_counters;
    logic [DISTANCE_WIDTH-1:0] a_counter_b_minimum;
    logic [DISTANCE_WIDTH-1:0] b_counter_a_minimum;
    logic same_bit;

    assign both_counters = (result_a.counter[k] < result_b.counter[k]) ? result_a.counter[k] : result_b.counter[k];
    assign a_counter_b_minimum = (result_a.counter[k] < result_b.minimum) ? result_a.counter[k] : result_b.minimum;
    assign b_counter_a_minimum = (result_b.counter[k] < result_a.minimum) ? result_b.counter[k] : result_a.minimum;
    assign same_bit = result_a.label[k] == result_b.label[k];

    assign counter[k] = same_bit ? both_counters : (a_wins ? a_counter_b_minimum : b_counter_a_minimum);
  end

  // SELECT
  assign minimum = a_wins ? result_a.minimum : result_b.minimum;
  assign label = a_wins ? result_a.label : result_b.label;
  assign merged = {counter, label, minimum};

endmodule
