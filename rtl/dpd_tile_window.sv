// Window sums over five neighbouring columns of the stream. Columns q - 2 to
// q + 2 of one lane can lie in earlier or later steps, so we keep SPAN steps of
// column sums on either side of the centre step and add the five that belong
// to each lane. The window of a centre step is complete SPAN steps after it.
module dpd_tile_window
  import dpd_pkg::*;
#(
  localparam int SUM_W = PIX_W + 3,
  localparam int SQUARE_W = 2 * PIX_W + 3,
  localparam int WINDOW_SUM_W = PIX_W + 5,
  localparam int WINDOW_SQUARE_W = 2 * PIX_W + 5
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  enable,
  input  logic [LANES-1:0][SUM_W-1:0]           sum_left,
  input  logic [LANES-1:0][SUM_W-1:0]           sum_right,
  input  logic [LANES-1:0][SQUARE_W-1:0]        square_left,
  input  logic [LANES-1:0][SQUARE_W-1:0]        square_right,
  input  logic [LANES-1:0][SQUARE_W-1:0]        square_cross,
  input  logic [LANES-1:0]                      column_valid,
  output logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_left,
  output logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_right,
  output logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_left,
  output logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_right,
  output logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_cross,
  output logic [LANES-1:0]                      window_valid
);

  localparam int HALF = (ROWS - 1) / 2;
  localparam int SPAN = (LANES + HALF - 1) / LANES;
  localparam int STEPS = 2 * SPAN + 1;

  typedef struct packed {
    logic [SUM_W-1:0]    sum_left;
    logic [SUM_W-1:0]    sum_right;
    logic [SQUARE_W-1:0] square_left;
    logic [SQUARE_W-1:0] square_right;
    logic [SQUARE_W-1:0] square_cross;
  } column_t;

  // Step 0 is the newest. Column q + offset of a centre in lane j lies in
  // step SPAN - floor((j + offset) / LANES) and lane (j + offset) mod LANES.
  function automatic int source_step(int lane, int offset);
    return SPAN + HALF - (lane + offset + HALF * LANES) / LANES;
  endfunction

  function automatic int source_lane(int lane, int offset);
    return (lane + offset + HALF * LANES) % LANES;
  endfunction

  column_t [STEPS-1:0][LANES-1:0] column;
  column_t [STEPS-1:1][LANES-1:0] column_history;
  logic [SPAN:0][LANES-1:0]       valid;
  logic [SPAN:1][LANES-1:0]       valid_history;

  logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_left_next;
  logic [LANES-1:0][WINDOW_SUM_W-1:0]    window_sum_right_next;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_left_next;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_right_next;
  logic [LANES-1:0][WINDOW_SQUARE_W-1:0] window_square_cross_next;

  // column history
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign column[0][lane].sum_left = sum_left[lane];
    assign column[0][lane].sum_right = sum_right[lane];
    assign column[0][lane].square_left = square_left[lane];
    assign column[0][lane].square_right = square_right[lane];
    assign column[0][lane].square_cross = square_cross[lane];
  end

  assign column[STEPS-1:1] = column_history;
  assign valid[0] = column_valid;
  assign valid[SPAN:1] = valid_history;

  always_ff @(posedge clk) begin
    if (enable)
      column_history <= column[STEPS-2:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_history <= '0;
    else if (enable)
      valid_history <= valid[SPAN-1:0];
  end

  // five-column sums
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_sum_left_next[lane] = '0;
      window_sum_right_next[lane] = '0;
      window_square_left_next[lane] = '0;
      window_square_right_next[lane] = '0;
      window_square_cross_next[lane] = '0;
      for (int offset = -HALF; offset <= HALF; offset++) begin
        window_sum_left_next[lane] = window_sum_left_next[lane]
          + WINDOW_SUM_W'(column[source_step(lane, offset)][source_lane(lane, offset)].sum_left);
        window_sum_right_next[lane] = window_sum_right_next[lane]
          + WINDOW_SUM_W'(column[source_step(lane, offset)][source_lane(lane, offset)].sum_right);
        window_square_left_next[lane] = window_square_left_next[lane]
          + WINDOW_SQUARE_W'(column[source_step(lane, offset)][source_lane(lane, offset)].square_left);
        window_square_right_next[lane] = window_square_right_next[lane]
          + WINDOW_SQUARE_W'(column[source_step(lane, offset)][source_lane(lane, offset)].square_right);
        window_square_cross_next[lane] = window_square_cross_next[lane]
          + WINDOW_SQUARE_W'(column[source_step(lane, offset)][source_lane(lane, offset)].square_cross);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      window_sum_left <= window_sum_left_next;
      window_sum_right <= window_sum_right_next;
      window_square_left <= window_square_left_next;
      window_square_right <= window_square_right_next;
      window_square_cross <= window_square_cross_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      window_valid <= '0;
    else if (enable)
      window_valid <= valid[SPAN];
  end

endmodule
