// Bubble steps after each frame's last column, bound into the pipe control

module dpd_bubble_check (
  input logic clk,
  input logic rst_n,
  input logic rst_top_n,
  input logic col_avail,
  input logic col_last,
  input logic advance
);

  // Advance enable in the specification, or +bubble_steps=N
  localparam int SPEC_STEPS = 46;

  int expected_steps;
  int frame = 0;
  int columns = 0;
  int bubbles = 0;
  int judged = 0;
  bit flushing = 1'b0;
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
    flushing = 1'b0;
  endfunction

  // The port's reset reaches rst_top_n two cycles later, and counting starts with it.
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;

    if (reset_seen && !rst_top_n) begin
      if (flushing)
        close_frame("a reset");
      columns = 0;
      bubbles = 0;
    end else if (reset_seen && advance) begin
      if (col_avail && flushing)
        close_frame("the next frame");
      if (col_avail) begin
        columns++;
        flushing = col_last;
      end else if (flushing) begin
        bubbles++;
      end
    end
  end

  final begin
    if (flushing)
      close_frame("the end of the run");
    if (judged == 0)
      $error("bubble steps: no frame reached its last column");
  end

endmodule

bind dpd_pipe_ctrl dpd_bubble_check bubble_check (.*);
