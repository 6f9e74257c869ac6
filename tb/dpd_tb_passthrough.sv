// Pass-through stimulus and latency measurement for the top-level testbench
`timescale 1ns/1ps

module dpd_tb_passthrough (
  input  logic         clk,
  output logic [255:0] pt_in_data,
  output logic         pt_in_valid,
  input  logic [255:0] pt_out_data,
  input  logic         pt_out_valid
);

  localparam int BITS = 257;
  localparam int MAX_LATENCY = 20;
  localparam int WARMUP = 20;
  localparam realtime DRIVE_DELAY = 0.001;

  logic [BITS-1:0] history [MAX_LATENCY+1];
  logic [BITS-1:0] consistent [MAX_LATENCY+1];
  int observed_cycles = 0;
  int cycles = 0;

  initial begin
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    for (int d = 0; d <= MAX_LATENCY; d++) begin
      history[d] = '0;
      consistent[d] = '1;
    end
  end

  // new random word every cycle, reset or not, 1 ps after the edge
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    pt_in_valid = 1'($urandom);
    for (int w = 0; w < 8; w++)
      pt_in_data[32*w +: 32] = $urandom;
  end

  // sampled mid-cycle, history[d] holds the input of d cycles ago
  always @(negedge clk) begin
    for (int d = MAX_LATENCY; d > 0; d--)
      history[d] = history[d-1];
    history[0] = {pt_in_valid, pt_in_data};
    cycles++;

    if (cycles > WARMUP) begin
      for (int d = 0; d <= MAX_LATENCY; d++)
        consistent[d] &= ~({pt_out_valid, pt_out_data} ^ history[d]);
      observed_cycles++;
    end
  end

  // Each bit takes the smallest latency that held over the whole window. A
  // bit with none is reported in unmatched (first_unmatched is the lowest).
  task automatic summarize(output int shortest, output int longest,
                           output int unmatched, output int first_unmatched,
                           output int window);
    shortest = MAX_LATENCY + 1;
    longest = -1;
    unmatched = 0;
    first_unmatched = -1;
    window = observed_cycles;

    for (int b = 0; b < BITS; b++) begin
      int latency;
      latency = -1;
      for (int d = MAX_LATENCY; d >= 0; d--)
        if (consistent[d][b])
          latency = d;

      if (latency < 0) begin
        if (unmatched == 0)
          first_unmatched = b;
        unmatched++;
      end else begin
        if (latency < shortest)
          shortest = latency;
        if (latency > longest)
          longest = latency;
      end
    end
  endtask

endmodule
