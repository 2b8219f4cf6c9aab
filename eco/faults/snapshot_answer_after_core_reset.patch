deliberate test bug: the ring half of the snapshot handshake takes only the ring reset, so it answers a request that a core reset dropped

--- a/build/handshake_reset/src/rtl/ring_regs.sv
+++ b/build/handshake_reset/src/rtl/ring_regs.sv
@@ -79,7 +79,7 @@
   // never answered after it.
   sync_bit u_snapshot_request_sync (
     .clock(ring_clock),
-    .reset_n(core_running),
+    .reset_n(ring_reset_n),
     .data(snapshot_request_core),
     .synced(snapshot_request_synced)
   );
@@ -423,8 +423,8 @@
     snapshot_holding <= registers;
   end
 
-  always_ff @(posedge ring_clock or negedge core_running) begin
-    if (!core_running) begin
+  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
       snapshot_acknowledge_ring <= 1'b0;
     end else begin
       snapshot_acknowledge_ring <= snapshot_request_synced;
