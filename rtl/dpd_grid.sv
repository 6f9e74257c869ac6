// Bilateral grid: splat, solver, grid packet and the six grid memories
// The clear after reset, the splat, the solver and the grid reader use the
// memories at different times of a frame, so every unit drives its own
// registered requests, zero when idle, and the requests are ORed per bank.
module dpd_grid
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
  input  logic [7:0]             cfg_lambda,
  input  logic [3:0]             cfg_iters,
  input  logic [4:0]             cfg_base,
  output logic                   splat_room,
  output logic                   grid_valid,
  output logic [63:0]            grid_data,
  output logic                   grid_last,
  input  logic                   grid_ready,
  output logic                   clear_busy
);

  // Memory clear after reset
  logic        clear_ce;
  logic [10:0] clear_addr;
  logic [10:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_count <= '0;
      clear_ce <= 1'b0;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_ce <= 1'b1;
      clear_addr <= clear_count;
      clear_count <= clear_count + 11'd1;
      clear_busy <= clear_count != 11'd2047;
    end else begin
      clear_ce <= 1'b0;
      clear_addr <= '0;
    end
  end

  // Units
  logic [2:0]       splat_ce;
  logic [2:0]       splat_we;
  logic [2:0][10:0] splat_addr;
  logic [2:0][38:0] splat_wdata;
  logic             splat_done;

  logic [2:0]       solver_sum_ce;
  logic [2:0]       solver_sum_we;
  logic [2:0][10:0] solver_sum_addr;
  logic [2:0][38:0] solver_sum_wdata;
  logic [2:0]       solver_iter_ce;
  logic [2:0]       solver_iter_we;
  logic [2:0][10:0] solver_iter_addr;
  logic [2:0][38:0] solver_iter_wdata;
  logic             solver_done;

  logic [2:0]       out_ce;
  logic [2:0][10:0] out_addr;

  logic [2:0][38:0] sum_rdata;
  logic [2:0][38:0] iter_rdata;

  dpd_splat u_splat (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_pix    (res_pix),
    .res_real   (res_real),
    .cfg_width  (cfg_width),
    .cfg_height (cfg_height),
    .cfg_base   (cfg_base),
    .splat_room (splat_room),
    .sum_ce     (splat_ce),
    .sum_we     (splat_we),
    .sum_addr   (splat_addr),
    .sum_wdata  (splat_wdata),
    .sum_rdata  (sum_rdata),
    .splat_done (splat_done)
  );

  dpd_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (splat_done),
    .cfg_lambda (cfg_lambda),
    .cfg_iters  (cfg_iters),
    .sum_ce     (solver_sum_ce),
    .sum_we     (solver_sum_we),
    .sum_addr   (solver_sum_addr),
    .sum_wdata  (solver_sum_wdata),
    .sum_rdata  (sum_rdata),
    .iter_ce    (solver_iter_ce),
    .iter_we    (solver_iter_we),
    .iter_addr  (solver_iter_addr),
    .iter_wdata (solver_iter_wdata),
    .iter_rdata (iter_rdata),
    .done       (solver_done)
  );

  dpd_grid_out u_grid_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (solver_done),
    .cfg_iters  (cfg_iters),
    .cfg_base   (cfg_base),
    .iter_ce    (out_ce),
    .iter_addr  (out_addr),
    .iter_rdata (iter_rdata),
    .grid_valid (grid_valid),
    .grid_data  (grid_data),
    .grid_last  (grid_last),
    .grid_ready (grid_ready)
  );

  // Bank requests
  logic [2:0]       sum_ce;
  logic [2:0]       sum_we;
  logic [2:0][10:0] sum_addr;
  logic [2:0][38:0] sum_wdata;
  logic [2:0]       iter_ce;
  logic [2:0]       iter_we;
  logic [2:0][10:0] iter_addr;
  logic [2:0][38:0] iter_wdata;

  for (genvar k = 0; k < 3; k++) begin : g_bank
    assign sum_ce[k] = clear_ce | splat_ce[k] | solver_sum_ce[k];
    assign sum_we[k] = clear_ce | splat_we[k] | solver_sum_we[k];
    assign sum_addr[k] = clear_addr | splat_addr[k] | solver_sum_addr[k];
    assign sum_wdata[k] = splat_wdata[k] | solver_sum_wdata[k];
    assign iter_ce[k] = clear_ce | solver_iter_ce[k] | out_ce[k];
    assign iter_we[k] = clear_ce | solver_iter_we[k];
    assign iter_addr[k] = clear_addr | solver_iter_addr[k] | out_addr[k];
    assign iter_wdata[k] = solver_iter_wdata[k];
  end

  dpd_sram_2048x39 u_sum_0 (
    .clk  (clk),
    .ce   (sum_ce[0]),
    .we   (sum_we[0]),
    .addr (sum_addr[0]),
    .wd   (sum_wdata[0]),
    .rd   (sum_rdata[0])
  );

  dpd_sram_2048x39 u_sum_1 (
    .clk  (clk),
    .ce   (sum_ce[1]),
    .we   (sum_we[1]),
    .addr (sum_addr[1]),
    .wd   (sum_wdata[1]),
    .rd   (sum_rdata[1])
  );

  dpd_sram_2048x39 u_sum_2 (
    .clk  (clk),
    .ce   (sum_ce[2]),
    .we   (sum_we[2]),
    .addr (sum_addr[2]),
    .wd   (sum_wdata[2]),
    .rd   (sum_rdata[2])
  );

  dpd_sram_2048x39 u_iter_0 (
    .clk  (clk),
    .ce   (iter_ce[0]),
    .we   (iter_we[0]),
    .addr (iter_addr[0]),
    .wd   (iter_wdata[0]),
    .rd   (iter_rdata[0])
  );

  dpd_sram_2048x39 u_iter_1 (
    .clk  (clk),
    .ce   (iter_ce[1]),
    .we   (iter_we[1]),
    .addr (iter_addr[1]),
    .wd   (iter_wdata[1]),
    .rd   (iter_rdata[1])
  );

  dpd_sram_2048x39 u_iter_2 (
    .clk  (clk),
    .ce   (iter_ce[2]),
    .we   (iter_we[2]),
    .addr (iter_addr[2]),
    .wd   (iter_wdata[2]),
    .rd   (iter_rdata[2])
  );

endmodule
