// Line feeder. Input beats are gathered into one word per half-image for
// every four beats (eight at one lane), and each complete word is sent to its
// four line memories in one access, which reads the four prior rows at that
// address and overwrites the oldest one with the new row. The columns of a
// word are handed out one beat per advance, three cycles after the decision,
// when the read data has arrived.
// After the last input row we run two more rows of zeros through the memories,
// and at the output the right stream is delayed against the left one by the
// shift base.
module dpd_line_feeder
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     beat_valid,
  input  logic [LANES*2*PIX_W-1:0] beat_data,
  input  logic                     beat_last,
  output logic                     beat_pop,
  input  logic [11:0]              cfg_width,
  input  logic [4:0]               cfg_base,
  input  logic                     advance,
  input  logic                     chain_en,
  output logic                     col_avail,
  output logic                     col_last,
  output logic [LANES*COL_W-1:0]   left_col,
  output logic [LANES*FLAG_W-1:0]  left_flags,
  output logic [LANES*COL_W-1:0]   right_col,
  output logic [LANES*FLAG_W-1:0]  right_flags
);

  // Words are aligned to rows and hold whole beats. Three lanes take twelve
  // pixels a word, so 171 words cover the widest row.
  localparam int WORD_PIX = (LANES == 3) ? 12 : 8;
  localparam int WORD_W = WORD_PIX * PIX_W;
  localparam int BEATS = WORD_PIX / LANES;
  localparam int PHASE_W = $clog2(BEATS);
  localparam int KEEP_PIX = WORD_PIX - LANES;
  localparam int MAX_SHIFT = 8;
  localparam int HISTORY = (MAX_SHIFT + LANES - 1) / LANES;
  localparam int TAPS = (HISTORY + 1) * LANES;

  // Image 0 is the left half-image and image 1 the right one.
  logic [PIX_W-1:0] source [2][LANES];
  logic             source_valid;

  // Input side
  logic               flush_q;
  logic               flush_second_q;
  logic [11:0]        in_x_q;
  logic [PHASE_W-1:0] in_phase_q;
  logic [7:0]         in_addr_q;
  logic               in_row_end_q;
  logic [1:0]         in_rot_q;
  logic               in_ge2_q;
  logic               in_ge4_q;
  logic               in_near_end;
  logic               word_end;
  logic               go;

  logic [PIX_W-1:0] gather [2][KEEP_PIX];
  logic [WORD_W-1:0] merged [2];

  // Ready word
  logic               ready_valid_q;
  logic [WORD_W-1:0]  ready_word_q [2];
  logic [7:0]         ready_addr_q;
  logic [PHASE_W-1:0] ready_beats_q;
  logic [1:0]         ready_rot_q;
  logic               ready_emit_q;
  logic               ready_vvalid_q;
  logic               ready_last_q;
  logic               ready_release;

  // Frame constants. They follow the frame configuration a cycle late, long
  // before the first row end or column of a frame needs them. The second to
  // last beat of a row is the first one at or beyond end_x.
  logic [11:0]        end_x;
  logic [11:0]        real_limit [LANES];
  logic [11:0]        interior_limit [LANES];
  logic               base_negative;
  logic [3:0]         main_distance;
  logic [3:0]         other_distance;
  logic [4:0]         base_magnitude;
  logic [4:0]         rounded_magnitude;

  assign base_magnitude = cfg_base[4] ? 5'(-cfg_base) : cfg_base;
  assign rounded_magnitude = 5'((int'(base_magnitude) + LANES - 1) / LANES * LANES);

  always_ff @(posedge clk) begin
    end_x <= cfg_width - 12'(2 * LANES);
    for (int j = 0; j < LANES; j++) begin
      real_limit[j] <= cfg_width - 12'(j);
      interior_limit[j] <= cfg_width - 12'(3 + j);
    end
    base_negative <= cfg_base[4];
    main_distance <= 4'(cfg_base[4] ? rounded_magnitude : base_magnitude);
    other_distance <= 4'(cfg_base[4] ? rounded_magnitude - base_magnitude : '0);
  end

  // Source beat
  assign source_valid = flush_q | beat_valid;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      source[0][j] = flush_q ? '0 : beat_data[2*PIX_W*j +: PIX_W];
      source[1][j] = flush_q ? '0 : beat_data[2*PIX_W*j+PIX_W +: PIX_W];
    end
  end

  assign in_near_end = in_x_q >= end_x;
  assign word_end = in_row_end_q || in_phase_q == PHASE_W'(BEATS - 1);
  assign go = source_valid && (!word_end || !ready_valid_q || ready_release);
  assign beat_pop = go && !flush_q;

  // Word gathering
  always_ff @(posedge clk) begin
    if (go) begin
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < KEEP_PIX; s++) begin
          if (s / LANES == int'(in_phase_q)) begin
            gather[i][s] <= source[i][s % LANES];
          end
        end
      end
    end
  end

  // Pixels past the end of a short last word are written as zero.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < KEEP_PIX; s++) begin
        if (s / LANES == int'(in_phase_q)) begin
          merged[i][s*PIX_W +: PIX_W] = source[i][s % LANES];
        end else if (s / LANES < int'(in_phase_q)) begin
          merged[i][s*PIX_W +: PIX_W] = gather[i][s];
        end else begin
          merged[i][s*PIX_W +: PIX_W] = '0;
        end
      end
      for (int s = KEEP_PIX; s < WORD_PIX; s++) begin
        if (in_phase_q == PHASE_W'(BEATS - 1)) begin
          merged[i][s*PIX_W +: PIX_W] = source[i][s % LANES];
        end else begin
          merged[i][s*PIX_W +: PIX_W] = '0;
        end
      end
    end
  end

  // Row and frame position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      flush_second_q <= 1'b0;
      in_x_q <= '0;
      in_phase_q <= '0;
      in_addr_q <= '0;
      in_row_end_q <= 1'b0;
      in_rot_q <= '0;
      in_ge2_q <= 1'b0;
      in_ge4_q <= 1'b0;
    end else if (go) begin
      in_row_end_q <= !in_row_end_q && in_near_end;
      if (word_end) begin
        in_phase_q <= '0;
        in_addr_q <= in_row_end_q ? '0 : in_addr_q + 8'd1;
      end else begin
        in_phase_q <= in_phase_q + 1'b1;
      end
      if (!in_row_end_q) begin
        in_x_q <= in_x_q + 12'(LANES);
      end else if (flush_second_q) begin
        in_x_q <= '0;
        flush_q <= 1'b0;
        flush_second_q <= 1'b0;
        in_rot_q <= '0;
        in_ge2_q <= 1'b0;
        in_ge4_q <= 1'b0;
      end else begin
        in_x_q <= '0;
        in_rot_q <= in_rot_q + 2'd1;
        in_ge2_q <= in_ge2_q || in_rot_q == 2'd1;
        in_ge4_q <= in_ge4_q || (in_ge2_q && in_rot_q == 2'd3);
        if (flush_q) begin
          flush_second_q <= 1'b1;
        end else if (beat_last) begin
          flush_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid_q <= 1'b0;
    end else if (go && word_end) begin
      ready_valid_q <= 1'b1;
    end else if (ready_release) begin
      ready_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go && word_end) begin
      ready_word_q <= merged;
      ready_addr_q <= in_addr_q;
      ready_beats_q <= in_phase_q;
      ready_rot_q <= in_rot_q;
      ready_emit_q <= in_ge2_q || flush_q;
      ready_vvalid_q <= in_ge4_q && !flush_q;
      ready_last_q <= flush_second_q && in_row_end_q;
    end
  end

  // Decision side
  logic [PHASE_W-1:0] dec_left_q;
  logic [PHASE_W-1:0] dec_phase_q;
  logic [7:0]         cur_addr_q;
  logic [1:0]         cur_rot_q;
  logic               cur_vvalid_q;
  logic               cur_last_q;
  logic               mid;
  logic               take;
  logic               start;
  logic               write_only;

  assign mid = dec_left_q != '0;
  assign col_avail = mid || (ready_valid_q && ready_emit_q);
  assign col_last = mid ? (cur_last_q && dec_left_q == PHASE_W'(1)) : (ready_last_q && ready_beats_q == '0);
  assign take = advance && col_avail;
  assign start = take && !mid;
  assign write_only = ready_valid_q && !ready_emit_q && !mid;
  assign ready_release = start || write_only;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_left_q <= '0;
      dec_phase_q <= '0;
    end else if (start) begin
      dec_left_q <= ready_beats_q;
      dec_phase_q <= PHASE_W'(1);
    end else if (take) begin
      dec_left_q <= dec_left_q - 1'b1;
      dec_phase_q <= dec_phase_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_addr_q <= ready_addr_q;
      cur_rot_q <= ready_rot_q;
      cur_vvalid_q <= ready_vvalid_q;
      cur_last_q <= ready_last_q;
    end
  end

  // Memory requests
  logic [3:0]        req_ce;
  logic [3:0]        req_we;
  logic [7:0]        req_addr;
  logic [WORD_W-1:0] req_wdata [2];
  logic [3:0]        ready_row;

  assign ready_row = 4'b0001 << ready_rot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ce <= '0;
      req_we <= '0;
    end else if (start) begin
      req_ce <= 4'b1111;
      req_we <= ready_row;
    end else if (write_only) begin
      req_ce <= ready_row;
      req_we <= ready_row;
    end else begin
      req_ce <= '0;
      req_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_release) begin
      req_addr <= ready_addr_q;
      req_wdata <= ready_word_q;
    end
  end

  // Line memories
  logic [WORD_W-1:0] line_rdata [2][4];

  for (genvar i = 0; i < 2; i++) begin : g_image
    for (genvar m = 0; m < 4; m++) begin : g_row
      dpd_sram_256x128 #(
        .DATA_W (WORD_W)
      ) u_sram (
        .clk   (clk),
        .ce    (req_ce[m]),
        .we    (req_we[m]),
        .addr  (req_addr),
        .wdata (req_wdata[i]),
        .rdata (line_rdata[i][m])
      );
    end
  end

  // Beat pipeline, one stage per cycle up to the read data
  logic               take_d1;
  logic [11:0]        x_d1;
  logic [PHASE_W-1:0] phase_d1;
  logic [1:0]         rot_d1;
  logic               vvalid_d1;
  logic [PHASE_W-1:0] phase_sel;
  logic [7:0]         addr_sel;

  assign phase_sel = mid ? dec_phase_q : '0;
  assign addr_sel = mid ? cur_addr_q : ready_addr_q;

  always_ff @(posedge clk) begin
    x_d1 <= 12'(addr_sel) * 12'(WORD_PIX) + 12'(phase_sel) * 12'(LANES);
    phase_d1 <= phase_sel;
    rot_d1 <= mid ? cur_rot_q : ready_rot_q;
    vvalid_d1 <= mid ? cur_vvalid_q : ready_vvalid_q;
  end

  logic                    take_d2;
  logic [PHASE_W-1:0]      phase_d2;
  logic [1:0]              rot_d2;
  logic [LANES*FLAG_W-1:0] flags_d2;
  logic [PIX_W-1:0]        bottom_d2 [2][LANES];
  logic [LANES*FLAG_W-1:0] flags_d1;

  // Lane j sits at x_d1 + j.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      flags_d1[FLAG_W*j+F_REAL] = x_d1 < real_limit[j];
      flags_d1[FLAG_W*j+F_INTERIOR] = 13'(x_d1) + 13'(j) >= 13'd2 && x_d1 <= interior_limit[j];
      flags_d1[FLAG_W*j+F_VVALID] = vvalid_d1;
      flags_d1[FLAG_W*j+F_PARITY] = rot_d1[0];
      flags_d1[FLAG_W*j+F_ROW_START] = j == 0 && x_d1 == '0;
    end
  end

  // The request data still holds the word of a beat one cycle after its
  // decision, because the next word cannot start before that.
  always_ff @(posedge clk) begin
    phase_d2 <= phase_d1;
    rot_d2 <= rot_d1;
    flags_d2 <= flags_d1;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < LANES; j++) begin
        bottom_d2[i][j] <= req_wdata[i][(int'(phase_d1)*LANES+j)*PIX_W +: PIX_W];
      end
    end
  end

  // The read data arrives in the next cycle, so we decode its selects now:
  // memory m for window row r, and the slot of the beat within the word.
  logic                    take_d3;
  logic [3:0]              row_pick_d3 [4];
  logic [BEATS-1:0]        slot_pick_d3;
  logic [LANES*FLAG_W-1:0] flags_d3;
  logic [PIX_W-1:0]        bottom_d3 [2][LANES];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      row_pick_d3[r] <= 4'b0001 << 2'(rot_d2 + 2'(r));
    end
    slot_pick_d3 <= BEATS'(1) << phase_d2;
    flags_d3 <= flags_d2;
    bottom_d3 <= bottom_d2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_d1 <= 1'b0;
      take_d2 <= 1'b0;
      take_d3 <= 1'b0;
    end else begin
      take_d1 <= take;
      take_d2 <= take_d1;
      take_d3 <= take_d2;
    end
  end

  // Columns from the read data
  logic [PIX_W-1:0] slot_pixel [2][4][LANES];
  logic [COL_W-1:0] column [2][LANES];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int m = 0; m < 4; m++) begin
        for (int j = 0; j < LANES; j++) begin
          slot_pixel[i][m][j] = '0;
          for (int b = 0; b < BEATS; b++) begin
            slot_pixel[i][m][j] |= {PIX_W{slot_pick_d3[b]}} & line_rdata[i][m][(b*LANES+j)*PIX_W +: PIX_W];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < LANES; j++) begin
        for (int r = 0; r < 4; r++) begin
          column[i][j][r*PIX_W +: PIX_W] = '0;
          for (int m = 0; m < 4; m++) begin
            column[i][j][r*PIX_W +: PIX_W] |= {PIX_W{row_pick_d3[r][m]}} & slot_pixel[i][m][j];
          end
        end
        column[i][j][4*PIX_W +: PIX_W] = bottom_d3[i][j];
      end
    end
  end

  // Chain stages. A positive base delays the right stream by b positions. A
  // negative one delays the left stream by -b rounded up to whole beats and the
  // right stream by the rest, which keeps the left stream and so the results
  // aligned to the input beats.
  logic [COL_W-1:0]  main_col [LANES];
  logic [COL_W-1:0]  other_col [LANES];
  logic [FLAG_W-1:0] new_flags [LANES];
  logic [COL_W-1:0]  main_history_col [HISTORY][LANES];
  logic [FLAG_W-1:0] main_history_flags [HISTORY][LANES];
  logic [COL_W-1:0]  other_history_col [LANES];
  logic [FLAG_W-1:0] other_history_flags [LANES];

  always_ff @(posedge clk) begin
    if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        main_col[j] <= base_negative ? column[0][j] : column[1][j];
        other_col[j] <= base_negative ? column[1][j] : column[0][j];
      end
      main_history_col[0] <= main_col;
      for (int k = 1; k < HISTORY; k++) begin
        main_history_col[k] <= main_history_col[k-1];
      end
      other_history_col <= other_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        new_flags[j] <= '0;
        other_history_flags[j] <= '0;
      end
      for (int k = 0; k < HISTORY; k++) begin
        for (int j = 0; j < LANES; j++) begin
          main_history_flags[k][j] <= '0;
        end
      end
    end else if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        new_flags[j] <= take_d3 ? flags_d3[FLAG_W*j +: FLAG_W] : '0;
      end
      main_history_flags[0] <= new_flags;
      for (int k = 1; k < HISTORY; k++) begin
        main_history_flags[k] <= main_history_flags[k-1];
      end
      other_history_flags <= new_flags;
    end
  end

  // Delay taps, oldest position first
  logic [COL_W-1:0]  main_tap_col [TAPS];
  logic [FLAG_W-1:0] main_tap_flags [TAPS];
  logic [COL_W-1:0]  other_tap_col [2*LANES];
  logic [FLAG_W-1:0] other_tap_flags [2*LANES];
  logic [COL_W-1:0]  main_out_col [LANES];
  logic [FLAG_W-1:0] main_out_flags [LANES];
  logic [COL_W-1:0]  other_out_col [LANES];
  logic [FLAG_W-1:0] other_out_flags [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      main_tap_col[HISTORY*LANES+j] = main_col[j];
      main_tap_flags[HISTORY*LANES+j] = new_flags[j];
      for (int k = 0; k < HISTORY; k++) begin
        main_tap_col[(HISTORY-1-k)*LANES+j] = main_history_col[k][j];
        main_tap_flags[(HISTORY-1-k)*LANES+j] = main_history_flags[k][j];
      end
      other_tap_col[LANES+j] = other_col[j];
      other_tap_flags[LANES+j] = new_flags[j];
      other_tap_col[j] = other_history_col[j];
      other_tap_flags[j] = other_history_flags[j];
    end
    for (int j = 0; j < LANES; j++) begin
      main_out_col[j] = main_tap_col[HISTORY*LANES+j-int'(main_distance)];
      main_out_flags[j] = main_tap_flags[HISTORY*LANES+j-int'(main_distance)];
      other_out_col[j] = other_tap_col[LANES+j-int'(other_distance)];
      other_out_flags[j] = other_tap_flags[LANES+j-int'(other_distance)];
    end
  end

  always_ff @(posedge clk) begin
    if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        left_col[COL_W*j +: COL_W] <= base_negative ? main_out_col[j] : other_out_col[j];
        right_col[COL_W*j +: COL_W] <= base_negative ? other_out_col[j] : main_out_col[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_flags <= '0;
      right_flags <= '0;
    end else if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        left_flags[FLAG_W*j +: FLAG_W] <= base_negative ? main_out_flags[j] : other_out_flags[j];
        right_flags[FLAG_W*j +: FLAG_W] <= base_negative ? other_out_flags[j] : main_out_flags[j];
      end
    end
  end

  // Tap indexes inside the tap arrays whenever the chain moves. The checks wait for a first reset, because a
  // random start can hold any distance; reset_seen is read by nothing else, so synthesis drops it with the
  // assertions. An unknown index passes as well.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        assert ($isunknown(main_distance) || HISTORY*LANES+j-int'(main_distance) inside {[0:TAPS-1]})
          else $error("main_tap_col index %0d outside [0:%0d]", HISTORY*LANES+j-int'(main_distance), TAPS-1);
        assert ($isunknown(main_distance) || HISTORY*LANES+j-int'(main_distance) inside {[0:TAPS-1]})
          else $error("main_tap_flags index %0d outside [0:%0d]", HISTORY*LANES+j-int'(main_distance), TAPS-1);
        assert ($isunknown(other_distance) || LANES+j-int'(other_distance) inside {[0:2*LANES-1]})
          else $error("other_tap_col index %0d outside [0:%0d]", LANES+j-int'(other_distance), 2*LANES-1);
        assert ($isunknown(other_distance) || LANES+j-int'(other_distance) inside {[0:2*LANES-1]})
          else $error("other_tap_flags index %0d outside [0:%0d]", LANES+j-int'(other_distance), 2*LANES-1);
      end
    end
  end

endmodule
