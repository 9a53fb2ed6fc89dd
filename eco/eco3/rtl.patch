--- a/rtl/ebuf_port.sv
+++ b/rtl/ebuf_port.sv
@@ -43,16 +43,19 @@
   logic [31:0] slice_data;
   logic        slice_enable;
 
+  // From release 1.3 a disabled port is taken as a valid sob word in every cycle. The assembler refuses it
+  // as a new burst, since burst_start needs the enable copy taken at the same edge, and closes an open burst
+  // as for a lost end word.
   always_ff @(posedge clk) begin
     if (reset) begin
       slice_valid <= 1'b0;
     end else begin
-      slice_valid <= word_valid;
+      slice_valid <= word_valid | ~port_enable;
     end
   end
 
   always_ff @(posedge clk) begin
-    slice_sob <= word_sob;
+    slice_sob <= word_sob | ~port_enable;
     slice_eob <= word_eob;
     slice_nbytes <= word_nbytes;
     slice_err <= word_err;
