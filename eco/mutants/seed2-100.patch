--- a/rtl/ebuf_write_skid.sv
+++ b/rtl/ebuf_write_skid.sv
@@ -121,7 +121,7 @@
 
         if (push & push_last) begin
           segment_count <= '0;
-        end else if (push & push_first) begin
+        end else if (1'b0) begin
           segment_count <= COUNT_BITS'(1);
         end else if (pop & whole_segment) begin
           segment_count <= segment_less + COUNT_BITS'(push);
