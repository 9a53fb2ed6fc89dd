--- a/rtl/ebuf_bank_control.sv
+++ b/rtl/ebuf_bank_control.sv
@@ -132,7 +132,6 @@
   always_ff @(posedge clk) begin
     if (start) begin
       steps_left <= start_words[6:2];
-      replay_words <= start_words;
       read_line <= head_word[9:2] + 8'd1;
     end else if (step_read) begin
       steps_left <= steps_left - 5'd1;
@@ -140,4 +139,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!start) begin
+      replay_words <= start_words;
+    end
+  end
+
 endmodule
