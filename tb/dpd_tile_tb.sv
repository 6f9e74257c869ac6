// Testbench of the correlation tile against the cases of tests/gen_tile_cases.py
module dpd_tile_tb;
  import dpd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_W = LANES * (REC_W + 2 * (COL_W + FLAG_W));
  localparam int OUT_W = IN_W + 3;
  localparam int MAX_CYCLES = 1 << 14;
  localparam int MAX_STEPS = 1 << 14;
  localparam int MAX_EVENTS = 1 << 14;
  localparam int MAX_IDLE = 1 << 16;
  localparam int WATCHDOG_CYCLES = 1 << 17;
  localparam int REPORT_LIMIT = 10;
  localparam int REPORT_W = LANES * REC_W;
  localparam int HOLD_WEST = 1;

  localparam int CHECK_LEFT = 0;
  localparam int CHECK_RIGHT = 1;
  localparam int CHECK_BEST = 2;

  // Clock

  real period_ns = 0.741;
  logic clk = 1'b0;
  int cycle = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.741;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4)
      $fatal(1, "BENCH FAIL period_ns=%f is too short", period_ns);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Device under test

  logic                    rst_n = 1'b0;
  logic                    pipe_en = 1'b0;
  logic [LANES*COL_W-1:0]  west_left_col = '0;
  logic [LANES*FLAG_W-1:0] west_left_flags = '0;
  logic [LANES*COL_W-1:0]  west_right_col = '0;
  logic [LANES*FLAG_W-1:0] west_right_flags = '0;
  logic [LANES*REC_W-1:0]  west_best = '0;
  logic [PT_W-1:0]         west_pt_data = '0;
  logic                    west_pt_valid = 1'b0;
  logic [LANES*COL_W-1:0]  east_left_col;
  logic [LANES*FLAG_W-1:0] east_left_flags;
  logic [LANES*COL_W-1:0]  east_right_col;
  logic [LANES*FLAG_W-1:0] east_right_flags;
  logic [LANES*REC_W-1:0]  east_best;
  logic [PT_W-1:0]         east_pt_data;
  logic                    east_pt_valid;
  logic [SCAN_W-1:0]       scan_out;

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

  // Errors

  string test = "";
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("[cycle %0d] ERROR %s", cycle, reason);
    if (errors == REPORT_LIMIT)
      $display("[cycle %0d] further errors are counted only", cycle);
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "tile testbench failed");
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog expired after %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // Case files

  // Each line carries one bit more than its data, set only on the sentinel line that ends the file.
  logic [2:0]     control_lines [MAX_CYCLES+1];
  logic [IN_W:0]  west_lines [MAX_STEPS+1];
  logic [OUT_W:0] east_lines [MAX_EVENTS+1];
  logic [32:0]    length_words [6];
  int cycles;
  int steps;
  int events;
  int options;
  int idle;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string case_file(string name);
    return $sformatf("tests/cases/tile/%s/%s.hex", test, name);
  endfunction

  task automatic load_case(output bit loaded);
    bit stray;
    loaded = 1'b0;
    foreach (length_words[i])
      length_words[i] = '0;
    foreach (control_lines[i])
      control_lines[i] = '0;
    foreach (west_lines[i])
      west_lines[i] = '0;
    foreach (east_lines[i])
      east_lines[i] = '0;
    if (!file_exists(case_file("length")) || !file_exists(case_file("control"))
        || !file_exists(case_file("west")) || !file_exists(case_file("east"))) begin
      fail($sformatf("test %s: missing case files in tests/cases/tile/%s", test, test));
      return;
    end

    $readmemh(case_file("length"), length_words);
    stray = 1'b0;
    for (int i = 0; i < 5; i++)
      stray |= length_words[i][32];
    if (stray || !length_words[5][32]) begin
      fail($sformatf("test %s: %s does not hold five words and an end line", test, case_file("length")));
      return;
    end
    cycles = int'(length_words[0][31:0]);
    steps = int'(length_words[1][31:0]);
    events = int'(length_words[2][31:0]);
    options = int'(length_words[3][31:0]);
    idle = int'(length_words[4][31:0]);
    if (cycles < 2 || cycles > MAX_CYCLES || steps < 1 || steps > MAX_STEPS || events < 1
        || events > MAX_EVENTS || idle < 0 || idle > MAX_IDLE) begin
      fail($sformatf("test %s: bad lengths %0d cycles, %0d steps, %0d events, %0d idle cycles", test, cycles,
                     steps, events, idle));
      return;
    end

    $readmemh(case_file("control"), control_lines, 0, cycles);
    $readmemh(case_file("west"), west_lines, 0, steps);
    $readmemh(case_file("east"), east_lines, 0, events);
    stray = 1'b0;
    for (int i = 0; i < cycles; i++)
      stray |= control_lines[i][2];
    for (int i = 0; i < steps; i++)
      stray |= west_lines[i][IN_W];
    for (int i = 0; i < events; i++)
      stray |= east_lines[i][OUT_W];
    if (stray || !control_lines[cycles][2] || !west_lines[steps][IN_W] || !east_lines[events][OUT_W]) begin
      fail($sformatf("test %s: case files do not match their lengths (%0d cycles, %0d steps, %0d events)",
                     test, cycles, steps, events));
      return;
    end
    if (idle > 0 && east_lines[events-1][OUT_W-1 -: 3] != 3'b111) begin
      fail($sformatf("test %s: the outputs that must hold through the idle cycles are not all compared", test));
      return;
    end
    loaded = 1'b1;
  endtask

  // Stimulus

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

  // Checks

  int flag_checks;
  int left_checks;
  int right_checks;
  int record_checks;
  int passthrough_checks;

  function automatic void compare(int event_index, string what, logic [REPORT_W-1:0] seen,
                                  logic [REPORT_W-1:0] expected);
    if (seen !== expected)
      fail($sformatf("test %s, event %0d: %s is %h, expected %h", test, event_index, what, seen, expected));
  endfunction

  // outputs after the given event; scan_out is left alone, since scan insertion rewires it
  function automatic void check_east(int event_index);
    logic [2:0]              mask;
    logic [LANES*COL_W-1:0]  left_col;
    logic [LANES*FLAG_W-1:0] left_flags;
    logic [LANES*COL_W-1:0]  right_col;
    logic [LANES*FLAG_W-1:0] right_flags;
    logic [LANES*REC_W-1:0]  best;
    {mask, best, right_flags, right_col, left_flags, left_col} = east_lines[event_index][OUT_W-1:0];
    flag_checks++;
    compare(event_index, "east_left_flags", REPORT_W'(east_left_flags), REPORT_W'(left_flags));
    compare(event_index, "east_right_flags", REPORT_W'(east_right_flags), REPORT_W'(right_flags));
    if (mask[CHECK_LEFT]) begin
      left_checks++;
      compare(event_index, "east_left_col", REPORT_W'(east_left_col), REPORT_W'(left_col));
    end
    if (mask[CHECK_RIGHT]) begin
      right_checks++;
      compare(event_index, "east_right_col", REPORT_W'(east_right_col), REPORT_W'(right_col));
    end
    if (mask[CHECK_BEST]) begin
      record_checks++;
      compare(event_index, "east_best", east_best, best);
    end
  endfunction

  // One pass per cycle, a quarter period after the rising edge. The bench follows the tile's registered reset
  // and enable (interface description, Tile ports) to know after each edge how many steps and events have passed.
  task automatic run_case();
    int done_steps = 0;
    int done_events = 0;
    int errors_before = errors;
    logic reset_n = 1'b1;
    logic previous_reset_n = 1'b1;
    logic enable = 1'b0;
    logic stepped;
    logic reset_acts;
    logic [PT_W-1:0] pt_data_sent;
    logic pt_valid_sent;
    logic pt_armed = 1'b0;

    flag_checks = 0;
    left_checks = 0;
    right_checks = 0;
    record_checks = 0;
    passthrough_checks = 0;

    {rst_n, pipe_en} = control_lines[0][1:0];
    if (!(options & HOLD_WEST))
      drive_west(random_west());
    west_pt_data = random_wide();
    west_pt_valid = 1'($urandom() & 1);
    pt_data_sent = west_pt_data;
    pt_valid_sent = west_pt_valid;

    for (int edge_index = 0; edge_index < cycles + idle; edge_index++) begin
      @(posedge clk);
      #(period_ns / 4.0);

      // what the edge just passed did
      stepped = enable;
      reset_acts = !reset_n && previous_reset_n;
      if (stepped)
        done_steps++;
      if (stepped || reset_acts)
        done_events++;
      previous_reset_n = reset_n;
      enable = reset_n && pipe_en;
      reset_n = rst_n;

      // pass-through, one clock behind with no reset
      if (pt_armed) begin
        passthrough_checks++;
        if (east_pt_data !== pt_data_sent || east_pt_valid !== pt_valid_sent)
          fail($sformatf("test %s: pass-through is %b/%h, expected %b/%h", test, east_pt_valid, east_pt_data,
                         pt_valid_sent, pt_data_sent));
      end
      pt_armed = 1'b1;

      // east outputs, which must hold between events
      if (done_events > events || done_steps > steps) begin
        fail($sformatf("test %s: %0d events and %0d steps, more than the case's %0d and %0d", test, done_events,
                       done_steps, events, steps));
        return;
      end
      if (done_events > 0)
        check_east(done_events - 1);

      // inputs for the next cycle, idle after the control lines
      if (edge_index + 1 < cycles)
        {rst_n, pipe_en} = control_lines[edge_index+1][1:0];
      else
        {rst_n, pipe_en} = 2'b10;
      if (enable && done_steps < steps)
        drive_west(west_lines[done_steps][IN_W-1:0]);
      else if (!(options & HOLD_WEST))
        drive_west(random_west());
      west_pt_data = random_wide();
      west_pt_valid = 1'($urandom() & 1);
      pt_data_sent = west_pt_data;
      pt_valid_sent = west_pt_valid;
    end

    $display("test %s: %0d cycles (%0d idle), %0d steps, %0d events; %0d flag, %0d left, %0d right, %0d record and %0d pass-through checks, %0d errors",
             test, cycles + idle, idle, done_steps, done_events, flag_checks, left_checks, right_checks,
             record_checks, passthrough_checks, errors - errors_before);
    if (done_steps != steps || done_events != events)
      fail($sformatf("test %s: %0d steps and %0d events, the case has %0d and %0d", test, done_steps, done_events,
                     steps, events));
    if (left_checks < steps - 2 || record_checks < steps / 2)
      fail($sformatf("test %s: too few column or record checks", test));
  endtask

  // Runs

  initial begin
    string runs[$];
    bit loaded;
    if ($value$plusargs("test=%s", test))
      runs.push_back(test);
    else
      runs = '{"workload", "mixed", "reset"};

    foreach (runs[i]) begin
      test = runs[i];
      load_case(loaded);
      if (!loaded)
        break;
      run_case();
      if (test == "workload")
        $display("FIGURE cycles %0d", cycles + idle);
    end
    finish_bench();
  end

endmodule
