// Parabola fit of the running best that leaves the last tile
// The left centre pixels and real flags are delayed by BEST_LAG chain steps
// so that each column meets its record. From there a beat runs down a free
// pipeline with a valid bit: one stage forms the fit terms, five stages
// divide the vertex fraction one bit at a time, and one stage adds the
// offset to the shift and drives the outputs.
module dpd_subpixel
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    chain_en,
  input  logic [LANES*REC_W-1:0]  tile_best,
  input  logic [LANES*COL_W-1:0]  tile_left_col,
  input  logic [LANES*FLAG_W-1:0] tile_left_flags,
  input  logic [4:0]              cfg_base,
  output logic                    res_valid,
  output logic [LANES*20-1:0]     res_data,
  output logic [LANES*PIX_W-1:0]  res_pix,
  output logic [LANES-1:0]        res_real
);

  localparam int STEPS = 5;

  // Column alignment
  logic [PIX_W-1:0] pix_delay [BEST_LAG][LANES];
  logic [LANES-1:0] real_delay [BEST_LAG];

  always_ff @(posedge clk) begin
    if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        pix_delay[0][j] <= tile_left_col[j*COL_W+2*PIX_W +: PIX_W];
      end
      for (int k = 1; k < BEST_LAG; k++) begin
        pix_delay[k] <= pix_delay[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BEST_LAG; k++) begin
        real_delay[k] <= '0;
      end
    end else if (chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        real_delay[0][j] <= tile_left_flags[j*FLAG_W+F_REAL];
      end
      for (int k = 1; k < BEST_LAG; k++) begin
        real_delay[k] <= real_delay[k-1];
      end
    end
  end

  // Valid pipeline
  logic             align_valid;
  logic             fit_valid;
  logic [STEPS-1:0] divide_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      fit_valid <= 1'b0;
      divide_valid <= '0;
      res_valid <= 1'b0;
    end else begin
      align_valid <= chain_en & real_delay[BEST_LAG-1][0];
      fit_valid <= align_valid;
      divide_valid <= {divide_valid[STEPS-2:0], fit_valid};
      res_valid <= divide_valid[STEPS-1];
    end
  end

  // Stage loads. Between beats the fit and divide stages would only
  // compute their own values again, so a stage loads in the cycle after
  // the stage ahead of it loaded. The fit stage loads after a chain step
  // and when the frame base moves, and reset loads every stage.
  logic             align_load;
  logic [4:0]       base_seen;
  logic             fit_load;
  logic [STEPS:0]   stage_load;
  logic [STEPS+1:0] stage_en;

  assign fit_load = align_load | (cfg_base != base_seen);
  assign stage_en = {stage_load, fit_load} | {(STEPS + 2){~rst_n}};

  always_ff @(posedge clk) begin
    align_load <= chain_en;
    stage_load <= stage_en[STEPS:0];
    if (stage_en[0]) begin
      base_seen <= cfg_base;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane

    // Aligned record
    logic        [2:0]       align_dist;
    logic signed [15:0]      align_m1;
    logic signed [15:0]      align_c0;
    logic signed [15:0]      align_p1;
    logic        [PIX_W-1:0] align_pix;
    logic                    align_real;

    always_ff @(posedge clk) begin
      if (chain_en) begin
        align_dist <= tile_best[j*REC_W +: 3];
        align_m1 <= tile_best[j*REC_W+3 +: 16];
        align_c0 <= tile_best[j*REC_W+19 +: 16];
        align_p1 <= tile_best[j*REC_W+35 +: 16];
        align_pix <= pix_delay[BEST_LAG-1][j];
        align_real <= real_delay[BEST_LAG-1][j];
      end
    end

    // Fit terms. A record keeps c0 > m1 and c0 >= p1, so the parabola
    // denominator m1 - 2 c0 + p1 is negative and its magnitude is taken as
    // 2 c0 - m1 - p1 without a sign test.
    logic               empty;
    logic               edge_score;
    logic signed [16:0] num_up;
    logic signed [16:0] num_down;
    logic signed [18:0] den_down;
    logic signed [5:0]  shift;

    assign empty = align_c0 == SCORE_MIN;
    assign edge_score = (align_m1 == SCORE_MIN) | (align_p1 == SCORE_MIN);
    assign num_up = 17'(align_m1) - 17'(align_p1);
    assign num_down = 17'(align_p1) - 17'(align_m1);
    assign den_down = (19'(align_c0) <<< 1) - 19'(align_m1) - 19'(align_p1);
    assign shift = 6'(signed'(cfg_base)) + {3'b0, ~align_dist};

    logic [15:0]      fit_num;
    logic [16:0]      fit_den;
    logic             fit_negate;
    logic             fit_offset_en;
    logic [5:0]       fit_shift;
    logic [7:0]       fit_conf;
    logic [PIX_W-1:0] fit_pix;
    logic             fit_real;

    always_ff @(posedge clk) begin
      if (stage_en[0]) begin
        fit_num <= num_up[16] ? num_down[15:0] : num_up[15:0];
        fit_den <= den_down[16:0];
        fit_negate <= ~num_up[16];
        fit_offset_en <= align_real & ~empty & ~edge_score;
        if (!align_real || empty) begin
          fit_shift <= '0;
        end else begin
          fit_shift <= shift;
        end
        if (!align_real || empty || align_c0 <= 0) begin
          fit_conf <= '0;
        end else if (align_c0[14]) begin
          fit_conf <= 8'd255;
        end else begin
          fit_conf <= align_c0[13:6];
        end
        fit_pix <= align_pix;
        fit_real <= align_real;
      end
    end

    // Vertex fraction: q = min(32, floor(32 num / den)), one bit per stage
    logic [16:0]      div_rem [STEPS];
    logic [16:0]      div_den [STEPS];
    logic [STEPS-1:0] div_quot [STEPS];
    logic             div_clamp [STEPS];
    logic             div_negate [STEPS];
    logic             div_offset_en [STEPS];
    logic [5:0]       div_shift [STEPS];
    logic [7:0]       div_conf [STEPS];
    logic [PIX_W-1:0] div_pix [STEPS];
    logic             div_real [STEPS];

    logic [16:0] first_double;
    logic [18:0] first_diff;
    logic [17:0] whole_diff;

    assign first_double = {fit_num, 1'b0};
    assign first_diff = {2'b0, first_double} - {2'b0, fit_den};
    assign whole_diff = {2'b0, fit_num} - {1'b0, fit_den};

    always_ff @(posedge clk) begin
      if (stage_en[1]) begin
        div_clamp[0] <= ~whole_diff[17];
        div_quot[0] <= {4'b0, ~first_diff[18]};
        if (first_diff[18]) begin
          div_rem[0] <= first_double[16:0];
        end else begin
          div_rem[0] <= first_diff[16:0];
        end
        div_den[0] <= fit_den;
        div_negate[0] <= fit_negate;
        div_offset_en[0] <= fit_offset_en;
        div_shift[0] <= fit_shift;
        div_conf[0] <= fit_conf;
        div_pix[0] <= fit_pix;
        div_real[0] <= fit_real;
      end
    end

    for (genvar s = 1; s < STEPS; s++) begin : g_step
      logic [17:0] double;
      logic [18:0] diff;

      assign double = {div_rem[s-1], 1'b0};
      assign diff = {1'b0, double} - {2'b0, div_den[s-1]};

      always_ff @(posedge clk) begin
        if (stage_en[s+1]) begin
          div_quot[s] <= {div_quot[s-1][STEPS-2:0], ~diff[18]};
          if (diff[18]) begin
            div_rem[s] <= double[16:0];
          end else begin
            div_rem[s] <= diff[16:0];
          end
          div_den[s] <= div_den[s-1];
          div_clamp[s] <= div_clamp[s-1];
          div_negate[s] <= div_negate[s-1];
          div_offset_en[s] <= div_offset_en[s-1];
          div_shift[s] <= div_shift[s-1];
          div_conf[s] <= div_conf[s-1];
          div_pix[s] <= div_pix[s-1];
          div_real[s] <= div_real[s-1];
        end
      end
    end

    // Offset and outputs
    logic        [6:0]  step;
    logic signed [6:0]  offset;
    logic signed [11:0] disparity;

    assign step = div_clamp[STEPS-1] ? 7'd32 : {2'b0, div_quot[STEPS-1]};
    assign offset = !div_offset_en[STEPS-1] ? 7'sd0 : div_negate[STEPS-1] ? -signed'(step) : signed'(step);
    assign disparity = {div_shift[STEPS-1], 6'b0} + 12'(offset);

    always_ff @(posedge clk) begin
      if (stage_en[STEPS+1]) begin
        res_data[20*j +: 20] <= {div_conf[STEPS-1], disparity};
        res_pix[PIX_W*j +: PIX_W] <= div_pix[STEPS-1];
        res_real[j] <= div_real[STEPS-1];
      end
    end

  end

endmodule
