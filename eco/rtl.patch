Reset value of the Jacobi iteration count N, 3 in place of 2

--- a/rtl/dpd_stream_in.sv
+++ b/rtl/dpd_stream_in.sv
@@ -41,7 +41,7 @@
 
   localparam logic [10:0] RESET_HEIGHT = 11'd32;
   localparam logic [7:0] RESET_LAMBDA = 8'd16;
-  localparam logic [3:0] RESET_ITERS = 4'd2;
+  localparam logic [3:0] RESET_ITERS = 4'd3;
   localparam logic [4:0] RESET_BASE = 5'b11100;
 
   logic ready_q;
