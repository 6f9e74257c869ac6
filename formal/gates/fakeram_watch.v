// Memory macros for the clock-gate proofs. Each follows one word at the address on watch, which starts at zero as
// every register of the proof does, and a read of any other address returns the value on other. The wrappers leave
// both open, and the proof script drives them from free values that both copies share.

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in,
  input  wire [7:0]   watch,
  input  wire [127:0] other
);

  reg [127:0] word;

  always @(posedge clk) begin
    rd_out <= ce_in && addr_in == watch ? word : other;
    if (ce_in && we_in && addr_in == watch)
      word <= wd_in;
  end

endmodule

module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in,
  input  wire [10:0] watch,
  input  wire [38:0] other
);

  reg [38:0] word;

  always @(posedge clk) begin
    rd_out <= ce_in && addr_in == watch ? word : other;
    if (ce_in && we_in && addr_in == watch)
      word <= wd_in;
  end

endmodule
