// Sizes and packed types shared by the soft demapper slice.
package sdm_pkg;

  // SIZE
  localparam int LANES = 2;
  localparam int TILES = 16;
  localparam int POINTS_PER_TILE = 16;

  // SYMBOL AND QUANTIZER
  localparam int COMPONENTS = 4;          // X I, X Q, Y I, Y Q
  localparam int COMPONENT_WIDTH = 8;
  localparam int BIN_WIDTH = 6;

  // TABLES
  localparam int LEVELS = 8;
  localparam int LEVEL_WIDTH = 3;
  localparam int ENTRY_WIDTH = 8;
  localparam int ROW_WIDTH = LEVELS * ENTRY_WIDTH;
  localparam int TABLE_LANE_WIDTH = COMPONENTS * ROW_WIDTH;
  localparam int TABLE_WIDTH = LANES * TABLE_LANE_WIDTH;

  // POINTS
  localparam int SLOT_WIDTH = $clog2(POINTS_PER_TILE);
  localparam int LABEL_WIDTH = 8;
  localparam int POINT_WIDTH = COMPONENTS * LEVEL_WIDTH + LABEL_WIDTH;
  localparam int POINT_BYTES = (POINT_WIDTH + 7) / 8;

  typedef struct packed {
    logic [LABEL_WIDTH-1:0] label;
    logic [COMPONENTS-1:0][LEVEL_WIDTH-1:0] levels;
  } point_t;

  // RESULTS
  localparam int DISTANCE_WIDTH = 10;
  localparam int RESULT_WIDTH = DISTANCE_WIDTH + LABEL_WIDTH + LABEL_WIDTH * DISTANCE_WIDTH;
  localparam int TILE_RESULT_WIDTH = LANES * RESULT_WIDTH;

  // The largest real distance is 4 x 255 = 1020, so the all-ones code (1023) marks an empty set.
  localparam logic [DISTANCE_WIDTH-1:0] EMPTY = '1;

  typedef struct packed {
    logic [LABEL_WIDTH-1:0][DISTANCE_WIDTH-1:0] counter;
    logic [LABEL_WIDTH-1:0] label;
    logic [DISTANCE_WIDTH-1:0] minimum;
  } result_t;

  // TEST
  localparam int TILE_SCAN_CHAINS = 2;

endpackage
