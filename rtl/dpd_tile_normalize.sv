// Normalization of one window pair. Each variance is reduced to an even power
// of two times an 8-bit mantissa between 64 and 255, whose reciprocal root
// comes from a table. The covariance is shifted by both powers at once, so the
// score needs only the two products by the roots afterwards.
module dpd_tile_normalize
  import dpd_pkg::*;
#(
  localparam int VARIANCE_W = 2 * (PIX_W + 5),
  localparam int COVARIANCE_W = VARIANCE_W + 1,
  localparam int ROOT_W = 13,
  localparam int SCALED_W = 18
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           enable,
  input  logic [VARIANCE_W-1:0]          variance_left,
  input  logic [VARIANCE_W-1:0]          variance_right,
  input  logic signed [COVARIANCE_W-1:0] covariance,
  input  logic                           variance_valid,
  output logic [ROOT_W-1:0]              root_left,
  output logic [ROOT_W-1:0]              root_right,
  output logic signed [SCALED_W-1:0]     covariance_scaled,
  output logic                           flat,
  output logic                           valid
);

  localparam int PAIRS = VARIANCE_W / 2;
  localparam int SCALE_W = $clog2(PAIRS);
  localparam int MANTISSA_W = 8;
  localparam int MANTISSA_LOW = MANTISSA_W - 2;
  localparam int COVARIANCE_SHIFT = 15;
  localparam int WIDE_W = COVARIANCE_W + COVARIANCE_SHIFT;

  typedef logic [2**MANTISSA_W-1:0][ROOT_W-1:0] root_table_t;

  // T = (isqrt(2^32 div m) + 1) >> 1 for m = 64 to 255
  function automatic root_table_t build_root_table();
    root_table_t table_value;
    longint unsigned quotient;
    longint unsigned root;
    longint unsigned trial;
    for (int mantissa = 0; mantissa < 2**MANTISSA_W; mantissa++) begin
      table_value[mantissa] = '0;
      if (mantissa >= 2**MANTISSA_LOW) begin
        quotient = (64'd1 << 32) / longint'(mantissa);
        root = 0;
        for (int position = 16; position >= 0; position--) begin
          trial = root + (64'd1 << position);
          if (trial * trial <= quotient)
            root = trial;
        end
        table_value[mantissa] = ROOT_W'((root + 1) >> 1);
      end
    end
    return table_value;
  endfunction

  localparam root_table_t ROOT_TABLE = build_root_table();

  logic [SCALE_W-1:0]                 scale_left_next;
  logic [SCALE_W-1:0]                 scale_right_next;
  logic [VARIANCE_W+MANTISSA_LOW-1:0] aligned_left;
  logic [VARIANCE_W+MANTISSA_LOW-1:0] aligned_right;

  logic [SCALE_W-1:0]                 scale_left;
  logic [SCALE_W-1:0]                 scale_right;
  logic [MANTISSA_W-1:0]              mantissa_left;
  logic [MANTISSA_W-1:0]              mantissa_right;
  logic signed [COVARIANCE_W-1:0]     covariance_held;
  logic                               flat_held;
  logic                               valid_held;

  logic [SCALE_W:0]                   shift;
  logic signed [WIDE_W-1:0]           covariance_wide;
  logic signed [WIDE_W-1:0]           covariance_shifted;

  // leading bit pair
  always_comb begin
    scale_left_next = '0;
    scale_right_next = '0;
    for (int pair = 1; pair < PAIRS; pair++) begin
      if (variance_left[2*pair +: 2] != 2'b00)
        scale_left_next = SCALE_W'(pair);
      if (variance_right[2*pair +: 2] != 2'b00)
        scale_right_next = SCALE_W'(pair);
    end
  end

  // mantissa is v >> (2h - 6), or v << (6 - 2h) for small v
  assign aligned_left = {variance_left, MANTISSA_LOW'(0)};
  assign aligned_right = {variance_right, MANTISSA_LOW'(0)};

  always_ff @(posedge clk) begin
    if (enable) begin
      scale_left <= scale_left_next;
      scale_right <= scale_right_next;
      mantissa_left <= aligned_left[2*scale_left_next +: MANTISSA_W];
      mantissa_right <= aligned_right[2*scale_right_next +: MANTISSA_W];
      covariance_held <= covariance;
      flat_held <= (variance_left == '0) || (variance_right == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_held <= 1'b0;
    else if (enable)
      valid_held <= variance_valid;
  end

  // covariance shifted by 15 - hL - hR
  // The result always fits 18 bits, because |cov| < 2^(hL + hR + 2).
  assign shift = scale_left + scale_right;
  assign covariance_wide = {covariance_held, COVARIANCE_SHIFT'(0)};
  assign covariance_shifted = covariance_wide >>> shift;

  always_ff @(posedge clk) begin
    if (enable) begin
      root_left <= ROOT_TABLE[mantissa_left];
      root_right <= ROOT_TABLE[mantissa_right];
      covariance_scaled <= covariance_shifted[SCALED_W-1:0];
      flat <= flat_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= 1'b0;
    else if (enable)
      valid <= valid_held;
  end

endmodule
