--- a/rtl/txpe_regfile_128x64.sv
+++ b/rtl/txpe_regfile_128x64.sv
@@ -25,4 +25,10 @@
     .rdata_out (read_data)
   );
 
+  // The macro's views give no read-during-write behaviour, so a word is never
+  // read in the cycle in which it is written. Unknown enables or addresses
+  // before the first reset are left to the four-state reset check.
+  a_no_same_word : assert property (@(posedge clk)
+    write && read && !$isunknown({write_address, read_address}) |-> write_address != read_address);
+
 endmodule
