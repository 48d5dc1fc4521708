--- a/rtl/txpe_fwd.sv
+++ b/rtl/txpe_fwd.sv
@@ -223,8 +223,10 @@
     end
   end
 
+  // Slots s and s ^ 0x11 share a word. Their positions lie 15 or 17 apart in
+  // either map, so no read meets a write to the other half of its word.
   always_ff @(posedge gated_clk) begin
-    ct_write_address <= write_slot[7:1];
+    ct_write_address <= {write_slot[7:5], write_slot[4] ^ write_slot[0], write_slot[3:1]};
     ct_write_high    <= write_slot[0];
   end
 
@@ -274,11 +276,15 @@
   end
 
   always_ff @(posedge gated_clk) begin
-    ct_read_address <= read_slot[7:1];
+    ct_read_address <= {read_slot[7:5], read_slot[4] ^ read_slot[0], read_slot[3:1]};
     ct_read_high    <= read_slot[0];
     ct_data_high    <= ct_read_high;
   end
 
+  // No CT0 access in the cycle after a cycle in reset
+  a_ct0_idle_after_reset : assert property (@(posedge gated_clk) disable iff (rst === 1'bx)
+    rst |=> !(ct_write || ct_read));
+
   logic [63:0] ct_read_data;
 
   txpe_regfile_128x64 u_ct0 (
