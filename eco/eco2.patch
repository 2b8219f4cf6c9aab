diff -ruN -x __pycache__ base/design.json src/design.json
--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+case=ring_reset +seed=9",
       "+case=overlays +cap_gap=10 +arstall=20 +seed=11",
       "+case=still_scroll +rgap=20 +arstall=20 +rpause=20 +seed=4",
-      "+case=shape_burst +rec_stall=20 +cap_gap=20 +rgap=40 +seed=8",
+      "+case=shape_burst +rec_stall=20 +cap_gap=20 +rgap=40 +refusal_timing +seed=8",
       "+case=hold_group +arstall=20 +rec_stall=40 +cap_gap=10 +seed=10",
       "+case=vote_swap +latency=24 +seed=2"
     ]
diff -ruN -x __pycache__ base/model/hoarfrost_model.py src/model/hoarfrost_model.py
--- a/model/hoarfrost_model.py
+++ b/model/hoarfrost_model.py
@@ -55,7 +55,7 @@
 CURSOR_SHAPE = 0x06
 CONTROL = 0x07
 STATUS = 0x10
-ID_VALUE = 0x48460002
+ID_VALUE = 0x48460003
 CONTROL_HOLD = 1
 
 
@@ -88,6 +88,7 @@
 STATUS_SHAPE_PENDING = 1 << 19
 STATUS_SHAPE_REFUSED = 1 << 20
 STATUS_CORE_IN_RESET = 1 << 21
+STATUS_REFUSED_UNREAD = 1 << 22
 
 
 # CONFIGURATION
@@ -201,6 +202,7 @@
         self.held = None                        # holding registers, None until loaded after the reset
         self.shape_word = None
         self.shape_refused = False
+        self.refused_unread = False             # bit 22, cleared by a STATUS read
 
     @property
     def shape_pending(self):
@@ -209,12 +211,17 @@
     def refuses(self, address):
         return address == CURSOR_SHAPE and (self.shape_pending or self.core_in_reset)
 
-    # Returns False for a refused write, which changes nothing but bit 20. An
-    # accepted CURSOR_SHAPE write stays pending until shape_crossed, which the
-    # caller calls once it has waited long enough, because that is ring timing.
+    def refuse(self):
+        self.shape_refused = True
+        self.refused_unread = True
+
+    # Returns False for a refused write, which changes nothing but bits 20 and
+    # 22. An accepted CURSOR_SHAPE write stays pending until shape_crossed,
+    # which the caller calls once it has waited long enough, because that is
+    # ring timing.
     def write(self, address, value):
         if self.refuses(address):
-            self.shape_refused = True
+            self.refuse()
             return False
         if address == CURSOR_SHAPE:
             self.shape_word = ((value >> 16) & 0xFF, value & 0xFFFF)
@@ -227,15 +234,21 @@
         word, self.shape_word = self.shape_word, None
         return word
 
-    # Bits 19 to 21 of STATUS; the core's bits come from CoreStatus.
+    # Bits 19 to 22 of STATUS; the core's bits come from CoreStatus.
     def ring_status(self):
         return (STATUS_SHAPE_PENDING * self.shape_pending
                 | STATUS_SHAPE_REFUSED * self.shape_refused
-                | STATUS_CORE_IN_RESET * self.core_in_reset)
+                | STATUS_CORE_IN_RESET * self.core_in_reset
+                | STATUS_REFUSED_UNREAD * self.refused_unread)
 
+    # A STATUS read gives the ring bits as they were and then clears bit 22.
     def read(self, address):
         if address == ID:
             return ID_VALUE
+        if address == STATUS:
+            value = self.ring_status()
+            self.refused_unread = False
+            return value
         return self.values.get(address, 0)
 
     def snapshot(self):
diff -ruN -x __pycache__ base/model/selftest.py src/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,11 +6,11 @@
 import numpy as np
 
 from .hoarfrost_model import (
-    CONTROL, CONTROL_HOLD, CURSOR, CURSOR_SHAPE, DEFAULT_CONFIG, DRAG_GROUP, ID, Block, INTER, INTRA, LEFT_GROUP,
-    MEMORY_BYTES, OFFSETS, POSITIONS, REGISTER_DEFAULTS, SEARCH, STATUS_CORE_IN_RESET, STATUS_FRAMING_ERROR,
-    STATUS_SHAPE_PENDING, STATUS_SHAPE_REFUSED, STATUS_TRUNCATED, UNCHANGED, UPPER_GROUP, VX_MAX, VX_MIN,
-    VY_MAX, VY_MIN, Config, Estimator, FrameEndRecord, MacroblockRecord, Rectangle, ReferenceMemory,
-    RegisterFile, osd_a, picture_beats, read_positions)
+    CONTROL, CONTROL_HOLD, CURSOR, CURSOR_SHAPE, DEFAULT_CONFIG, DRAG_GROUP, FRAME_SIZE, ID, Block, INTER, INTRA,
+    LEFT_GROUP, MEMORY_BYTES, OFFSETS, POSITIONS, REGISTER_DEFAULTS, SEARCH, STATUS, STATUS_CORE_IN_RESET,
+    STATUS_FRAMING_ERROR, STATUS_REFUSED_UNREAD, STATUS_SHAPE_PENDING, STATUS_SHAPE_REFUSED, STATUS_TRUNCATED,
+    UNCHANGED, UPPER_GROUP, VX_MAX, VX_MIN, VY_MAX, VY_MIN, Config, Estimator, FrameEndRecord, MacroblockRecord,
+    Rectangle, ReferenceMemory, RegisterFile, osd_a, picture_beats, read_positions)
 
 
 class Failure(Exception):
@@ -286,7 +286,7 @@
     # every macroblock unchanged
     records = run_frame(model, config, reference)
     expect(fields(records[-1]) == (8, 8, 0), f"unchanged frame: {records[-1].describe()}")
-    expect(RegisterFile().read(ID) == 0x48460002, "ID register")
+    expect(RegisterFile().read(ID) == 0x48460003, "ID register")
     return "whole, truncated and unchanged frames"
 
 
@@ -393,12 +393,14 @@
     expect(registers.write(CURSOR_SHAPE, 0xFF12_A5C3), "first shape write refused")
     expect(registers.ring_status() == STATUS_SHAPE_PENDING, "pending after a shape write")
     expect(not registers.write(CURSOR_SHAPE, 0x0013_FFFF), "shape write accepted while one is pending")
-    expect(registers.ring_status() == STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED, "refusal while pending")
+    expect(registers.ring_status() == STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED | STATUS_REFUSED_UNREAD,
+           "refusal while pending")
     expect(registers.write(SEARCH, 0x00200003) and registers.read(SEARCH) == 0x00200003,
            "other write refused while a shape write is pending")
     first = registers.shape_crossed()
     expect(first == (0x12, 0xA5C3), f"word {first} crossed, the refused one must not")
-    expect(registers.ring_status() == STATUS_SHAPE_REFUSED, "refused bit cleared once the write has crossed")
+    expect(registers.ring_status() == STATUS_SHAPE_REFUSED | STATUS_REFUSED_UNREAD,
+           "refused bit cleared once the write has crossed")
     expect(registers.write(CURSOR_SHAPE, 0x0014_0001), "shape write refused after the crossing")
     expect(registers.shape_crossed() == (0x14, 0x0001), "second accepted word")
 
@@ -407,7 +409,7 @@
     registers.core_in_reset = True
     expect(registers.ring_status() == STATUS_CORE_IN_RESET, "status while the core is in reset")
     expect(not registers.write(CURSOR_SHAPE, 0x0015_0F0F), "shape write accepted while the core is in reset")
-    expect(registers.ring_status() == STATUS_CORE_IN_RESET | STATUS_SHAPE_REFUSED,
+    expect(registers.ring_status() == STATUS_CORE_IN_RESET | STATUS_SHAPE_REFUSED | STATUS_REFUSED_UNREAD,
            "refusal in core reset, nothing pending")
     expect(registers.write(CURSOR, 0x80100020) and registers.read(CURSOR) == 0x80100020,
            "CURSOR write refused while the core is in reset")
@@ -427,6 +429,44 @@
     return "pending, core reset, bit 20, crossing, ring reset"
 
 
+# Bit 22 is set by every refusal that sets bit 20. A STATUS read gives it and
+# then clears it, and no other access changes it.
+def test_refused_unread():
+    registers = RegisterFile()
+    expect(registers.read(STATUS) == 0, "STATUS after a ring reset")
+    registers.write(CURSOR_SHAPE, 0x0021_1234)
+    expect(not registers.write(CURSOR_SHAPE, 0x0022_4321), "shape write accepted while one is pending")
+    refused = STATUS_SHAPE_REFUSED | STATUS_REFUSED_UNREAD
+    expect(registers.ring_status() == STATUS_SHAPE_PENDING | refused, "bits 20 and 22 after a refusal")
+
+    # other reads and writes leave it
+    for address in (ID, FRAME_SIZE, CONTROL, CURSOR, 0x3F):
+        registers.read(address)
+    registers.write(SEARCH, 0x00400004)
+    registers.write(STATUS, 0xFFFFFFFF)
+    expect(registers.ring_status() & refused == refused, "bit 22 cleared by another access")
+    registers.shape_crossed()
+    expect(registers.write(CURSOR_SHAPE, 0x0022_4321), "repeat refused with nothing pending")
+    expect(registers.ring_status() == STATUS_SHAPE_PENDING | refused, "accepted repeat changed bit 20 or 22")
+
+    # a STATUS read gives it and clears it, bit 20 stays
+    expect(registers.read(STATUS) == STATUS_SHAPE_PENDING | refused, "STATUS read after the refusal")
+    expect(registers.read(STATUS) == STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED, "second STATUS read")
+    expect(not registers.write(CURSOR_SHAPE, 0x0023_0000), "second refusal")
+    expect(registers.read(STATUS) & STATUS_REFUSED_UNREAD, "bit 22 set again by a refusal after the read")
+    registers.shape_crossed()
+
+    # refusal in core reset, then a ring reset
+    registers.core_in_reset = True
+    expect(not registers.write(CURSOR_SHAPE, 0x0023_0000), "shape write accepted in core reset")
+    expect(registers.ring_status() == STATUS_CORE_IN_RESET | refused, "refusal in core reset")
+    registers.reset()
+    expect(registers.ring_status() == STATUS_CORE_IN_RESET, "a ring reset clears bits 20 and 22")
+    registers.core_in_reset = False
+    expect(registers.read(STATUS) == 0 and registers.read(ID) == 0x48460003, "STATUS and ID after the resets")
+    return "set with bit 20, kept by other accesses, cleared by a STATUS read, ring reset"
+
+
 def test_control_hold():
     registers = RegisterFile()
     expect(registers.read(CONTROL) == 0, "CONTROL default")
@@ -662,6 +702,7 @@
     test_group_skip,
     test_still_scroll,
     test_shape_refusal,
+    test_refused_unread,
     test_control_hold,
     test_truncated_fabric_error,
     test_positions_source,
diff -ruN -x __pycache__ base/rtl/ring_regs.sv src/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -38,7 +38,7 @@
   input  logic          shape_taken
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h48460002;
+  localparam logic [31:0] ID_VALUE = 32'h48460003;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_FRAME_SIZE = 8'h01;
@@ -346,6 +346,8 @@
   // STATUS
   core_status_t status_copy;                     // last status that crossed from the core
   logic         shape_overrun;
+  logic         shape_refused_unread;            // a refusal since STATUS was last read
+  logic         status_read;
 
   // A write stays pending until the core side is idle again, so a ring reset
   // cannot let a second write overtake one that the core still holds.
@@ -385,6 +387,7 @@
         read_value[19] = shape_pending;
         read_value[20] = shape_overrun;
         read_value[21] = !core_running;
+        read_value[22] = shape_refused_unread;
       end
       default: begin
         for (int i = 0; i < 4; i++) begin
@@ -467,6 +470,21 @@
     end
   end
 
+  // The set comes before the clear by a STATUS read. The node cannot load a
+  // STATUS word on the edge after a refused header, since its packet
+  // registers then still hold the refused write.
+  assign status_read = data_ours & !packet_write & (packet_address == ADDRESS_STATUS);
+
+  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
+      shape_refused_unread <= 1'b0;
+    end else if (header_out && ring_out_data[25]) begin
+      shape_refused_unread <= 1'b1;
+    end else if (status_read) begin
+      shape_refused_unread <= 1'b0;
+    end
+  end
+
   // STATUS, RING SIDE
   // Reset while the core is in reset as the ring sees it, so the counts read
   // 0 and no transfer is taken until the core has reloaded its holding
diff -ruN -x __pycache__ base/tb/hoarfrost_me_tb.sv src/tb/hoarfrost_me_tb.sv
--- a/tb/hoarfrost_me_tb.sv
+++ b/tb/hoarfrost_me_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0] STATUS = 8'h10;
   localparam logic [31:0] CORE_STATUS_BITS = 32'h0007_ffff;    // frames, fabric, framing, truncated
   localparam int CORE_IN_RESET_BIT = 21;
+  localparam int REFUSED_UNREAD_BIT = 22;
   localparam real RESET_BEFORE_HEADER_NS = 6.0;  // a timed core reset falls this long before a ring edge
 
   // CLOCKS AND RESETS
@@ -127,6 +128,15 @@
   int unsigned     status_reads_after_rise;     // in the two ring edges after the pin rose
   int unsigned     status_reads_new_period;     // after those, before any beat of the new period
 
+  // REFUSAL NOT YET READ
+  bit              refused_unread;              // STATUS bit 22 as the ring traffic sets it
+  longint          ring_edge;
+  longint          refused_header_edge;         // edge that sampled the last refused own header
+  longint          status_data_edge;            // edge that sampled the last STATUS data word
+  int unsigned     reads_after_refusal;         // STATUS data words sampled 3 edges after a refused header
+  int unsigned     refusals_after_read;         // refused headers sampled 1 edge after a STATUS data word
+  bit              refusal_timing;              // the run must reach both
+
   // SHAPE WRITES AT A CORE RESET
   int unsigned     core_reset_shape_sends[2];   // refused and accepted
   bit              core_reset_pulse_done;
@@ -426,6 +436,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     workload = $test$plusargs("workload");
+    refusal_timing = $test$plusargs("refusal_timing");
     if (!$value$plusargs("case=%s", case_name)) begin
       fail("no +case=NAME given");
       $finish;
@@ -757,6 +768,11 @@
     end
     if (timed_trials.size() != 0)
       check_timed_writes();
+    if (u_ring.refusals_seen != 0)
+      $display("STATUS bit 22: %0d reads with the data word 3 ring edges after a refused header, %0d refused headers 1 edge after a read's data word",
+               reads_after_refusal, refusals_after_read);
+    if (refusal_timing && (reads_after_refusal == 0 || refusals_after_read == 0))
+      fail("no STATUS read came as close to a refusal as a sender can, on one side or both");
   endfunction
 
   task automatic finish_run();
@@ -825,6 +841,12 @@
     status_reads_pin_low = 0;
     status_reads_after_rise = 0;
     status_reads_new_period = 0;
+    refused_unread = 1'b0;
+    ring_edge = 0;
+    refused_header_edge = -100;
+    status_data_edge = -100;
+    reads_after_refusal = 0;
+    refusals_after_read = 0;
     core_reset_shape_sends = '{0, 0};
     core_reset_pulse_done = 1'b1;
     cut_shape_trials = 0;
@@ -918,6 +940,7 @@
   endfunction
 
   always @(posedge ring_clk) begin
+    ring_edge++;
     if (core_fell_since_edge)
       ring_edges_since_core_fall = 1;
     else if (ring_edges_since_core_fall < 1000)
@@ -929,20 +952,39 @@
     if (!ring_rst_n) begin
       status_data_next = 1'b0;
       status_out_next = 1'b0;
+      refused_unread = 1'b0;
     end else begin
+      // Bit 22 follows the ring traffic alone: an own header that leaves
+      // refused sets it, and a STATUS value clears it. The value on ring_out
+      // was loaded one edge earlier, and no refusal can fall on that edge.
       if (status_out_next) begin
-        if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0)
+        if (ring_out_valid !== 1'b1 || ring_out_sop !== 1'b0) begin
           fail("STATUS read value missing on ring_out");
-        else
+        end else begin
           check_status_value(ring_out_data);
+          if (ring_out_data[REFUSED_UNREAD_BIT] !== refused_unread)
+            fail($sformatf("STATUS read %08h: bit 22 is %b, but the refusals and STATUS reads on the ring give %0b",
+                           ring_out_data, ring_out_data[REFUSED_UNREAD_BIT], refused_unread));
+        end
+        refused_unread = 1'b0;
         status_out_next = 1'b0;
       end
+      if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 && ring_out_data[31:28] == 4'h3
+          && ring_out_data[25] === 1'b1) begin
+        refused_unread = 1'b1;
+        refused_header_edge = ring_edge - 1;
+        if (refused_header_edge == status_data_edge + 1)
+          refusals_after_read++;
+      end
       if (ring_in_valid === 1'b1) begin
         if (ring_in_sop) begin
           status_data_next = ring_in_data[31:28] == 4'h3 && !ring_in_data[27] && ring_in_data[7:0] == STATUS;
         end else if (status_data_next) begin
           status_data_next = 1'b0;
           status_out_next = 1'b1;
+          status_data_edge = ring_edge;
+          if (status_data_edge == refused_header_edge + 3)
+            reads_after_refusal++;
           status_bit21_required = !core_rst_n || ring_edges_since_core_rise <= 2;
           status_new_period = u_capture.beats_accepted == beats_at_core_fall;
           status_frames_allowed = u_records.frame_ends - frame_ends_at_core_fall;
diff -ruN -x __pycache__ base/tests/cases/errors/script.hex src/tests/cases/errors/script.hex
--- a/tests/cases/errors/script.hex
+++ b/tests/cases/errors/script.hex
@@ -1,6 +1,6 @@
 04000014000000000000000000000000
 0300001000000000000000000007ffff
-030000004846000200000000ffffffff
+030000004846000300000000ffffffff
 010000010000000051b0627b23a40d87
 05000000000000000000000000000000
 04000028000000000000000000000000
diff -ruN -x __pycache__ base/tests/cases/generate.py src/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -14,7 +14,7 @@
 from model.hoarfrost_model import (  # noqa: E402
     CENTER_Y_MAX, CENTER_Y_MIN, CONTROL, CONTROL_HOLD, CURSOR_SHAPE, DEFAULT_CONFIG, FRAME_SIZE, ID, ID_VALUE,
     INTER, INTRA, MEMORY_BYTES, NO_OSD, POSITIONS, REF_BASE, REF_STRIDE, REGISTER_DEFAULTS, SEARCH, STATUS,
-    STATUS_CORE_IN_RESET, STATUS_FABRIC_ERROR, STATUS_FRAMING_ERROR, STATUS_SHAPE_PENDING,
+    STATUS_CORE_IN_RESET, STATUS_FABRIC_ERROR, STATUS_FRAMING_ERROR, STATUS_REFUSED_UNREAD, STATUS_SHAPE_PENDING,
     STATUS_SHAPE_REFUSED, STATUS_TRUNCATED, UNCHANGED, VX_MAX, VX_MIN, Config, Estimator, FrameEndRecord,
     MacroblockRecord, OFFSETS, Rectangle, ReferenceMemory, RegisterFile, osd_a, osd_b, picture_beats)
 from desktop import Desktop  # noqa: E402
@@ -85,7 +85,7 @@
 RESET_SETTLE = 6                     # ring cycles until bit 21 follows a core reset
 CORE_BITS = 0xFFFF | STATUS_FABRIC_ERROR | STATUS_FRAMING_ERROR | STATUS_TRUNCATED
 RING_BITS = STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED
-RING_STATUS_BITS = RING_BITS | STATUS_CORE_IN_RESET
+RING_STATUS_BITS = RING_BITS | STATUS_CORE_IN_RESET | STATUS_REFUSED_UNREAD
 
 
 class Case:
@@ -167,8 +167,11 @@
             if self.registers.values[address] != value:
                 self.write(address, value)
 
+    # Every read goes through the register file, since a STATUS read clears
+    # bit 22 once it has given it.
     def read(self, address, expect=0, mask=0xFFFFFFFF):
         self.op(RING_READ, address, expect & 0xFFFFFFFF, mask)
+        self.registers.read(address)
         self.ring_cycles += RING_CYCLES_PER_ACCESS
 
     def queue_write(self, address, value, refused=False):
@@ -183,6 +186,7 @@
     def queue_read(self, address, expect=0, mask=0xFFFFFFFF, other=None):
         other = expect if other is None else other
         self.op(RING_QUEUE, address, expect & 0xFFFFFFFF, ((other & 0xFFFFFFFF) << 32) | mask)
+        self.registers.read(address)
         self.ring_cycles += 2
 
     def burst(self, resend=False):
@@ -193,6 +197,7 @@
         other = expect if other is None else other
         self.op(RING_READ_START, (int(at_once) << 8) | address, expect & 0xFFFFFFFF,
                 ((other & 0xFFFFFFFF) << 32) | mask)
+        self.registers.read(address)
 
     def wait_ring_read(self):
         self.op(WAIT_RING_READ)
@@ -270,7 +275,7 @@
         self.op(CORE_RESET_SHAPE, (edge << 16) | hold, value, len(self.lines))
         self.model.core_reset()
         if refused:
-            self.registers.shape_refused = True
+            self.registers.refuse()
         else:
             self.registers.write(CURSOR_SHAPE, value)
             self.cross_shape()
@@ -370,7 +375,7 @@
             self.model.write_cursor_shape(address, bits)
             if interleave and index % interleave == interleave - 1:
                 others[index // interleave % len(others)]()
-        self.registers.shape_refused = True
+        self.registers.refuse()
         self.burst(resend=True)
         self.ring_cycles += SHAPE_RING_CYCLES * len(words)
         self.wait_ring(SHAPE_SETTLE)
@@ -1466,10 +1471,73 @@
         if block_record(other, configs[3], beats, index) == records[index]:
             raise AssertionError(f"shape_burst: losing shape word {address:#04x} changes no record")
     case.note("a word refused at ring edges 1 to 4 after a core reset fell, one accepted at the edge before")
+    refusal_unread(case)
     check_whole_centers(case)
     return case
 
 
+# REFUSAL NOT YET READ
+# Bit 22 is set with bit 20 and cleared by the STATUS read that gives it. The
+# node sets it one ring edge after the refused header, while its packet
+# registers still hold that shape write, so no STATUS load can share the edge.
+# The bursts come as close as a sender can from both sides: a STATUS data word
+# sampled three edges after a refused header, and a refused header one edge
+# after a STATUS data word. In a burst each shape write finds the one before
+# it pending, since a shape write is still pending at the fifth ring edge
+# after its data word. No frame follows, so the words need not show in records.
+def refusal_unread(case):
+    first, second, third, fourth, fifth = ((4 * 50 + index) << 16 | bits
+                                           for index, bits in enumerate((0x5A5A, 0xA5A5, 0x0FF0, 0xF00F, 0x3C3C)))
+    case.wait_ring(SHAPE_SETTLE)
+    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+
+    # set, and read three edges after the refusal
+    # Bit 19 of the second read depends on when the first write lands.
+    case.queue_write(CURSOR_SHAPE, first)
+    case.queue_write(CURSOR_SHAPE, second, refused=True)
+    case.queue_read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+    case.queue_read(STATUS, case.registers.ring_status(), RING_STATUS_BITS & ~STATUS_SHAPE_PENDING)
+    case.burst()
+    case.wait_ring(SHAPE_SPACING)
+    case.cross_shape()
+
+    # refused again one edge after the read that cleared it
+    case.queue_write(CURSOR_SHAPE, second)
+    case.queue_write(CURSOR_SHAPE, third, refused=True)
+    case.queue_read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+    case.queue_write(CURSOR_SHAPE, third, refused=True)
+    case.burst()
+    case.wait_ring(SHAPE_SPACING)
+    case.cross_shape()
+
+    # other reads, writes and an accepted shape write leave it
+    case.read(ID, ID_VALUE)
+    case.read(FRAME_SIZE, case.registers.read(FRAME_SIZE))
+    case.write(STATUS, 0xFFFFFFFF)
+    case.read(0x3F, 0)
+    case.write(CURSOR_SHAPE, third)
+    case.wait_ring(SHAPE_SPACING)
+    case.cross_shape()
+    case.read(CONTROL, case.registers.read(CONTROL))
+    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+
+    # ring reset with the bit set
+    case.queue_write(CURSOR_SHAPE, fourth)
+    case.queue_write(CURSOR_SHAPE, fifth, refused=True)
+    case.burst()
+    case.wait_ring(SHAPE_SPACING)
+    case.cross_shape()
+    case.ring_reset(12, wait=True)
+    case.wait_ring(4)
+    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+    case.write(CURSOR_SHAPE, fifth)
+    case.wait_ring(SHAPE_SPACING)
+    case.cross_shape()
+    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
+    case.note("bit 22: read 3 edges after a refusal, refused 1 edge after a read, other accesses, ring reset")
+
+
 # No rectangle covers a whole macroblock, since a masked block is unchanged
 # and its vector (0, 0) would put a later center on the zero center.
 def case_hold_group():
diff -ruN -x __pycache__ base/tests/cases/overlays/script.hex src/tests/cases/overlays/script.hex
--- a/tests/cases/overlays/script.hex
+++ b/tests/cases/overlays/script.hex
@@ -3647,7 +3647,7 @@
 04000004000000000000000000000000
 0c00010600060f0f0000000000000000
 0c000306000900000000000000000000
-0c000010001800000018000000180000
+0c000010005800000058000000180000
 0d000000000000000000000000000000
 0400000c000000000000000000000000
 03000010001000000000000000180000
diff -ruN -x __pycache__ base/tests/cases/ring_reset/script.hex src/tests/cases/ring_reset/script.hex
--- a/tests/cases/ring_reset/script.hex
+++ b/tests/cases/ring_reset/script.hex
@@ -360,7 +360,7 @@
 01000000000000008c8c8c8c8c8c8c8c
 01000001000000008c8c8c8c8c8c8c8c
 030000010020005000000000ffffffff
-030000004846000200000000ffffffff
+030000004846000300000000ffffffff
 01000002000000004040404040404040
 04000008000000000000000000000000
 01000000000000004040404040404040
@@ -2711,7 +2711,7 @@
 01000000000000008c8c8c8c8c8c8c8c
 01000000000000008c8c8c8c8c8c8c8c
 01000001000000008c8c8c8c8c8c8c8c
-030000004846000200000000ffffffff
+030000004846000300000000ffffffff
 04000004000000000000000000000000
 02000006000000a90000000000000000
 0400000c000000000000000000000000
diff -ruN -x __pycache__ base/tests/cases/shape_burst/script.hex src/tests/cases/shape_burst/script.hex
--- a/tests/cases/shape_burst/script.hex
+++ b/tests/cases/shape_burst/script.hex
@@ -2822,7 +2822,7 @@
 0c00010600ff2efd0000000000000000
 0d000001000000000000000000000000
 04000014000000000000000000000000
-03000010001000000000000000380000
+03000010005000000000000000780000
 02000002000050000000000000000000
 02000005800c00200000000000000000
 010000020000000012bcfc86ee4def60
@@ -5390,7 +5390,7 @@
 0c00010600001b960000000000000000
 0c0001060001b84c0000000000000000
 0c0001060002bd040000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106000389f20000000000000000
 0c00010600041ae20000000000000000
 0c0001060005e0d60000000000000000
@@ -5406,7 +5406,7 @@
 0c000106000cf72e0000000000000000
 0c000106000de6a90000000000000000
 0c000106000e56650000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106000f03830000000000000000
 0c000106001011f80000000000000000
 0c00010600114e510000000000000000
@@ -5422,7 +5422,7 @@
 0c00010600184c770000000000000000
 0c0001060019b2b70000000000000000
 0c000106001a71d70000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106001bed380000000000000000
 0c000106001cc9930000000000000000
 0c000106001df2880000000000000000
@@ -5438,7 +5438,7 @@
 0c00010600243b310000000000000000
 0c0001060025ab810000000000000000
 0c00010600265a3c0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060027e9300000000000000000
 0c0001060028c7ae0000000000000000
 0c000106002988340000000000000000
@@ -5454,7 +5454,7 @@
 0c00010600308eba0000000000000000
 0c00010600314c2d0000000000000000
 0c0001060032d95e0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106003363140000000000000000
 0c000106003497460000000000000000
 0c000106003588560000000000000000
@@ -5470,7 +5470,7 @@
 0c000106003cbd2d0000000000000000
 0c000106003ddaf00000000000000000
 0c000106003e99e80000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106003f9f150000000000000000
 0c0001060040c4070000000000000000
 0c0001060041bda30000000000000000
@@ -5486,7 +5486,7 @@
 0c000106004856a30000000000000000
 0c000106004939e30000000000000000
 0c000106004ac94e0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106004bd3230000000000000000
 0c000106004cfd180000000000000000
 0c000106004d40f20000000000000000
@@ -5502,7 +5502,7 @@
 0c0001060054dc5d0000000000000000
 0c000106005530150000000000000000
 0c0001060056aa1b0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060057e4600000000000000000
 0c000106005819a90000000000000000
 0c000106005991b40000000000000000
@@ -5518,7 +5518,7 @@
 0c0001060060a72a0000000000000000
 0c000106006104110000000000000000
 0c00010600621b160000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060063b5c70000000000000000
 0c0001060064ba820000000000000000
 0c00010600658db90000000000000000
@@ -5534,7 +5534,7 @@
 0c000106006c05f30000000000000000
 0c000106006dac490000000000000000
 0c000106006e12e00000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106006f6cc10000000000000000
 0c0001060070f5170000000000000000
 0c0001060071ee300000000000000000
@@ -5550,7 +5550,7 @@
 0c000106007890000000000000000000
 0c0001060079a4cc0000000000000000
 0c000106007ad0b70000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106007ba3ff0000000000000000
 0c000106007c7e300000000000000000
 0c000106007d16c00000000000000000
@@ -5566,7 +5566,7 @@
 0c0001060084441b0000000000000000
 0c0001060085d85e0000000000000000
 0c00010600869fe50000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106008788de0000000000000000
 0c00010600888df50000000000000000
 0c0001060089d48d0000000000000000
@@ -5582,7 +5582,7 @@
 0c0001060090c0860000000000000000
 0c000106009177ef0000000000000000
 0c00010600925ab20000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600939b880000000000000000
 0c00010600949e5e0000000000000000
 0c000106009500ee0000000000000000
@@ -5598,7 +5598,7 @@
 0c000106009c3f460000000000000000
 0c000106009d39f00000000000000000
 0c000106009e7cf90000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106009f9f590000000000000000
 0c00010600a0ec4e0000000000000000
 0c00010600a1be2f0000000000000000
@@ -5614,7 +5614,7 @@
 0c00010600a8a4670000000000000000
 0c00010600a9523c0000000000000000
 0c00010600aaaafe0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600ab65d90000000000000000
 0c00010600acb0e00000000000000000
 0c00010600adc3c00000000000000000
@@ -5630,7 +5630,7 @@
 0c00010600b45d610000000000000000
 0c00010600b5bb210000000000000000
 0c00010600b69df10000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600b72fd70000000000000000
 0c00010600b8eb900000000000000000
 0c00010600b9a46e0000000000000000
@@ -5646,7 +5646,7 @@
 0c00010600c0d75b0000000000000000
 0c00010600c175a90000000000000000
 0c00010600c2b4f00000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600c32cb40000000000000000
 0c00010600c411d70000000000000000
 0c00010600c5220f0000000000000000
@@ -5662,7 +5662,7 @@
 0c00010600ccf3750000000000000000
 0c00010600cdf1e10000000000000000
 0c00010600ce1d5f0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600cfac3a0000000000000000
 0c00010600d057640000000000000000
 0c00010600d17a800000000000000000
@@ -5678,7 +5678,7 @@
 0c00010600d85f2d0000000000000000
 0c00010600d9c2900000000000000000
 0c00010600da64ea0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600dba0f10000000000000000
 0c00010600dc2e1b0000000000000000
 0c00010600ddb5d80000000000000000
@@ -5694,7 +5694,7 @@
 0c00010600e49d540000000000000000
 0c00010600e55e190000000000000000
 0c00010600e69ba30000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600e74f530000000000000000
 0c00010600e885f90000000000000000
 0c00010600e9aebf0000000000000000
@@ -5710,7 +5710,7 @@
 0c00010600f049d90000000000000000
 0c00010600f1ef950000000000000000
 0c00010600f243790000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600f39e120000000000000000
 0c00010600f4106f0000000000000000
 0c00010600f5c2150000000000000000
@@ -5726,7 +5726,7 @@
 0c00010600fc00fb0000000000000000
 0c00010600fd27ab0000000000000000
 0c00010600fe32e70000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600ffd1020000000000000000
 0c0001060000084f0000000000000000
 0c00010600010f270000000000000000
@@ -5742,7 +5742,7 @@
 0c0001060008fab80000000000000000
 0c0001060009ea780000000000000000
 0c000106000a58a30000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106000bba6d0000000000000000
 0c000106000c02500000000000000000
 0c000106000d13120000000000000000
@@ -5758,7 +5758,7 @@
 0c0001060014feb10000000000000000
 0c00010600157fe60000000000000000
 0c000106001645840000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060017451e0000000000000000
 0c0001060018d3c80000000000000000
 0c000106001959480000000000000000
@@ -5774,7 +5774,7 @@
 0c0001060020a14c0000000000000000
 0c000106002158d40000000000000000
 0c0001060022eba80000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060023ad660000000000000000
 0c000106002444c70000000000000000
 0c0001060025057a0000000000000000
@@ -5790,7 +5790,7 @@
 0c000106002cf3ca0000000000000000
 0c000106002dad5d0000000000000000
 0c000106002ee73e0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106002fe65b0000000000000000
 0c000106003075c70000000000000000
 0c0001060031bada0000000000000000
@@ -5806,7 +5806,7 @@
 0c0001060038f5860000000000000000
 0c000106003909bb0000000000000000
 0c000106003a40ef0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106003b94dd0000000000000000
 0c000106003c61f00000000000000000
 0c000106003da5560000000000000000
@@ -5822,7 +5822,7 @@
 0c000106004447fa0000000000000000
 0c0001060045b9cc0000000000000000
 0c00010600460af00000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060047fc220000000000000000
 0c0001060048cb060000000000000000
 0c0001060049c57d0000000000000000
@@ -5838,7 +5838,7 @@
 0c0001060050a8b50000000000000000
 0c000106005108b50000000000000000
 0c0001060052844e0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106005378be0000000000000000
 0c0001060054e2a20000000000000000
 0c0001060055ceea0000000000000000
@@ -5854,7 +5854,7 @@
 0c000106005c72a10000000000000000
 0c000106005da2890000000000000000
 0c000106005e81cc0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106005f98430000000000000000
 0c000106006014590000000000000000
 0c0001060061faee0000000000000000
@@ -5870,7 +5870,7 @@
 0c00010600681ad30000000000000000
 0c00010600694f2e0000000000000000
 0c000106006a2af10000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106006b6e1e0000000000000000
 0c000106006c5cf00000000000000000
 0c000106006d53b00000000000000000
@@ -5886,7 +5886,7 @@
 0c00010600741de50000000000000000
 0c000106007536ea0000000000000000
 0c00010600760fc80000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106007743870000000000000000
 0c0001060078637f0000000000000000
 0c00010600791b730000000000000000
@@ -5902,7 +5902,7 @@
 0c00010600805d5a0000000000000000
 0c000106008111070000000000000000
 0c000106008200090000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c0001060083c69b0000000000000000
 0c0001060084b9a40000000000000000
 0c000106008567870000000000000000
@@ -5918,7 +5918,7 @@
 0c000106008c87e40000000000000000
 0c000106008df6040000000000000000
 0c000106008e0d270000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106008f96400000000000000000
 0c00010600903f3c0000000000000000
 0c000106009180900000000000000000
@@ -5934,7 +5934,7 @@
 0c0001060098a6d00000000000000000
 0c0001060099e6520000000000000000
 0c000106009af4060000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c000106009b63820000000000000000
 0c000106009cc02f0000000000000000
 0c000106009d66670000000000000000
@@ -5950,7 +5950,7 @@
 0c00010600a4d7b30000000000000000
 0c00010600a589a80000000000000000
 0c00010600a6706d0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600a7a4030000000000000000
 0c00010600a8ebb90000000000000000
 0c00010600a9a3880000000000000000
@@ -5966,7 +5966,7 @@
 0c00010600b080400000000000000000
 0c00010600b163970000000000000000
 0c00010600b2cdc70000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600b3c8930000000000000000
 0c00010600b497cd0000000000000000
 0c00010600b5cc5e0000000000000000
@@ -5982,7 +5982,7 @@
 0c00010600bc385b0000000000000000
 0c00010600bd3be40000000000000000
 0c00010600be99cd0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600bf56bc0000000000000000
 0c00010600c0f0860000000000000000
 0c00010600c10a910000000000000000
@@ -5998,7 +5998,7 @@
 0c00010600c82ac00000000000000000
 0c00010600c9b0580000000000000000
 0c00010600ca4eb50000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600cbbcbd0000000000000000
 0c00010600cc049c0000000000000000
 0c00010600cd0e360000000000000000
@@ -6014,7 +6014,7 @@
 0c00010600d493440000000000000000
 0c00010600d5706d0000000000000000
 0c00010600d6880b0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600d728220000000000000000
 0c00010600d8341b0000000000000000
 0c00010600d93d4f0000000000000000
@@ -6030,7 +6030,7 @@
 0c00010600e02b120000000000000000
 0c00010600e176590000000000000000
 0c00010600e2c8d10000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600e390030000000000000000
 0c00010600e422a30000000000000000
 0c00010600e542ec0000000000000000
@@ -6046,7 +6046,7 @@
 0c00010600ecefd30000000000000000
 0c00010600edb9e50000000000000000
 0c00010600ee57e10000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600efb1b50000000000000000
 0c00010600f08a020000000000000000
 0c00010600f1284b0000000000000000
@@ -6062,7 +6062,7 @@
 0c00010600f8617b0000000000000000
 0c00010600f959f50000000000000000
 0c00010600fa85ea0000000000000000
-0c0000004846000248460002ffffffff
+0c0000004846000348460003ffffffff
 0c00010600fb36110000000000000000
 0c00010600fca8050000000000000000
 0c00010600fd42540000000000000000
@@ -6071,7 +6071,7 @@
 0c00010600ff72650000000000000000
 0d000001000000000000000000000000
 04000014000000000000000000000000
-03000010001000000000000000380000
+03000010005000000000000000780000
 020000020000a0000000000000000000
 02000005801000200000000000000000
 0100000200000000bd2532ddd5cdffe7
@@ -8638,7 +8638,7 @@
 050000f3000000000000000000000000
 070000010000000c0000000000000000
 04000004000000000000000000000000
-03000010000000000000000000380000
+03000010000000000000000000780000
 02000001005001000000000000000000
 020000020000f0000000000000000000
 02000003000001000000000000000000
@@ -8646,11 +8646,11 @@
 02000005801400200000000000000000
 060003e8000000f30000000000000001
 04000006000000000000000000000000
-03000010002000000000000000380000
+03000010002000000000000000780000
 020002060051f74a0000000000000000
-03000010003000000000000000380000
+03000010007000000000000000780000
 040000c2000000000000000000000000
-03000010001000000000000000380000
+03000010001000000000000000780000
 0100000200000000c31123527c3d6c2e
 04000008000000000000000000000000
 0100000000000000f0dd1a82738f81a9
@@ -11214,7 +11214,7 @@
 01000001000000001f1d26333106101b
 05000144000000000000000000000000
 04000028000000000000000000000000
-030000100010000100000000003fffff
+030000100010000100000000007fffff
 020000060051f74a0000000000000000
 0400000c000000000000000000000000
 1101001e007af8b30000000000000144
@@ -11222,7 +11222,7 @@
 1103001e007af8b30000000000000144
 1104001e007af8b30000000000000144
 04000006000000000000000000000000
-03000010001000000000000000380000
+03000010005000000000000000780000
 0100000200000000c31123527c3d6c2e
 04000008000000000000000000000000
 0100000000000000f0dd1a82738f81a9
@@ -13788,7 +13788,7 @@
 0400000c000000000000000000000000
 1100001e00a1be230000000000000195
 04000012000000000000000000000000
-03000010001000000000000000380000
+03000010001000000000000000780000
 0100000200000000c31123527c3d6c2e
 04000008000000000000000000000000
 0100000000000000f0dd1a82738f81a9
@@ -16352,5 +16352,38 @@
 01000001000000001f1d26333106101b
 050001e6000000000000000000000000
 04000028000000000000000000000000
-030000100010000100000000003fffff
+030000100010000100000000007fffff
+04000014000000000000000000000000
+03000010001000000000000000780000
+0c00010600c85a5a0000000000000000
+0c00030600c9a5a50000000000000000
+0c000010005800000058000000780000
+0c000010001800000018000000700000
+0d000000000000000000000000000000
+0400000c000000000000000000000000
+0c00010600c9a5a50000000000000000
+0c00030600ca0ff00000000000000000
+0c000010005800000058000000780000
+0c00030600ca0ff00000000000000000
+0d000000000000000000000000000000
+0400000c000000000000000000000000
+030000004846000300000000ffffffff
+030000010050010000000000ffffffff
+02000010ffffffff0000000000000000
+0300003f0000000000000000ffffffff
+0200000600ca0ff00000000000000000
+0400000c000000000000000000000000
+030000070000000000000000ffffffff
+03000010005000000000000000780000
+03000010001000000000000000780000
+0c00010600cbf00f0000000000000000
+0c00030600cc3c3c0000000000000000
+0d000000000000000000000000000000
+0400000c000000000000000000000000
+070000010000000c0000000000000000
+04000004000000000000000000000000
+03000010000000000000000000780000
+0200000600cc3c3c0000000000000000
+0400000c000000000000000000000000
+03000010000000000000000000780000
 0f000000000000000000000000000000
