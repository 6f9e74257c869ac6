// Pass-through register bank, free running
module dpd_tile_passthrough
  import dpd_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] west_pt_data,
  input  logic            west_pt_valid,
  output logic [PT_W-1:0] east_pt_data,
  output logic            east_pt_valid
);

  always_ff @(posedge clk) begin
    east_pt_data <= west_pt_data;
    east_pt_valid <= west_pt_valid;
  end

endmodule
