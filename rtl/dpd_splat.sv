// Splat of the results into the sum memories
// Results wait in a queue whose fill gives splat_room. Counters follow the
// grid cell of every lane, and each cell is summed in the accumulator set
// of its bank (i mod 3) while its old sums are read. When the cell is left,
// a flush writes old plus new sums back, one bin per cycle.
module dpd_splat
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   res_valid,
  input  logic [LANES*20-1:0]    res_data,
  input  logic [LANES*PIX_W-1:0] res_pix,
  input  logic [LANES-1:0]       res_real,
  input  logic [11:0]            cfg_width,
  input  logic [10:0]            cfg_height,
  input  logic [4:0]             cfg_base,
  output logic                   splat_room,
  output logic [2:0]             sum_ce,
  output logic [2:0]             sum_we,
  output logic [2:0][10:0]       sum_addr,
  output logic [2:0][38:0]       sum_wdata,
  input  logic [2:0][38:0]       sum_rdata,
  output logic                   splat_done
);

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH);

  // Stages of dpd_subpixel from its chain sample to res_valid
  localparam int FIT_LAT = 8;

  // Beats still to come when the room is used
  localparam int IN_FLIGHT = ADV_LAT + FIT_LAT + 2;

  localparam int LANE_W = 17;

  // Queue entry per lane: real, bin, weight, target u
  logic [LANES*LANE_W-1:0] entry;

  for (genvar j = 0; j < LANES; j++) begin : g_entry
    logic [11:0] target;

    assign target = res_data[20*j +: 12] - {cfg_base[4], cfg_base, 6'b0} + 12'd32;
    assign entry[LANE_W*j +: LANE_W] = {res_real[j], res_pix[PIX_W*j+7 +: 3], res_data[20*j+17 +: 3], target[9:0]};
  end

  // Result queue
  logic [LANES*LANE_W-1:0] queue [DEPTH];
  logic [PTR_W-1:0]        write_ptr;
  logic [PTR_W-1:0]        read_ptr;
  logic [PTR_W:0]          count;
  logic                    pop;
  logic [LANES*LANE_W-1:0] head;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      queue[write_ptr] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      splat_room <= 1'b0;
    end else begin
      if (res_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(res_valid) - (PTR_W + 1)'(pop);
      splat_room <= count <= (PTR_W + 1)'(DEPTH - IN_FLIGHT);
    end
  end

  assign head = queue[read_ptr];

  // Grid position of the head beat. Lane j lies in the next cell when
  // 32 j reaches the distance to the cell edge, in units of 1/32 pixel.
  logic        row_start;
  logic [11:0] edge_dist;
  logic [1:0]  cell_set;
  logic [7:0]  cell_base;
  logic [1:0]  row_set;
  logic [7:0]  row_base;
  logic [10:0] row_rem;
  logic [11:0] beat_x;
  logic        row_end;
  logic [10:0] row;
  logic        last_row;

  logic [11:0] edge_now;
  logic [12:0] edge_step;
  logic        cell_wrap;
  logic [1:0]  next_set;
  logic [7:0]  next_base;
  logic [11:0] row_rem_step;
  logic        grid_row_wrap;
  logic [1:0]  down_set;
  logic [7:0]  down_base;
  logic        frame_end;

  assign edge_now = row_start ? cfg_width : edge_dist;
  assign edge_step = 13'(edge_now) - 13'(32 * LANES);
  assign cell_wrap = edge_step[12] | (edge_step == '0);
  assign next_set = cell_set == 2'd2 ? 2'd0 : cell_set + 2'd1;
  assign next_base = cell_base + 8'(cell_set == 2'd2);
  assign row_rem_step = 12'(row_rem) + 12'd24;
  assign grid_row_wrap = row_rem_step >= 12'(cfg_height);
  assign down_set = row_set == 2'd0 ? 2'd2 : row_set - 2'd1;
  assign down_base = row_base + 8'd10 + 8'(row_set != 2'd0);
  assign frame_end = row_end & last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_start <= 1'b1;
      cell_set <= '0;
      cell_base <= '0;
      row_set <= '0;
      row_base <= '0;
      row_rem <= '0;
      beat_x <= '0;
      row_end <= 1'b0;
      row <= '0;
      last_row <= 1'b0;
    end else if (pop) begin
      if (frame_end) begin
        row_start <= 1'b1;
        cell_set <= '0;
        cell_base <= '0;
        row_set <= '0;
        row_base <= '0;
        row_rem <= '0;
        beat_x <= '0;
        row_end <= 1'b0;
        row <= '0;
        last_row <= 1'b0;
      end else if (row_end) begin
        row_start <= 1'b1;
        beat_x <= '0;
        row_end <= 1'b0;
        row <= row + 11'd1;
        last_row <= row + 11'd2 == cfg_height;
        if (grid_row_wrap) begin
          row_rem <= 11'(row_rem_step - 12'(cfg_height));
          row_set <= down_set;
          row_base <= down_base;
          cell_set <= down_set;
          cell_base <= down_base;
        end else begin
          row_rem <= row_rem_step[10:0];
          cell_set <= row_set;
          cell_base <= row_base;
        end
      end else begin
        row_start <= 1'b0;
        beat_x <= beat_x + 12'(LANES);
        row_end <= 13'(beat_x) + 13'(2 * LANES) >= 13'(cfg_width);
        if (cell_wrap) begin
          cell_set <= next_set;
          cell_base <= next_base;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !row_end) begin
      if (cell_wrap) begin
        edge_dist <= 12'(edge_step) + cfg_width;
      end else begin
        edge_dist <= edge_step[11:0];
      end
    end
  end

  // Cells opened and closed by the head beat
  logic [LANES-1:0] lane_real;
  logic [LANES-1:0] head_real;
  logic [LANES-1:0] lane_next;
  logic             open_valid;
  logic [1:0]       open_set;
  logic             open_here;
  logic             open_next;
  logic [2:0]       set_ready;
  logic             stall;
  logic [2:0]       beat_mask;
  logic [2:0]       close_mask;
  logic [2:0]       touch_mask;
  logic [1:0]       after_set;

  // Lane 0 of a result beat is always real, and the padding lanes of a
  // row's last beat follow from the counters, which keeps the queue's read
  // multiplexer off the pop decision.
  for (genvar j = 0; j < LANES; j++) begin : g_lane_next
    assign head_real[j] = head[LANE_W*j+16];
    if (j == 0) begin : g_first
      assign lane_real[j] = 1'b1;
      assign lane_next[j] = 1'b0;
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_real[j] <= 1'b1;
        end else if (pop) begin
          lane_real[j] <= row_end | (13'(beat_x) + 13'(LANES + j) < 13'(cfg_width));
        end
      end

      assign lane_next[j] = lane_real[j] & (edge_now <= 12'(32 * j));
    end
  end

  assign open_here = ~(open_valid & (open_set == cell_set));
  assign open_next = |lane_next;
  assign stall = (open_here & ~set_ready[cell_set]) | (open_next & ~set_ready[next_set]);
  assign pop = (count != '0) & ~stall;
  assign after_set = open_next ? next_set : cell_set;
  assign beat_mask = (3'b001 << cell_set) | ({2'b0, open_next} << next_set);
  assign touch_mask = ({2'b0, open_valid} << open_set) | beat_mask;
  assign close_mask = touch_mask & ~(frame_end ? 3'b000 : 3'b001 << after_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_set <= '0;
    end else if (pop) begin
      open_valid <= ~frame_end;
      open_set <= after_set;
    end
  end

  // Contribution pipeline: lane terms, then products
  logic [LANES-1:0] term_valid;
  logic [1:0]       term_set [LANES];
  logic [2:0]       term_bin [LANES];
  logic [2:0]       term_weight [LANES];
  logic [9:0]       term_target [LANES];
  logic [2:0]       term_close_early;
  logic [2:0]       term_close_late;
  logic             term_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= '0;
      term_close_early <= '0;
      term_close_late <= '0;
      term_last <= 1'b0;
    end else begin
      term_valid <= pop ? lane_real & head_real : '0;
      term_close_early <= pop ? close_mask & ~beat_mask : 3'b000;
      term_close_late <= pop ? close_mask & beat_mask : 3'b000;
      term_last <= pop & frame_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      term_set[j] <= lane_next[j] ? next_set : cell_set;
      term_bin[j] <= head[LANE_W*j+13 +: 3];
      term_weight[j] <= head[LANE_W*j+10 +: 3];
      term_target[j] <= head[LANE_W*j +: 10];
    end
  end

  logic [LANES-1:0] add_valid;
  logic [1:0]       add_set [LANES];
  logic [2:0]       add_bin [LANES];
  logic [2:0]       add_weight [LANES];
  logic [11:0]      add_product [LANES];
  logic [2:0]       add_close;
  logic             add_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
      add_close <= '0;
      add_last <= 1'b0;
    end else begin
      add_valid <= term_valid;
      add_close <= term_close_late;
      add_last <= term_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      add_set[j] <= term_set[j];
      add_bin[j] <= term_bin[j];
      add_weight[j] <= term_weight[j];
      add_product[j] <= 12'(term_weight[j]) * 12'(term_target[j]);
    end
  end

  // Accumulator sets, one per bank
  logic [14:0] acc_w [3][8];
  logic [23:0] acc_wd [3][8];
  logic [14:0] old_w [3][8];
  logic [23:0] old_wd [3][8];

  logic [2:0]  cell_active;
  logic [2:0]  cell_closed;
  logic [7:0]  cell_addr [3];
  logic [3:0]  reads_left [3];
  logic [2:0]  flush_active;
  logic [2:0]  flush_bin [3];
  logic [7:0]  flush_addr [3];
  logic [2:0]  flush_start;
  logic [2:0]  read_issue;
  logic [2:0]  read_pipe [3];
  logic [2:0]  read_bin [3][3];
  logic [2:0]  close_now;

  // At the row wrap of the narrowest rows one bank takes the reads and
  // writes of two cells in 16 cycles, so its schedule has no gap. A set
  // takes a new cell while its flush writes the last two bins, because the
  // new cell's first terms reach the accumulators two cycles after the pop,
  // and the new cell's reads follow the flush at once. A cell left before
  // the head beat is final a cycle earlier than one that the head beat still
  // adds to, and its flush starts then. The flush needs only the reads
  // issued, not returned, since reads and writes both go in bin order and
  // each old sum arrives before its write.
  for (genvar k = 0; k < 3; k++) begin : g_set
    assign set_ready[k] = ~cell_active[k] & (~flush_active[k] | (flush_bin[k] >= 3'd6));
    assign close_now[k] = term_close_early[k] | add_close[k];
    assign flush_start[k] = cell_active[k] & (cell_closed[k] | close_now[k]) & (reads_left[k] == '0) & ~flush_active[k];
    assign read_issue[k] = cell_active[k] & (reads_left[k] != '0) & ~flush_active[k];

    logic open_this;

    assign open_this = pop & ((open_here & (cell_set == 2'(k))) | (open_next & (next_set == 2'(k))));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cell_active[k] <= 1'b0;
        cell_closed[k] <= 1'b0;
        reads_left[k] <= '0;
        flush_active[k] <= 1'b0;
        flush_bin[k] <= '0;
        read_pipe[k] <= '0;
      end else begin
        if (open_this) begin
          cell_active[k] <= 1'b1;
          cell_closed[k] <= 1'b0;
          reads_left[k] <= 4'd8;
        end else if (flush_start[k]) begin
          cell_active[k] <= 1'b0;
          cell_closed[k] <= 1'b0;
        end else if (close_now[k]) begin
          cell_closed[k] <= 1'b1;
        end
        if (read_issue[k]) begin
          reads_left[k] <= reads_left[k] - 4'd1;
        end
        if (flush_start[k]) begin
          flush_active[k] <= 1'b1;
          flush_bin[k] <= '0;
        end else if (flush_active[k]) begin
          flush_bin[k] <= flush_bin[k] + 3'd1;
          flush_active[k] <= flush_bin[k] != 3'd7;
        end
        read_pipe[k] <= {read_pipe[k][1:0], read_issue[k]};
      end
    end

    always_ff @(posedge clk) begin
      if (open_this) begin
        cell_addr[k] <= open_here & (cell_set == 2'(k)) ? cell_base : next_base;
      end
      if (flush_start[k]) begin
        flush_addr[k] <= cell_addr[k];
      end
      read_bin[k][0] <= 3'(4'd8 - reads_left[k]);
      read_bin[k][1] <= read_bin[k][0];
      read_bin[k][2] <= read_bin[k][1];
    end

    // Old sums arrive three cycles after the read is issued
    always_ff @(posedge clk) begin
      if (read_pipe[k][2]) begin
        old_wd[k][read_bin[k][2]] <= sum_rdata[k][38:15];
        old_w[k][read_bin[k][2]] <= sum_rdata[k][14:0];
      end
    end

    // Lane contributions and flush clear
    for (genvar b = 0; b < 8; b++) begin : g_bin
      logic [LANES-1:0] lane_hit;
      logic             acc_load;
      logic [2:0]       lane_w [LANES];
      logic [11:0]      lane_wd [LANES];
      logic [14:0]      add_w;
      logic [23:0]      add_wd;

      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          lane_hit[j] = add_valid[j] && add_set[j] == 2'(k) && add_bin[j] == 3'(b);
          if (lane_hit[j]) begin
            lane_w[j] = add_weight[j];
            lane_wd[j] = add_product[j];
          end else begin
            lane_w[j] = '0;
            lane_wd[j] = '0;
          end
        end
      end

      // A bin that no lane adds to keeps its sums, so its registers load
      // only on a hit. Synthesis gates them with that enable.
      assign acc_load = |lane_hit;

      always_comb begin
        add_w = acc_w[k][b];
        add_wd = acc_wd[k][b];
        for (int j = 0; j < LANES; j++) begin
          add_w = add_w + 15'(lane_w[j]);
          add_wd = add_wd + 24'(lane_wd[j]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          acc_w[k][b] <= '0;
          acc_wd[k][b] <= '0;
        end else if (flush_active[k] && flush_bin[k] == 3'(b)) begin
          acc_w[k][b] <= '0;
          acc_wd[k][b] <= '0;
        end else if (acc_load) begin
          acc_w[k][b] <= add_w;
          acc_wd[k][b] <= add_wd;
        end
      end
    end

    // Bank requests: flush writes first, then reads of the open cell
    logic [23:0] sum_wd;
    logic [14:0] sum_w;

    assign sum_wd = old_wd[k][flush_bin[k]] + acc_wd[k][flush_bin[k]];
    assign sum_w = old_w[k][flush_bin[k]] + acc_w[k][flush_bin[k]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sum_ce[k] <= 1'b0;
        sum_we[k] <= 1'b0;
        sum_addr[k] <= '0;
        sum_wdata[k] <= '0;
      end else if (flush_active[k]) begin
        sum_ce[k] <= 1'b1;
        sum_we[k] <= 1'b1;
        sum_addr[k] <= {flush_addr[k], flush_bin[k]};
        sum_wdata[k] <= {sum_wd, sum_w};
      end else if (read_issue[k]) begin
        sum_ce[k] <= 1'b1;
        sum_we[k] <= 1'b0;
        sum_addr[k] <= {cell_addr[k], 3'(4'd8 - reads_left[k])};
        sum_wdata[k] <= '0;
      end else begin
        sum_ce[k] <= 1'b0;
        sum_we[k] <= 1'b0;
        sum_addr[k] <= '0;
        sum_wdata[k] <= '0;
      end
    end
  end

  // Frame end: every cell flushed and the last write at the memory
  logic draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      splat_done <= 1'b0;
    end else begin
      splat_done <= 1'b0;
      if (add_last) begin
        draining <= 1'b1;
      end else if (draining && cell_active == '0 && flush_active == '0 && sum_ce == '0) begin
        draining <= 1'b0;
        splat_done <= 1'b1;
      end
    end
  end

  // Set indexes inside set_ready out of reset. The checks wait for a first reset, because a random start can hold
  // any set; reset_seen is read by nothing else, so synthesis drops it with the assertions.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n) begin
      assert ($isunknown(cell_set) || cell_set <= 2'd2)
        else $error("set_ready index cell_set %0d outside [2:0]", cell_set);
      assert ($isunknown(next_set) || next_set <= 2'd2)
        else $error("set_ready index next_set %0d outside [2:0]", next_set);
    end
  end

endmodule
