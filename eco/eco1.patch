diff --git a/rtl/decision.sv b/rtl/decision.sv
index 60c5a61..de3401e 100644
--- a/rtl/decision.sv
+++ b/rtl/decision.sv
@@ -152,6 +152,8 @@ module decision
   logic        drag_usable;
   logic [7:0]  frame_number;
   logic [13:0] frame_records;
+  logic [13:0] frame_unchanged;              // this frame's records with mode 1
+  logic [13:0] frame_intra;                  // this frame's records with mode 2
   logic        memory_idle;
   logic        update_pending;
 
@@ -350,8 +352,8 @@ module decision
 
   always_comb begin
     if (frame_end_now) begin
-      record_data = {1'b1, 37'd0, drag_usable, queue_truncated[header_head], queue_framing[header_head],
-                     queue_fabric_error[header_head], frame_number, frame_records};
+      record_data = {1'b1, 9'd0, frame_intra, frame_unchanged, drag_usable, queue_truncated[header_head],
+                     queue_framing[header_head], queue_fabric_error[header_head], frame_number, frame_records};
     end else begin
       record_data = {1'b0, queue_framing[header_head], frame_number, input_drag, groups,
                      queue_y[header_head], queue_x[header_head], chosen_sad, mode, chosen_y, chosen_x};
@@ -362,6 +364,8 @@ module decision
     if (!reset_n) begin
       frame_number <= '0;
       frame_records <= '0;
+      frame_unchanged <= '0;
+      frame_intra <= '0;
       previous_complete <= 1'b0;
       decided <= 1'b0;
       decided_x <= '0;
@@ -372,10 +376,18 @@ module decision
         decided_x <= chosen_x;
         decided_y <= chosen_y;
         frame_records <= frame_records + 14'd1;
+        if (mode == MODE_UNCHANGED) begin
+          frame_unchanged <= frame_unchanged + 14'd1;
+        end
+        if (mode == MODE_INTRA) begin
+          frame_intra <= frame_intra + 14'd1;
+        end
       end
       if (frame_end_now) begin
         frame_number <= frame_number + 8'd1;
         frame_records <= '0;
+        frame_unchanged <= '0;
+        frame_intra <= '0;
         previous_complete <= !queue_truncated[header_head];
       end
     end
diff --git a/rtl/ring_regs.sv b/rtl/ring_regs.sv
index 2de5c1b..6a6252a 100644
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -38,7 +38,7 @@ module ring_regs
   input  logic          shape_taken
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h48460001;
+  localparam logic [31:0] ID_VALUE = 32'h48460002;
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
   localparam logic [7:0] ADDRESS_FRAME_SIZE = 8'h01;
diff --git a/model/hoarfrost_model.py b/model/hoarfrost_model.py
index dc77118..339bfb2 100644
--- a/model/hoarfrost_model.py
+++ b/model/hoarfrost_model.py
@@ -55,7 +55,7 @@ CURSOR = 0x05
 CURSOR_SHAPE = 0x06
 CONTROL = 0x07
 STATUS = 0x10
-ID_VALUE = 0x48460001
+ID_VALUE = 0x48460002
 CONTROL_HOLD = 1
 
 
@@ -367,16 +367,23 @@ class FrameEndRecord:
     framing_error: bool
     truncated: bool
     drag_usable: bool
+    unchanged: int                              # records of the frame with mode 1
+    intra: int                                  # records of the frame with mode 2
     fabric_error_either: bool = False           # a truncated frame whose bit 22 may be 0 or 1
     last = True
 
     def pack(self):
+        if not (0 <= self.count < 1 << 14 and 0 <= self.unchanged and 0 <= self.intra
+                and self.unchanged + self.intra <= self.count):
+            raise ValueError(f"frame-end counts out of range: {self}")
         return (self.count
                 | (self.frame & 0xFF) << 14
                 | int(self.fabric_error) << 22
                 | int(self.framing_error) << 23
                 | int(self.truncated) << 24
                 | int(self.drag_usable) << 25
+                | self.unchanged << 26
+                | self.intra << 40
                 | 1 << 63)
 
     @classmethod
@@ -388,6 +395,8 @@ class FrameEndRecord:
             framing_error=bool((word >> 23) & 1),
             truncated=bool((word >> 24) & 1),
             drag_usable=bool((word >> 25) & 1),
+            unchanged=(word >> 26) & 0x3FFF,
+            intra=(word >> 40) & 0x3FFF,
         )
 
     def describe(self):
@@ -396,7 +405,8 @@ class FrameEndRecord:
                                           ("framing_error", self.framing_error),
                                           ("truncated", self.truncated),
                                           ("drag_usable", self.drag_usable)) if value]
-        return f"frame {self.frame} end, {self.count} records " + " ".join(flags)
+        return (f"frame {self.frame} end, {self.count} records, {self.unchanged} unchanged, {self.intra} intra "
+                + " ".join(flags))
 
 
 def unpack_record(last, word):
@@ -547,6 +557,8 @@ class FrameState:
     areas: list = field(default_factory=list)   # per decided macroblock, the areas of its searched centers
     assembler: BlockAssembler = field(default_factory=BlockAssembler)
     decided: int = 0
+    unchanged: int = 0
+    intra: int = 0
     framing: bool = False
 
 
@@ -647,6 +659,8 @@ class Estimator:
             framing_error=frame.framing,
             truncated=truncated,
             drag_usable=frame.usable,
+            unchanged=frame.unchanged,
+            intra=frame.intra,
             fabric_error_either=either,
         )
         self.status.frames_done += 1
@@ -854,6 +868,8 @@ class Estimator:
         frame.zero_centers.append(zero_center)
         frame.areas.append(self.areas_of(config, x0, y0, centers))
         frame.decided += 1
+        frame.unchanged += mode == UNCHANGED
+        frame.intra += mode == INTRA
         frame.framing |= block.framing
         record = MacroblockRecord(
             vx=vector[0], vy=vector[1], mode=mode, sad=sad, x=x, y=y,
diff --git a/model/selftest.py b/model/selftest.py
index 93d6abf..f34707e 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -6,7 +6,7 @@ from pathlib import Path
 import numpy as np
 
 from .hoarfrost_model import (
-    CONTROL, CONTROL_HOLD, CURSOR, CURSOR_SHAPE, DEFAULT_CONFIG, DRAG_GROUP, Block, INTER, INTRA, LEFT_GROUP,
+    CONTROL, CONTROL_HOLD, CURSOR, CURSOR_SHAPE, DEFAULT_CONFIG, DRAG_GROUP, ID, Block, INTER, INTRA, LEFT_GROUP,
     MEMORY_BYTES, OFFSETS, POSITIONS, REGISTER_DEFAULTS, SEARCH, STATUS_CORE_IN_RESET, STATUS_FRAMING_ERROR,
     STATUS_SHAPE_PENDING, STATUS_SHAPE_REFUSED, STATUS_TRUNCATED, UNCHANGED, UPPER_GROUP, VX_MAX, VX_MIN,
     VY_MAX, VY_MIN, Config, Estimator, FrameEndRecord, MacroblockRecord, Rectangle, ReferenceMemory,
@@ -203,11 +203,14 @@ def test_record_packing():
             frame=int(rng.integers(0, 256)), framing=bool(rng.integers(0, 2)))
         word = record.pack()
         expect(MacroblockRecord.unpack(word) == record and word >> 63 == 0, f"round trip of {record}")
-        end = FrameEndRecord(count=int(rng.integers(0, 1 << 14)), frame=int(rng.integers(0, 256)),
+        count = int(rng.choice([0, (1 << 14) - 1, rng.integers(0, 1 << 14)]))
+        unchanged = int(rng.integers(0, count + 1))
+        end = FrameEndRecord(count=count, frame=int(rng.integers(0, 256)),
                              fabric_error=bool(rng.integers(0, 2)), framing_error=bool(rng.integers(0, 2)),
-                             truncated=bool(rng.integers(0, 2)), drag_usable=bool(rng.integers(0, 2)))
+                             truncated=bool(rng.integers(0, 2)), drag_usable=bool(rng.integers(0, 2)),
+                             unchanged=unchanged, intra=int(rng.integers(0, count - unchanged + 1)))
         word = end.pack()
-        expect(FrameEndRecord.unpack(word) == end and word >> 63 == 1 and not (word >> 26) & ((1 << 37) - 1),
+        expect(FrameEndRecord.unpack(word) == end and word >> 63 == 1 and not (word >> 54) & 0x1FF,
                f"round trip of {end}")
     # field table as (low bit, width, value)
     table = [(0, 9, -1), (9, 8, -128), (17, 2, INTRA), (19, 16, 0xFFFF), (35, 7, 119), (42, 7, 74),
@@ -219,9 +222,74 @@ def test_record_packing():
     fixed = MacroblockRecord(vx=-1, vy=-128, mode=INTRA, sad=0xFFFF, x=119, y=74, groups=10, drag=True,
                              frame=255, framing=True).pack()
     expect(fixed == wanted, f"field positions: {fixed:016x}, table {wanted:016x}")
+
+    # frame-end field table
+    table = [(0, 14, 0x2A5F), (14, 8, 0xC3), (22, 1, 1), (23, 1, 0), (24, 1, 1), (25, 1, 1), (26, 14, 0x1234),
+             (40, 14, 0x0F0E), (63, 1, 1)]
+    wanted = 0
+    for low, width, value in table:
+        for bit in range(width):
+            wanted |= ((value >> bit) & 1) << (low + bit)
+    fixed = FrameEndRecord(count=0x2A5F, frame=0xC3, fabric_error=True, framing_error=False, truncated=True,
+                           drag_usable=True, unchanged=0x1234, intra=0x0F0E).pack()
+    expect(fixed == wanted, f"frame-end field positions: {fixed:016x}, table {wanted:016x}")
+    for unchanged, intra in ((4, 4), (8, 0), (0, 8)):
+        try:
+            FrameEndRecord(count=7, frame=0, fabric_error=False, framing_error=False, truncated=False,
+                           drag_usable=False, unchanged=unchanged, intra=intra).pack()
+        except ValueError:
+            continue
+        raise Failure(f"frame end with {unchanged} unchanged and {intra} intra of 7 records packed")
     return "4000 records"
 
 
+# MODE COUNTS
+# Columns 0 and 1 are flat and unchanged, column 2 is text moved by one pixel
+# (inter), and column 3 is flat over a noise reference (intra), so the two
+# counts add up to less than the record count.
+def test_frame_end_counts():
+    rng = np.random.default_rng(9)
+    width, height = 64, 32
+    text = np.where(rng.random((height, 80)) < 0.3, 20, 230).astype(np.uint8)
+    reference = np.full((height, width), 140, np.uint8)
+    reference[:, 32:48] = text[:, 10:26]
+    reference[:, 48:] = rng.integers(0, 256, (height, 16), np.uint8)
+    current = reference.copy()
+    current[:, 32:48] = text[:, 9:25]
+    current[:, 48:] = 250
+    memory = ReferenceMemory()
+    memory.store_picture(reference, 0, width)
+    config = Config(width=width, height=height, ref_base=0, ref_stride=width, intra_bias=64)
+    model = Estimator(memory)
+
+    def counted(records):
+        blocks = [record for record in records if not record.last]
+        return (len(blocks), sum(record.mode == UNCHANGED for record in blocks),
+                sum(record.mode == INTRA for record in blocks))
+
+    def fields(end):
+        word = end.pack()
+        return word & 0x3FFF, (word >> 26) & 0x3FFF, (word >> 40) & 0x3FFF
+
+    records = run_frame(model, config, current)
+    end = records[-1]
+    modes = [record.mode for record in records[:-1]]
+    expect(modes == [UNCHANGED, UNCHANGED, INTER, INTRA] * 2, f"modes {modes}")
+    expect(fields(end) == counted(records) == (8, 4, 2), f"whole frame: {end.describe()}")
+
+    # truncated after five macroblocks
+    records = run_frame(model, config, current, count=5) + model.interrupt()
+    end = records[-1]
+    expect(end.last and end.truncated, "truncated frame end")
+    expect(fields(end) == counted(records) == (5, 3, 1), f"truncated frame: {end.describe()}")
+
+    # every macroblock unchanged
+    records = run_frame(model, config, reference)
+    expect(fields(records[-1]) == (8, 8, 0), f"unchanged frame: {records[-1].describe()}")
+    expect(RegisterFile().read(ID) == 0x48460002, "ID register")
+    return "whole, truncated and unchanged frames"
+
+
 def test_one_pixel_scroll_and_solid():
     memory = ReferenceMemory()
     rng = np.random.default_rng(5)
@@ -587,6 +655,7 @@ TESTS = [
     test_decision_rules,
     test_clamping,
     test_record_packing,
+    test_frame_end_counts,
     test_one_pixel_scroll_and_solid,
     test_votes_and_drag_rule,
     test_capture_framing,
diff --git a/tb/record_checker.sv b/tb/record_checker.sv
index 94b637a..d9ce4cf 100644
--- a/tb/record_checker.sv
+++ b/tb/record_checker.sv
@@ -41,6 +41,10 @@ module record_checker (
   bit              complete;
   longint unsigned frame_ends;                  // frame-end records received
 
+  // modes of this frame's records so far
+  int unsigned frame_unchanged;
+  int unsigned frame_intra;
+
   // throughput
   longint unsigned cycle;
   longint unsigned macroblock_count;
@@ -57,6 +61,8 @@ module record_checker (
     received_count = 0;
     passed_count = 0;
     frame_ends = 0;
+    frame_unchanged = 0;
+    frame_intra = 0;
     cycle = 0;
     macroblock_count = 0;
     measure_start_cycle = 0;
@@ -238,8 +244,14 @@ module record_checker (
     if (last != data[63])
       fail($sformatf("record %016h has rec_tlast %0b but bit 63 %0b", data, last, data[63]));
     if (last) begin
-      if (data[62:26] != 0)
+      if (data[62:54] != 0)
         fail($sformatf("frame-end record %016h has reserved bits set", data));
+      if (int'(data[39:26]) + int'(data[53:40]) > int'(data[13:0]))
+        fail($sformatf("frame-end record %016h counts %0d unchanged and %0d intra of %0d records",
+                       data, data[39:26], data[53:40], data[13:0]));
+      if (data[39:26] != frame_unchanged || data[53:40] != frame_intra)
+        fail($sformatf("frame-end record %016h counts %0d unchanged and %0d intra, but %0d and %0d arrived",
+                       data, data[39:26], data[53:40], frame_unchanged, frame_intra));
       return;
     end
     if (vx < -256 || vx > 255 || vy < -128 || vy > 127)
@@ -258,17 +270,27 @@ module record_checker (
   always @(posedge core_clk) begin
     cycle <= cycle + 1;
     rec_tready <= ($urandom_range(99) >= stall_percent);
-    if (!core_rst_n)
+    if (!core_rst_n) begin
       reset_seen <= 1'b1;
+      frame_unchanged <= 0;
+      frame_intra <= 0;
+    end
 
     if (reset_seen && core_rst_n && rec_tvalid && rec_tready) begin
       check_fields(rec_tlast, rec_tdata);
       check_record(rec_tlast, rec_tdata);
       received_count <= received_count + 1;
       passed_count <= passed_count + 1;
-      if (rec_tlast)
+      if (rec_tlast) begin
         frame_ends <= frame_ends + 1;
+        frame_unchanged <= 0;
+        frame_intra <= 0;
+      end
       if (!rec_tlast) begin
+        if (rec_tdata[18:17] == 2'd1)
+          frame_unchanged <= frame_unchanged + 1;
+        if (rec_tdata[18:17] == 2'd2)
+          frame_intra <= frame_intra + 1;
         macroblock_count <= macroblock_count + 1;
         if (macroblock_count + 1 == WORKLOAD_START)
           measure_start_cycle <= cycle;
diff --git a/tests/cases/core_reset/records.hex b/tests/cases/core_reset/records.hex
index 1aeb50e..da01deb 100644
--- a/tests/cases/core_reset/records.hex
+++ b/tests/cases/core_reset/records.hex
@@ -30,7 +30,7 @@
 00000c0c284d400000
 00000c0c3000020000
 00000c0c3800020000
-018000000000000020
+018000070024000020
 000066000000020000
 000066000800020000
 000066001000020000
@@ -63,7 +63,7 @@
 00006c0c285a200000
 00006c0c3000020000
 00006c0c3800020000
-018000000002004020
+01800006002a004020
 0000a6000000020000
 0000a6000800020000
 0000a6001000020000
@@ -108,7 +108,7 @@
 00000c0c2826a00000
 00000c0c3040600000
 00000c0c3826a001ff
-018000000000000020
+018000090024000020
 000066000000020000
 000066000800020000
 000066001000020000
@@ -141,7 +141,7 @@
 00006c0c284d400000
 00006c0c3040600000
 00006c0c3826a001fe
-018000000002004020
+018000080026004020
 000002000000020000
 000006000800020000
 000006001000020000
@@ -174,7 +174,7 @@
 00000c0c2867000000
 00000c0c3053b401ff
 00000c0c382d1001fd
-018000000000000020
+01800008002c000020
 000002000000020000
 000006000800020000
 000006001000020000
@@ -207,7 +207,7 @@
 00000c0c280ce00000
 00000c0c30406401fe
 00000e0c382d1001ff
-018000000000000020
+018000020030000020
 0000020000bd340000
 00000600095b940000
 000006001183c001fe
@@ -216,7 +216,7 @@
 00000604084bc00000
 00000c04105cc00000
 000006041831f00000
-018000000000000008
+018000030000000008
 0000020000b6000000
 000006000916500000
 00000600118dc801ff
@@ -229,7 +229,7 @@
 00004604084d980000
 00004c04104a880000
 00004604183c800000
-018000000000004008
+018000010000004008
 0000020000bd340000
 00000600095b940000
 000006001183c001fe
@@ -238,7 +238,7 @@
 00000604084bc00000
 00000c04105cc00000
 000006041831f00000
-018000000000000008
+018000030000000008
 0000020000bd340000
 00000600095b940000
 000006001183c001fe
@@ -247,7 +247,7 @@
 00000604084bc00000
 00000c04105cc00000
 000006041831f00000
-018000000000000008
+018000030000000008
 0000020000b6000000
 000006000916500000
 00000600118dc801ff
@@ -260,7 +260,7 @@
 00004604084d980000
 00004c04104a880000
 00004604183c800000
-018000000000004008
+018000010000004008
 0000020000bd340000
 00000600095b940000
 000006001183c001fe
@@ -269,7 +269,7 @@
 00000604084bc00000
 00000c04105cc00000
 000006041831f00000
-018000000000000008
+018000030000000008
 0000020000bd340000
 00000600095b940000
 000006001183c001fe
@@ -278,7 +278,7 @@
 00000604084bc00000
 00000c04105cc00000
 000006041831f00000
-018000000000000008
+018000030000000008
 0000020000b6000000
 000006000916500000
 00000600118dc801ff
@@ -291,5 +291,5 @@
 00004604084d980000
 00004c04104a880000
 00004604183c800000
-018000000000004008
+018000010000004008
 ffffffffffffffffff
diff --git a/tests/cases/edges/records.hex b/tests/cases/edges/records.hex
index 3663c24..d2b297a 100644
--- a/tests/cases/edges/records.hex
+++ b/tests/cases/edges/records.hex
@@ -58,7 +58,7 @@
 000006088800020000
 000006089000020000
 000006089800020000
-01800000000000003c
+01800000009000003c
 000066000000020000
 000066000800020000
 000066001000020000
@@ -119,7 +119,7 @@
 000066088800020000
 000066089000020000
 000066089800020000
-01800000000200403c
+01800000009200403c
 00008200022d580002
 000088000800000200
 000086001000000200
@@ -132,7 +132,7 @@
 000086080800020000
 000086081000020000
 000086081800020000
-01800000000000800c
+01800000001000800c
 0000c2000000000001
 0000c80008000001ff
 0000c8001000000001
@@ -197,7 +197,7 @@
 0000c80c6800000001
 0000c80c70000001ff
 0000c60c7a8d75fdfd
-01800000000000c040
+01800004000000c040
 000126000261240000
 00012c000800000001
 0001280010000001ff
@@ -262,5 +262,5 @@
 00012e0c68000001ff
 0001280c7000000001
 0001260c78000001ff
-018000000002010040
+018000040002010040
 ffffffffffffffffff
diff --git a/tests/cases/errors/records.hex b/tests/cases/errors/records.hex
index 3b8e278..2e181c8 100644
--- a/tests/cases/errors/records.hex
+++ b/tests/cases/errors/records.hex
@@ -22,7 +22,7 @@
 000008082853b00000
 00000c083060940000
 0000080838609401fd
-018000000000000018
+0180000b0014000018
 000066000000020000
 000066000800020000
 000066001000020000
@@ -47,7 +47,7 @@
 00006c082839f00000
 00006c083039f40000
 00006c083846d401fe
-018000000002404018
+018000060022404018
 0000a6000000020000
 0000a6000800020000
 0000a6001000020000
@@ -72,7 +72,7 @@
 0000ac082849000000
 0000ac083049040000
 0000a60838490401ff
-018000000002808018
+018000080026808018
 0000e6000000020000
 0000e6000800020000
 0000e6001000020000
@@ -83,7 +83,7 @@
 0000e60038e2b001ff
 0000e6040000020000
 0000e60408d33401ff
-01800000000300c00a
+01800002001b00c00a
 000102000000020000
 000106000800020000
 000106001000020000
@@ -108,7 +108,7 @@
 00010c082817c00000
 00010c083014c80000
 000106083805f001ff
-018000000000010018
+018000050020010018
 000166000341cc0002
 00016c000c07340000
 0001660013f6540000
@@ -133,7 +133,7 @@
 000166082c4f4c0000
 0001660834b48c0000
 000166083c96dc01ff
-018000000002414018
+018000180002414018
 000182000000020000
 000186000800020000
 000186001000020000
@@ -144,7 +144,7 @@
 0001880038e8e80000
 00018604003d500000
 0001860408d3340001
-01800000000301800a
+01800001001701800a
 0001c2000000020000
 0001c6000800020000
 0001c6001000020000
@@ -156,9 +156,9 @@
 0001c604002fb00000
 0001c60408d3340001
 020000000000000000
-01800000000101c00a
+01800001001501c00a
 040000000000000000
-01800000000141c00a
+01800001001541c00a
 060000000000000000
 000202000000020000
 000206000800020000
@@ -170,7 +170,7 @@
 0002060038abf80000
 00020604000da00000
 0002060408bec401ff
-01800000000142000a
+01800001001542000a
 000242000000020000
 000246000800020000
 000246001023b00000
@@ -195,5 +195,5 @@
 000248082853b00000
 00024c083060940000
 0002480838609401fd
-018000000000024018
+0180000b0014024018
 ffffffffffffffffff
diff --git a/tests/cases/errors/script.hex b/tests/cases/errors/script.hex
index 690a65a..22006d5 100644
--- a/tests/cases/errors/script.hex
+++ b/tests/cases/errors/script.hex
@@ -1,6 +1,6 @@
 04000014000000000000000000000000
 0300001000000000000000000007ffff
-030000004846000100000000ffffffff
+030000004846000200000000ffffffff
 010000010000000051b0627b23a40d87
 05000000000000000000000000000000
 04000028000000000000000000000000
diff --git a/tests/cases/frames/records.hex b/tests/cases/frames/records.hex
index 2bc3944..609679b 100644
--- a/tests/cases/frames/records.hex
+++ b/tests/cases/frames/records.hex
@@ -22,7 +22,7 @@
 0000060c1800020000
 00000c0c2038500000
 00000c0c2842d00000
-018000000000000018
+018000030028000018
 000066000000020000
 000066000800020000
 000066001000020000
@@ -47,7 +47,7 @@
 0000660c1800020000
 0000660c2026500000
 0000660c288d040000
-018000000002004018
+018000010036004018
 000082000000020000
 000086000800020000
 000086001000020000
@@ -63,7 +63,7 @@
 00008608118dc40000
 00008c08182d700000
 000086082000020000
-01800000000000800f
+01800006001c00800f
 0000c2000000020000
 0000c6000800020000
 0000c6001149540000
@@ -72,7 +72,7 @@
 0000c6040800020000
 0000c6041169840000
 0000c6041a9d4401ff
-01800000000000c008
+01800004001000c008
 000102000000020000
 000106000800020000
 000106001000020000
@@ -181,7 +181,7 @@
 00010c204800020000
 000106205000020000
 000106205800020000
-01800000000001006c
+0180000700a401006c
 000142000000020000
 000146000800020000
 000146001000020000
@@ -290,5 +290,5 @@
 00016c204822b40000
 000166205000020000
 000166205800020000
-01800000000201406c
+0180000e00b201406c
 ffffffffffffffffff
diff --git a/tests/cases/limits/records.hex b/tests/cases/limits/records.hex
index 2911562..16725f2 100644
--- a/tests/cases/limits/records.hex
+++ b/tests/cases/limits/records.hex
@@ -1579,7 +1579,7 @@
 00004c880a70080000
 00004688128569fffe
 00004c881a5589fe00
-01800000000000408c
+01800001000000408c
 0000a8000000000400
 0000a8000800000400
 0000a8001000000400
@@ -1720,5 +1720,5 @@
 0000a6880aa82c0001
 0000ac88126d21fdff
 0000a8881a6959fdff
-01800000000200808c
+01800001000200808c
 ffffffffffffffffff
diff --git a/tests/cases/overlays/records.hex b/tests/cases/overlays/records.hex
index b372127..e495ec6 100644
--- a/tests/cases/overlays/records.hex
+++ b/tests/cases/overlays/records.hex
@@ -30,7 +30,7 @@
 00000c0c2840600000
 00000c0c3000020000
 0000080c3800020000
-018000000000000020
+018000050034000020
 000066000000020000
 000066000800020000
 000066001000020000
@@ -63,7 +63,7 @@
 00006c0c282d100000
 00006c0c3000020000
 00006c0c3800020000
-018000000002004020
+0180000a0032004020
 0000a6000000020000
 0000a6000800020000
 0000a6001000020000
@@ -96,7 +96,7 @@
 0000ac0c2800020000
 0000ac0c3000020000
 0000ac0c396945fff7
-018000000002008020
+018000080042008020
 0000e6000000020000
 0000e6000800020000
 0000e6001000020000
@@ -129,5 +129,5 @@
 0000ec0c2833800000
 0000ec0c319fc5fff9
 0000f20c3828700000
-01800000000200c020
+0180000a002a00c020
 ffffffffffffffffff
diff --git a/tests/cases/ring_reset/records.hex b/tests/cases/ring_reset/records.hex
index 40cec16..13ff949 100644
--- a/tests/cases/ring_reset/records.hex
+++ b/tests/cases/ring_reset/records.hex
@@ -6,11 +6,11 @@
 000006040836b80000
 000006041048c00000
 00000c04183b600000
-018000000000000008
+018000000008000008
 0000420001f8fc0000
 0000460009d3bc0201
 00004800114d640202
-018000000001004003
+018000030001004003
 000082000000020000
 000086000800020000
 000086001000020000
@@ -21,7 +21,7 @@
 000086041000020000
 000086041818180000
 00008604205c200000
-01800000000000800a
+01800000001800800a
 020000000000000000
 0000c2000000020000
 0000c6000800020000
@@ -31,7 +31,7 @@
 0000c6040800020000
 0000c6041000020000
 0000cc041814680000
-01800000000000c008
+01800000001800c008
 040000000000000000
 0000c2000000020000
 0000c6000823b00000
@@ -41,7 +41,7 @@
 0000c8002c5a440000
 0000c6003456840000
 0000c6003c5a840000
-01800000000100c008
+01800004000500c008
 060000000000000000
 020000000000000000
 000102000000020000
@@ -54,7 +54,7 @@
 000106041000020000
 000106041812d00000
 000106042068080000
-01800000000001000a
+01800000001801000a
 040000000000000000
 000102000000020000
 000106000823b00000
@@ -66,7 +66,7 @@
 000106003c56840000
 000106004465540000
 000106004c28d40000
-01800000000101000a
+01800007000501000a
 060000000000000000
 020000000000000000
 000142000000020000
@@ -77,7 +77,7 @@
 000146040800020000
 000146041000020000
 00014c041813980000
-018000000000014008
+018000000018014008
 040000000000000000
 000142000000020000
 000146000823b00000
@@ -87,7 +87,7 @@
 000148002c5a440000
 000146003456840000
 000146003c5c9c0000
-018000000001014008
+018000050005014008
 060000000000000000
 020000000000000000
 000182000000020000
@@ -100,7 +100,7 @@
 000186041000020000
 00018c041814d80000
 00018c042050d00000
-01800000000001800a
+01800000001801800a
 040000000000000000
 000182000000020000
 000186000823b00000
@@ -112,7 +112,7 @@
 000186003c56840000
 000186004458840000
 000186004c2d240000
-01800000000101800a
+01800006000501800a
 060000000000000000
 020000000000000000
 0001c2000000020000
@@ -123,7 +123,7 @@
 0001c6040800020000
 0001c6041000020000
 0001cc041814d80000
-01800000000001c008
+01800000001801c008
 040000000000000000
 0001c2000000020000
 0001c6000823b00000
@@ -133,7 +133,7 @@
 0001c8002c5a440000
 0001c6003456840000
 0001c6003c56bc0000
-01800000000101c008
+01800004000501c008
 060000000000000000
 020000000000000000
 000202000000020000
@@ -146,7 +146,7 @@
 000206041000020000
 00020c041811880000
 00020604205b780000
-01800000000002000a
+01800000001802000a
 040000000000000000
 000202000000020000
 000206000823b00000
@@ -158,7 +158,7 @@
 000206003c56840000
 000206004455340000
 000206004c36f40000
-01800000000102000a
+01800007000502000a
 060000000000000000
 000242000000020000
 000246000800020000
@@ -168,7 +168,7 @@
 000246040800020000
 000246041000020000
 00024c041808380000
-018000000000024008
+018000000018024008
 00028200005d980003
 00028800085b300003
 00028800105d700003
diff --git a/tests/cases/ring_reset/script.hex b/tests/cases/ring_reset/script.hex
index e1b8295..60a44b1 100644
--- a/tests/cases/ring_reset/script.hex
+++ b/tests/cases/ring_reset/script.hex
@@ -360,7 +360,7 @@
 01000000000000008c8c8c8c8c8c8c8c
 01000001000000008c8c8c8c8c8c8c8c
 030000010020005000000000ffffffff
-030000004846000100000000ffffffff
+030000004846000200000000ffffffff
 01000002000000004040404040404040
 04000008000000000000000000000000
 01000000000000004040404040404040
@@ -2711,7 +2711,7 @@
 01000000000000008c8c8c8c8c8c8c8c
 01000000000000008c8c8c8c8c8c8c8c
 01000001000000008c8c8c8c8c8c8c8c
-030000004846000100000000ffffffff
+030000004846000200000000ffffffff
 04000004000000000000000000000000
 02000006000000a90000000000000000
 0400000c000000000000000000000000
diff --git a/tests/cases/shape_burst/script.hex b/tests/cases/shape_burst/script.hex
index 67244e9..526fcf7 100644
--- a/tests/cases/shape_burst/script.hex
+++ b/tests/cases/shape_burst/script.hex
@@ -5390,7 +5390,7 @@
 0c00010600001b960000000000000000
 0c0001060001b84c0000000000000000
 0c0001060002bd040000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106000389f20000000000000000
 0c00010600041ae20000000000000000
 0c0001060005e0d60000000000000000
@@ -5406,7 +5406,7 @@
 0c000106000cf72e0000000000000000
 0c000106000de6a90000000000000000
 0c000106000e56650000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106000f03830000000000000000
 0c000106001011f80000000000000000
 0c00010600114e510000000000000000
@@ -5422,7 +5422,7 @@
 0c00010600184c770000000000000000
 0c0001060019b2b70000000000000000
 0c000106001a71d70000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106001bed380000000000000000
 0c000106001cc9930000000000000000
 0c000106001df2880000000000000000
@@ -5438,7 +5438,7 @@
 0c00010600243b310000000000000000
 0c0001060025ab810000000000000000
 0c00010600265a3c0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060027e9300000000000000000
 0c0001060028c7ae0000000000000000
 0c000106002988340000000000000000
@@ -5454,7 +5454,7 @@
 0c00010600308eba0000000000000000
 0c00010600314c2d0000000000000000
 0c0001060032d95e0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106003363140000000000000000
 0c000106003497460000000000000000
 0c000106003588560000000000000000
@@ -5470,7 +5470,7 @@
 0c000106003cbd2d0000000000000000
 0c000106003ddaf00000000000000000
 0c000106003e99e80000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106003f9f150000000000000000
 0c0001060040c4070000000000000000
 0c0001060041bda30000000000000000
@@ -5486,7 +5486,7 @@
 0c000106004856a30000000000000000
 0c000106004939e30000000000000000
 0c000106004ac94e0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106004bd3230000000000000000
 0c000106004cfd180000000000000000
 0c000106004d40f20000000000000000
@@ -5502,7 +5502,7 @@
 0c0001060054dc5d0000000000000000
 0c000106005530150000000000000000
 0c0001060056aa1b0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060057e4600000000000000000
 0c000106005819a90000000000000000
 0c000106005991b40000000000000000
@@ -5518,7 +5518,7 @@
 0c0001060060a72a0000000000000000
 0c000106006104110000000000000000
 0c00010600621b160000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060063b5c70000000000000000
 0c0001060064ba820000000000000000
 0c00010600658db90000000000000000
@@ -5534,7 +5534,7 @@
 0c000106006c05f30000000000000000
 0c000106006dac490000000000000000
 0c000106006e12e00000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106006f6cc10000000000000000
 0c0001060070f5170000000000000000
 0c0001060071ee300000000000000000
@@ -5550,7 +5550,7 @@
 0c000106007890000000000000000000
 0c0001060079a4cc0000000000000000
 0c000106007ad0b70000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106007ba3ff0000000000000000
 0c000106007c7e300000000000000000
 0c000106007d16c00000000000000000
@@ -5566,7 +5566,7 @@
 0c0001060084441b0000000000000000
 0c0001060085d85e0000000000000000
 0c00010600869fe50000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106008788de0000000000000000
 0c00010600888df50000000000000000
 0c0001060089d48d0000000000000000
@@ -5582,7 +5582,7 @@
 0c0001060090c0860000000000000000
 0c000106009177ef0000000000000000
 0c00010600925ab20000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600939b880000000000000000
 0c00010600949e5e0000000000000000
 0c000106009500ee0000000000000000
@@ -5598,7 +5598,7 @@
 0c000106009c3f460000000000000000
 0c000106009d39f00000000000000000
 0c000106009e7cf90000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106009f9f590000000000000000
 0c00010600a0ec4e0000000000000000
 0c00010600a1be2f0000000000000000
@@ -5614,7 +5614,7 @@
 0c00010600a8a4670000000000000000
 0c00010600a9523c0000000000000000
 0c00010600aaaafe0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600ab65d90000000000000000
 0c00010600acb0e00000000000000000
 0c00010600adc3c00000000000000000
@@ -5630,7 +5630,7 @@
 0c00010600b45d610000000000000000
 0c00010600b5bb210000000000000000
 0c00010600b69df10000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600b72fd70000000000000000
 0c00010600b8eb900000000000000000
 0c00010600b9a46e0000000000000000
@@ -5646,7 +5646,7 @@
 0c00010600c0d75b0000000000000000
 0c00010600c175a90000000000000000
 0c00010600c2b4f00000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600c32cb40000000000000000
 0c00010600c411d70000000000000000
 0c00010600c5220f0000000000000000
@@ -5662,7 +5662,7 @@
 0c00010600ccf3750000000000000000
 0c00010600cdf1e10000000000000000
 0c00010600ce1d5f0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600cfac3a0000000000000000
 0c00010600d057640000000000000000
 0c00010600d17a800000000000000000
@@ -5678,7 +5678,7 @@
 0c00010600d85f2d0000000000000000
 0c00010600d9c2900000000000000000
 0c00010600da64ea0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600dba0f10000000000000000
 0c00010600dc2e1b0000000000000000
 0c00010600ddb5d80000000000000000
@@ -5694,7 +5694,7 @@
 0c00010600e49d540000000000000000
 0c00010600e55e190000000000000000
 0c00010600e69ba30000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600e74f530000000000000000
 0c00010600e885f90000000000000000
 0c00010600e9aebf0000000000000000
@@ -5710,7 +5710,7 @@
 0c00010600f049d90000000000000000
 0c00010600f1ef950000000000000000
 0c00010600f243790000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600f39e120000000000000000
 0c00010600f4106f0000000000000000
 0c00010600f5c2150000000000000000
@@ -5726,7 +5726,7 @@
 0c00010600fc00fb0000000000000000
 0c00010600fd27ab0000000000000000
 0c00010600fe32e70000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600ffd1020000000000000000
 0c0001060000084f0000000000000000
 0c00010600010f270000000000000000
@@ -5742,7 +5742,7 @@
 0c0001060008fab80000000000000000
 0c0001060009ea780000000000000000
 0c000106000a58a30000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106000bba6d0000000000000000
 0c000106000c02500000000000000000
 0c000106000d13120000000000000000
@@ -5758,7 +5758,7 @@
 0c0001060014feb10000000000000000
 0c00010600157fe60000000000000000
 0c000106001645840000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060017451e0000000000000000
 0c0001060018d3c80000000000000000
 0c000106001959480000000000000000
@@ -5774,7 +5774,7 @@
 0c0001060020a14c0000000000000000
 0c000106002158d40000000000000000
 0c0001060022eba80000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060023ad660000000000000000
 0c000106002444c70000000000000000
 0c0001060025057a0000000000000000
@@ -5790,7 +5790,7 @@
 0c000106002cf3ca0000000000000000
 0c000106002dad5d0000000000000000
 0c000106002ee73e0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106002fe65b0000000000000000
 0c000106003075c70000000000000000
 0c0001060031bada0000000000000000
@@ -5806,7 +5806,7 @@
 0c0001060038f5860000000000000000
 0c000106003909bb0000000000000000
 0c000106003a40ef0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106003b94dd0000000000000000
 0c000106003c61f00000000000000000
 0c000106003da5560000000000000000
@@ -5822,7 +5822,7 @@
 0c000106004447fa0000000000000000
 0c0001060045b9cc0000000000000000
 0c00010600460af00000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060047fc220000000000000000
 0c0001060048cb060000000000000000
 0c0001060049c57d0000000000000000
@@ -5838,7 +5838,7 @@
 0c0001060050a8b50000000000000000
 0c000106005108b50000000000000000
 0c0001060052844e0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106005378be0000000000000000
 0c0001060054e2a20000000000000000
 0c0001060055ceea0000000000000000
@@ -5854,7 +5854,7 @@
 0c000106005c72a10000000000000000
 0c000106005da2890000000000000000
 0c000106005e81cc0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106005f98430000000000000000
 0c000106006014590000000000000000
 0c0001060061faee0000000000000000
@@ -5870,7 +5870,7 @@
 0c00010600681ad30000000000000000
 0c00010600694f2e0000000000000000
 0c000106006a2af10000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106006b6e1e0000000000000000
 0c000106006c5cf00000000000000000
 0c000106006d53b00000000000000000
@@ -5886,7 +5886,7 @@
 0c00010600741de50000000000000000
 0c000106007536ea0000000000000000
 0c00010600760fc80000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106007743870000000000000000
 0c0001060078637f0000000000000000
 0c00010600791b730000000000000000
@@ -5902,7 +5902,7 @@
 0c00010600805d5a0000000000000000
 0c000106008111070000000000000000
 0c000106008200090000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c0001060083c69b0000000000000000
 0c0001060084b9a40000000000000000
 0c000106008567870000000000000000
@@ -5918,7 +5918,7 @@
 0c000106008c87e40000000000000000
 0c000106008df6040000000000000000
 0c000106008e0d270000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106008f96400000000000000000
 0c00010600903f3c0000000000000000
 0c000106009180900000000000000000
@@ -5934,7 +5934,7 @@
 0c0001060098a6d00000000000000000
 0c0001060099e6520000000000000000
 0c000106009af4060000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c000106009b63820000000000000000
 0c000106009cc02f0000000000000000
 0c000106009d66670000000000000000
@@ -5950,7 +5950,7 @@
 0c00010600a4d7b30000000000000000
 0c00010600a589a80000000000000000
 0c00010600a6706d0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600a7a4030000000000000000
 0c00010600a8ebb90000000000000000
 0c00010600a9a3880000000000000000
@@ -5966,7 +5966,7 @@
 0c00010600b080400000000000000000
 0c00010600b163970000000000000000
 0c00010600b2cdc70000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600b3c8930000000000000000
 0c00010600b497cd0000000000000000
 0c00010600b5cc5e0000000000000000
@@ -5982,7 +5982,7 @@
 0c00010600bc385b0000000000000000
 0c00010600bd3be40000000000000000
 0c00010600be99cd0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600bf56bc0000000000000000
 0c00010600c0f0860000000000000000
 0c00010600c10a910000000000000000
@@ -5998,7 +5998,7 @@
 0c00010600c82ac00000000000000000
 0c00010600c9b0580000000000000000
 0c00010600ca4eb50000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600cbbcbd0000000000000000
 0c00010600cc049c0000000000000000
 0c00010600cd0e360000000000000000
@@ -6014,7 +6014,7 @@
 0c00010600d493440000000000000000
 0c00010600d5706d0000000000000000
 0c00010600d6880b0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600d728220000000000000000
 0c00010600d8341b0000000000000000
 0c00010600d93d4f0000000000000000
@@ -6030,7 +6030,7 @@
 0c00010600e02b120000000000000000
 0c00010600e176590000000000000000
 0c00010600e2c8d10000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600e390030000000000000000
 0c00010600e422a30000000000000000
 0c00010600e542ec0000000000000000
@@ -6046,7 +6046,7 @@
 0c00010600ecefd30000000000000000
 0c00010600edb9e50000000000000000
 0c00010600ee57e10000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600efb1b50000000000000000
 0c00010600f08a020000000000000000
 0c00010600f1284b0000000000000000
@@ -6062,7 +6062,7 @@
 0c00010600f8617b0000000000000000
 0c00010600f959f50000000000000000
 0c00010600fa85ea0000000000000000
-0c0000004846000148460001ffffffff
+0c0000004846000248460002ffffffff
 0c00010600fb36110000000000000000
 0c00010600fca8050000000000000000
 0c00010600fd42540000000000000000
diff --git a/tests/cases/still_scroll/records.hex b/tests/cases/still_scroll/records.hex
index e9b9250..5defb49 100644
--- a/tests/cases/still_scroll/records.hex
+++ b/tests/cases/still_scroll/records.hex
@@ -46,7 +46,7 @@
 000006142800020000
 000006143000020000
 000006143800020000
-018000000000000030
+0180000000c0000030
 000066000000020000
 000066000800020000
 000066001000020000
@@ -95,7 +95,7 @@
 000066142800020000
 000066143000020000
 000066143800020000
-018000000002004030
+0180000000c2004030
 0000a6000000020000
 0000a6000800020000
 0000a6001000020000
@@ -144,7 +144,7 @@
 0000a6142800020000
 0000a6143000020000
 0000a6143800020000
-018000000002008030
+0180000000c2008030
 0000e6000000020000
 0000e6000800020000
 0000e6001000020000
@@ -193,7 +193,7 @@
 0000e6142912ec0001
 0000ec1430f88c0002
 0000e6143881c80000
-01800000000200c030
+01800007002200c030
 000126000000020000
 000126000800020000
 000126001000020000
@@ -242,5 +242,5 @@
 0001261428a14dfe00
 0001261430965dfe00
 00012614386171fe00
-018000000002010030
+018000050022010030
 ffffffffffffffffff
diff --git a/tests/cases/workload/records.hex b/tests/cases/workload/records.hex
index 4fdcd47..6fe6d38 100644
--- a/tests/cases/workload/records.hex
+++ b/tests/cases/workload/records.hex
@@ -126,7 +126,7 @@
 00000c1c6842340000
 0000061c7000020000
 0000061c7800020000
-018000000000000080
+0180001100a8000080
 000068000000020000
 00006a000800020000
 00006a001000020000
@@ -255,7 +255,7 @@
 00006c1c685c0401fb
 00006c1c70000001fb
 00006c1c7800020000
-018000000002004080
+018000140096004080
 0000a8000000020000
 0000aa000800020000
 0000aa001000020000
@@ -384,7 +384,7 @@
 0000a61c6800020000
 0000ac1c70000001fb
 0000ac1c7800020000
-018000000002008080
+0180000a00a6008080
 0000e8000000020000
 0000ea000800020000
 0000ea001000020000
@@ -513,5 +513,5 @@
 0000e61c6800020000
 0000ec1c70000001fb
 0000ec1c7800020000
-01800000000200c080
+0180000900a600c080
 ffffffffffffffffff
