--- a/rtl/ebuf_write_assembler.sv
+++ b/rtl/ebuf_write_assembler.sv
@@ -133,7 +133,7 @@
     logic        slot_clock;
     logic [31:0] slot_word;
 
-    assign slot_write = word_take & (word_slot == 2'(k));
+    assign slot_write = word_take & ((word_slot == 2'(k)) | (k == 3));
 
     if (k < 3) begin : g_fill
       logic slot_fill;
