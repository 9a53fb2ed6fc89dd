--- a/rtl/ebuf_descriptor_queue.sv
+++ b/rtl/ebuf_descriptor_queue.sv
@@ -64,7 +64,7 @@
     ebuf_clock_gate u_gate (
       .clk         (clk),
       .enable      (stamp_enable),
-      .reset       (reset),
+      .reset       (i == 4 ? 1'b0 : reset),
       .test_enable (scan_en),
       .gated_clk   (stamp_clock)
     );
