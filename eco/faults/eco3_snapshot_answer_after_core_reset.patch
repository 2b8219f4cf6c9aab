deliberate test bug: eco3's copy with the snapshot request crossing without the core as the ring sees it and the acknowledge on the ring reset alone, so the ring answers a request that a core reset dropped

--- a/build/portrait_eco3/src/rtl/ring_regs.sv
+++ b/build/portrait_eco3/src/rtl/ring_regs.sv
@@ -86,7 +86,7 @@
   sync_bit u_snapshot_request_sync (
     .clock(ring_clock),
     .reset_n(ring_reset_n),
-    .data(snapshot_request_core & core_running),
+    .data(snapshot_request_core),
     .synced(snapshot_request_synced)
   );
 
@@ -449,8 +449,8 @@
     snapshot_holding <= registers;
   end
 
-  always_ff @(posedge ring_clock or negedge core_running) begin
-    if (!core_running) begin
+  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
       snapshot_acknowledge_ring <= 1'b0;
     end else begin
       snapshot_acknowledge_ring <= snapshot_request_synced;
