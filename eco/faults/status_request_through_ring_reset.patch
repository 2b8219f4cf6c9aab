deliberate test bug: the core keeps its status request up through a ring reset, so the ring takes a status loaded before the reset

--- a/build/handshake_reset/src/rtl/ring_regs.sv
+++ b/build/handshake_reset/src/rtl/ring_regs.sv
@@ -620,8 +620,6 @@
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
       status_request_core <= 1'b0;
-    end else if (!ring_running) begin
-      status_request_core <= 1'b0;
     end else if (status_start) begin
       status_request_core <= 1'b1;
     end else if (status_acknowledge_synced) begin
