// Testbench of dpd_grid against the cases of tests/gen_grid_cases.py
module dpd_grid_tb;
  import dpd_pkg::*;

  localparam int PERIOD = 10;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 2048;
  localparam int BEATS = 1536;
  localparam int SETTINGS = 7;
  localparam int REPORT_LIMIT = 10;
  localparam int QUIET_CYCLES = 200;
  localparam int FRAME_LIMIT = 1 << 22;

  // Cycles from an advance decision to its result beat: the enable tree
  // and the eight stages of the disparity fit
  localparam int RESULT_LAT = ADV_LAT + 8;

  localparam string CASES [6] = '{"basic", "padded", "single", "long", "tall", "dense"};

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   res_valid = 1'b0;
  logic [LANES*20-1:0]    res_data = '0;
  logic [LANES*PIX_W-1:0] res_pix = '0;
  logic [LANES-1:0]       res_real = '0;
  logic [11:0]            cfg_width = 12'd640;
  logic [10:0]            cfg_height = 11'd24;
  logic [7:0]             cfg_lambda = 8'd16;
  logic [3:0]             cfg_iters = 4'd2;
  logic [4:0]             cfg_base = 5'd0;
  logic                   splat_room;
  logic                   grid_valid;
  logic [63:0]            grid_data;
  logic                   grid_last;
  logic                   grid_ready = 1'b0;
  logic                   clear_busy;

  dpd_grid dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .splat_room (splat_room),
    .grid_valid (grid_valid),
    .grid_data  (grid_data),
    .grid_last  (grid_last),
    .grid_ready (grid_ready),
    .clear_busy (clear_busy)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [63:0] case_words [SETTINGS + BEATS];

  int errors = 0;
  int cycle = 0;
  string case_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("error: %s: %s", case_name, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Result source: decisions follow splat_room, and each one delivers a
  // beat RESULT_LAT cycles later
  logic                  source_on = 1'b0;
  logic                  full_rate = 1'b1;
  int                    beats_total = 0;
  int                    beats_decided = 0;
  int                    beats_sent = 0;
  int                    room_low = 0;
  int                    last_result = 0;
  logic [RESULT_LAT-2:0] decisions = '0;
  logic [31:0]           draw_state;
  logic                  dense;
  int                    beat_x;
  logic                  skip = 1'b0;
  logic                  decide;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // At random rate one cycle in four is skipped. The draw is clocked,
  // because a four-state simulator evaluates a combinational $urandom once.
  always @(posedge clk) begin
    skip <= ($urandom % 4) == 0;
  end

  always_comb begin
    decide = source_on && splat_room && beats_decided < beats_total && (full_rate || !skip);
  end

  always @(posedge clk) begin
    decisions <= {decisions[RESULT_LAT-3:0], decide};
    if (decide) begin
      beats_decided <= beats_decided + 1;
    end
    if (source_on && full_rate && !splat_room && beats_decided > 0 && beats_decided < beats_total) begin
      room_low <= room_low + 1;
    end
  end

  always @(posedge clk) begin
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] target;
    logic [11:0] disparity;
    logic [9:0]  pixel;
    logic [7:0]  confidence;
    int          x;
    if (decisions[RESULT_LAT-2]) begin
      for (int j = 0; j < LANES; j++) begin
        x = beat_x + j;
        if (x < int'(cfg_width)) begin
          first = xorshift(draw_state);
          second = xorshift(first);
          draw_state = second;
          target = 12'((first >> 10) % 513);
          pixel = first[9:0];
          if (dense) begin
            if (((32 * x) / int'(cfg_width)) % 2 == 1) begin
              target = 12'((first >> 11) % 17);
            end else if (first[10]) begin
              target = 12'd512;
            end else begin
              target = 12'((first >> 11) % 513);
            end
            pixel = {3'b0, first[6:0]};
            confidence = 8'd255;
          end else if (second[1:0] == 2'd0 || ((32 * x) / int'(cfg_width)) % 7 == 3) begin
            confidence = '0;
          end else begin
            confidence = second[9:2];
          end
          disparity = target + {cfg_base[4], cfg_base, 6'b0} - 12'd32;
          res_data[20*j +: 20] <= {confidence, disparity};
          res_pix[PIX_W*j +: PIX_W] <= pixel;
          res_real[j] <= 1'b1;
        end else begin
          res_data[20*j +: 20] <= '0;
          res_pix[PIX_W*j +: PIX_W] <= '0;
          res_real[j] <= 1'b0;
        end
      end
      res_valid <= 1'b1;
      beats_sent <= beats_sent + 1;
      last_result <= cycle;
      beat_x = beat_x + LANES >= int'(cfg_width) ? 0 : beat_x + LANES;
    end else begin
      res_valid <= 1'b0;
    end
  end

  // Grid sink
  logic sink_on = 1'b0;
  int   grid_count = 0;
  int   first_grid = 0;
  int   last_grid = 0;

  always @(posedge clk) begin
    grid_ready <= full_rate || ($urandom % 3) != 0;
    if (grid_valid && grid_ready) begin
      if (!sink_on || grid_count >= BEATS) begin
        fail($sformatf("grid beat %0d outside the packet", grid_count));
      end else begin
        if (grid_data !== case_words[SETTINGS+grid_count]) begin
          fail($sformatf("grid beat %0d is %h, expected %h", grid_count, grid_data, case_words[SETTINGS+grid_count]));
        end
        if (grid_last !== (grid_count == BEATS - 1)) begin
          fail($sformatf("grid beat %0d has grid_last %b", grid_count, grid_last));
        end
      end
      if (grid_count == 0) begin
        first_grid <= cycle;
      end
      last_grid <= cycle;
      grid_count <= grid_count + 1;
    end
  end

  task automatic run_frame(input logic rate);
    int start;
    full_rate = rate;
    beats_total = int'(cfg_height) * ((int'(cfg_width) + LANES - 1) / LANES);
    beats_decided = 0;
    beats_sent = 0;
    room_low = 0;
    grid_count = 0;
    draw_state = case_words[5][31:0];
    beat_x = 0;
    sink_on = 1'b1;
    source_on = 1'b1;
    start = cycle;
    while (grid_count < BEATS && cycle - start < FRAME_LIMIT) begin
      @(posedge clk);
    end
    source_on = 1'b0;
    if (grid_count < BEATS) begin
      fail($sformatf("watchdog: %0d of %0d results sent, %0d grid beats after %0d cycles", beats_sent, beats_total, grid_count, FRAME_LIMIT));
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    sink_on = 1'b0;
    if (beats_sent != beats_total) begin
      fail($sformatf("%0d of %0d results sent", beats_sent, beats_total));
    end
    if (room_low != 0) begin
      fail($sformatf("splat_room low for %0d cycles at full rate", room_low));
    end
    $display("%s %s: %0d results in %0d cycles, grid packet from %0d to %0d cycles after the last result",
             case_name, rate ? "full rate" : "random", beats_sent, last_result - start, first_grid - last_result,
             last_grid - last_result);
  endtask

  initial begin
    string only;
    string file;
    int    handle;
    int    clear_cycles;
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end
    foreach (CASES[c]) begin
      case_name = CASES[c];
      if (only != "" && only != case_name) begin
        continue;
      end
      file = {"tests/cases/grid/unit/", case_name, ".mem"};
      handle = $fopen(file, "r");
      if (handle == 0) begin
        fail({"cannot read ", file});
        continue;
      end
      $fclose(handle);
      $readmemh(file, case_words);
      cfg_width = case_words[0][11:0];
      cfg_height = case_words[1][10:0];
      cfg_lambda = case_words[2][7:0];
      cfg_iters = case_words[3][3:0];
      cfg_base = case_words[4][4:0];
      dense = case_words[6][0];

      // Reset and memory clear, driven and sampled at the falling edge. A
      // missing clear shows only when the simulator starts the memories
      // random (Verilator: +verilator+rand+reset+2).
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      clear_cycles = 0;
      while (clear_busy && clear_cycles < 2 * CLEAR_CYCLES) begin
        clear_cycles++;
        @(negedge clk);
      end
      if (clear_cycles != CLEAR_CYCLES) begin
        fail($sformatf("clear_busy high for %0d cycles after reset", clear_cycles));
      end

      // The second frame also checks that the last pass cleared the sums.
      // The dense case is long, so it runs once.
      run_frame(1'b1);
      if (!dense) begin
        run_frame(1'b0);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
