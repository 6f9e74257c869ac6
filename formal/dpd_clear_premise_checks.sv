// Premises of the formal proofs of survivors 7 and 9, bound into the grid
module dpd_clear_premise (
  input logic             clk,
  input logic             rst_n,
  input logic             clear_busy,
  input logic             clear_ce,
  input logic [2:0]       splat_ce,
  input logic [2:0]       splat_we,
  input logic [2:0][10:0] splat_addr,
  input logic [2:0][38:0] splat_wdata,
  input logic [2:0]       solver_sum_ce,
  input logic [2:0]       solver_sum_we,
  input logic [2:0][10:0] solver_sum_addr,
  input logic [2:0][38:0] solver_sum_wdata,
  input logic [2:0]       solver_iter_ce,
  input logic [2:0]       solver_iter_we,
  input logic [2:0][10:0] solver_iter_addr,
  input logic [2:0][38:0] solver_iter_wdata,
  input logic [2:0]       out_ce,
  input logic [2:0][10:0] out_addr
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Every request line of every unit
  logic units_idle;

  assign units_idle = splat_ce == '0 && splat_we == '0 && splat_addr == '0 && splat_wdata == '0
                      && solver_sum_ce == '0 && solver_sum_we == '0 && solver_sum_addr == '0
                      && solver_sum_wdata == '0 && solver_iter_ce == '0 && solver_iter_we == '0
                      && solver_iter_addr == '0 && solver_iter_wdata == '0 && out_ce == '0 && out_addr == '0;

  // Premise 9 is a special case of premise 7, so it is checked first to
  // name the narrower rule when both break.
  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!(clear_ce && (solver_iter_ce & ~solver_iter_we) != '0))
        else $error("premise 9: the clear writes while the solver reads iterate banks %b", solver_iter_ce);
      assert (!(clear_busy || clear_ce) || units_idle)
        else $error("premise 7: a unit drives the grid memories while the clear runs");
    end
  end

endmodule

bind dpd_grid dpd_clear_premise clear_premise (
  .clk               (clk),
  .rst_n             (rst_n),
  .clear_busy        (clear_busy),
  .clear_ce          (clear_ce),
  .splat_ce          (splat_ce),
  .splat_we          (splat_we),
  .splat_addr        (splat_addr),
  .splat_wdata       (splat_wdata),
  .solver_sum_ce     (solver_sum_ce),
  .solver_sum_we     (solver_sum_we),
  .solver_sum_addr   (solver_sum_addr),
  .solver_sum_wdata  (solver_sum_wdata),
  .solver_iter_ce    (solver_iter_ce),
  .solver_iter_we    (solver_iter_we),
  .solver_iter_addr  (solver_iter_addr),
  .solver_iter_wdata (solver_iter_wdata),
  .out_ce            (out_ce),
  .out_addr          (out_addr)
);
