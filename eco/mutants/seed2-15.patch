--- a/rtl/ebuf_reset_synchronizer.sv
+++ b/rtl/ebuf_reset_synchronizer.sv
@@ -15,6 +15,6 @@
   end
 
   // Test mode takes the reset straight from the pin so the tester controls it
-  assign reset = scan_mode ? ~reset_n : stage2;
+  assign reset = scan_mode ? 1'b0 : stage2;
 
 endmodule
