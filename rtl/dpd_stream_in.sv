// Input stream. Beats are taken at the port into one register stage and then a
// skid buffer that the line feeder drains, and s_axis_tready comes from a
// register that looks at the buffer's fill. Configuration beats update the
// pending configuration, and the first pixel beat of a frame copies it into the
// frame configuration. Counting the beats of each frame lets us close the input
// after the last one, make up the rest of a frame cut short by tlast, and drop
// the tail of a frame whose tlast never came.
module dpd_stream_in
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [63:0]              s_axis_tdata,
  input  logic                     s_axis_tuser,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic                     clear_busy,
  input  logic                     grid_sent,
  output logic                     beat_valid,
  output logic [LANES*2*PIX_W-1:0] beat_data,
  output logic                     beat_last,
  input  logic                     beat_pop,
  output logic [11:0]              cfg_width,
  output logic [10:0]              cfg_height,
  output logic [7:0]               cfg_lambda,
  output logic [3:0]               cfg_iters,
  output logic [4:0]               cfg_base
);

  localparam int BEAT_W = LANES * 2 * PIX_W;
  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH);

  localparam logic [11:0] MIN_WIDTH = 12'((256 * LANES > 640) ? 256 * LANES : 640);
  localparam logic [11:0] MAX_WIDTH = 12'd2048;
  localparam logic [10:0] MIN_HEIGHT = 11'd24;
  localparam logic [10:0] MAX_HEIGHT = 11'd1536;
  localparam logic signed [4:0] MIN_BASE = -5'sd8;
  localparam logic signed [4:0] MAX_BASE = 5'sd8;

  localparam logic [10:0] RESET_HEIGHT = 11'd32;
  localparam logic [7:0] RESET_LAMBDA = 8'd16;
  localparam logic [3:0] RESET_ITERS = 4'd2;
  localparam logic [4:0] RESET_BASE = 5'b11100;

  logic ready_q;
  logic started_q;
  logic closed_q;
  logic closed_d;
  logic fill_q;
  logic missing_q;
  logic drop_q;

  logic accept;
  logic take_config;
  logic take_pixel;
  logic keep_pixel;
  logic fill_beat;
  logic push;
  logic room;

  // Port side
  assign s_axis_tready = ready_q;
  assign accept = s_axis_tvalid & ready_q;
  assign take_config = accept & s_axis_tuser;
  assign take_pixel = accept & ~s_axis_tuser;
  assign keep_pixel = take_pixel & ~drop_q;
  assign fill_beat = fill_q & room;
  assign push = keep_pixel | fill_beat;

  // Pending configuration, kept as received
  logic [11:0] pending_width;
  logic [10:0] pending_height;
  logic [7:0]  pending_lambda;
  logic [3:0]  pending_iters;
  logic [4:0]  pending_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_width <= MIN_WIDTH;
      pending_height <= RESET_HEIGHT;
      pending_lambda <= RESET_LAMBDA;
      pending_iters <= RESET_ITERS;
      pending_base <= RESET_BASE;
    end else if (take_config) begin
      pending_width <= s_axis_tdata[11:0];
      pending_height <= s_axis_tdata[22:12];
      pending_lambda <= s_axis_tdata[31:24];
      pending_iters <= s_axis_tdata[35:32];
      pending_base <= s_axis_tdata[44:40];
    end
  end

  // Clamping
  logic [11:0] clamped_width;
  logic [10:0] clamped_height;
  logic [4:0]  clamped_base;

  always_comb begin
    clamped_width = pending_width;
    if (pending_width < MIN_WIDTH) begin
      clamped_width = MIN_WIDTH;
    end else if (pending_width > MAX_WIDTH) begin
      clamped_width = MAX_WIDTH;
    end
  end

  always_comb begin
    clamped_height = pending_height;
    if (pending_height < MIN_HEIGHT) begin
      clamped_height = MIN_HEIGHT;
    end else if (pending_height > MAX_HEIGHT) begin
      clamped_height = MAX_HEIGHT;
    end
  end

  always_comb begin
    clamped_base = pending_base;
    if ($signed(pending_base) < MIN_BASE) begin
      clamped_base = MIN_BASE;
    end else if ($signed(pending_base) > MAX_BASE) begin
      clamped_base = MAX_BASE;
    end
  end

  // Frame configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width <= MIN_WIDTH;
      cfg_height <= RESET_HEIGHT;
      cfg_lambda <= RESET_LAMBDA;
      cfg_iters <= RESET_ITERS;
      cfg_base <= RESET_BASE;
    end else if (keep_pixel && !started_q) begin
      cfg_width <= clamped_width;
      cfg_height <= clamped_height;
      cfg_lambda <= pending_lambda;
      cfg_iters <= pending_iters;
      cfg_base <= clamped_base;
    end
  end

  // Beat counters
  logic [11:0] x_q;
  logic [10:0] y_q;
  logic        row_end_q;
  logic        frame_end_q;
  logic        near_end;
  logic        last_row;

  // The second to last beat of a row is the first one at or beyond end_x.
  // These limits follow the frame configuration a cycle late, so the first
  // beats of a frame are compared against the old ones. That is harmless
  // because no row is shorter than 160 beats.
  logic [11:0] end_x;
  logic [10:0] last_row_index;

  always_ff @(posedge clk) begin
    end_x <= cfg_width - 12'(2 * LANES);
    last_row_index <= cfg_height - 11'd1;
  end

  assign near_end = x_q >= end_x;
  assign last_row = y_q == last_row_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      row_end_q <= 1'b0;
      frame_end_q <= 1'b0;
    end else if (push) begin
      row_end_q <= !row_end_q && near_end;
      frame_end_q <= !row_end_q && near_end && last_row;
      if (!row_end_q) begin
        x_q <= x_q + 12'(LANES);
      end else if (!frame_end_q) begin
        x_q <= '0;
        y_q <= y_q + 11'd1;
      end else begin
        x_q <= '0;
        y_q <= '0;
      end
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      closed_q <= 1'b0;
      fill_q <= 1'b0;
      missing_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (keep_pixel) begin
        started_q <= 1'b1;
      end else if (grid_sent) begin
        started_q <= 1'b0;
      end

      closed_q <= closed_d;

      if (keep_pixel && !frame_end_q && s_axis_tlast) begin
        fill_q <= 1'b1;
      end else if (fill_beat && frame_end_q) begin
        fill_q <= 1'b0;
      end

      if (keep_pixel && frame_end_q) begin
        missing_q <= !s_axis_tlast;
      end else if (grid_sent) begin
        missing_q <= 1'b0;
      end

      if (grid_sent && closed_q) begin
        drop_q <= missing_q;
      end else if (take_pixel && s_axis_tlast) begin
        drop_q <= 1'b0;
      end
    end
  end

  always_comb begin
    closed_d = closed_q;
    if (closed_q && grid_sent) begin
      closed_d = 1'b0;
    end else if (keep_pixel && (s_axis_tlast || frame_end_q)) begin
      closed_d = 1'b1;
    end
  end

  // Stage register
  logic              stage_valid;
  logic [BEAT_W-1:0] stage_data;
  logic              stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= fill_q ? '0 : s_axis_tdata[BEAT_W-1:0];
    stage_last <= frame_end_q;
  end

  // Skid buffer
  logic [BEAT_W:0] fifo_mem [DEPTH];
  logic [PTR_W:0]  write_ptr;
  logic [PTR_W:0]  read_ptr;
  logic [PTR_W:0]  fill_level;
  logic [PTR_W:0]  occupancy;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      fifo_mem[write_ptr[PTR_W-1:0]] <= {stage_last, stage_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (stage_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (beat_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign beat_valid = write_ptr != read_ptr;
  assign {beat_last, beat_data} = fifo_mem[read_ptr[PTR_W-1:0]];

  // Ready. A beat taken in this cycle and one taken in the next must both
  // find space, so we need two free places besides the stage register.
  assign fill_level = write_ptr - read_ptr;
  assign occupancy = fill_level + (PTR_W + 1)'(stage_valid);
  assign room = occupancy <= (PTR_W + 1)'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room && !closed_d && !clear_busy;
    end
  end

endmodule
