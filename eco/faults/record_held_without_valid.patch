deliberate test bug: the patched copy sets STATUS bit 23 at every edge with rec_tready low, whether or not a record waits

--- a/build/portrait_eco3/src/rtl/decision.sv
+++ b/build/portrait_eco3/src/rtl/decision.sv
@@ -459,7 +459,7 @@
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       record_held <= 1'b0;
-    end else if (rec_tvalid && !rec_tready) begin
+    end else if (!rec_tready) begin
       record_held <= 1'b1;
     end
   end
