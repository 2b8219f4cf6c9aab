deliberate test bug: the patched copy clears STATUS bit 22 on a read of any register

--- a/build/eco2/src/rtl/ring_regs.sv
+++ b/build/eco2/src/rtl/ring_regs.sv
@@ -472,7 +472,7 @@
 
   // The refusal wins over the read that loads STATUS in the same cycle, so a
   // refusal is never lost between the word read and the bit cleared.
-  assign status_read = data_ours & !packet_write & (packet_address == ADDRESS_STATUS);
+  assign status_read = data_ours & !packet_write;
 
   always_ff @(posedge ring_clock or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
