// Advance control of the correlation chain. Every cycle we decide whether the
// chain moves, which needs a column from the line feeder or a flush bubble and
// room on both the result and the splat side. The decision is registered and
// fanned out through one more register per tile, so every tile sees pipe_en in
// the same cycle, and the top units at chain level get chain_en with the tiles'
// internal enable timing. The reset port goes through the same depth.
module dpd_pipe_ctrl
  import dpd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_top_n,
  output logic [TILES-1:0] tile_rst_n,
  input  logic             col_avail,
  input  logic             col_last,
  input  logic             result_room,
  input  logic             splat_room,
  output logic             advance,
  output logic [TILES-1:0] tile_pipe_en,
  output logic             feed_chain_en,
  output logic             tail_chain_en
);

  // The last column of a frame must reach the subpixel stage before the chain
  // stops. We count the feeder's two output stages, two steps per tile, the
  // record lag and a margin for the subpixel's alignment registers.
  localparam int FEED_STAGES = 2;
  localparam int FLUSH_MARGIN = 16;
  localparam int FLUSH_STEPS = FEED_STAGES + 2 * TILES + BEST_LAG + FLUSH_MARGIN;
  localparam int FLUSH_W = $clog2(FLUSH_STEPS + 1);

  // Reset tree
  logic rst_first_n;

  always_ff @(posedge clk) begin
    rst_first_n <= rst_n;
    rst_top_n <= rst_first_n;
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{rst_n}};
  end

  // Decision
  logic [FLUSH_W-1:0] flush_left;
  logic               flushing;

  assign flushing = flush_left != '0;
  assign advance = result_room & splat_room & (col_avail | flushing);

  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      flush_left <= '0;
    end else if (advance) begin
      if (col_avail && col_last) begin
        flush_left <= FLUSH_W'(FLUSH_STEPS);
      end else if (flushing) begin
        flush_left <= flush_left - 1'b1;
      end
    end
  end

  // Enable tree
  logic advance_q;
  logic feed_mid;
  logic tail_mid;

  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      advance_q <= 1'b0;
      tile_pipe_en <= '0;
      feed_mid <= 1'b0;
      tail_mid <= 1'b0;
      feed_chain_en <= 1'b0;
      tail_chain_en <= 1'b0;
    end else begin
      advance_q <= advance;
      tile_pipe_en <= {TILES{advance_q}};
      feed_mid <= advance_q;
      tail_mid <= advance_q;
      feed_chain_en <= feed_mid;
      tail_chain_en <= tail_mid;
    end
  end

endmodule
