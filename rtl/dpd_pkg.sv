// Sizes shared by the top and the tiles
package dpd_pkg;

  localparam int LANES = 3;
  localparam int TILES = 8;
  localparam int PIX_W = 10;
  localparam int ROWS = 5;
  localparam int COL_W = ROWS * PIX_W;
  localparam int FLAG_W = 5;
  localparam int SCORE_W = 16;
  localparam int REC_W = 3 + 4 * SCORE_W + 1;
  localparam int PT_W = 256;
  localparam int SCAN_W = 8;

  // beats by which a running-best record trails its left column
  localparam int BEST_LAG = 11 + (LANES + 1) / LANES;

  // advance enable: cycles from decision to every pipe_en
  localparam int ADV_LAT = 3;

  localparam logic signed [SCORE_W-1:0] SCORE_MIN = -(2 ** (SCORE_W - 1));

  // column flags
  localparam int F_REAL = 0;
  localparam int F_INTERIOR = 1;
  localparam int F_VVALID = 2;
  localparam int F_PARITY = 3;
  localparam int F_ROW_START = 4;

endpackage
