Hoarfrost-ME interface
======================

This note specifies what is seen at the ports and registers of ``hoarfrost_me``,
fully enough to verify the block from. The computation itself (search, decision,
votes, mask) is specified in the plan.

Ports
-----

Every output comes from a register. Budgets count from the mean clock arrival at
the port registers, with ``sg13g2_buf_4`` drivers and 20 fF loads.

==================  ====  ======  ==========  ===============================================
port                dir   width   clock       function
==================  ====  ======  ==========  ===============================================
``core_clk``        in    1                   core clock, 133 MHz, southwest corner
``core_rst_n``      in    1       async       core reset, also the AXI ARESETn
``fab_arvalid``     out   1       core_clk    read address valid
``fab_arready``     in    1       core_clk    read address ready
``fab_araddr``      out   32      core_clk    byte address, 16-byte aligned
``fab_arlen``       out   8       core_clk    beats minus one (at most 2)
``fab_rvalid``      in    1       core_clk    read data valid
``fab_rready``      out   1       core_clk    read data ready, low when staging is full
``fab_rdata``       in    128     core_clk    byte j is the pixel at address + j
``fab_rresp``       in    2       core_clk    non-zero flags the frame
``fab_rlast``       in    1       core_clk    last beat of a burst
``cap_tvalid``      in    1       core_clk    capture beat valid
``cap_tready``      out   1       core_clk    capture beat ready
``cap_tdata``       in    64      core_clk    pixel i in bits 8i+7 to 8i, leftmost first
``cap_tlast``       in    1       core_clk    last beat of a macroblock
``cap_tuser``       in    1       core_clk    first beat of a frame
``rec_tvalid``      out   1       core_clk    record valid
``rec_tready``      in    1       core_clk    record ready
``rec_tdata``       out   64      core_clk    record
``rec_tlast``       out   1       core_clk    frame-end record
``ring_clk``        in    1                   ring clock, 25 MHz, asynchronous to core
``ring_rst_n``      in    1       async       ring reset
``ring_in_valid``   in    1       ring_clk    ring word valid
``ring_in_sop``     in    1       ring_clk    first word of a packet
``ring_in_data``    in    32      ring_clk    ring word
``ring_out_valid``  out   1       ring_clk    ring word valid
``ring_out_sop``    out   1       ring_clk    first word of a packet
``ring_out_data``   out   32      ring_clk    ring word
``scan_en``         in    1       either      scan shift enable, clock gate test enable
``test_mode``       in    1       static      reset synchronizer bypass
``scan_in``         in    8       either      chain inputs, 0 to 6 on core_clk, 7 on ring_clk
``scan_out``        out   8       either      chain outputs
==================  ====  ======  ==========  ===============================================

Budgets in the functional mode: fabric port 3.0 ns in and out, capture stream 3.8
ns, record stream 2.7 ns (``rec_tready`` included), ring 18 ns. Scan ports take 40%
of the period in both modes. The fabric port issues INCR bursts of full 16-byte
beats with one ID, so ARSIZE, ARBURST and the ID take their AXI4 defaults and are
not pins. No burst crosses a 4 KB boundary.

The speed grade s160 (plan, Speed grade s160) runs ``core_clk`` at 160 MHz
(6.25 ns). Nothing in this note changes for it: its ports and pin positions, port
budgets in ns, registers, ring packets and records are those given here, and its
scan ports take 40% of its own period.

The portrait derivative ``hoarfrost_me_portrait`` (plan, Portrait derivative) is
eco2's function in an upright outline of 1,341.90 um x 1,878.24 um. Its ports,
their edges and their order along each edge, port budgets, registers, ring
packets and records are those given here. Only the pin positions along each edge
differ; its hand-off carries its own pin table.

Ring packets
------------

A packet is two words. The first has ``ring_in_sop`` set:

=======  ===========================================================
bits     field
=======  ===========================================================
31:28    node; this block answers node 3
27       1 for a write, 0 for a read
26       served; set by the node that answered
25       refused; set by the node that answered a write it did not perform
24:8     reserved, passed on unchanged
7:0      register address (word address)
=======  ===========================================================

The second word is the write data, or for a read the value that the answering node
puts in. The node passes every word from ``ring_in`` to ``ring_out`` one
``ring_clk`` cycle later. For a packet addressed to it, it sets the served bit,
writes the refused bit, and performs the write or replaces the second word with the
register's value. Words may have idle cycles between them. Any other word, and any
packet for another node, is passed on unchanged. An address that is not in the table
below is served, with writes ignored and reads returning 0.

Only a ``CURSOR_SHAPE`` write can be refused, and the node decides it when the
first word passes. A refused packet's data word is passed on and ignored. The sender
must send a refused packet again, and a later packet that it sends meanwhile is
served as usual. The sender repeats a refused shape write before it sends any later
shape write, so shape writes are accepted in the order sent; other packets may go
between the refusal and the repeat. Every other packet addressed to this node leaves
with the refused bit at 0, whatever the bit was on arrival. A packet for another node
is passed on with the bit as it came.

Registers
---------

=======  ================  ====  ===================  ========================================
addr     name              type  default              fields
=======  ================  ====  ===================  ========================================
0x00     ``ID``            RO    see below
0x01     ``FRAME_SIZE``    RW    width 1920, h 1080   10:4 width/16, 26:16 height
0x02     ``REF_BASE``      RW    0                    31:4 byte address of pixel (0, 0)
0x03     ``REF_STRIDE``    RW    1920                 15:4 line stride in bytes
0x04     ``SEARCH``        RW    lambda 4, bias 1024  3:0 LAMBDA, 31:16 INTRA_BIAS
0x05     ``CURSOR``        RW    0                    10:0 CX, 26:16 CY, 31 enable
0x06     ``CURSOR_SHAPE``  WO                         23:16 word address, 15:0 shape bits
0x07     ``CONTROL``       RW    0                    0 HOLD
0x08+2i  ``OSD_A(i)``      RW    0                    10:0 x0, 26:16 y0, 31 enable
0x09+2i  ``OSD_B(i)``      RW    0                    10:0 x1, 26:16 y1
0x10     ``STATUS``        RO                         see below
=======  ================  ====  ===================  ========================================

``ID`` tells the function apart:

==========  ======================================================
``ID``      layouts
==========  ======================================================
0x48460001  releases 1.0 and 1.1
0x48460002  release 1.2 (eco1), the grade s160 and the spares layout
0x48460003  eco2, on the spares layout, and the portrait derivative
0x48460004  eco3, on the portrait derivative
==========  ======================================================

Unlisted bits read 0 and are ignored on writes. A read of ``CURSOR_SHAPE`` returns 0.
Values outside the plan's frame limits (W from 64 to 1920, H from 32 to 1200,
stride at least W) give undefined results. The cursor shape is undefined after
power-up, so software writes all 256 words before it enables the cursor.

A write to ``CURSOR_SHAPE`` crosses to the core and is written into ``u_cursor`` in
a cycle in which the mask logic does not read it. A shape written while a frame is
captured takes effect from a macroblock that is not specified, of that frame or at
the latest the first of the next, and holds for every later one. A shape written
after a frame's last capture beat does not change that frame. A shape written
between frames, more than 16 ``ring_clk`` cycles before the next ``cap_tuser`` beat
is accepted, applies to the whole next frame.

A shape write is refused, and sets ``STATUS`` bit 20, when its first word finds the
previous shape write still pending (bit 19) or the core in reset (bit 21). Bit 21 is
set as soon as ``core_rst_n`` falls, so every shape write whose first word passes on
a ``ring_clk`` edge after the fall is refused. A write accepted before the fall stays
pending and is written when the core leaves reset, so a write that was accepted is
never lost to a core reset. One shape write takes about six ``ring_clk`` cycles from
its data word until bit 19 falls, so a sender that sends the words back to back sees
most of them refused and sends them again.

The core takes a pending shape write into a register of its own before it writes
``u_cursor``. A write that the core has taken is written even if a ring reset follows,
and bit 19 stays 1 until it is. A write still crossing to the core when the ring is
reset is lost. The core takes a write within one ``ring_clk`` cycle of its data
word, unless the core is in reset. A write pending when both domains are reset is
lost too.

``STATUS`` fields:

=======  ==============================================================
bits     field
=======  ==============================================================
15:0     frames completed since the core reset (frame-end records sent)
16       a fabric error response was seen since the core reset
17       a capture framing error was seen since the core reset
18       a frame was truncated since the core reset
19       a cursor shape write is pending
20       a cursor shape write was refused since the ring reset
21       the core is in reset
22       a cursor shape write was refused since ``STATUS`` was last read
23       the record stream held back a record since the core reset
=======  ==============================================================

Bits 16 to 18 are set when the frame-end record carrying the flag is sent. A beat
that belongs to no frame sets bit 17 at once.

Bits 0 to 18 and 23 come from the core through the status handshake and are at most
about 16 ``ring_clk`` cycles old. Each read gives them from one transfer, never a mix
of two. A read whose data word is loaded on the ``ring_clk`` edge at which
``core_rst_n`` falls may give any mix of that transfer and 0 in bits 0 to 18 and 23.
Bits 19 to 22 belong to the ring domain.

Bit 22 is set by the same refusal that sets bit 20, and is cleared when the data word
of a ``STATUS`` read is loaded, so the read that clears it returns 1. A refusal in
the same ``ring_clk`` cycle as that load would leave it set, but the node cannot load
a ``STATUS`` word on the edge after a refused header, since its packet registers then
still hold the refused write. Reads of other registers leave it alone, and the ring
reset clears it. Software that polls ``STATUS`` sees in bit 22 whether a shape write
needs to be sent again since its last poll. Bit 22 is as of eco2, the metal-only
change of release 1.4 (below). In every earlier release it reads 0.

Bit 23 is set in the core by a ``core_clk`` edge at which ``rec_tvalid`` is 1 and
``rec_tready`` is 0, and only the core reset clears it. ``rec_tready`` low while
``rec_tvalid`` is 0 leaves it alone. It crosses with bits 0 to 18 and reads as they
do: 0 while bit 21 is 1, and from the first status transfer after that. A ring reset
alone therefore reads it as 0 until the first transfer after bit 21 falls, and then as
1 again if the core had set it. Bit 23 is as of eco3, the metal-only change of
release 1.6 on the portrait derivative. In every other layout it reads 0.

Bit 21 is set as soon as ``core_rst_n`` falls and clears with the second ``ring_clk``
rising edge after the core leaves reset. It also reads 1 for the first two
``ring_clk`` cycles after the ring leaves reset. While bit 21 is 1, bits 0 to 18 and
23 read 0 and no status transfer is taken. After bit 21 falls they read 0 until the first
transfer of the new reset period arrives, at most about 16 ``ring_clk`` cycles
later, so a core reset never shows counts from before it.

Configuration snapshot
----------------------

The core asks for a snapshot of registers 0x01 to 0x05 and 0x08 to 0x0f when a
``cap_tuser`` beat is accepted, and the whole frame runs with it. The ring side
loads its holding registers within 4 ``ring_clk`` cycles of that acceptance, within 5
for the first acceptance after a core or ring reset, or within 7 when the previous
``cap_tuser`` beat was accepted less than 8 ``ring_clk`` cycles before. The load comes
at the second ``ring_clk`` edge after the acceptance or later, and ``cap_tready`` stays
low from the acceptance until the snapshot is in the core. A ring
write whose packet starts 8 or more ``ring_clk`` cycles after the acceptance
reaches the next frame. One that starts earlier may reach this frame or the next, so
software writes the next frame's registers only after that delay. A write in the same
``ring_clk`` cycle as the load of the holding registers reaches the next frame. If
the ring is in reset at the frame start, or a ring reset cuts the transfer, the frame
runs with the defaults. A frame whose ``cap_tuser`` beat is accepted at one of the
first three ``core_clk`` edges after the ring leaves reset may also run with the
defaults, which the core takes at once.

Software changes several registers for one frame by setting ``CONTROL.HOLD`` around
the writes. While HOLD is 1, the ring side does not load its holding registers at a
frame start, so that frame runs with the same set as the frame before it. This holds
once a set has been loaded since the ring reset; before that, a frame start loads
the registers as usual. HOLD is sampled like any register at the load, so a write
that sets it in the same ``ring_clk`` cycle as the load comes too late for that
load, which then takes every register from before the HOLD write. A frame whose
load comes after HOLD is cleared gets the whole new set.

While the previous snapshot is still waiting to be taken over by the decision unit
(only a frame of one or two macroblocks can see this), the ``cap_tuser`` beat is
accepted and its snapshot taken as usual. The ring side then holds the new set, and
``cap_tready`` stays low until the frame can start.

Records
-------

Macroblock record (``rec_tlast`` 0):

=======  =============================================================
bits     field
=======  =============================================================
8:0      vx, two's complement
16:9     vy, two's complement
18:17    mode: 0 inter, 1 unchanged, 2 intra
34:19    SAD of the chosen vector (0 when unchanged)
41:35    macroblock column x
48:42    macroblock row y
52:49    groups searched (1 to 10)
53       a drag center existed
61:54    frame number since the core reset, modulo 256
62       framing error (short or long macroblock)
63       0
=======  =============================================================

Frame-end record (``rec_tlast`` 1):

=======  =============================================================
bits     field
=======  =============================================================
13:0     macroblock records sent for this frame
21:14    frame number since the core reset, modulo 256
22       a beat read for this frame had an error response (see below)
23       a macroblock of this frame had a framing error
24       truncated by an early ``cap_tuser``
25       drag usable in this frame
39:26    macroblock records of this frame with mode 1 (unchanged)
53:40    macroblock records of this frame with mode 2 (intra)
62:54    0
63       1
=======  =============================================================

Bits 39:26 and 53:40 count exactly the records that bits 13:0 count, truncated
frames included, so their sum never exceeds bits 13:0. They and the ``ID`` value
0x48460002 are as of release 1.2. In releases 1.0 and 1.1 the bits 53:26 are 0 and
``ID`` reads 0x48460001.

The first frame after a core reset has number 0. Every frame whose ``cap_tuser``
beat was accepted gives a frame-end record, truncated ones included.

The fabric error bit (22) is set when a beat that the fetcher read for the frame had
an error response. The fetcher reads only the reference picture area. For a complete
frame it reads every beat of that area, so the bit is set exactly when an error beat
lies in the area. A truncated frame reads the search areas of its recorded
macroblocks and may read ahead for the macroblock after the last of them, so its
bit is set when an error beat lies in the zero area of a recorded macroblock, is
clear when no error beat lies in a search area of the recorded macroblocks or of
the one after them, and may be either otherwise. A macroblock's search area is the
reference pixels that its centers' groups cover, searched or skipped, widened by 64
pixels on each side.

Reset behaviour at the ports
----------------------------

Each reset is asserted asynchronously and released through two flip-flops, so a
domain leaves reset with the second rising edge of its clock after the pin rises.

==========================  =========================================================
port                        first rising edge that can complete a transfer
==========================  =========================================================
``cap_tready``              rises with the third ``core_clk`` edge after
                            ``core_rst_n`` rises, so a waiting beat is accepted at the
                            fourth
``fab_arvalid``             not before the fourth ``core_clk`` edge, and only once a
                            frame has started
``fab_rready``              the same rule as ``cap_tready``
``rec_tvalid``              low until a record is decided
``ring_in_*``               sampled from the third ``ring_clk`` edge after
                            ``ring_rst_n`` rises
``ring_out_*``              valid from the fourth ``ring_clk`` edge
==========================  =========================================================

While a domain is in reset its outputs are low (valid and ready signals, and
``ring_out_valid``) and its inputs are ignored.

Where requests meet
-------------------

=================================================  ====================================================
requests                                           outcome
=================================================  ====================================================
bank write against SAD read                        never in one cycle: the sequencer makes each cycle a
                                                   read cycle or a write cycle
current-block write against current-block read     never in one cycle: writes take only write or idle
                                                   cycles, so no SAD read is lost
shape write against mask read (``u_cursor``)       the mask read wins and the shape write waits; the
                                                   macroblock that first sees a shape written in
                                                   mid-frame is not specified
ring write against the frame-start snapshot        the snapshot takes the value from before the write;
                                                   while HOLD is 1 it takes the previous frame's set
vote read-modify-write against the vote swap       the last macroblock's update of a frame completes
                                                   before the swap, and the first macroblock of the
                                                   next frame reads only after it
drag read against the line buffer access           the order is free; they never touch the same word
two ring packets                                   served in arrival order, one word a cycle
shape write against a pending shape write          the later one is refused, and the sender repeats it
two shape writes to one word                       written in the order accepted, which is the order
                                                   sent, since a refused write is repeated before
                                                   the next shape write is sent
shape write against a core reset                   refused from the first ``ring_clk`` edge after
                                                   ``core_rst_n`` falls; a write accepted before then
                                                   is written after the reset
shape write against a ring reset                   written if the core has taken it, lost if it was
                                                   still crossing
status transfer against a core reset               the ring takes no transfer while bit 21 is 1,
                                                   and bits 0 to 18 and 23 read 0 until a transfer
                                                   of the new reset period arrives
HOLD write against the snapshot load               a write in the same ``ring_clk`` cycle as the
                                                   load comes too late for it
=================================================  ====================================================

Throughput
----------

On the sustained workload (64-cycle first-beat latency of the fabric, random gaps on
the R channel) the block decides one macroblock every 240 ``core_clk`` cycles or
fewer. The testbench prints ``FIGURE mb_cycles X``, the mean number of core cycles
between consecutive macroblock records from the sixteenth macroblock record of the
run to the last.
