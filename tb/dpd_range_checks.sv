// Range checks on the array reads that synthesis finds can pass an array's end

// Line feeder delay taps
module dpd_line_feeder_range_checks #(
  parameter int LANES = 3,
  parameter int MAIN_TAPS = 12,
  parameter int OTHER_TAPS = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic       chain_en,
  input logic [3:0] main_distance,
  input logic [3:0] other_distance
);

  logic armed = 1'b0;
  int   main_index;
  int   other_index;

  always @(posedge clk) begin
    if (armed && chain_en) begin
      for (int j = 0; j < LANES; j++) begin
        main_index = MAIN_TAPS - LANES + j - int'(main_distance);
        other_index = OTHER_TAPS - LANES + j - int'(other_distance);
        assert (main_index >= 0 && main_index < MAIN_TAPS)
          else $error("line feeder main_tap_col index %0d outside [0:%0d] (lane %0d, main_distance %0d)",
                      main_index, MAIN_TAPS - 1, j, main_distance);
        assert (main_index >= 0 && main_index < MAIN_TAPS)
          else $error("line feeder main_tap_flags index %0d outside [0:%0d] (lane %0d, main_distance %0d)",
                      main_index, MAIN_TAPS - 1, j, main_distance);
        assert (other_index >= 0 && other_index < OTHER_TAPS)
          else $error("line feeder other_tap_col index %0d outside [0:%0d] (lane %0d, other_distance %0d)",
                      other_index, OTHER_TAPS - 1, j, other_distance);
        assert (other_index >= 0 && other_index < OTHER_TAPS)
          else $error("line feeder other_tap_flags index %0d outside [0:%0d] (lane %0d, other_distance %0d)",
                      other_index, OTHER_TAPS - 1, j, other_distance);
      end
    end
    if (!rst_n)
      armed <= 1'b1;
  end

endmodule

// Splat bank readiness
module dpd_splat_range_checks #(
  parameter int SETS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] cell_set,
  input logic [1:0] next_set
);

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      assert (int'(cell_set) < SETS)
        else $error("splat set_ready index cell_set %0d outside [%0d:0]", cell_set, SETS - 1);
      assert (int'(next_set) < SETS)
        else $error("splat set_ready index next_set %0d outside [%0d:0]", next_set, SETS - 1);
    end
    if (!rst_n)
      armed <= 1'b1;
  end

endmodule

// Solver bank reads
module dpd_solver_range_checks #(
  parameter int ITER_BANKS = 3,
  parameter int SUM_BANKS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       fetch_valid,
  input logic [1:0] fetch_set,
  input logic       compute_valid,
  input logic [1:0] here_set
);

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (armed && fetch_valid)
      assert (int'(fetch_set) < ITER_BANKS)
        else $error("solver iter_rdata index fetch_set %0d outside [%0d:0]", fetch_set, ITER_BANKS - 1);
    if (armed && compute_valid)
      assert (int'(here_set) < SUM_BANKS)
        else $error("solver sum_rdata index here_set %0d outside [%0d:0]", here_set, SUM_BANKS - 1);
    if (!rst_n)
      armed <= 1'b1;
  end

endmodule

// Grid reader bank read and output FIFO
module dpd_grid_out_range_checks #(
  parameter int BANKS = 3,
  parameter int DEPTH = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic       read_valid,
  input logic [1:0] read_set,
  input logic [1:0] read_ptr
);

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (armed && read_valid)
      assert (int'(read_set) < BANKS)
        else $error("grid reader iter_rdata index read_set %0d outside [%0d:0]", read_set, BANKS - 1);
    if (armed)
      assert (int'(read_ptr) < DEPTH)
        else $error("grid reader fifo index read_ptr %0d outside [0:%0d]", read_ptr, DEPTH - 1);
    if (!rst_n)
      armed <= 1'b1;
  end

endmodule

// Checks are armed by the first edge with the module's own reset low, so
// the unreset pipeline copies of a set (solver, grid reader) and the
// distances, which follow the reset configuration one cycle later, are
// judged only where the design reads them.
bind dpd_line_feeder dpd_line_feeder_range_checks #(
  .LANES(LANES), .MAIN_TAPS($size(main_tap_col)), .OTHER_TAPS($size(other_tap_col))
) u_range_checks (
  .clk(clk), .rst_n(rst_n), .chain_en(chain_en), .main_distance(main_distance), .other_distance(other_distance)
);

bind dpd_splat dpd_splat_range_checks #(
  .SETS($size(set_ready))
) u_range_checks (
  .clk(clk), .rst_n(rst_n), .cell_set(cell_set), .next_set(next_set)
);

bind dpd_solver dpd_solver_range_checks #(
  .ITER_BANKS($size(iter_rdata, 1)), .SUM_BANKS($size(sum_rdata, 1))
) u_range_checks (
  .clk(clk), .rst_n(rst_n), .fetch_valid(track_fetch[TRACK-2]), .fetch_set(fetch_set),
  .compute_valid(track_compute[TRACK-1]), .here_set(here_set)
);

bind dpd_grid_out dpd_grid_out_range_checks #(
  .BANKS($size(iter_rdata, 1)), .DEPTH(DEPTH)
) u_range_checks (
  .clk(clk), .rst_n(rst_n), .read_valid(read_valid[TAGS-2]), .read_set(read_set[TAGS-2]), .read_ptr(read_ptr)
);
