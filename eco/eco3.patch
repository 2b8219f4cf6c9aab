diff -ruN -x __pycache__ base/rtl/decision.sv src/rtl/decision.sv
--- a/rtl/decision.sv
+++ b/rtl/decision.sv
@@ -59,7 +59,8 @@
 
   // status
   input  logic                  dropped_beat,
-  output core_status_t          core_status
+  output core_status_t          core_status,
+  output logic                  record_held    // STATUS bit 23
 );
 
   localparam logic [1:0] MODE_INTER = 2'd0;
@@ -453,6 +454,16 @@
     end
   end
 
+  // STATUS bit 23: the record stream held back a record since the core
+  // reset, set by an edge at which a record waits and the stream refuses it.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      record_held <= 1'b0;
+    end else if (rec_tvalid && !rec_tready) begin
+      record_held <= 1'b1;
+    end
+  end
+
   // VOTE AND LINE BUFFER MEMORIES
   // One access a cycle over both SRAMs. A word is vx in 8:0, vy in 16:9 and,
   // for votes, the count in 23:17.
diff -ruN -x __pycache__ base/rtl/hoarfrost_me.sv src/rtl/hoarfrost_me.sv
--- a/rtl/hoarfrost_me.sv
+++ b/rtl/hoarfrost_me.sv
@@ -102,6 +102,7 @@
   frame_config_t next_config;
   logic          next_config_taken;
   core_status_t  core_status;
+  logic          record_held;
   logic          shape_valid;
   logic [7:0]    shape_address;
   logic [15:0]   shape_data;
@@ -221,6 +222,7 @@
     .ring_out_sop(ring_out_sop),
     .ring_out_data(ring_out_data),
     .core_status(core_status),
+    .record_held(record_held),
     .snapshot_request(snapshot_request),
     .snapshot_done(snapshot_done),
     .snapshot_config(snapshot_config),
@@ -471,7 +473,8 @@
     .rec_tdata(rec_tdata),
     .rec_tlast(rec_tlast),
     .dropped_beat(dropped_beat),
-    .core_status(core_status)
+    .core_status(core_status),
+    .record_held(record_held)
   );
 
 endmodule
diff -ruN -x __pycache__ base/rtl/ring_regs.sv src/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -25,6 +25,7 @@
 
   // core status
   input  core_status_t  core_status,
+  input  logic          record_held,             // STATUS bit 23, core domain
 
   // frame start snapshot, core domain
   input  logic          snapshot_request,        // held until the snapshot is taken
@@ -38,7 +39,7 @@
   input  logic          shape_taken
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h48460003;
+  localparam logic [31:0] ID_VALUE = 32'h48460004;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_FRAME_SIZE = 8'h01;
@@ -73,6 +74,7 @@
   frame_config_t snapshot_holding;               // ring domain
   logic [23:0]   shape_holding;                  // ring domain
   core_status_t  status_holding;                 // core domain
+  logic          record_held_holding;            // core domain, bit 23 beside status_holding
 
   sync_bit u_snapshot_request_sync (
     .clock(ring_clock),
@@ -345,6 +347,7 @@
 
   // STATUS
   core_status_t status_copy;                     // last status that crossed from the core
+  logic         record_held_copy;                // bit 23, crossed with status_copy
   logic         shape_overrun;
   logic         shape_refused_unread;            // a refusal since STATUS was last read
   logic         status_read;
@@ -388,6 +391,7 @@
         read_value[20] = shape_overrun;
         read_value[21] = !core_running;
         read_value[22] = shape_refused_unread;
+        read_value[23] = record_held_copy;
       end
       default: begin
         for (int i = 0; i < 4; i++) begin
@@ -505,6 +509,15 @@
     end
   end
 
+  // Bit 23 crosses beside status_copy, on the same load and reset.
+  always_ff @(posedge ring_clock or negedge core_running) begin
+    if (!core_running) begin
+      record_held_copy <= 1'b0;
+    end else if (status_load) begin
+      record_held_copy <= record_held_holding;
+    end
+  end
+
   // ==========================================================================
   // CORE DOMAIN
   // ==========================================================================
@@ -628,6 +641,18 @@
     status_holding <= core_status;
   end
 
+  // Bit 23's holding register loads on the same status_start as
+  // status_holding, as an enable on the free-running core clock and with the
+  // core reset, so that it can be made from a spare flop already on the core
+  // clock tree, in metal alone.
+  always_ff @(posedge core_clock or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      record_held_holding <= 1'b0;
+    end else if (status_start) begin
+      record_held_holding <= record_held;
+    end
+  end
+
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
       status_request_core <= 1'b0;
@@ -646,6 +671,8 @@
   core_status_t  status_previous;
   logic          status_transfer_previous;
   core_status_t  status_ring_previous;           // status_holding at the last ring edge
+  logic          record_held_previous;
+  logic          record_held_ring_previous;      // record_held_holding at the last ring edge
   logic          status_load_previous;
   logic          ring_reset_applied;
   logic          core_running_reset_applied;
@@ -680,13 +707,14 @@
 
   always_ff @(posedge ring_clock) begin
     status_ring_previous <= status_holding;
+    record_held_ring_previous <= record_held_holding;
     status_load_previous <= status_load;
     if (core_running && core_running_reset_applied && status_load) begin
-      assert (status_holding == status_ring_previous)
+      assert (status_holding == status_ring_previous && record_held_holding == record_held_ring_previous)
         else $error("ring_regs: status holding register changed in the ring cycle before a status load");
     end
     if (core_running && core_running_reset_applied && status_load_previous) begin
-      assert (status_holding == status_ring_previous)
+      assert (status_holding == status_ring_previous && record_held_holding == record_held_ring_previous)
         else $error("ring_regs: status holding register changed in the ring cycle after a status load");
     end
   end
@@ -701,9 +729,10 @@
 
   always_ff @(posedge core_clock) begin
     status_previous <= status_holding;
+    record_held_previous <= record_held_holding;
     status_transfer_previous <= status_request_core;
     if (core_reset_n && core_reset_applied && status_transfer_previous && status_request_core) begin
-      assert (status_holding == status_previous)
+      assert (status_holding == status_previous && record_held_holding == record_held_previous)
         else $error("ring_regs: status holding register changed during a transfer");
     end
   end
