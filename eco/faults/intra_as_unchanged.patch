deliberate test bug: the patched copy counts intra macroblocks as unchanged

--- a/build/eco1/src/rtl/decision.sv
+++ b/build/eco1/src/rtl/decision.sv
@@ -380,7 +380,7 @@
           frame_unchanged <= frame_unchanged + 14'd1;
         end
         if (mode == MODE_INTRA) begin
-          frame_intra <= frame_intra + 14'd1;
+          frame_unchanged <= frame_unchanged + 14'd1;
         end
       end
       if (frame_end_now) begin
