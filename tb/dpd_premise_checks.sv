// Premises of the formal proofs of the top's surviving mutants, bound into the design

// Survivors 11 and 27: the variances that the normalization takes
module dpd_normalize_premise (
  input logic        clk,
  input logic        reset_n,
  input logic        enable,
  input logic        variance_valid,
  input logic [29:0] variance_left,
  input logic [29:0] variance_right
);

  // The first reset makes the valid bits known.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && reset_n && enable && variance_valid) begin
      assert ((variance_left == '0 || variance_left >= 30'd24) && (variance_right == '0 || variance_right >= 30'd24))
        else $error("premise 11: variance %0d or %0d is neither 0 nor at least 24", variance_left, variance_right);
      assert (variance_left < 30'd268435456 && variance_right < 30'd268435456)
        else $error("premise 27: variance %0d or %0d is not below 2^28", variance_left, variance_right);
    end
  end

endmodule

bind dpd_tile_normalize dpd_normalize_premise normalize_premise (.*);

// Survivor 14: tile 0 starts every lane from the empty record
module dpd_first_record_premise
  import dpd_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   enable,
  input logic [LANES*REC_W-1:0] west_best,
  input logic [LANES*REC_W-1:0] incoming
);

  localparam logic [REC_W-1:0] EMPTY_RECORD = {SCORE_MIN, 1'b0, SCORE_MIN, SCORE_MIN, SCORE_MIN, 3'd0};

  // The incoming registers have no reset. The first advance after the first
  // reset loads them, so they are checked from the second advance on.
  logic reset_seen = 1'b0;
  logic loaded = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && enable)
      loaded <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (west_best == {LANES{EMPTY_RECORD}})
        else $error("premise 14: tile 0's west record %h is not the empty one", west_best);
      if (loaded && enable)
        assert (incoming == {LANES{EMPTY_RECORD}})
          else $error("premise 14: tile 0's incoming record %h is not the empty one", incoming);
    end
  end

endmodule

bind dpd_top dpd_first_record_premise first_record_premise (
  .clk       (clk),
  .rst_n     (u_tile_0.reset_n),
  .enable    (u_tile_0.enable),
  .west_best (best[0]),
  .incoming  ({u_tile_0.g_score[2].u_best.incoming, u_tile_0.g_score[1].u_best.incoming,
               u_tile_0.g_score[0].u_best.incoming})
);

// Survivors 12 and 22: one unit at a time on the grid memories
module dpd_grid_premise (
  input logic             clk,
  input logic             rst_n,
  input logic             clear_ce,
  input logic [10:0]      clear_addr,
  input logic [2:0]       splat_ce,
  input logic [2:0]       splat_we,
  input logic [2:0][10:0] splat_addr,
  input logic [2:0][38:0] splat_wdata,
  input logic             solver_busy,
  input logic [2:0]       solver_sum_ce,
  input logic [2:0]       solver_sum_we,
  input logic [2:0][10:0] solver_sum_addr,
  input logic [2:0]       solver_iter_ce,
  input logic [2:0]       solver_iter_we,
  input logic [2:0][10:0] solver_iter_addr,
  input logic [2:0][38:0] solver_iter_wdata,
  input logic [2:0]       out_ce
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Sum banks: one unit at a time, none but the solver while it runs or
  // drains, and an idle unit drives 0 on every request line
  logic [2:0] sum_ok;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sum_ok[k] = !(clear_ce && splat_ce[k]) && !(solver_sum_ce[k] && (clear_ce || splat_ce[k]))
                  && !(solver_busy && (clear_ce || splat_ce[k]))
                  && (splat_ce[k] || (!splat_we[k] && splat_addr[k] == '0 && splat_wdata[k] == '0))
                  && (solver_sum_ce[k] || (!solver_sum_we[k] && solver_sum_addr[k] == '0))
                  && (clear_ce || clear_addr == '0);
    end
  end

  // Iterate banks: nothing but the grid reader drives them while it reads
  logic iter_ok;

  assign iter_ok = out_ce == '0 || !(solver_busy || clear_ce || clear_addr != '0 || solver_iter_ce != '0
                                    || solver_iter_we != '0 || solver_iter_addr != '0 || solver_iter_wdata != '0);

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (sum_ok == '1)
        else $error("premise 12: the sum banks' requests break the one-unit rule (banks %b)", ~sum_ok);
      assert (iter_ok)
        else $error("premise 22: the grid reader (banks %b) reads while the solver or the clear drives the banks", out_ce);
    end
  end

endmodule

bind dpd_grid dpd_grid_premise grid_premise (
  .clk               (clk),
  .rst_n             (rst_n),
  .clear_ce          (clear_ce),
  .clear_addr        (clear_addr),
  .splat_ce          (splat_ce),
  .splat_we          (splat_we),
  .splat_addr        (splat_addr),
  .splat_wdata       (splat_wdata),
  .solver_busy       (u_solver.running | u_solver.draining),
  .solver_sum_ce     (solver_sum_ce),
  .solver_sum_we     (solver_sum_we),
  .solver_sum_addr   (solver_sum_addr),
  .solver_iter_ce    (solver_iter_ce),
  .solver_iter_we    (solver_iter_we),
  .solver_iter_addr  (solver_iter_addr),
  .solver_iter_wdata (solver_iter_wdata),
  .out_ce            (out_ce)
);
