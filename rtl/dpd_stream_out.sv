// Output stream: result packet from a skid FIFO, then the grid packet
// Result beats are counted on entry to mark the packet's last beat, and
// the output register takes FIFO beats until that beat has been loaded.
// It then takes grid beats until the grid's last one. result_room
// promises space for every beat that an advance decision can still
// produce after the count it was computed from.
module dpd_stream_out
  import dpd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                res_valid,
  input  logic [LANES*20-1:0] res_data,
  input  logic [11:0]         cfg_width,
  input  logic [10:0]         cfg_height,
  input  logic                grid_valid,
  input  logic [63:0]         grid_data,
  input  logic                grid_last,
  output logic                grid_ready,
  output logic [63:0]         m_axis_tdata,
  output logic                m_axis_tuser,
  output logic                m_axis_tlast,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                result_room,
  output logic                grid_sent
);

  localparam int DEPTH = 16;
  localparam int PTR_W = $clog2(DEPTH);

  // Stages of dpd_subpixel from its chain sample to res_valid
  localparam int FIT_LAT = 8;

  // Beats still to come when the room is used: decisions from the cycle
  // before the count was taken up to the cycle that uses the room
  localparam int IN_FLIGHT = ADV_LAT + FIT_LAT + 2;

  localparam int DATA_W = LANES * 20;

  // Packet position of the incoming beat
  logic [11:0] in_x;
  logic [10:0] in_row;
  logic        in_row_end;
  logic        in_last_row;
  logic [12:0] next_x_end;

  assign next_x_end = 13'(in_x) + 13'(2 * LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_x <= '0;
      in_row <= '0;
      in_row_end <= 1'b0;
      in_last_row <= 1'b0;
    end else if (res_valid) begin
      if (in_row_end) begin
        in_x <= '0;
        in_row_end <= 1'b0;
        if (in_last_row) begin
          in_row <= '0;
          in_last_row <= 1'b0;
        end else begin
          in_row <= in_row + 11'd1;
          in_last_row <= in_row + 11'd2 == cfg_height;
        end
      end else begin
        in_x <= in_x + 12'(LANES);
        in_row_end <= next_x_end >= 13'(cfg_width);
      end
    end
  end

  // Skid FIFO
  logic [DATA_W:0] fifo [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             pop;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      fifo[write_ptr] <= {in_row_end & in_last_row, res_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (res_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W + 1)'(res_valid) - (PTR_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_room <= 1'b0;
    end else begin
      result_room <= count <= (PTR_W + 1)'(DEPTH - IN_FLIGHT);
    end
  end

  // Output register. The next beat and its source are chosen from
  // registers alone, so m_axis_tready, which arrives late in the cycle,
  // only enables the load.
  logic            load;
  logic            grid_phase;
  logic [DATA_W:0] head;
  logic            take_result;
  logic            take_grid;
  logic            take;
  logic [63:0]     next_data;
  logic            next_last;

  assign load = ~m_axis_tvalid | m_axis_tready;
  assign head = fifo[read_ptr];
  assign take_result = ~grid_phase & (count != '0);
  assign take_grid = grid_phase & grid_valid;
  assign take = take_result | take_grid;
  assign next_data = grid_phase ? grid_data : 64'(head[DATA_W-1:0]);
  assign next_last = grid_phase ? grid_last : head[DATA_W];
  assign pop = load & take_result;
  assign grid_ready = load & grid_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      grid_phase <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= take;
      if (take) begin
        grid_phase <= grid_phase ^ next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && take) begin
      m_axis_tdata <= next_data;
      m_axis_tuser <= grid_phase;
      m_axis_tlast <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_sent <= 1'b0;
    end else begin
      grid_sent <= m_axis_tvalid & m_axis_tready & m_axis_tuser & m_axis_tlast;
    end
  end

endmodule
