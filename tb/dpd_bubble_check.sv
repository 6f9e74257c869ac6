// Bubble steps after each frame's last column, bound into the top

module dpd_bubble_check (
  input logic clk,
  input logic rst_n,
  input logic rst_top_n,
  input logic col_avail,
  input logic col_last,
  input logic advance,
  input logic m_axis_tvalid,
  input logic m_axis_tready,
  input logic m_axis_tuser,
  input logic m_axis_tlast
);

  // Advance enable in the specification, or +bubble_steps=N
  localparam int SPEC_STEPS = 46;

  int expected_steps;
  int frame = 0;
  int columns = 0;
  int bubbles = 0;
  int judged = 0;
  bit counting = 1'b0;
  bit reset_seen = 1'b0;

  initial begin
    if (!$value$plusargs("bubble_steps=%d", expected_steps))
      expected_steps = SPEC_STEPS;
  end

  function automatic void close_frame(string cause);
    $display("BUBBLE_STEPS frame %0d: %0d column steps, then %0d bubble steps up to %s, expected %0d",
             frame, columns, bubbles, cause, expected_steps);
    assert (bubbles == expected_steps)
      else $error("bubble steps: frame %0d took %0d after its last column, expected %0d", frame, bubbles,
                  expected_steps);
    judged++;
    frame++;
    columns = 0;
    bubbles = 0;
    counting = 1'b0;
  endfunction

  // The solver starts only after the frame's last result, so the bubble steps have ended when the grid packet
  // does. A reset or the next frame's first column closes the count too.
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;

    if (reset_seen && !rst_top_n) begin
      if (counting)
        close_frame("a reset");
      columns = 0;
      bubbles = 0;
    end else if (reset_seen) begin
      if (advance && col_avail && counting)
        close_frame("the next frame");
      if (advance && col_avail) begin
        columns++;
        counting = col_last;
      end else if (advance && counting) begin
        bubbles++;
      end
      if (counting && m_axis_tvalid && m_axis_tready && m_axis_tuser && m_axis_tlast)
        close_frame("the grid packet's end");
    end
  end

  // Both fail after BENCH PASS, so only the log shows them.
  final begin
    if (counting)
      $error("bubble steps: frame %0d took %0d and sent no grid packet before the end of the run", frame, bubbles);
    if (judged == 0)
      $error("bubble steps: no frame was judged");
  end

endmodule

bind dpd_top dpd_bubble_check bubble_check (.*);
