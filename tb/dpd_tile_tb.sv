// Testbench of the correlation tile against the generated tile vectors
module dpd_tile_tb;
  import dpd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_W = LANES * (REC_W + 2 * (COL_W + FLAG_W));
  localparam int OUT_W = IN_W + 3;
  localparam int MAX_STEPS = 1 << 15;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 10;
  localparam int REPORT_W = LANES * REC_W;

  localparam int CHECK_LEFT = 0;
  localparam int CHECK_RIGHT = 1;
  localparam int CHECK_BEST = 2;

  logic                    clk = 1'b0;
  logic                    running = 1'b1;
  logic                    finished = 1'b0;
  logic                    rst_n;
  logic                    pipe_en;
  logic [LANES*COL_W-1:0]  west_left_col;
  logic [LANES*FLAG_W-1:0] west_left_flags;
  logic [LANES*COL_W-1:0]  west_right_col;
  logic [LANES*FLAG_W-1:0] west_right_flags;
  logic [LANES*REC_W-1:0]  west_best;
  logic [PT_W-1:0]         west_pt_data;
  logic                    west_pt_valid;
  logic [LANES*COL_W-1:0]  east_left_col;
  logic [LANES*FLAG_W-1:0] east_left_flags;
  logic [LANES*COL_W-1:0]  east_right_col;
  logic [LANES*FLAG_W-1:0] east_right_flags;
  logic [LANES*REC_W-1:0]  east_best;
  logic [PT_W-1:0]         east_pt_data;
  logic                    east_pt_valid;
  logic [SCAN_W-1:0]       scan_out;

  logic [IN_W-1:0]  west_vector [MAX_STEPS];
  logic [OUT_W-1:0] east_vector [MAX_STEPS];
  logic [3:0]       enable_vector [MAX_CYCLES];
  logic [31:0]      length_vector [2];

  real period_ns = 1.0;
  int steps;
  int cycles;
  int errors = 0;
  int checks = 0;
  int record_checks = 0;

  dpd_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_en          (pipe_en),
    .scan_en          (1'b0),
    .west_left_col    (west_left_col),
    .west_left_flags  (west_left_flags),
    .west_right_col   (west_right_col),
    .west_right_flags (west_right_flags),
    .west_best        (west_best),
    .west_pt_data     (west_pt_data),
    .west_pt_valid    (west_pt_valid),
    .scan_in          ('0),
    .east_left_col    (east_left_col),
    .east_left_flags  (east_left_flags),
    .east_right_col   (east_right_col),
    .east_right_flags (east_right_flags),
    .east_best        (east_best),
    .east_pt_data     (east_pt_data),
    .east_pt_valid    (east_pt_valid),
    .scan_out         (scan_out)
  );

  // The bench ends when the clock stops and no event is left, so that the
  // verdict is the last line it prints.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    while (running)
      #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    if (!finished) begin
      $display("watchdog expired");
      $display("BENCH FAIL");
      running = 1'b0;
    end
  end

  function automatic logic [PT_W-1:0] random_wide();
    logic [PT_W-1:0] value;
    for (int word = 0; word < PT_W / 32; word++)
      value[word*32 +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [IN_W-1:0] random_west();
    logic [IN_W+31:0] value;
    for (int word = 0; word <= IN_W / 32; word++)
      value[word*32 +: 32] = $urandom();
    return value[IN_W-1:0];
  endfunction

  task automatic drive_west(input logic [IN_W-1:0] value);
    {west_best, west_right_flags, west_right_col, west_left_flags, west_left_col} = value;
  endtask

  task automatic report(input int step, input string what, input logic [LANES*REC_W-1:0] seen,
                        input logic [LANES*REC_W-1:0] expected);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("step %0d: %s is %h, expected %h", step, what, seen, expected);
  endtask

  // outputs after done_steps steps
  task automatic check_east(input int done_steps);
    logic [OUT_W-1:0]        expected;
    logic [2:0]              mask;
    logic [LANES*COL_W-1:0]  left_col;
    logic [LANES*FLAG_W-1:0] left_flags;
    logic [LANES*COL_W-1:0]  right_col;
    logic [LANES*FLAG_W-1:0] right_flags;
    logic [LANES*REC_W-1:0]  best;
    if (done_steps >= steps)
      return;
    expected = east_vector[done_steps];
    {mask, best, right_flags, right_col, left_flags, left_col} = expected;
    checks++;
    if (east_left_flags !== left_flags)
      report(done_steps, "east_left_flags", REPORT_W'(east_left_flags), REPORT_W'(left_flags));
    if (east_right_flags !== right_flags)
      report(done_steps, "east_right_flags", REPORT_W'(east_right_flags), REPORT_W'(right_flags));
    if (mask[CHECK_LEFT] && east_left_col !== left_col)
      report(done_steps, "east_left_col", REPORT_W'(east_left_col), REPORT_W'(left_col));
    if (mask[CHECK_RIGHT] && east_right_col !== right_col)
      report(done_steps, "east_right_col", REPORT_W'(east_right_col), REPORT_W'(right_col));
    if (mask[CHECK_BEST]) begin
      record_checks++;
      if (east_best !== best)
        report(done_steps, "east_best", east_best, best);
    end
    if (scan_out !== '0)
      report(done_steps, "scan_out", REPORT_W'(scan_out), '0);
  endtask

  // one pass per cycle, just after the rising edge
  task automatic run_case();
    int done_steps = 0;
    int pattern_cycle = -4;
    logic reset_seen = 1'b0;
    logic enable_seen = 1'b0;
    logic enable_now;
    logic pt_armed = 1'b0;
    logic [PT_W-1:0] pt_data_sent;
    logic pt_valid_sent;

    rst_n = 1'b0;
    pipe_en = 1'b0;
    drive_west(random_west());
    west_pt_data = random_wide();
    west_pt_valid = 1'($urandom() & 1);
    pt_data_sent = west_pt_data;
    pt_valid_sent = west_pt_valid;

    for (int cycle = 0; done_steps < steps || pattern_cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (enable_seen)
        done_steps++;

      // pass-through, one clock behind
      if (pt_armed && (east_pt_data !== pt_data_sent || east_pt_valid !== pt_valid_sent)) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("cycle %0d: pass-through mismatch", cycle);
      end
      pt_armed = 1'b1;

      // east outputs, which must hold still through stalls
      if (cycle > RESET_CYCLES + 1)
        check_east(done_steps);

      // the tile registers rst_n and pipe_en once
      enable_now = reset_seen && pipe_en;
      reset_seen = rst_n;
      enable_seen = enable_now;

      // west inputs outside the tile's steps are noise
      if (enable_now && done_steps < steps)
        drive_west(west_vector[done_steps]);
      else
        drive_west(random_west());

      rst_n = (cycle >= RESET_CYCLES);
      if (pattern_cycle >= 0 && pattern_cycle < cycles)
        pipe_en = enable_vector[pattern_cycle][0];
      else
        pipe_en = 1'b0;
      if (rst_n)
        pattern_cycle++;

      west_pt_data = random_wide();
      west_pt_valid = 1'($urandom() & 1);
      pt_data_sent = west_pt_data;
      pt_valid_sent = west_pt_valid;
    end

    $display("%0d steps, %0d output checks, %0d record checks, %0d errors",
             done_steps, checks, record_checks, errors);
    if (errors == 0 && done_steps == steps && record_checks > steps / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  initial begin
    string case_folder;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/tile";
    $readmemh({case_folder, "/length.hex"}, length_vector);
    steps = int'(length_vector[0]);
    cycles = int'(length_vector[1]);
    if (steps <= 0 || steps > MAX_STEPS || cycles <= 0 || cycles > MAX_CYCLES / 2) begin
      $display("bad case lengths %0d steps, %0d cycles", steps, cycles);
      $display("BENCH FAIL");
    end else begin
      $readmemh({case_folder, "/west.hex"}, west_vector, 0, steps - 1);
      $readmemh({case_folder, "/east.hex"}, east_vector, 0, steps - 1);
      $readmemh({case_folder, "/enable.hex"}, enable_vector, 0, cycles - 1);
      run_case();
    end
    finished = 1'b1;
    running = 1'b0;
  end

endmodule
