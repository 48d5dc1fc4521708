--- a/tb/models/fakeregfile_128x64.v
+++ b/tb/models/fakeregfile_128x64.v
@@ -6,6 +6,8 @@
 // written in the same cycle returns the old contents. With REGFILE_COLLISION
 // defined such a read returns all bits unknown, because the macro's views
 // give no read-during-write behaviour.
+`define REGFILE_COLLISION
+
 module fakeregfile_128x64 (
   input              wclk,
   input              wen_in,
