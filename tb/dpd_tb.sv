// Top-level testbench of dpd_top
`timescale 1ns/1ps

module dpd_tb;

  import dpd_pkg::*;

  localparam int DEPTH = 1 << 21;
  localparam int RESET_CYCLES = 20;
  localparam int CLEAR_CYCLES = 2048;
  localparam int READY_LIMIT = 2100;
  localparam int DRAIN_CYCLES = 4096;
  localparam int IDLE_LIMIT = 20000;
  localparam int PASS_LIMIT = 16384;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_MESSAGES = 10;
  localparam int MIN_WIDTH = (256 * LANES > 640) ? 256 * LANES : 640;
  localparam int PASSTHROUGH_LATENCY = 10;
  localparam int GRID_BEATS = 1536;
  localparam int GRID_HOLD = 64;
  localparam realtime DRIVE_DELAY = 0.001;

  // Deliberate one-cycle stalls in the backpressure run. The positions are
  // beats within a packet, 33 apart so every stall sits in full flow, and
  // they step through all eight beat phases modulo 8, which covers every
  // phase of an eight-pixel memory word for any LANES.
  localparam int STALL_SPACING = 33;
  localparam int STALL_FIRST = 32;
  localparam int STALL_ZONE = STALL_FIRST + 8 * STALL_SPACING;

  // Clock

  real period_ns;
  logic clk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.741;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      $fatal(1, "BENCH FAIL period_ns=%f is too short", period_ns);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Device under test

  logic         rst_n = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [255:0] pt_in_data;
  logic         pt_in_valid;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [7:0]   scan_out;

  dpd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  dpd_tb_passthrough pass_through (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // Run options

  string test;
  int seed;
  bit backpressure;
  bit measure_rate;

  // Errors

  int cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic void fail(string reason);
    if (errors == 0)
      first_error = $sformatf("at cycle %0d: %s", cycle, reason);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("[cycle %0d] ERROR %s", cycle, reason);
    if (errors == MAX_MESSAGES)
      $display("[cycle %0d] further errors are counted only", cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s (%0d errors in all)", first_error, errors);
      $fatal(1, "testbench %s failed", test);
    end
  endtask

  // Case files

  logic [67:0] in_beats [DEPTH];
  logic [67:0] out_beats [DEPTH];
  int in_count = 0;
  int out_count = 0;
  int segments;

  function automatic string case_file(string kind, int segment);
    return $sformatf("tests/cases/%s/%s%0d.hex", test, kind, segment);
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Each file ends on its sentinel line (bit 67). The previous sentinel is
  // cleared first, so a file without one cannot borrow it.
  task automatic load_segment(int segment);
    in_beats[in_count] = '0;
    out_beats[out_count] = '0;
    $readmemh(case_file("in", segment), in_beats);
    $readmemh(case_file("out", segment), out_beats);

    in_count = -1;
    for (int i = 0; i < DEPTH && in_count < 0; i++)
      if (in_beats[i][67])
        in_count = i;
    out_count = -1;
    for (int i = 0; i < DEPTH && out_count < 0; i++)
      if (out_beats[i][67])
        out_count = i;

    if (in_count < 0 || out_count < 0) begin
      fail($sformatf("segment %0d: no end line in %s or %s", segment,
                     case_file("in", segment), case_file("out", segment)));
      finish_run();
    end
    $display("[cycle %0d] segment %0d: %0d input beats, %0d output beats",
             cycle, segment, in_count, out_count);
  endtask

  // Stream state

  int segment = 0;
  int in_index;
  int source_limit;
  int out_index;
  int idle;

  bit hold_reset = 1'b1;
  bit source_on = 1'b0;
  int source_gap;
  int gap_done_at;
  int sink_stall;
  int stall_done_at;
  int gaps_seen;
  int stalls_seen;
  int waits_seen;
  bit sink_hold;

  int since_rise = 0;
  int reset_cycles = 0;
  bit ready_seen = 1'b0;
  bit held_valid = 1'b0;
  logic [65:0] held_beat;

  // input framing, as the specification defines it from the beats alone
  int pending_width;
  int pending_height;
  int pending_iterations;
  int pending_base;
  bit frame_open;
  bit dropping;
  bit input_closed;
  int frame_beats;
  int frame_length;
  int frames_started;
  int frames_ended;
  int frame_iterations [MAX_FRAMES];
  int frame_first [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_base [MAX_FRAMES];

  // output packets
  int packets_done;
  int packet_position;
  int grid_beats_taken;
  int grids_done;
  bit awaiting_grid;
  int last_result_cycle;

  // figures
  real rate_lowest = 1000.0;
  int rate_frames = 0;
  real solver_highest = 0.0;
  int solver_frames = 0;

  // frame gap
  bit frame_stalled;
  bit gap_open;
  int gap_frame;
  int gap_start;
  int gap_grid_end;
  int gap_filled;
  int gaps_measured = 0;

  task automatic clear_segment_state();
    in_index = 0;
    out_index = 0;
    idle = 0;
    source_gap = 0;
    gap_done_at = -1;
    sink_stall = 0;
    stall_done_at = -1;
    gaps_seen = 0;
    stalls_seen = 0;
    waits_seen = 0;
    sink_hold = 1'b0;
    pending_width = MIN_WIDTH;
    pending_height = 32;
    pending_iterations = 2;
    pending_base = -4;
    frame_open = 1'b0;
    dropping = 1'b0;
    input_closed = 1'b0;
    frame_beats = 0;
    frame_length = 0;
    frames_started = 0;
    frames_ended = 0;
    packets_done = 0;
    packet_position = 0;
    grid_beats_taken = 0;
    grids_done = 0;
    awaiting_grid = 1'b0;
    last_result_cycle = 0;
    frame_stalled = 1'b0;
    gap_open = 1'b0;
  endtask

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic bit stall_position(int position);
    return position >= STALL_FIRST && position < STALL_ZONE &&
           (position - STALL_FIRST) % STALL_SPACING == 0;
  endfunction

  // Reset and clear window

  task automatic check_reset_window();
    if (!rst_n) begin
      since_rise = 0;
      ready_seen = 1'b0;
      if (s_axis_tready)
        fail("s_axis_tready high while rst_n is low");
      // m_axis_tvalid falls one cycle into reset, from a register of rst_n
      if (m_axis_tvalid && reset_cycles > 0)
        fail("m_axis_tvalid high after the first cycle with rst_n low");
      reset_cycles++;
      return;
    end

    reset_cycles = 0;

    if (since_rise <= READY_LIMIT)
      since_rise++;
    if (since_rise <= CLEAR_CYCLES) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after reset, within the memory clear", since_rise));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high %0d cycles after reset, within the memory clear", since_rise));
    end
    if (s_axis_tready)
      ready_seen = 1'b1;
    if (since_rise == READY_LIMIT && !ready_seen)
      fail($sformatf("s_axis_tready still low %0d cycles after reset", READY_LIMIT));
  endtask

  // Output stream

  // A stalled beat must stay offered and unchanged until it is taken.
  task automatic check_output_hold();
    logic [65:0] beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (rst_n && held_valid) begin
      if (!m_axis_tvalid)
        fail($sformatf("segment %0d: m_axis_tvalid dropped without a transfer before beat %0d", segment, out_index));
      else if (beat != held_beat)
        fail($sformatf("segment %0d: beat %0d changed while stalled: user %b last %b data %h, then user %b last %b data %h",
                       segment, out_index, held_beat[65], held_beat[64], held_beat[63:0],
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end
    held_valid = rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = beat;
  endtask

  task automatic take_output();
    logic [65:0] beat;
    logic [65:0] expected;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (out_index >= out_count) begin
      fail($sformatf("segment %0d: beat %0d is beyond the %0d expected: user %b last %b data %h",
                     segment, out_index, out_count, m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end else begin
      expected = out_beats[out_index][65:0];
      if (beat != expected)
        fail($sformatf("segment %0d: beat %0d expected user %b last %b data %h, got user %b last %b data %h",
                       segment, out_index, expected[65], expected[64], expected[63:0],
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end

    // no output ahead of its input
    if (!m_axis_tuser && frames_started <= grids_done)
      fail($sformatf("segment %0d: result beat %0d before frame %0d has started", segment, out_index, grids_done));
    if (m_axis_tuser && frames_ended <= grids_done)
      fail($sformatf("segment %0d: grid beat %0d before the input of frame %0d has ended", segment, out_index, grids_done));

    // Solver time per pass, from the last result beat to the first grid
    // beat over N + 1 passes. It is an upper bound, because the gap also
    // holds the last splats and the grid read-out latency.
    if (!m_axis_tuser && m_axis_tlast) begin
      awaiting_grid = 1'b1;
      last_result_cycle = cycle;
    end
    if (m_axis_tuser && awaiting_grid) begin
      real per_pass;
      awaiting_grid = 1'b0;
      if (grids_done < frames_started && grids_done < MAX_FRAMES) begin
        per_pass = real'(cycle - last_result_cycle) / real'(frame_iterations[grids_done] + 1);
        if (per_pass > solver_highest)
          solver_highest = per_pass;
        solver_frames++;
      end
    end

    if (m_axis_tuser)
      grid_beats_taken++;
    if (m_axis_tlast) begin
      packets_done++;
      packet_position = 0;
      stall_done_at = -1;
    end else begin
      packet_position++;
    end
    if (m_axis_tuser && m_axis_tlast) begin
      grids_done++;
      input_closed = 1'b0;
      if (gap_open)
        gap_grid_end = cycle;
    end
    out_index++;
  endtask

  // Input stream

  task automatic end_frame(int frame);
    real rate;
    frame_open = 1'b0;
    input_closed = 1'b1;
    dropping = !s_axis_tlast;
    frames_ended++;
    if (frame >= MAX_FRAMES)
      return;

    gap_open = 1'b1;
    gap_frame = frame;
    gap_start = cycle;
    gap_grid_end = -1;
    gap_filled = frame_length - frame_beats;

    // accepted pixel beats over the cycles from first to last, inclusive
    rate = 100.0 * real'(frame_beats) / real'(cycle - frame_first[frame] + 1);
    if (!measure_rate)
      return;
    if (rate < 100.0)
      fail($sformatf("segment %0d: frame %0d sustained %0.3f%% of the beat rate, 100%% required",
                     segment, frame, rate));
    if (test == "widths")
      $display("FIGURE sustained_rate_pct %0.2f", $floor(rate * 100.0) / 100.0);
    if (rate < rate_lowest)
      rate_lowest = rate;
    rate_frames++;
  endtask

  task automatic take_input();
    in_index++;

    // configuration beat, applies from the next frame on
    if (s_axis_tuser) begin
      pending_width = clamp(int'(s_axis_tdata[11:0]), MIN_WIDTH, 2048);
      pending_height = clamp(int'(s_axis_tdata[22:12]), 24, 1536);
      pending_iterations = int'(s_axis_tdata[35:32]);
      pending_base = clamp(int'($signed(s_axis_tdata[44:40])), -8, 8);
      return;
    end

    // pixel beats after a missing tlast
    if (dropping) begin
      if (s_axis_tlast)
        dropping = 1'b0;
      return;
    end

    if (!frame_open) begin
      frame_open = 1'b1;
      frame_beats = 0;
      frame_stalled = 1'b0;
      frame_length = pending_height * ((pending_width + LANES - 1) / LANES);
      if (frames_started < MAX_FRAMES) begin
        frame_iterations[frames_started] = pending_iterations;
        frame_first[frames_started] = cycle;
        frame_width[frames_started] = pending_width;
        frame_height[frames_started] = pending_height;
        frame_base[frames_started] = pending_base;
      end
      frames_started++;
    end
    frame_beats++;
    if (s_axis_tlast || frame_beats == frame_length)
      end_frame(frames_started - 1);
  endtask

  // Frame gap

  // Cycles with s_axis_tready low after a frame's last pixel beat. The
  // latency term gathers the input register and feeder (6), the chain and fit
  // (41), the splat's last flush (14), the solver start (1), the grid read-out
  // (5) and the ready handshake (2).
  localparam int SOLVER_PASS_CYCLES = 12316;
  localparam int GRID_PACKET_CYCLES = 4 * GRID_BEATS;
  localparam int GAP_LATENCY = 69;

  function automatic int expected_gap(int frame);
    int row_beats;
    int left_delay;
    row_beats = (frame_width[frame] + LANES - 1) / LANES;
    left_delay = frame_base[frame] < 0 ? (LANES - 1 - frame_base[frame]) / LANES : 0;
    return 2 * row_beats + left_delay + SOLVER_PASS_CYCLES * (frame_iterations[frame] + 1) + GRID_PACKET_CYCLES +
           GAP_LATENCY;
  endfunction

  task automatic close_gap();
    int gap;
    int expected;
    string note;
    gap_open = 1'b0;
    gap = cycle - gap_start - 1;
    expected = expected_gap(gap_frame) + gap_filled;
    note = "";
    if (gap_filled > 0)
      note = $sformatf(", %0d beats made up", gap_filled);
    if (frame_stalled)
      note = {note, ", sink stalled"};
    $display("FRAME_GAP segment %0d frame %0d: %0d x %0d, N %0d, base %0d, last pixel beat at cycle %0d, last grid beat %0d cycles later, s_axis_tready low for %0d cycles, expected %0d%s",
             segment, gap_frame, frame_width[gap_frame], frame_height[gap_frame], frame_iterations[gap_frame],
             frame_base[gap_frame], gap_start, gap_grid_end - gap_start, gap, expected, note);
    gaps_measured++;

    // Sink stalls from the frame's first beat on can only lengthen the gap,
    // so such a frame is held to the figure as a lower bound.
    if (frame_stalled ? gap < expected : gap != expected)
      fail($sformatf("segment %0d: frame %0d kept s_axis_tready low for %0d cycles after its last pixel beat, %s %0d",
                     segment, gap_frame, gap, frame_stalled ? "at least" : "expected", expected));
  endtask

  // Source and sink

  task automatic plan_source(bit accepted, output bit valid, output logic [65:0] beat);
    int position;
    valid = 1'b0;
    beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

    if (!source_on)
      return;
    if (s_axis_tvalid && !accepted) begin
      valid = 1'b1;
      return;
    end
    if (in_index >= source_limit)
      return;

    if (backpressure) begin
      position = frame_open ? frame_beats : 0;
      if (source_gap > 0) begin
        source_gap--;
        return;
      end
      if (segment == 0 && frames_started <= 1 && !in_beats[in_index][65] &&
          stall_position(position) && gap_done_at != position) begin
        gap_done_at = position;
        return;
      end
      if (!(segment == 0 && packets_done == 0 && packet_position <= STALL_ZONE)) begin
        if ($urandom_range(127) == 0) begin
          source_gap = $urandom_range(63);
          return;
        end
        if ($urandom_range(3) == 0)
          return;
      end
    end

    valid = 1'b1;
    beat = in_beats[in_index][65:0];
  endtask

  // A deliberate stall holds m_axis_tready low until the beat at a stall
  // position is offered, and raises it after that beat has waited one cycle.
  function automatic bit plan_sink();
    if (sink_hold)
      return 1'b0;
    if (!backpressure)
      return 1'b1;

    if (sink_stall > 0) begin
      sink_stall--;
      return 1'b0;
    end
    if (segment == 0 && packets_done <= 1 && packet_position <= STALL_ZONE) begin
      if (!stall_position(packet_position) || stall_done_at == packet_position)
        return 1'b1;
      if (m_axis_tvalid && !m_axis_tready) begin
        stall_done_at = packet_position;
        return 1'b1;
      end
      return 1'b0;
    end
    if ($urandom_range(511) == 0) begin
      sink_stall = $urandom_range(127);
      return 1'b0;
    end
    return $urandom_range(3) != 0;
  endfunction

  // One clock cycle: sample everything mid-cycle, then drive the next
  // cycle's inputs 1 ps after the rising edge. Driving at the edge itself
  // races with the flip-flops of the design in the simulator.
  task automatic tick();
    bit s_fire;
    bit m_fire;
    bit next_valid;
    bit next_ready;
    logic [65:0] next_beat;

    @(negedge clk);
    cycle++;
    s_fire = rst_n && s_axis_tvalid && s_axis_tready;
    m_fire = rst_n && m_axis_tvalid && m_axis_tready;

    check_reset_window();
    check_output_hold();
    if (rst_n && input_closed && s_axis_tready)
      fail($sformatf("segment %0d: s_axis_tready high before the grid packet of frame %0d was accepted",
                     segment, frames_ended - 1));

    if (m_fire)
      take_output();
    if (s_fire)
      take_input();
    idle = (s_fire || m_fire) ? 0 : idle + 1;

    // flow statistics
    if (rst_n && s_axis_tready && !s_axis_tvalid && in_index < source_limit)
      gaps_seen++;
    if (rst_n && s_axis_tvalid && !s_axis_tready)
      waits_seen++;
    if (rst_n && m_axis_tvalid && !m_axis_tready)
      stalls_seen++;

    if ((frame_open || gap_open) && rst_n && m_axis_tvalid && !m_axis_tready)
      frame_stalled = 1'b1;
    if (gap_open && rst_n && s_axis_tready && gap_grid_end >= 0)
      close_gap();

    plan_source(s_fire, next_valid, next_beat);
    next_ready = plan_sink();

    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = !hold_reset;
    s_axis_tvalid = next_valid;
    s_axis_tuser = next_beat[65];
    s_axis_tlast = next_beat[64];
    s_axis_tdata = next_beat[63:0];
    m_axis_tready = next_ready;
  endtask

  // Sequence

  // rst_n falls at the first edge, while the last cycle of the previous
  // segment is still checked against its own case. It rises 20 cycles later,
  // together with the first offer of the new segment's source.
  task automatic start_segment(int next);
    hold_reset = 1'b1;
    source_on = 1'b0;
    tick();

    segment = next;
    load_segment(segment);
    clear_segment_state();
    repeat (RESET_CYCLES - 1)
      tick();

    hold_reset = 1'b0;
    source_on = 1'b1;
    tick();
  endtask

  function automatic int idle_limit();
    if (input_closed && frames_ended > 0 && frames_ended <= MAX_FRAMES)
      return IDLE_LIMIT + PASS_LIMIT * (frame_iterations[frames_ended - 1] + 1);
    return IDLE_LIMIT;
  endfunction

  // Cuts by reset. The reset run cuts segment 1 after 90% of its input beats
  // (rounded up), and segment 3 in the middle of its grid packet. There the
  // sink is held off first, so the packet FIFO is full when reset comes.
  typedef enum {CUT_NONE, CUT_INPUT, CUT_GRID} cut_t;

  function automatic cut_t segment_cut(int number);
    if (test != "reset")
      return CUT_NONE;
    if (number == 1)
      return CUT_INPUT;
    if (number == 3)
      return CUT_GRID;
    return CUT_NONE;
  endfunction

  task automatic run_segment(cut_t cut);
    source_limit = cut == CUT_INPUT ? (9 * in_count + 9) / 10 : in_count;
    forever begin
      tick();

      if (cut == CUT_INPUT && in_index >= source_limit) begin
        $display("[cycle %0d] segment %0d cut by reset after %0d of %0d input beats, %0d output beats",
                 cycle, segment, in_index, in_count, out_index);
        if (out_index == 0)
          fail($sformatf("segment %0d: no output beat before the reset", segment));
        return;
      end

      if (cut == CUT_GRID && grid_beats_taken >= GRID_BEATS / 2) begin
        sink_hold = 1'b1;
        repeat (GRID_HOLD)
          tick();
        if (!m_axis_tvalid)
          fail($sformatf("segment %0d: no grid beat offered after %0d of %0d were taken",
                         segment, grid_beats_taken, GRID_BEATS));
        $display("[cycle %0d] segment %0d cut by reset after %0d of %0d grid beats, sink held off for %0d cycles",
                 cycle, segment, grid_beats_taken, GRID_BEATS, GRID_HOLD);
        return;
      end

      if (out_index >= out_count && in_index >= in_count) begin
        if (cut == CUT_GRID)
          fail($sformatf("segment %0d: ended before the reset in its grid packet", segment));
        break;
      end

      if (idle > idle_limit()) begin
        fail($sformatf("segment %0d: watchdog, no transfer for %0d cycles; %0d of %0d input beats accepted, %0d of %0d output beats received",
                       segment, idle, in_index, in_count, out_index, out_count));
        finish_run();
      end
    end

    // drain window, any beat now is one too many
    repeat (DRAIN_CYCLES)
      tick();
    if (gap_open && gap_grid_end >= 0)
      fail($sformatf("segment %0d: s_axis_tready still low %0d cycles after the grid packet of frame %0d",
                     segment, cycle - gap_grid_end, gap_frame));
    $display("[cycle %0d] segment %0d done: %0d source gaps, %0d sink stalls, %0d cycles of a source beat waiting",
             cycle, segment, gaps_seen, stalls_seen, waits_seen);
  endtask

  task automatic report_passthrough();
    int shortest;
    int longest;
    int unmatched;
    int first_unmatched;
    int window;
    pass_through.summarize(shortest, longest, unmatched, first_unmatched, window);

    if (window < 100) begin
      fail($sformatf("pass-through observed for only %0d cycles", window));
      return;
    end
    if (unmatched > 0) begin
      fail($sformatf("pass-through: %0d bits follow no fixed latency, first bit %0d", unmatched, first_unmatched));
      return;
    end
    if (shortest != PASSTHROUGH_LATENCY || longest != PASSTHROUGH_LATENCY)
      fail($sformatf("pass-through latency %0d to %0d cycles, %0d required", shortest, longest,
                     PASSTHROUGH_LATENCY));
    if (test == "workload") begin
      $display("FIGURE passthrough_latency_cycles %0d", longest);
      $display("FIGURE passthrough_latency_spread_cycles %0d", longest - shortest);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    if (!(test inside {"workload", "widths", "backpressure", "reset", "malformed", "shifts", "bases", "grid"})) begin
      fail($sformatf("unknown test '%s'", test));
      finish_run();
    end
    backpressure = test == "backpressure";
    measure_rate = test inside {"workload", "widths"};

    segments = 0;
    while (file_exists(case_file("in", segments)))
      segments++;
    if (segments == 0) begin
      fail($sformatf("no case file %s", case_file("in", 0)));
      finish_run();
    end
    for (int k = 0; k < segments; k++)
      if (!file_exists(case_file("out", k))) begin
        fail($sformatf("no case file %s", case_file("out", k)));
        finish_run();
      end
    if (test == "reset" && segments < 5) begin
      fail($sformatf("the reset run needs five segments, found %0d", segments));
      finish_run();
    end
    $display("test %s, seed %0d, %0d segments, LANES %0d", test, seed, segments, LANES);

    for (int k = 0; k < segments; k++) begin
      start_segment(k);
      run_segment(segment_cut(k));
    end

    report_passthrough();
    if (measure_rate && rate_frames == 0)
      fail("no frame to measure the sustained rate on");
    if (test == "workload") begin
      if (solver_frames == 0)
        fail("no frame to measure the solver on");
      if (gaps_measured == 0)
        fail("no frame to measure the frame gap on");
      $display("FIGURE sustained_rate_pct %0.2f", $floor(rate_lowest * 100.0) / 100.0);
      $display("FIGURE solver_iteration_cycles %0.1f", $ceil(solver_highest * 10.0) / 10.0);
    end
    finish_run();
  end

endmodule
