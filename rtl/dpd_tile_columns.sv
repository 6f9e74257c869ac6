// Column registers of the left and right streams
module dpd_tile_columns
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    enable,
  input  logic [LANES*COL_W-1:0]  west_left_col,
  input  logic [LANES*FLAG_W-1:0] west_left_flags,
  input  logic [LANES*COL_W-1:0]  west_right_col,
  input  logic [LANES*FLAG_W-1:0] west_right_flags,
  output logic [LANES*COL_W-1:0]  left_col,
  output logic [LANES*FLAG_W-1:0] left_flags,
  output logic [LANES*COL_W-1:0]  right_col,
  output logic [LANES*FLAG_W-1:0] right_flags,
  output logic [LANES*COL_W-1:0]  east_left_col,
  output logic [LANES*FLAG_W-1:0] east_left_flags,
  output logic [LANES*COL_W-1:0]  east_right_col,
  output logic [LANES*FLAG_W-1:0] east_right_flags
);

  logic [COL_W-1:0]            spill_col;
  logic [FLAG_W-1:0]           spill_flags;
  logic [(LANES+1)*COL_W-1:0]  rotated_col;
  logic [(LANES+1)*FLAG_W-1:0] rotated_flags;

  // input registers
  always_ff @(posedge clk) begin
    if (enable) begin
      left_col <= west_left_col;
      right_col <= west_right_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_flags <= '0;
      right_flags <= '0;
    end else if (enable) begin
      left_flags <= west_left_flags;
      right_flags <= west_right_flags;
    end
  end

  // right stream one lane east
  // The top lane of a beat leaves in lane 0 of the next beat, so the spill
  // registers hold it for one more step.
  assign rotated_col = {right_col, spill_col};
  assign rotated_flags = {right_flags, spill_flags};

  // output registers
  always_ff @(posedge clk) begin
    if (enable) begin
      east_left_col <= left_col;
      east_right_col <= rotated_col[LANES*COL_W-1:0];
      spill_col <= right_col[(LANES-1)*COL_W +: COL_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_left_flags <= '0;
      east_right_flags <= '0;
      spill_flags <= '0;
    end else if (enable) begin
      east_left_flags <= left_flags;
      east_right_flags <= rotated_flags[LANES*FLAG_W-1:0];
      spill_flags <= right_flags[(LANES-1)*FLAG_W +: FLAG_W];
    end
  end

endmodule
