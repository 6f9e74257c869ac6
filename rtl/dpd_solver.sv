// Jacobi solver of the bilateral grid
// A pass walks the cells in order, one bin every two cycles, and starts
// one cell early so that the iterates of the current cell and its x
// neighbours are held in registers when the cell is computed. The
// neighbours 32 cells up and down are read from the other two banks.
// Each entry then runs through a numerator and denominator pipeline and
// a radix-4 divider, and the new iterate is written back with the old
// one in the other field.
module dpd_solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [7:0]       cfg_lambda,
  input  logic [3:0]       cfg_iters,
  output logic [2:0]       sum_ce,
  output logic [2:0]       sum_we,
  output logic [2:0][10:0] sum_addr,
  output logic [2:0][38:0] sum_wdata,
  input  logic [2:0][38:0] sum_rdata,
  output logic [2:0]       iter_ce,
  output logic [2:0]       iter_we,
  output logic [2:0][10:0] iter_addr,
  output logic [2:0][38:0] iter_wdata,
  input  logic [2:0][38:0] iter_rdata,
  output logic             done
);

  // Idle cycles between passes: the first read of a pass must reach the
  // memory after the last write of the pass before
  localparam int DRAIN = 12;

  // Pass and cell walk
  logic       running;
  logic       draining;
  logic [4:0] drain_count;
  logic [3:0] pass;
  logic       phase;
  logic [2:0] bin;
  logic       prefetch;
  logic [1:0] cell_set;
  logic [7:0] cell_base;
  logic [4:0] cell_x;
  logic [4:0] cell_y;
  logic       last_pass;
  logic       first_pass;
  logic       cell_last;
  logic       pass_end;

  assign first_pass = pass == '0;
  assign last_pass = pass == cfg_iters;
  assign cell_last = (cell_x == 5'd31) & (cell_y == 5'd23);
  assign pass_end = running & phase & (bin == 3'd7) & cell_last & ~prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      pass <= '0;
      phase <= 1'b0;
      bin <= '0;
      prefetch <= 1'b1;
      cell_set <= 2'd2;
      cell_base <= 8'hff;
      cell_x <= 5'd31;
      cell_y <= 5'd31;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        pass <= '0;
      end else if (pass_end) begin
        running <= 1'b0;
        draining <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN - 1)) begin
          draining <= 1'b0;
          if (last_pass) begin
            done <= 1'b1;
          end else begin
            running <= 1'b1;
            pass <= pass + 4'd1;
          end
        end
      end

      // The walk starts at cell -1, whose window only fetches cell 0
      if (running) begin
        phase <= ~phase;
        if (phase) begin
          bin <= bin + 3'd1;
          if (bin == 3'd7) begin
            if (pass_end) begin
              prefetch <= 1'b1;
              cell_set <= 2'd2;
              cell_base <= 8'hff;
              cell_x <= 5'd31;
              cell_y <= 5'd31;
            end else begin
              prefetch <= 1'b0;
              cell_set <= cell_set == 2'd2 ? 2'd0 : cell_set + 2'd1;
              cell_base <= cell_base + 8'(cell_set == 2'd2);
              cell_x <= cell_x + 5'd1;
              if (cell_x == 5'd31) begin
                cell_y <= cell_y + 5'd1;
              end
            end
          end
        end
      end
    end
  end

  // Neighbour cells of the walk
  logic [1:0] right_set;
  logic [7:0] right_base;
  logic [1:0] down_set;
  logic [7:0] down_base;
  logic [1:0] up_set;
  logic [7:0] up_base;
  logic       has_left;
  logic       has_right;
  logic       has_up;
  logic       has_down;

  assign right_set = cell_set == 2'd2 ? 2'd0 : cell_set + 2'd1;
  assign right_base = cell_base + 8'(cell_set == 2'd2);
  assign down_set = cell_set == 2'd0 ? 2'd2 : cell_set - 2'd1;
  assign down_base = cell_base + 8'd10 + 8'(cell_set != 2'd0);
  assign up_set = right_set;
  assign up_base = cell_set == 2'd2 ? cell_base - 8'd10 : cell_base - 8'd11;
  assign has_left = cell_x != 5'd0;
  assign has_right = cell_x != 5'd31;
  assign has_up = cell_y != 5'd0;
  assign has_down = cell_y != 5'd23;

  // Memory requests
  logic fetch_right;
  logic fetch_down;
  logic fetch_up;
  logic compute;

  assign compute = running & ~prefetch;
  assign fetch_right = running & ~phase & ~first_pass & ~cell_last;
  assign fetch_down = compute & ~phase & ~first_pass & has_down;
  assign fetch_up = compute & phase & ~first_pass & has_up;

  logic             write_valid;
  logic [1:0]       write_set;
  logic [10:0]      write_addr;
  logic [38:0]      write_word;

  // A write request is registered 13 cycles after its slot began, in the
  // second cycle of a slot of the same or the next cell. The only read
  // request then is for the neighbour 32 cells up, in the bank after that
  // cell's own, so a write never meets a read.
  for (genvar k = 0; k < 3; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iter_ce[k] <= 1'b0;
        iter_we[k] <= 1'b0;
        iter_addr[k] <= '0;
        iter_wdata[k] <= '0;
      end else if (fetch_right && right_set == 2'(k)) begin
        iter_ce[k] <= 1'b1;
        iter_we[k] <= 1'b0;
        iter_addr[k] <= {right_base, bin};
        iter_wdata[k] <= '0;
      end else if (fetch_down && down_set == 2'(k)) begin
        iter_ce[k] <= 1'b1;
        iter_we[k] <= 1'b0;
        iter_addr[k] <= {down_base, bin};
        iter_wdata[k] <= '0;
      end else if (fetch_up && up_set == 2'(k)) begin
        iter_ce[k] <= 1'b1;
        iter_we[k] <= 1'b0;
        iter_addr[k] <= {up_base, bin};
        iter_wdata[k] <= '0;
      end else if (write_valid && write_set == 2'(k)) begin
        iter_ce[k] <= 1'b1;
        iter_we[k] <= 1'b1;
        iter_addr[k] <= write_addr;
        iter_wdata[k] <= write_word;
      end else begin
        iter_ce[k] <= 1'b0;
        iter_we[k] <= 1'b0;
        iter_addr[k] <= '0;
        iter_wdata[k] <= '0;
      end
    end

    // The last pass clears each sum word in the cycle after reading it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum_ce[k] <= 1'b0;
        sum_we[k] <= 1'b0;
        sum_addr[k] <= '0;
      end else if (compute && cell_set == 2'(k) && (!phase || last_pass)) begin
        sum_ce[k] <= 1'b1;
        sum_we[k] <= phase;
        sum_addr[k] <= {cell_base, bin};
      end else begin
        sum_ce[k] <= 1'b0;
        sum_we[k] <= 1'b0;
        sum_addr[k] <= '0;
      end
    end

    assign sum_wdata[k] = '0;
  end

  // Walk position carried to the read data: a slot issued in cycle T
  // fetches the right neighbour in T + 3 and computes in T + 4
  localparam int TRACK = 4;

  logic       track_fetch [TRACK];
  logic       track_compute [TRACK];
  logic [1:0] track_set [TRACK];
  logic [7:0] track_base [TRACK];
  logic [2:0] track_bin [TRACK];
  logic [3:0] track_has [TRACK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TRACK; s++) begin
        track_fetch[s] <= 1'b0;
        track_compute[s] <= 1'b0;
      end
    end else begin
      track_fetch[0] <= running & ~phase;
      track_compute[0] <= compute & ~phase;
      for (int s = 1; s < TRACK; s++) begin
        track_fetch[s] <= track_fetch[s-1];
        track_compute[s] <= track_compute[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_set[0] <= cell_set;
    track_base[0] <= cell_base;
    track_bin[0] <= bin;
    track_has[0] <= {has_left, has_right, has_up, has_down};
    for (int s = 1; s < TRACK; s++) begin
      track_set[s] <= track_set[s-1];
      track_base[s] <= track_base[s-1];
      track_bin[s] <= track_bin[s-1];
      track_has[s] <= track_has[s-1];
    end
  end

  // Iterates of the previous, current and next cell
  logic       old_field;
  logic [9:0] prev_z [8];
  logic [9:0] cur_z [8];
  logic [9:0] next_z [8];
  logic [1:0] fetch_set;
  logic [1:0] here_set;
  logic [2:0] here_bin;
  logic [3:0] here_has;
  logic [9:0] right_read;
  logic [9:0] up_read;
  logic [9:0] down_read;

  assign old_field = ~pass[0];
  assign fetch_set = track_set[TRACK-2] == 2'd2 ? 2'd0 : track_set[TRACK-2] + 2'd1;
  assign here_set = track_set[TRACK-1];
  assign here_bin = track_bin[TRACK-1];
  assign here_has = track_has[TRACK-1];

  function automatic logic [9:0] field_of(input logic [38:0] word, input logic select);
    return select ? word[25:16] : word[9:0];
  endfunction

  assign right_read = field_of(iter_rdata[fetch_set], old_field);
  assign up_read = field_of(iter_rdata[here_set == 2'd2 ? 2'd0 : here_set + 2'd1], old_field);
  assign down_read = field_of(iter_rdata[here_set == 2'd0 ? 2'd2 : here_set - 2'd1], old_field);

  always_ff @(posedge clk) begin
    if (track_fetch[TRACK-2]) begin
      next_z[track_bin[TRACK-2]] <= right_read;
    end
    if (track_fetch[TRACK-1] && here_bin == 3'd7) begin
      prev_z <= cur_z;
      cur_z <= next_z;
    end
  end

  // Neighbour sums
  logic [9:0] left_term;
  logic [9:0] right_term;
  logic [9:0] low_term;
  logic [9:0] high_term;
  logic [9:0] up_term;
  logic [9:0] down_term;
  logic [2:0] neighbours;
  logic       has_low;
  logic       has_high;

  assign has_low = here_bin != 3'd0;
  assign has_high = here_bin != 3'd7;
  assign left_term = here_has[3] ? prev_z[here_bin] : '0;
  assign right_term = here_has[2] ? next_z[here_bin] : '0;
  assign up_term = here_has[1] ? up_read : '0;
  assign down_term = here_has[0] ? down_read : '0;
  assign low_term = has_low ? cur_z[here_bin - 3'd1] : '0;
  assign high_term = has_high ? cur_z[here_bin + 3'd1] : '0;
  assign neighbours = 3'(here_has[3]) + 3'(here_has[2]) + 3'(here_has[1]) + 3'(here_has[0]) + 3'(has_low) + 3'(has_high);

  logic [10:0] pair_x;
  logic [10:0] pair_y;
  logic [10:0] pair_bin;
  logic [2:0]  pair_count;
  logic [14:0] pair_w;
  logic [23:0] pair_wd;
  logic [9:0]  pair_old;
  logic [1:0]  pair_set;
  logic [10:0] pair_addr;

  always_ff @(posedge clk) begin
    pair_x <= 11'(left_term) + 11'(right_term);
    pair_y <= 11'(up_term) + 11'(down_term);
    pair_bin <= 11'(low_term) + 11'(high_term);
    pair_count <= neighbours;
    pair_w <= sum_rdata[here_set][14:0];
    pair_wd <= sum_rdata[here_set][38:15];
    pair_old <= first_pass ? 10'd0 : cur_z[here_bin];
    pair_set <= here_set;
    pair_addr <= {track_base[TRACK-1], here_bin};
  end

  // Numerator and denominator. The product lambda times the neighbour
  // sum is formed in two halves of the sum and added with wd.
  logic [7:0]  lambda;
  logic [11:0] total_sum;
  logic [14:0] total_den;
  logic [23:0] total_wd;
  logic [9:0]  total_old;
  logic [1:0]  total_set;
  logic [10:0] total_addr;

  always_ff @(posedge clk) begin
    lambda <= first_pass ? 8'd0 : cfg_lambda;
  end

  // Pass 0 fetches no iterates, so its neighbour sum comes from stale
  // registers, unknown after power-up. Lambda 0 cancels it in gates, but we
  // clear it as well so that a four-state simulation gets a known numerator.
  always_ff @(posedge clk) begin
    total_sum <= first_pass ? 12'd0 : 12'(pair_x) + 12'(pair_y) + 12'(pair_bin);
    total_den <= pair_w + 15'(lambda) * 15'(pair_count);
    total_wd <= pair_wd;
    total_old <= pair_old;
    total_set <= pair_set;
    total_addr <= pair_addr;
  end

  logic [13:0] scale_high;
  logic [13:0] scale_low;
  logic [14:0] scale_den;
  logic [16:0] scale_den3;
  logic [23:0] scale_wd;
  logic [9:0]  scale_old;
  logic [1:0]  scale_set;
  logic [10:0] scale_addr;

  always_ff @(posedge clk) begin
    scale_high <= 14'(lambda) * 14'(total_sum[11:6]);
    scale_low <= 14'(lambda) * 14'(total_sum[5:0]);
    scale_den <= total_den;
    scale_den3 <= 17'(total_den) + {1'b0, total_den, 1'b0};
    scale_wd <= total_wd;
    scale_old <= total_old;
    scale_set <= total_set;
    scale_addr <= total_addr;
  end

  localparam int DIGITS = 5;

  logic [23:0] div_rem [DIGITS+1];
  logic [14:0] div_den [DIGITS+1];
  logic [16:0] div_den3 [DIGITS+1];
  logic [9:0]  div_quot [DIGITS+1];
  logic        div_zero [DIGITS+1];
  logic [9:0]  div_old [DIGITS+1];
  logic [1:0]  div_set [DIGITS+1];
  logic [10:0] div_addr [DIGITS+1];

  always_ff @(posedge clk) begin
    div_rem[0] <= scale_wd + {4'b0, scale_high, 6'b0} + 24'(scale_low);
    div_den[0] <= scale_den;
    div_den3[0] <= scale_den3;
    div_quot[0] <= '0;
    div_zero[0] <= scale_den == '0;
    div_old[0] <= scale_old;
    div_set[0] <= scale_set;
    div_addr[0] <= scale_addr;
  end

  // Radix-4 digits, most significant first: the remainder above the
  // digit position is compared with 1, 2 and 3 times the denominator.
  for (genvar s = 0; s < DIGITS; s++) begin : g_digit
    localparam int POS = 2 * (DIGITS - 1 - s);
    localparam int TOP_W = 24 - POS;

    // Two guard bits: 3 d can exceed the top bits of the first stage
    logic [TOP_W-1:0] top;
    logic [TOP_W+1:0] less1;
    logic [TOP_W+1:0] less2;
    logic [TOP_W+1:0] less3;
    logic [TOP_W-1:0] top_next;
    logic [1:0]       digit;

    assign top = div_rem[s][23:POS];
    assign less1 = {2'b0, top} - (TOP_W + 2)'(div_den[s]);
    assign less2 = {2'b0, top} - (TOP_W + 2)'({div_den[s], 1'b0});
    assign less3 = {2'b0, top} - (TOP_W + 2)'(div_den3[s]);

    always_comb begin
      if (!less3[TOP_W+1]) begin
        digit = 2'd3;
        top_next = less3[TOP_W-1:0];
      end else if (!less2[TOP_W+1]) begin
        digit = 2'd2;
        top_next = less2[TOP_W-1:0];
      end else if (!less1[TOP_W+1]) begin
        digit = 2'd1;
        top_next = less1[TOP_W-1:0];
      end else begin
        digit = 2'd0;
        top_next = top;
      end
    end

    logic [23:0] rem_next;

    if (POS == 0) begin : g_last
      assign rem_next = top_next;
    end else begin : g_inner
      assign rem_next = {top_next, div_rem[s][POS-1:0]};
    end

    always_ff @(posedge clk) begin
      div_rem[s+1] <= rem_next;
      div_quot[s+1] <= div_quot[s] | (10'(digit) << POS);
      div_den[s+1] <= div_den[s];
      div_den3[s+1] <= div_den3[s];
      div_zero[s+1] <= div_zero[s];
      div_old[s+1] <= div_old[s];
      div_set[s+1] <= div_set[s];
      div_addr[s+1] <= div_addr[s];
    end
  end

  // Write back: new iterate in field pass mod 2, old one in the other
  logic [9:0] new_z;

  assign new_z = div_zero[DIGITS] ? div_old[DIGITS] : div_quot[DIGITS];

  assign write_set = div_set[DIGITS];
  assign write_addr = div_addr[DIGITS];
  assign write_word = pass[0] ? {13'b0, new_z, 6'b0, div_old[DIGITS]} : {13'b0, div_old[DIGITS], 6'b0, new_z};

  // Valid bits of the compute pipeline
  localparam int STAGES = 4 + DIGITS;

  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], track_compute[TRACK-1]};
    end
  end

  assign write_valid = stage_valid[STAGES-1];

  // Bank indexes inside the read data wherever a read is used; the set copies have no reset. The checks wait for
  // a first reset, because a random start can hold any set; reset_seen is read by nothing else, so synthesis drops
  // it with the assertions.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && track_fetch[TRACK-2]) begin
      assert ($isunknown(fetch_set) || fetch_set <= 2'd2)
        else $error("iter_rdata index fetch_set %0d outside [2:0]", fetch_set);
    end
    if (reset_seen && rst_n && track_compute[TRACK-1]) begin
      assert ($isunknown(here_set) || here_set <= 2'd2)
        else $error("sum_rdata index here_set %0d outside [2:0]", here_set);
    end
  end

endmodule
