diff -ruN -x __pycache__ base/design.json src/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+case=edges +latency=120 +rgap=50 +rec_stall=60 +rpause=20 +seed=12",
       "+case=limits +latency=2 +seed=5",
       "+case=errors +allow_high_reads +rec_stall=20 +seed=6",
-      "+case=core_reset +rec_stall=30 +seed=7",
+      "+case=core_reset +rec_stall=30 +snapshot_cut +status_reload +seed=7",
       "+case=ring_reset +seed=9",
       "+case=overlays +cap_gap=10 +arstall=20 +seed=11",
       "+case=still_scroll +rgap=20 +arstall=20 +rpause=20 +seed=4",
diff -ruN -x __pycache__ base/rtl/hoarfrost_me.sv src/rtl/hoarfrost_me.sv
--- a/rtl/hoarfrost_me.sv
+++ b/rtl/hoarfrost_me.sv
@@ -70,8 +70,8 @@
   );
 
   // The ring's view of the core: asserted by either reset at once, released
-  // two ring edges after both have ended. It stops status transfers and shape
-  // writes from the moment the core reset falls.
+  // two ring edges after both have ended. It stops snapshot and status
+  // transfers and shape writes from the moment the core reset falls.
   logic core_running;
   logic core_running_pin_n;
 
diff -ruN -x __pycache__ base/rtl/ring_regs.sv src/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -68,16 +68,23 @@
   logic shape_idle_core;                         // core side of the shape handshake holds nothing
   logic shape_idle_synced;                       // seen in the ring domain
   logic ring_running;                            // ring out of reset, seen in the core domain
+  logic core_running_synced;                     // core_running through a synchronizer, ring domain
 
   // Holding registers on the sending side, no reset
   frame_config_t snapshot_holding;               // ring domain
   logic [23:0]   shape_holding;                  // ring domain
   core_status_t  status_holding;                 // core domain
 
+  // The snapshot and status requests cross with the core as the ring sees it
+  // gating their synchronizers' inputs, so that each synchronizer sees a core
+  // reset as a low request from the moment the reset falls until core_running
+  // rises again, and a request dropped by a core reset is never answered
+  // after it. The synchronizers take the ring reset, so every register and
+  // clock gate enable that follows them changes only at ring_clk edges.
   sync_bit u_snapshot_request_sync (
     .clock(ring_clock),
     .reset_n(ring_reset_n),
-    .data(snapshot_request_core),
+    .data(snapshot_request_core & core_running),
     .synced(snapshot_request_synced)
   );
 
@@ -104,12 +111,10 @@
     .synced(shape_acknowledge_synced)
   );
 
-  // The ring half of the status handshake is reset with the core, so that
-  // both halves leave reset together.
   sync_bit u_status_request_sync (
     .clock(ring_clock),
-    .reset_n(core_running),
-    .data(status_request_core),
+    .reset_n(ring_reset_n),
+    .data(status_request_core & core_running),
     .synced(status_request_synced)
   );
 
@@ -136,6 +141,17 @@
     .synced(ring_running)
   );
 
+  // core_running falls at any time. Ring registers that keep their value
+  // through a core reset take it through this synchronizer; only the
+  // refusal and STATUS bits 0 to 18 and 21 of the node's output register
+  // take it directly, each bit in one register.
+  sync_bit u_core_running_sync (
+    .clock(ring_clock),
+    .reset_n(ring_reset_n),
+    .data(core_running),
+    .synced(core_running_synced)
+  );
+
   // ==========================================================================
   // RING DOMAIN
   // ==========================================================================
@@ -381,7 +397,7 @@
         read_value[0] = hold;
       end
       ADDRESS_STATUS: begin
-        read_value[18:0] = status_copy;
+        read_value[18:0] = (core_running & core_running_synced) ? status_copy : '0;
         read_value[19] = shape_pending;
         read_value[20] = shape_overrun;
         read_value[21] = !core_running;
@@ -405,11 +421,15 @@
   // SNAPSHOT, RING SIDE
   // The holding registers load when the request is first seen and have no
   // reset, so a ring reset after the acknowledge leaves the core a whole set.
+  // The load is decided from registers on the ring reset alone, so the clock
+  // gate and snapshot_loaded see one decision at every edge. The acknowledge
+  // is reset with the core as the ring sees it and goes only to the core.
   logic          snapshot_load;
+  logic          snapshot_request_seen;          // the request at the last ring edge
   logic          snapshot_loaded;                // a set was loaded since the ring reset
   logic          snapshot_clock;
 
-  assign snapshot_load = snapshot_request_synced & !snapshot_acknowledge_ring & !(hold & snapshot_loaded);
+  assign snapshot_load = snapshot_request_synced & !snapshot_request_seen & !(hold & snapshot_loaded);
 
   clock_gate u_snapshot_gate (
     .clock(ring_clock),
@@ -422,12 +442,20 @@
     snapshot_holding <= registers;
   end
 
+  always_ff @(posedge ring_clock or negedge core_running) begin
+    if (!core_running) begin
+      snapshot_acknowledge_ring <= 1'b0;
+    end else begin
+      snapshot_acknowledge_ring <= snapshot_request_synced;
+    end
+  end
+
   always_ff @(posedge ring_clock or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
-      snapshot_acknowledge_ring <= 1'b0;
+      snapshot_request_seen <= 1'b0;
       snapshot_loaded <= 1'b0;
     end else begin
-      snapshot_acknowledge_ring <= snapshot_request_synced;
+      snapshot_request_seen <= snapshot_request_synced;
       if (snapshot_load) begin
         snapshot_loaded <= 1'b1;
       end
@@ -470,18 +498,33 @@
   // STATUS, RING SIDE
   // Reset while the core is in reset as the ring sees it, so the counts read
   // 0 and no transfer is taken until the core has reloaded its holding
-  // register.
+  // register: the copy is cleared at each ring edge at which
+  // core_running_synced is low, and reads as 0 until both core_running and
+  // core_running_synced are high. The load is decided from registers on the
+  // ring reset alone; the acknowledge is reset with core_running and goes
+  // only to the core.
   logic         status_load;
+  logic         status_request_seen;           // the request at the last ring edge
 
-  assign status_load = status_request_synced & !status_acknowledge_ring;
+  assign status_load = status_request_synced & !status_request_seen;
 
   always_ff @(posedge ring_clock or negedge core_running) begin
     if (!core_running) begin
       status_acknowledge_ring <= 1'b0;
-      status_copy <= '0;
     end else begin
       status_acknowledge_ring <= status_request_synced;
-      if (status_load) begin
+    end
+  end
+
+  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
+      status_request_seen <= 1'b0;
+      status_copy <= '0;
+    end else begin
+      status_request_seen <= status_request_synced;
+      if (!core_running_synced) begin
+        status_copy <= '0;
+      end else if (status_load) begin
         status_copy <= status_holding;
       end
     end
@@ -610,9 +653,13 @@
     status_holding <= core_status;
   end
 
+  // A ring reset drops the request, so that the holding register is loaded
+  // again before the ring half leaves reset and takes it.
   always_ff @(posedge core_clock or negedge core_reset_n) begin
     if (!core_reset_n) begin
       status_request_core <= 1'b0;
+    end else if (!ring_running) begin
+      status_request_core <= 1'b0;
     end else if (status_start) begin
       status_request_core <= 1'b1;
     end else if (status_acknowledge_synced) begin
diff -ruN -x __pycache__ base/tb/hoarfrost_me_tb.sv src/tb/hoarfrost_me_tb.sv
--- a/tb/hoarfrost_me_tb.sv
+++ b/tb/hoarfrost_me_tb.sv
@@ -92,6 +92,7 @@
   int unsigned  snapshot_reset_delay;
   int unsigned  snapshot_reset_cycles;
   int unsigned  ring_reset_holds;
+  bit           first_ring_reset_done;
   bit           ring_read_pending;              // a started read has not returned yet
   logic [7:0]   burst_addresses[$];             // reads queued for the next burst
   logic [31:0]  burst_expected[$];
@@ -144,6 +145,52 @@
   bit              timed_write_pending;
   int              timed_trials[$];             // per timed frame: its edge, plus TIMED_EDGES for HOLD
 
+  // SMALL FRAMES SENT BY THE BENCH
+  localparam logic [7:0] FRAME_SIZE = 8'h01;
+  localparam logic [7:0] REF_BASE = 8'h02;
+  localparam logic [7:0] REF_STRIDE = 8'h03;
+  localparam logic [7:0] SEARCH = 8'h04;
+  localparam logic [7:0] CURSOR = 8'h05;
+  localparam logic [7:0] FIRST_OSD = 8'h08;
+  localparam logic [31:0] SMALL_FRAME_SIZE = 32'h0020_0040;    // 64x32
+  localparam logic [31:0] SMALL_STRIDE = 32'd64;
+  localparam logic [31:0] SEARCH_DEFAULT = 32'h0400_0004;
+  localparam logic [31:0] SMALL_AREA_BYTES = 32'h800;
+  localparam int SMALL_BEATS = 256;
+  localparam int SMALL_MACROBLOCKS = 8;
+
+  // SNAPSHOT CUT BY A CORE RESET
+  localparam int CUT_POSITIONS = 32;
+  localparam real CUT_FIRST_NS = 14.0;          // from the ring edge before the first frame start
+  localparam real CUT_STEP_NS = 5.226;          // even picoseconds, so the fall is never on a core_clk edge
+  localparam logic [31:0] CUT_BASE_A = 32'h0006_0000;
+  localparam logic [31:0] CUT_BASE_B = 32'h000a_0000;
+  bit              snapshot_cut;
+  bit              cut_watch;                   // watching cap_tready between the first frame start and the fall
+  bit              cut_ready_seen;
+  bit              cut_reads_on;
+  logic [31:0]     cut_new_base;
+  logic [31:0]     cut_old_base;
+  int unsigned     cut_reads[3];                // fabric reads in the new area, the old one, elsewhere
+  int unsigned     cut_trials;
+  int unsigned     cut_in_transfer;             // the reset fell before the snapshot reached the core
+  int unsigned     cut_must_reach;              // the write's header came before the next acceptance
+  int unsigned     cut_window;                  // both, with the data word after the fall and within 4 ring
+                                                // cycles of the first frame start, where its load may fall
+  int unsigned     cut_took[2];                 // next frames run with the new base and with the old one
+
+  // STATUS AFTER A RING RESET OVER A FRAME END
+  localparam int RELOAD_TRIALS = 4;
+  localparam int RELOAD_READS = 14;
+  localparam int unsigned RELOAD_DELAYS[RELOAD_TRIALS] = '{0, 12, 40, 80};    // core cycles after the last beat
+  localparam int unsigned RELOAD_HOLDS[RELOAD_TRIALS] = '{2, 6, 16, 30};      // ring cycles after the frame end
+  bit              status_reload;
+  int unsigned     reload_ended_in_reset;       // trials whose frame ended with the ring in reset
+  int unsigned     reload_reads_after;          // STATUS reads after bit 21 fell
+  int unsigned     reload_zero_reads;
+  int unsigned     reload_count_reads;          // reads that gave the count from after the frame end
+  int unsigned     reload_hits;                 // trials that read bit 21 fall, then that count
+
   // WATCHDOG STATE
   int unsigned     idle_cycles;
   longint unsigned last_progress;
@@ -398,6 +445,292 @@
     timed_write_pending = 1'b0;
   endtask
 
+  // SMALL FRAMES SENT BY THE BENCH
+  // Once the script has ended, sections of the run send 64x32 frames of
+  // random pixels, and the record checker then checks only the fields.
+  task automatic write_register(logic [7:0] address, logic [31:0] value);
+    logic [31:0] read_value;
+    bit          delivered;
+
+    waiting_on_dut = 1'b1;
+    u_ring.access(1'b1, address, value, 1'b0, read_value, delivered);
+    waiting_on_dut = 1'b0;
+    if (!delivered)
+      fail($sformatf("write of %08h to register %02h was cut by a ring reset", value, address));
+  endtask
+
+  task automatic configure_small(logic [31:0] base);
+    write_register(FRAME_SIZE, SMALL_FRAME_SIZE);
+    write_register(REF_BASE, base);
+    write_register(REF_STRIDE, SMALL_STRIDE);
+    write_register(SEARCH, SEARCH_DEFAULT);
+    write_register(CURSOR, 32'd0);
+    write_register(CONTROL, 32'd0);
+    for (int address = FIRST_OSD; address < STATUS; address++)
+      write_register(8'(address), 32'd0);
+  endtask
+
+  function automatic logic [63:0] random_beat();
+    return {$urandom(), $urandom()};
+  endfunction
+
+  // Every beat after the cap_tuser beat, 32 to a macroblock.
+  task automatic send_small_rest();
+    waiting_on_dut = 1'b1;
+    for (int beat = 1; beat < SMALL_BEATS; beat++) begin
+      u_capture.send(random_beat(), beat % 32 == 31, 1'b0, 1'b0);
+      u_capture.drop();
+    end
+    waiting_on_dut = 1'b0;
+  endtask
+
+  task automatic send_small_frame();
+    waiting_on_dut = 1'b1;
+    u_capture.send(random_beat(), 1'b0, 1'b1, 1'b0);
+    u_capture.drop();
+    send_small_rest();
+  endtask
+
+  task automatic wait_frame_end(longint unsigned ends_before);
+    waiting_on_dut = 1'b1;
+    while (u_records.frame_ends == ends_before)
+      @(negedge core_clk);
+    waiting_on_dut = 1'b0;
+  endtask
+
+  function automatic void check_small_frame_end(string name);
+    logic [63:0] record;
+
+    record = u_records.last_frame_end;
+    if (record[13:0] != SMALL_MACROBLOCKS || record[24] || record[23])
+      fail($sformatf("%s frame ended with %0d records, truncated %0b, framing %0b", name, record[13:0],
+                     record[24], record[23]));
+  endfunction
+
+  // SNAPSHOT CUT BY A CORE RESET
+  // Frame A's cap_tuser beat is offered 1 ns after ring edge P0 with the core
+  // idle, and a core reset of one core cycle falls at P0 + fall_ns while A's
+  // snapshot crosses. Frame B's cap_tuser beat waits through the reset. A
+  // REF_BASE write moves the base to the other area, its header sampled at
+  // the last ring edge before the fall or at the first one after it. A write
+  // whose header comes before B's acceptance must reach B, which then reads
+  // only the new area.
+  always @(posedge core_clk)
+    if (cut_watch && cap_tready === 1'b1)
+      cut_ready_seen = 1'b1;
+
+  always @(posedge core_clk) begin
+    if (cut_reads_on && core_rst_n && fab_arvalid === 1'b1 && fab_arready === 1'b1) begin
+      if (fab_araddr - cut_new_base < SMALL_AREA_BYTES)
+        cut_reads[0]++;
+      else if (fab_araddr - cut_old_base < SMALL_AREA_BYTES)
+        cut_reads[1]++;
+      else
+        cut_reads[2]++;
+    end
+  end
+
+  task automatic snapshot_cut_trial(real fall_ns, bit header_after);
+    int unsigned     header_edge;
+    real             start_ns;
+    real             header_ns;
+    real             first_ns;
+    real             accepted_ns;
+    longint unsigned ends_before;
+    bit              in_transfer;
+    bit              must_reach;
+    bit              took_new;
+
+    cut_old_base = cut_new_base;
+    cut_new_base = cut_old_base == CUT_BASE_A ? CUT_BASE_B : CUT_BASE_A;
+    header_edge = int'($floor(fall_ns / RING_PERIOD_NS)) + header_after;
+    ends_before = u_records.frame_ends;
+    waiting_on_dut = 1'b1;
+    @(negedge ring_clk);
+    fork
+      begin
+        logic [31:0] read_value;
+        bit          delivered;
+        bit          refused;
+        repeat (header_edge) @(negedge ring_clk);
+        header_ns = $realtime + RING_PERIOD_NS / 2.0;
+        u_ring.access_now(1'b1, REF_BASE, cut_new_base, u_ring.NEVER_REFUSED, read_value, delivered, refused);
+      end
+      begin
+        @(posedge ring_clk);
+        start_ns = $realtime;
+        #1.0;
+        if (cap_tready !== 1'b1)
+          fail("cap_tready low when frame A's cap_tuser beat is offered");
+        u_capture.send(random_beat(), 1'b0, 1'b1, 1'b1);
+        first_ns = $realtime;
+        u_capture.drop();
+        cut_ready_seen = 1'b0;
+        cut_watch = 1'b1;
+        #(start_ns + fall_ns - $realtime);
+        cut_watch = 1'b0;
+        in_transfer = !cut_ready_seen;
+        assert_core_reset(u_records.line);
+        fork
+          begin
+            #(core_period_ns);
+            core_rst_n = 1'b1;
+          end
+        join_none
+        u_capture.send(random_beat(), 1'b0, 1'b1, 1'b1);
+        accepted_ns = $realtime;
+        if (u_records.frame_ends != ends_before)
+          fail("frame A gave a frame-end record although a core reset ended it");
+        cut_reads = '{0, 0, 0};
+        cut_reads_on = 1'b1;
+        u_capture.drop();
+        send_small_rest();
+      end
+    join
+    wait_frame_end(ends_before);
+    cut_reads_on = 1'b0;
+    check_small_frame_end("frame B");
+
+    must_reach = header_ns < accepted_ns;
+    took_new = cut_reads[0] != 0;
+    cut_trials++;
+    cut_in_transfer += in_transfer;
+    cut_must_reach += must_reach;
+    cut_window += in_transfer && must_reach && header_ns + RING_PERIOD_NS > start_ns + fall_ns
+                  && header_ns + RING_PERIOD_NS <= first_ns + 4 * RING_PERIOD_NS;
+    cut_took[!took_new]++;
+    $display("core reset %0.3f ns after P0%0s: REF_BASE header at %0.1f ns, B accepted at %0.1f ns, B read %0d new, %0d old, %0d other",
+             fall_ns, in_transfer ? " during the snapshot transfer" : "", header_ns - start_ns,
+             accepted_ns - start_ns, cut_reads[0], cut_reads[1], cut_reads[2]);
+    if (cut_reads[2] != 0 || (cut_reads[0] != 0) == (cut_reads[1] != 0))
+      fail($sformatf("frame B after the core reset at %0.3f ns read %0d beats of the new area, %0d of the old, %0d elsewhere",
+                     fall_ns, cut_reads[0], cut_reads[1], cut_reads[2]));
+    else if (must_reach && !took_new)
+      fail($sformatf("frame B ran with the REF_BASE from before a write whose header came %0.1f ns before its cap_tuser beat was accepted (core reset %0.3f ns after P0)",
+                     accepted_ns - header_ns, fall_ns));
+  endtask
+
+  task automatic snapshot_cut_section();
+    cut_new_base = CUT_BASE_A;
+    configure_small(cut_new_base);
+    repeat (8) @(posedge ring_clk);
+    for (int position = 0; position < CUT_POSITIONS; position++)
+      for (int header_after = 0; header_after < 2; header_after++)
+        snapshot_cut_trial(CUT_FIRST_NS + CUT_STEP_NS * position, header_after);
+    $display("snapshot cut by a core reset: %0d trials, %0d resets during the transfer, %0d writes that had to reach the next frame, %0d of them with the reset during the transfer and the data word after it, where the abandoned load may fall; next frame with the new base %0d, the old %0d",
+             cut_trials, cut_in_transfer, cut_must_reach, cut_window, cut_took[0], cut_took[1]);
+    if (cut_window == 0)
+      fail("no core reset fell during a snapshot transfer with a write around it that had to reach the next frame");
+  endtask
+
+  // STATUS AFTER A RING RESET OVER A FRAME END
+  // The ring reset falls once the frame's last beat is in, while the core
+  // still searches, and ends some ring cycles after the frame-end record.
+  // STATUS is then read back to back from the first ring edge that takes a
+  // packet. Once bit 21 has fallen every read must give 0, until the first
+  // transfer, or the count with that frame.
+  task automatic status_reload_trial(int unsigned delay, int unsigned hold);
+    longint unsigned ends_before;
+    longint unsigned count;
+    logic [31:0]     value;
+    bit              delivered;
+    bit              bit21_seen;
+    int unsigned     after;
+    int unsigned     counted;
+
+    configure_small(CUT_BASE_A);
+    repeat (24) @(posedge ring_clk);
+    ends_before = u_records.frame_ends;
+    send_small_frame();
+    repeat (delay) @(posedge core_clk);
+    #(core_period_ns / 4.0);
+    if (u_records.frame_ends != ends_before) begin
+      $display("ring reset %0d core cycles after the last beat: the frame had already ended", delay);
+      wait_frame_end(ends_before);
+      return;
+    end
+    ring_rst_n = 1'b0;
+    wait_frame_end(ends_before);
+    reload_ended_in_reset++;
+    check_small_frame_end("ring reset");
+    repeat (hold) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+
+    for (int read = 0; read < RELOAD_READS; read++)
+      u_ring.queue_packet(1'b0, STATUS, 32'd0, 1'b0);
+    waiting_on_dut = 1'b1;
+    u_ring.burst(1'b0, delivered);
+    waiting_on_dut = 1'b0;
+    if (!delivered || u_ring.read_words.size() != RELOAD_READS) begin
+      fail("STATUS reads after a ring reset did not all return");
+      return;
+    end
+
+    count = u_records.frame_ends - frame_ends_at_core_fall;
+    bit21_seen = 1'b0;
+    after = 0;
+    counted = 0;
+    foreach (u_ring.read_words[read]) begin
+      value = u_ring.read_words[read];
+      if (after == 0 && value[CORE_IN_RESET_BIT]) begin
+        bit21_seen = 1'b1;
+        continue;
+      end
+      after++;
+      if (value[15:0] == 16'd0) begin
+        reload_zero_reads++;
+        if (counted != 0)
+          fail($sformatf("STATUS read %08h after the ring reset: count 0 after a read gave %0d", value, count));
+      end else if (longint'(value[15:0]) == count) begin
+        reload_count_reads++;
+        counted++;
+      end else begin
+        fail($sformatf("STATUS read %08h, read %0d after bit 21 fell: %0d frames, but %0d frame-end records were sent, the last %0d ring cycles before the ring reset ended",
+                       value, after, value[15:0], count, hold));
+      end
+    end
+    reload_reads_after += after;
+    if (bit21_seen && counted != 0)
+      reload_hits++;
+    $display("ring reset %0d core cycles after the last beat, held %0d ring cycles past the frame end: %0d reads after bit 21 fell, %0d of them gave %0d frames",
+             delay, hold, after, counted, count);
+  endtask
+
+  task automatic status_reload_section();
+    longint unsigned ends_before;
+
+    configure_small(CUT_BASE_A);
+    ends_before = u_records.frame_ends;
+    send_small_frame();
+    wait_frame_end(ends_before);
+    for (int trial = 0; trial < RELOAD_TRIALS; trial++)
+      status_reload_trial(RELOAD_DELAYS[trial], RELOAD_HOLDS[trial]);
+    $display("STATUS after a ring reset over a frame end: %0d frames ended in the reset, %0d reads after bit 21 fell, %0d gave 0, %0d the new count",
+             reload_ended_in_reset, reload_reads_after, reload_zero_reads, reload_count_reads);
+    if (reload_hits == 0)
+      fail("no STATUS read followed bit 21 falling after a ring reset over a frame end and gave the new count");
+  endtask
+
+  initial begin
+    snapshot_cut = $test$plusargs("snapshot_cut");
+    status_reload = $test$plusargs("status_reload");
+    cut_watch = 1'b0;
+    cut_ready_seen = 1'b0;
+    cut_reads_on = 1'b0;
+    cut_reads = '{0, 0, 0};
+    cut_trials = 0;
+    cut_in_transfer = 0;
+    cut_must_reach = 0;
+    cut_window = 0;
+    cut_took = '{0, 0};
+    reload_ended_in_reset = 0;
+    reload_reads_after = 0;
+    reload_zero_reads = 0;
+    reload_count_reads = 0;
+    reload_hits = 0;
+  end
+
   // SCRIPT RUNNER
   initial begin : script_runner
     logic [127:0] word;
@@ -441,16 +774,22 @@
 
     // Both resets fall before the first clock edge, so that an asynchronous
     // reset acts even from a random start whose pins already read low.
+    // The first ring reset is joined through a flag: the simulator splits this
+    // long block into several C++ functions and can lose a fork's join state
+    // across the split.
     #1;
     core_rst_n = 1'b0;
+    first_ring_reset_done = 1'b0;
     fork
-      hold_ring_reset(4);
       begin
-        repeat (8) @(posedge core_clk);
-        #(random_phase());
-        core_rst_n = 1'b1;
+        hold_ring_reset(4);
+        first_ring_reset_done = 1'b1;
       end
-    join
+    join_none
+    repeat (8) @(posedge core_clk);
+    #(random_phase());
+    core_rst_n = 1'b1;
+    wait (first_ring_reset_done);
     $display("case %s: seed %0d, core_clk %0.3f ns", case_directory, seed, core_period_ns);
 
     no_gap = 1'b1;
@@ -766,6 +1105,12 @@
       @(negedge core_clk);
     waiting_on_dut = 1'b0;
     repeat (DRAIN_CYCLES) @(posedge core_clk);
+    if (snapshot_cut || status_reload)
+      u_records.free_running = 1'b1;
+    if (snapshot_cut)
+      snapshot_cut_section();
+    if (status_reload)
+      status_reload_section();
 
     $display("%0d records checked, %0d beats sent, %0d fabric bursts served, %0d of them ending at a 4 KB boundary",
              u_records.received_count, u_capture.beats_accepted, u_fabric.bursts_accepted, u_fabric.bursts_to_boundary);
diff -ruN -x __pycache__ base/tb/record_checker.sv src/tb/record_checker.sv
--- a/tb/record_checker.sv
+++ b/tb/record_checker.sv
@@ -35,6 +35,10 @@
   bit          block_timed;
   int          timed_outcomes[$];               // alternative each timed block matched, -1 for none
 
+  // records of frames that the bench drives itself, with no expected list
+  bit          free_running;
+  logic [63:0] last_frame_end;
+
   // progress seen by the script runner
   longint unsigned received_count;
   longint unsigned passed_count;                // received, plus records dropped by a core reset
@@ -81,6 +85,8 @@
     block_failed = 1'b0;
     block_position = 0;
     block_end = 0;
+    free_running = 1'b0;
+    last_frame_end = '0;
     jump(0);
   endtask
 
@@ -173,6 +179,12 @@
     bit live;
     bit was_live[$];
 
+    if (free_running) begin
+      if (last)
+        last_frame_end = data;
+      return;
+    end
+
     if (!in_block) begin
       if (kind_at(line) == KIND_TERMINATOR) begin
         report(line, last, data, "Extra record");
