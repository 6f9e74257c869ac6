// Grid packet: reads the final iterates in entry order, four per beat
// Reads are issued one per cycle as long as the beat they start has a
// place in the three-beat output FIFO, so the sink can stall at any time.
// Three places cover the read latency at full rate.
module dpd_grid_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       cfg_iters,
  input  logic [4:0]       cfg_base,
  output logic [2:0]       iter_ce,
  output logic [2:0][10:0] iter_addr,
  input  logic [2:0][38:0] iter_rdata,
  output logic             grid_valid,
  output logic [63:0]      grid_data,
  output logic             grid_last,
  input  logic             grid_ready
);

  localparam int DEPTH = 3;

  // Read walk over the 6,144 entries
  logic        running;
  logic [1:0]  cell_set;
  logic [7:0]  cell_base;
  logic [2:0]  bin;
  logic [10:0] beat;
  logic [1:0]  reserved;
  logic        issue;
  logic        beat_first;
  logic        walk_end;
  logic        pop;

  assign beat_first = bin[1:0] == 2'd0;
  assign issue = running & (~beat_first | (reserved < 2'(DEPTH)));
  assign walk_end = (beat == 11'd1535) & (bin[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cell_set <= '0;
      cell_base <= '0;
      bin <= '0;
      beat <= '0;
    end else if (start) begin
      running <= 1'b1;
      cell_set <= '0;
      cell_base <= '0;
      bin <= '0;
      beat <= '0;
    end else if (issue) begin
      bin <= bin + 3'd1;
      if (bin[1:0] == 2'd3) begin
        beat <= beat + 11'd1;
      end
      if (bin == 3'd7) begin
        cell_set <= cell_set == 2'd2 ? 2'd0 : cell_set + 2'd1;
        cell_base <= cell_base + 8'(cell_set == 2'd2);
      end
      if (walk_end) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(issue & beat_first) - 2'(pop);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iter_ce[k] <= 1'b0;
        iter_addr[k] <= '0;
      end else begin
        iter_ce[k] <= issue & (cell_set == 2'(k));
        iter_addr[k] <= issue && cell_set == 2'(k) ? {cell_base, bin} : '0;
      end
    end
  end

  // Read data returns three cycles after the issue and is captured then
  localparam int TAGS = 4;

  logic [TAGS-1:0] read_valid;
  logic [1:0]      read_set [TAGS];
  logic [1:0]      read_slot [TAGS];
  logic [TAGS-1:0] read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[TAGS-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_set[0] <= cell_set;
    read_slot[0] <= bin[1:0];
    read_last[0] <= walk_end;
    for (int s = 1; s < TAGS; s++) begin
      read_set[s] <= read_set[s-1];
      read_slot[s] <= read_slot[s-1];
      read_last[s] <= read_last[s-1];
    end
  end

  logic [38:0] word;
  logic [9:0]  z;

  assign word = iter_rdata[read_set[TAGS-2]];

  always_ff @(posedge clk) begin
    z <= cfg_iters[0] ? word[25:16] : word[9:0];
  end

  // Beat assembly: z - 32 + 64 base as 16-bit two's complement
  logic [15:0] offset;
  logic [15:0] value;
  logic [47:0] partial;
  logic        push;

  always_ff @(posedge clk) begin
    offset <= {{5{cfg_base[4]}}, cfg_base, 6'b0} - 16'd32;
  end

  assign value = 16'(z) + offset;
  assign push = read_valid[TAGS-1] & (read_slot[TAGS-1] == 2'd3);

  always_ff @(posedge clk) begin
    if (read_valid[TAGS-1]) begin
      case (read_slot[TAGS-1])
        2'd0: partial[15:0] <= value;
        2'd1: partial[31:16] <= value;
        2'd2: partial[47:32] <= value;
        default: ;
      endcase
    end
  end

  // Output FIFO
  logic [64:0] fifo [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= {read_last[TAGS-1], value, partial};
    end
  end

  assign pop = grid_valid & grid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == 2'(DEPTH - 1) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr == 2'(DEPTH - 1) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign grid_valid = count != '0;
  assign grid_data = fifo[read_ptr][63:0];
  assign grid_last = fifo[read_ptr][64];

  // Bank and FIFO indexes in range; the bank copies have no reset, so only a used read counts. The checks wait
  // for a first reset, because a random start can hold any index; reset_seen is read by nothing else, so synthesis
  // drops it with the assertions.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && rst_n && read_valid[TAGS-2]) begin
      assert ($isunknown(read_set[TAGS-2]) || read_set[TAGS-2] <= 2'd2)
        else $error("iter_rdata index read_set %0d outside [2:0]", read_set[TAGS-2]);
    end
    if (reset_seen && rst_n) begin
      assert ($isunknown(read_ptr) || read_ptr <= 2'd2)
        else $error("fifo index read_ptr %0d outside [0:2]", read_ptr);
    end
  end

endmodule
