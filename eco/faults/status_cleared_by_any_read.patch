deliberate test bug: the patched copy clears STATUS bit 22 on a read of any register

--- a/build/eco2/src/rtl/ring_regs.sv
+++ b/build/eco2/src/rtl/ring_regs.sv
@@ -473,7 +473,7 @@
   // The set comes before the clear by a STATUS read. The node cannot load a
   // STATUS word on the edge after a refused header, since its packet
   // registers then still hold the refused write.
-  assign status_read = data_ours & !packet_write & (packet_address == ADDRESS_STATUS);
+  assign status_read = data_ours & !packet_write;
 
   always_ff @(posedge ring_clock or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
