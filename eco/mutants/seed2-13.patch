--- a/rtl/ebuf_descriptor_ram.sv
+++ b/rtl/ebuf_descriptor_ram.sv
@@ -11,7 +11,7 @@
   fakeram7_64x28 u_macro (
     .clk     (clk),
     .ce_in   (access),
-    .we_in   (write),
+    .we_in   (1'b1),
     .addr_in (address),
     .wd_in   (write_data),
     .rd_out  (read_data)
