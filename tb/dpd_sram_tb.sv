// Testbench of the two memory wrappers and the macro models
`timescale 1ns/1ps

module dpd_sram_tb;

  logic clk = 1'b0;
  logic running = 1'b1;

  initial begin
    while (running) begin
      #0.5 clk = ~clk;
    end
  end

  // Line memory

  logic         line_ce = 1'b0;
  logic         line_we = 1'b0;
  logic [7:0]   line_addr = '0;
  logic [127:0] line_wdata = '0;
  logic [127:0] line_rdata;

  dpd_sram_256x128 u_line (
    .clk   (clk),
    .ce    (line_ce),
    .we    (line_we),
    .addr  (line_addr),
    .wdata (line_wdata),
    .rdata (line_rdata)
  );

  // Grid memory

  logic        grid_ce = 1'b0;
  logic        grid_we = 1'b0;
  logic [10:0] grid_addr = '0;
  logic [38:0] grid_wd = '0;
  logic [38:0] grid_rd;

  dpd_sram_2048x39 u_grid (
    .clk  (clk),
    .ce   (grid_ce),
    .we   (grid_we),
    .addr (grid_addr),
    .wd   (grid_wd),
    .rd   (grid_rd)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_line(input logic [127:0] want, input string what);
    checks++;
    if (line_rdata !== want) begin
      errors++;
      $display("line memory %s: got %h, want %h", what, line_rdata, want);
    end
  endtask

  task automatic expect_grid(input logic [38:0] want, input string what);
    checks++;
    if (grid_rd !== want) begin
      errors++;
      $display("grid memory %s: got %h, want %h", what, grid_rd, want);
    end
  endtask

  // One access in one cycle, then the request is dropped
  task automatic line_access(input logic write, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    line_ce = 1'b1;
    line_we = write;
    line_addr = addr;
    line_wdata = data;
    @(negedge clk);
    line_ce = 1'b0;
    line_we = 1'b0;
    line_wdata = '0;
  endtask

  task automatic grid_access(input logic write, input logic [10:0] addr, input logic [38:0] data);
    @(negedge clk);
    grid_ce = 1'b1;
    grid_we = write;
    grid_addr = addr;
    grid_wd = data;
    @(negedge clk);
    grid_ce = 1'b0;
    grid_we = 1'b0;
    grid_wd = '0;
  endtask

  localparam logic [127:0] LINE_FIRST = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  localparam logic [127:0] LINE_SECOND = 128'h5a5a_0f0f_3c3c_9696_a5a5_f0f0_c3c3_6969;
  localparam logic [127:0] LINE_OTHER = 128'hdead_beef_0000_1111_2222_3333_4444_5555;
  localparam logic [38:0] GRID_FIRST = 39'h12_3456_789a;
  localparam logic [38:0] GRID_SECOND = 39'h6d_cba9_8765;
  localparam logic [38:0] GRID_OTHER = 39'h55_aaaa_5555;

  initial begin
    repeat (4) @(negedge clk);

    // Line memory: a neighbour, the same word written twice, then reads
    line_access(1'b1, 8'd201, LINE_OTHER);
    line_access(1'b1, 8'd200, LINE_FIRST);
    line_access(1'b1, 8'd200, LINE_SECOND);
    @(negedge clk);
    expect_line(LINE_FIRST, "old word returned by the second write");
    line_access(1'b0, 8'd200, '0);
    @(negedge clk);
    expect_line(LINE_SECOND, "read after two writes");
    repeat (3) @(negedge clk);
    expect_line(LINE_SECOND, "read data held while idle");
    line_access(1'b0, 8'd201, '0);
    @(negedge clk);
    expect_line(LINE_OTHER, "neighbouring word");

    // Grid memory: the same sequence
    grid_access(1'b1, 11'd1501, GRID_OTHER);
    grid_access(1'b1, 11'd1500, GRID_FIRST);
    grid_access(1'b1, 11'd1500, GRID_SECOND);
    grid_access(1'b0, 11'd1500, '0);
    @(negedge clk);
    expect_grid(GRID_SECOND, "read after two writes");
    repeat (3) @(negedge clk);
    expect_grid(GRID_SECOND, "read data held while idle");
    grid_access(1'b1, 11'd1500, GRID_FIRST);
    repeat (2) @(negedge clk);
    expect_grid(GRID_SECOND, "read data held over a write");
    grid_access(1'b0, 11'd1501, '0);
    @(negedge clk);
    expect_grid(GRID_OTHER, "neighbouring word");

    if (errors == 0) begin
      $display("%0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed", errors, checks);
      $fatal(1, "BENCH FAIL");
    end
    running = 1'b0;
  end

endmodule
