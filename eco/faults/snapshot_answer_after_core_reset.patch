deliberate test bug: the snapshot request crosses without the core as the ring sees it, and the acknowledge takes only the ring reset, so the ring answers a request that a core reset dropped

--- a/build/handshake_reset/src/rtl/ring_regs.sv
+++ b/build/handshake_reset/src/rtl/ring_regs.sv
@@ -84,7 +84,7 @@
   sync_bit u_snapshot_request_sync (
     .clock(ring_clock),
     .reset_n(ring_reset_n),
-    .data(snapshot_request_core & core_running),
+    .data(snapshot_request_core),
     .synced(snapshot_request_synced)
   );
 
@@ -442,8 +442,8 @@
     snapshot_holding <= registers;
   end
 
-  always_ff @(posedge ring_clock or negedge core_running) begin
-    if (!core_running) begin
+  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
       snapshot_acknowledge_ring <= 1'b0;
     end else begin
       snapshot_acknowledge_ring <= snapshot_request_synced;
