// Four-state reset check of dpd_top from an unknown start
`timescale 1ns/1ps

module dpd_xcheck_tb;

  localparam int POWER_CYCLES = 4;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int CLEAR_CYCLES = 2048;
  localparam int ACCEPT_LIMIT = 2100;
  localparam int TAIL_CYCLES = 300;
  localparam int PASSTHROUGH_LATENCY = 10;
  localparam int MAX_MESSAGES = 10;
  localparam realtime PERIOD = 1.0;
  localparam realtime DRIVE_DELAY = 0.001;
  localparam realtime TIME_LIMIT = 10000.0;

  // Width 640, height 24, lambda 16, one iteration, base 0
  localparam logic [63:0] CONFIG_BEAT = {19'd0, 5'd0, 4'd0, 4'd1, 8'd16, 1'b0, 11'd24, 12'd640};

  // Clock and device under test

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic         rst_n = 1'b1;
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
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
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
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("reset check failed");
      $display("BENCH FAIL %s (%0d errors in all)", first_error, errors);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", TIME_LIMIT));
    finish_run();
  end

  // Checks, sampled mid-cycle. The windows open as follows:
  //   s_axis_tready                 known and 0 from the first cycle with rst_n low
  //   m_axis_tvalid                 known and 0 from the second cycle with rst_n low
  //   s_axis_tready                 0 for the 2,048 cycles of the memory clear after rst_n rises
  //   m_axis_tvalid                 0 to the end, because no frame is sent
  //   m_axis_tuser, m_axis_tlast    known in every cycle in which m_axis_tvalid is 1
  //   pt_out_valid                  known from the 10th cycle of defined pt_in_valid, reset or not
  // The two sideband outputs qualify a beat and have no reset, so they are
  // unknown until the first beat loads them.

  bit reset_seen = 1'b0;
  int reset_cycles = 0;
  int since_release = 0;
  int start_unknown = 0;

  task automatic check_cycle();
    if (!reset_seen && rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        start_unknown++;
    end

    if (!rst_n) begin
      reset_cycles++;
      reset_seen = 1'b1;
      since_release = 0;
    end else if (reset_seen) begin
      since_release++;
    end

    if (reset_seen) begin
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      // m_axis_tvalid falls one cycle into reset, from a register of rst_n
      if (reset_cycles > 1 && $isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if (s_axis_tready === 1'b1 && (!rst_n || since_release <= CLEAR_CYCLES))
        fail($sformatf("s_axis_tready high %0d cycles after reset, within reset or the memory clear", since_release));
      if (m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high without a frame");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast}))
        fail($sformatf("m_axis_tvalid %b with m_axis_tuser %b and m_axis_tlast %b",
                       m_axis_tvalid, m_axis_tuser, m_axis_tlast));
    end

    if (cycle >= PASSTHROUGH_LATENCY && $isunknown(pt_out_valid))
      fail($sformatf("pt_out_valid is %b after %0d cycles of defined input", pt_out_valid, cycle));
  endtask

  // One cycle: check mid-cycle, then drive the next cycle's inputs just
  // after the rising edge

  bit offer = 1'b0;
  bit accepted = 1'b0;

  task automatic tick(bit next_rst_n);
    @(negedge clk);
    cycle++;
    check_cycle();
    if (offer && s_axis_tvalid && s_axis_tready === 1'b1) begin
      accepted = 1'b1;
      $display("[cycle %0d] configuration beat accepted %0d cycles after reset", cycle, since_release);
    end

    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = next_rst_n;
    s_axis_tvalid = offer && !accepted;
    s_axis_tuser = s_axis_tvalid;
    s_axis_tdata = s_axis_tvalid ? CONFIG_BEAT : '0;
    pt_in_valid = $urandom_range(1);
    pt_in_data = {8{$urandom}};
  endtask

  // Sequence

  initial begin
    int waited;

    // Power-up with rst_n high, then reset
    repeat (POWER_CYCLES - 1)
      tick(1'b1);
    tick(1'b0);
    repeat (RESET_CYCLES - 1)
      tick(1'b0);
    tick(1'b1);

    // Idle inputs, then one configuration beat held until it is taken
    repeat (IDLE_CYCLES)
      tick(1'b1);
    offer = 1'b1;
    waited = 0;
    while (!accepted && waited < ACCEPT_LIMIT) begin
      tick(1'b1);
      waited++;
    end
    if (!accepted)
      fail($sformatf("configuration beat not accepted %0d cycles after reset", since_release));

    repeat (TAIL_CYCLES)
      tick(1'b1);

    // A known start means the simulator did not start from X, so nothing
    // above was tested.
    if (start_unknown == 0)
      fail("s_axis_tready and m_axis_tvalid were known before reset, so the run did not start unknown");
    $display("[cycle %0d] %0d of %0d cycles before reset had an unknown s_axis_tready or m_axis_tvalid",
             cycle, start_unknown, POWER_CYCLES);
    finish_run();
  end

endmodule
