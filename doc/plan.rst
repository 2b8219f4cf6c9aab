Hoarfrost-ME plan
=================

Hoarfrost-ME is the motion estimator of the KVM-over-IP screen encoder. For every
16x16 luma macroblock of the captured desktop, up to 1920x1200 at 60 frames/s, it
chooses a motion vector or marks the block unchanged or intra. Pixels under the
chip's own OSD rectangles and under the emulated hardware cursor are left out of
every sum of absolute differences (SAD). The block is one flat level,
``hoarfrost_me``, closed in IHP SG13G2 at 133 MHz (``core_clk``, 7.518 ns), with a
register ring at 25 MHz (``ring_clk``, 40 ns) that is asynchronous to the core. A
160 MHz speed grade of the same block is described at the end.

We take three ideas from *Adaptive Computationally Scalable Motion Estimation for
the Hardware H.264/AVC Encoder*: reference memories interleaved by column so that
one access returns a whole row segment (Section III-D), the candidate set built
from neighbouring macroblocks' vectors (Section II), and SADs accumulated slice by
slice (Section III-D). We leave out its coarse search, its fractional-pel
interpolation and its adaptive strategies, because desktop content moves in whole
pixels.

The ports, registers, ring packets and records are specified in the interface
notes. This document specifies what the block computes and how it is built.

Units
-----

=================  ==================================================================
unit               job
=================  ==================================================================
``window_fetch``   AXI4 read master, staging buffer, row assembly into bank writes
``window_banks``   four 256x64 banks, per-bank address registers, read capture
``block_input``    capture stream, overlay mask, two 64x64 current-block SRAMs,
                   cursor shape SRAM, block activity, frame start snapshot request
``candidate_seq``  centers, clamping, group order, read and write cycle schedule
``sad_array``      bank rotation, position shift, masked absolute differences,
                   row adder trees, slice accumulators, best of group
``decision``       vector cost, mode, records, drag votes, upper-vector line buffer
``ring_regs``      ring node, registers, crossings to and from the core
wrappers           ``sram_*``, ``clock_gate``, ``sync_bit``, ``reset_sync``
=================  ==================================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper. The sizing
parameter ``POSITIONS`` (positions per candidate group) is set once, in the
package ``hoarfrost_pkg``. Below, P stands for ``POSITIONS`` and h for P/2
rounded down, the index of the group center.

Frames and macroblocks
----------------------

A frame is W pixels wide and H lines high, with W a multiple of 16 from 64 to
1920 and H from 32 to 1200. It has W/16 macroblock columns and ceil(H/16)
macroblock rows. We write Hr for H rounded up to a multiple of 16. Macroblocks
are numbered in raster order, and macroblock (x, y) covers pixel columns 16x to
16x+15 and lines 16y to 16y+15.

The capture stream carries macroblocks in raster order, each as 32 beats of eight
pixels: beat 2r holds pixels 0 to 7 of row r, beat 2r+1 pixels 8 to 15.
``cap_tuser`` marks the first beat of a frame and ``cap_tlast`` the last beat of a
macroblock. Lines below H are sent like any other and are masked.

The reference frame is read over the fabric port. Its pixel (x, y) is the byte at
``REF_BASE + y * REF_STRIDE + x``. A reference line below H reads line H-1 again,
so the bottom macroblock row of a 1080-line picture still has its zero vector.

Overlay mask and activity
-------------------------

Pixel (px, py) of the current frame is masked when any of these holds:

- py >= H, or the pixel's beat is missing from a short macroblock;
- an enabled OSD rectangle i has ``x0 <= px < x1`` and ``y0 <= py < y1``;
- the cursor is enabled, ``0 <= px - CX < 64`` and ``0 <= py - CY < 64``, and
  the cursor shape bit at row ``py - CY``, column ``px - CX`` is set.

The cursor shape is 64x64 bits in ``u_cursor``, row r and column c at word
``4r + c/16``, bit ``c mod 16``. A masked pixel adds nothing to any SAD. Reference
pixels are never masked, including those under the previous frame's cursor.

The activity of a macroblock is the sum over its 16 rows of ``|C(i+1) - C(i)|``
for i = 0 to 14, where C is the row's current pixels and a pair counts only if
neither pixel is masked. It fits 16 bits (at most 240 x 255).

Search
------

A candidate group is P horizontally adjacent positions at one vertical offset
around a center (cx, cy). Position k (0 to P-1) of the group with offset dy is
the vector ``(cx + k - h, cy + dy)``. Its SAD for macroblock (x0, y0) in pixels is
the sum over rows r and columns i of 0 to 15 of
``|C(x0+i, y0+r) - R(x0+i+vx, min(y0+r+vy, H-1))|`` over unmasked pixels, where
R is the reference frame.

Each macroblock has up to four centers, searched in this order:

===========  ======================================  =================  ========
center       vector                                  vertical offsets   groups
===========  ======================================  =================  ========
zero         (0, 0)                                  0                  0
drag         region's majority vote, last frame      -1, 0, +1          1 to 3
upper        vector of macroblock (x, y-1)           -1, 0, +1          4 to 6
left         vector of macroblock (x-1, y)           -1, 0, +1          7 to 9
===========  ======================================  =================  ========

A three-group center's groups take dy -1, 0 and +1 in that order, so group 1 is the
drag center at dy -1. The upper center exists from the second macroblock row on, the
left center from the second column on, and the drag center as the votes section
says.

Every center is clamped before use, so that every position of every group lies
inside the vector range (-256..255 horizontally, -128..127 vertically) and inside
the reference frame (columns 0 to W-1, lines 0 to Hr-1). For macroblock (x0, y0)
in pixels:

- horizontally, cx is clamped to ``[max(-256 + h, h - x0), min(255 - h, W - x0 - 15 - P + h)]``;
- vertically, for the three-group centers, cy is clamped to
  ``[max(-127, 1 - y0), min(126, Hr - 17 - y0)]``;
- the zero center is clamped horizontally only, since its one group has dy = 0.

With P = 8 the centers stay within -252..251 and -127..126. The zero vector always
lies in the zero group, at position ``h - cx`` where cx is the clamped zero center.

Groups are skipped one by one, never a whole center for being equal to another. A
group of a three-group center, with clamped center (cx, cy) and offset dy, is
skipped when its position set is already covered, that is when (cx, cy + dy) equals
(zx, 0) for the clamped zero center zx, or equals (cx', cy' + dy') for an earlier
center (cx', cy') of the same macroblock and any dy' of -1, 0, +1. An earlier
center counts whether or not its own groups were searched. So a macroblock takes
one to ten groups, and a center's area is fetched only when at least one of its
groups is searched. On a still desktop the drag, upper and left vectors are all
(0, 0), and the macroblock then searches the zero group and the drag (or, without
a drag center, the upper) groups at dy -1 and +1, so a scroll by one line is found.
A skipped group never changes the decision, because an equal group with a lower
number gives the same total.

The best of a group is the position with the smallest SAD. Ties go to the position
nearest the center (smallest ``|k - h|``), and then to the smaller k. The zero
group also passes on the SAD at the zero vector itself.

Decision
--------

Each searched group g gives its best vector v and SAD s, and its total is
``s + LAMBDA * (|vx| + |vy|)``. The best group has the smallest total, and ties go
to the lower group number. The vector cost is applied only between groups, never
inside one. The macroblock is then:

- unchanged when the zero group's SAD at the zero vector is 0 (vector (0, 0),
  SAD 0). A solid block is unchanged, while text scrolled by one pixel has a
  non-zero SAD at the zero vector and is reported with its vector;
- intra when the best group's SAD exceeds ``activity + INTRA_BIAS``
  (17-bit comparison), with the best vector and SAD;
- inter otherwise, with the best vector and SAD.

A macroblock's vector, as its record carries it, is the upper center of the
macroblock below and the left center of the one to its right.

Drag votes
----------

The frame is divided into regions of 128x128 pixels (8x8 macroblocks). Region
index ``16 * (y / 8) + x / 8`` addresses one word of the vote SRAM in use. The
word holds a Boyer-Moore majority candidate (vx, vy) and a 7-bit count. After each
macroblock's decision, in raster order:

- the first macroblock of a region (x and y both multiples of 8) writes the word:
  its vector with count 1, or vector (0, 0) with count 0 when it is intra;
- any other macroblock reads the word and writes it back: unchanged when it is
  intra, its vector with count 1 when the count is 0, the count plus 1 when the
  candidate equals its vector, and the count minus 1 otherwise.

The two vote SRAMs swap at each frame. Frame f may use frame f-1's votes (drag
usable) only if f is not the first frame after a core reset, frame f-1 decided all
its macroblocks (it was not truncated), and both have the same W and H. The drag
center of a macroblock is then the candidate of its region's word if the count is
above 0, and otherwise there is no drag center. A vote word is therefore never read
before the first macroblock of its region has written it in the previous frame.

The upper vectors of the last macroblock row, up to 120 entries, sit in the spare
words 160 to 219 of the vote SRAMs, even columns in ``u_vote0`` and odd ones in
``u_vote1``.

Records
-------

Every macroblock gives one 64-bit record, in raster order, and every frame ends
with a frame-end record, which alone has ``rec_tlast`` set. The fields are in the
interface notes. The frame-end record carries the frame's flags (fabric error,
capture framing error, truncated) and its count of macroblock records, so every
flag can be checked against the model however the frame ended.

Window fetch
------------

The fetcher issues INCR bursts of 16-byte beats with one ID, 16-byte aligned, so
the fabric returns data in order. A row of an area needs up to three beats (23
pixels at an arbitrary column). A burst that would cross a 4 KB boundary is split
into two bursts. The fetcher reads only picture lines 0 to H-1 and columns 0 to
W-1 of the reference. A beat with an error response is written as usual, and the
flag is carried to the frame-end record and the status register.

Every beat of the picture area is read by some zero group, so a complete frame's
fabric error flag is set exactly when an error beat lies inside its reference
picture area. A truncated frame has read only the areas of its recorded macroblocks
and what was prefetched for the next ones, which depends on the fabric's timing. Its
flag is therefore predicted one-sided, as the interface notes give it.

The fetcher keeps a staging buffer of four bank rows, one word per bank each (eight
beats of storage), where each beat lands directly in its bank positions, and drops
``fab_rready`` when it is full. Area requests wait in a queue of four, and a request's
start address is built by a shift-and-add multiply of up to 11 cycles. Burst
descriptors wait in a queue of up to 32 outstanding bursts. With a single ID the
returned beats follow the request order.

Window banks
------------

Bank b holds the 8-pixel columns c with ``c mod 4 = b``, so any four adjacent
columns, 32 pixels, come from four different banks in one cycle. Each bank has its
own address register. A SAD read reads all four banks and both current-block
SRAMs, while a write cycle can write any subset of banks at different addresses.
The 23 pixels that one group row needs (16 + P - 1 with P = 8) always lie inside
four adjacent columns.

Each bank is divided into areas:

=======  ====  =============================  ==============  ===============================
area     rows  columns kept                   words per bank  refill per macroblock
=======  ====  =============================  ==============  ===============================
zero     16    ring of 8                      32              2 new columns (16 beats)
drag     18    ring of 8, two copies          72              2 new columns (18 beats), or a
                                                              full refill (54 beats) at a
                                                              region edge or a new drag vector
upper    18    4, two copies                  36              4 columns (up to 54 beats)
left     18    4                              18              4 columns (up to 54 beats)
=======  ====  =============================  ==============  ===============================

That is 158 of 256 words a bank. A write cycle writes one whole row of an area
(four columns into four banks) or the two new columns of a sliding area, so a full
refill costs as many write cycles as a slide.

The 240-cycle schedule
----------------------

A read cycle reads one row for one group. A group is 16 read cycles, so ten groups
are 160. The write cycles of the worst case, four distinct centers in mid-region,
are 16 (zero) + 18 (drag) + 18 (upper) + 18 (left) = 70, which gives 230 cycles of
the 240. Current-block SRAM writes (16 a macroblock, one a row) happen only in write
or idle cycles and never in a read cycle, so they add nothing: 160 + max(70, 16).

Each macroblock runs in this order:

1. the zero group, the drag groups and the upper groups, with write cycles for the
   next macroblock's zero, drag and upper areas slotted between reads wherever a
   row is ready in the staging buffer;
2. the left groups, whose area was requested as soon as the previous macroblock's
   decision was known, about 12 cycles after its last bank read.

Running the left groups last gives the fabric about 80 cycles to return the left
area at a first-beat latency of 64 cycles. The decision is registered at edge 16 after
the last read, so the left request leaves about 20 cycles after it. The next region's
drag area is requested one macroblock ahead to spread the refill peak. Every SAD
pipeline stage carries a valid bit, so a write cycle can sit between any two reads,
and the accumulators simply hold.

The first macroblock of a frame is not prefetched, because its drag center waits for
the last vote update of the previous frame. That costs about 150 to 250 cycles once a
frame.

The zero area slides by one aligned beat a row (16 beats a macroblock) and is refilled
at the start of a macroblock row (32 beats). The drag area slides by one beat a row
(18 beats), a new vector or region refills the other copy (36 to 54 beats), and the
first slide after a refill that starts on an odd column costs 36. The upper and left
areas are refilled every macroblock (36 to 54 beats each). The bounds of 142 beats in
mid-region (59% of the port at one beat a cycle) and 194 (81%) at a region or row end
hold for four distinct centers. On the workload run the fetcher read 69 beats a
macroblock on average with a peak of 160, and content in which every neighbour moves
differently read 96 to 103 with a peak of 178. With a slower fabric the results stay
the same and only the rate falls.

Group latency
-------------

Cycle 0 is the edge at which the banks sample the last row's address.

=====  ===============================================================
edge   stage
=====  ===============================================================
1      bank data captured at the bank pins, current row captured
2      banks rotated and shifted into position order
3      absolute differences, masked
4      adder tree, first stage
5      row sums
6      slice accumulators hold the 16-row SADs
7      best of four pairs
8      best of group
9      registered at the decision unit input
=====  ===============================================================

That meets the limit of nine cycles with none to spare, so a stage added later for
timing must be taken from inside this table. An assertion in ``decision`` checks
the limit in every bench run.

Frames in flight
----------------

The capture of frame f+1 starts while the last macroblocks of frame f are still
searched, so there is no single frame start. At each ``cap_tuser`` the core takes a
snapshot of the ring registers into the next configuration set. Each current-block
slot and each frame-end item carries a frame tag. The fetcher, the sequencer and
the decision unit switch to the next set, and the decision unit swaps the vote
SRAMs, when the first item of the new frame reaches them. A further frame start
waits (``cap_tready`` low) until the decision unit has taken the next set, which
only a frame of one or two macroblocks can notice.

Error cases
-----------

- Fabric error response: the beat is used as usual, and the frame is flagged.
- Short macroblock (``cap_tlast`` before beat 31): the macroblock ends there, its
  missing pixels are masked, and the record's framing bit is set.
- Long macroblock (no ``cap_tlast`` on beat 31): the macroblock ends at beat 31
  with its framing bit set, and later beats are dropped up to and including one with
  ``cap_tlast``, or up to a beat with ``cap_tuser``.
- Early ``cap_tuser``, before all macroblocks of the frame have arrived: the
  incomplete macroblock is dropped, the complete ones are searched as usual, and the
  frame ends with a frame-end record flagged truncated. The ``cap_tuser`` beat
  starts the next frame.
- A beat that belongs to no frame (before the first ``cap_tuser`` or after the
  last macroblock) is dropped and sets the framing bit of the status register.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-stage ``reset_sync`` in its own domain. In ``test_mode`` the synchronizers pass
the pin resets straight through.

A core reset alone drops the frame in progress, the records not yet sent and the
outstanding fabric reads, since ``core_rst_n`` is also the AXI ARESETn. The block
resumes at the next ``cap_tuser``, and that frame counts as the first after a core
reset. The ring keeps its registers.

A ring reset alone returns the registers to their defaults. The core keeps running
the frame in progress with its snapshot. A core that finds the ring in reset at a
frame start uses the register defaults, and one whose snapshot transfer was cut by
a ring reset starts the transfer again, which then gives the defaults too. Either
way a frame runs with one consistent set, and ``CONTROL.HOLD`` lets software make
a group of register writes count for one frame. A cursor shape write cut by a ring
reset may be lost: once the core has taken it into its own register, the write still
lands. The ring refuses shape writes from the moment the core reset is asserted, and
one that it accepted just before is applied when the core leaves reset.

While a domain is in reset its ports accept nothing. The first rising edge at which
a port accepts a transfer again is given in the interface notes.

Clocks, crossings and test
--------------------------

Configuration registers live in the ring domain. The snapshot, the cursor shape
writes and the status each cross through a four-phase request and acknowledge
handshake of ``sync_bit`` stages. The sending side's holding registers are loaded on
the request and have no reset, so a reset on one side cannot tear a transfer. Each
domain's reset state is passed to the other through a ``sync_bit``, except the core
reset as the ring sees it. That one is a ``reset_sync`` in the ring domain, asserted
by either reset and released two ``ring_clk`` edges after both have ended, so the
ring refuses shape writes and stops taking status from the moment ``core_rst_n``
falls. The snapshot and status requests enter their ring-side synchronizers gated by
it, so each synchronizer sees a core reset as a low request from the moment the reset
falls until ``core_running`` rises again, and the acknowledges that go back to the
core take it as their reset; a request that a core reset drops is therefore never
answered after it. Each ring-side load is decided from the synchronized request and
its value at the last ring edge, both on the ring reset alone, so the clock gate of
the snapshot holding registers and the flag that a set was loaded since the ring
reset see one decision. No ring register or clock gate enable takes data from a
register that ``core_running`` clears at once: the status copy is cleared at ring
edges while ``core_running`` seen through a ``sync_bit`` is low, and only the node's
output word reads ``core_running`` directly, one register a bit (``STATUS`` bits 0
to 18, 21 and 23 and the shape refusal). The project's reset crossing check
(``make reset-crossings``) holds this on every synthesized and routed netlist. The
core drops its status request while it sees the ring in reset, and its snapshot
request when a ring reset cuts it, so every transfer after a ring reset carries a
holding register loaded after that reset.

The core side of the shape handshake copies a write into a core register when it
first sees the request, and acknowledges only once that copy is written. The ring
counts a shape write as pending until the core side is idle again, as seen through
a ``sync_bit``, so a ring reset cannot let a second write overtake one that the core
still holds.

``u_cursor`` keeps the cursor shape across a core reset, since only software writes
it. Its pins must therefore never change inside the SRAM's hold window, as an
asynchronous reset of the registers that drive them would allow. Those registers,
and the registers that decide what they load (the mask sequencer, the macroblock
position and the core side of the shape handshake), take a reset that is asserted
and released synchronously: the core reset delayed by a ``sync_bit``. The pin
registers then sample only signals that change after clock edges, so the SRAM's
setup and hold are timed like any other path, and an access in flight when the
reset falls is either completed with consistent address and data or not started. The other SRAMs
are refilled, or their contents ignored, after a core reset.

Every flip-flop is a scan flip-flop. There are eight chains, seven on ``core_clk``
and one on ``ring_clk``, so no chain crosses clocks. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on ``scan_en``. The
shift mode runs both clocks at 40 ns with ``scan_en`` and ``test_mode`` at 1.

Floorplan
---------

The SRAMs block Metal1 to Metal4 and have their pins on one long edge, so the
floorplan keeps every SRAM's pins toward the logic that uses them and routes
nothing across a macro that can go round it.

- South: ``u_bank2`` and ``u_bank3`` along the south edge, pins up (MX). A clock
  corridor of about 40 um runs west of them from the southwest clock pin.
- The SAD channel, about 400 um high, across the core. Its height comes from the SAD
  array's area (about 0.28 mm2 at 60% density at eight positions, since the tree and
  repairs add 15 to 20%). The read capture, address and write data registers of every
  SRAM (974 at four positions) are placed in rows at its pins and fixed, so that no
  SRAM net is long.
- ``u_bank0`` and ``u_bank1`` above the channel, pins down (R0), with a spine between
  them. The spine carries about 400 signals north to south on Metal2 and Metal4 and
  takes the width that the banks leave (228 um at four positions, at least 200 um).
- The east SRAMs stand 20 um inside the core edge. Flush with it, the few tracks east of
  them could not carry bank 1's write data and the east half of the current rows, and
  global routing overflowed.
- ``u_cur0`` over ``u_bank0`` and ``u_cur1`` over ``u_bank1``, pins up.
- North half: ``window_fetch`` under the fabric pins, ``block_input`` and
  ``u_cursor`` under the capture pins, ``decision`` with ``u_vote0`` and
  ``u_vote1`` toward the east edge and the record pins, and ``ring_regs`` by the
  ring pins on the west edge.

The outline is a 1.4:1 rectangle at 52% starting utilization, computed from the
measured netlist by the floorplan script. The nine SRAMs cover 600,805 um2. The
synthesized netlist at four positions has 546,831 um2 of cells; the swap to scan
flip-flops adds 101,606 um2 and the padding rule 26,628 um2 (7,338 padded cells). So
the core needs 1,275,870 um2 / 0.52 = 2.45 mm2:

=====================  ======================================
outline                size
=====================  ======================================
core                   1,858.08 um x 1,319.22 um (2.451 mm2)
die                    1,878.24 um x 1,341.90 um (2.520 mm2)
starting utilization   52.05%
=====================  ======================================

The die adds a margin of 10.08 um at the sides and 11.34 um at the top and bottom,
one routing channel for the pins. These sizes are fixed at RTL freeze, and later
netlists are placed in the same outline. The netlist after the second review of the
plan (29,117 cells) starts at 52.2% in it.

Clock tree
----------

``core_clk`` enters at the southwest corner, runs up the corridor into the SAD
channel, which holds nearly half of the registers and the four bank clocks, and on
into the north half. We aim at 2.2 ns of insertion against the limit of 2.7 ns and at
0.35 ns of arrival spread between registers, since the 5% derates add about 0.2 ns
to that against the 0.6 ns limit. Trunk and branch nets, down to the last cluster
buffers, are routed on Metal4 and Metal5 at double width and spacing, and Liberty's
fanout limit of 8 holds on the tree too.

The SRAM clock pins are not balanced with the registers. The kit's SRAMs ask for a
long hold time at their inputs, while the pin registers that drive them switch soon
after the clock. Read from the kit's hold tables at the slews that the layout gives
(clock 30 ps and data 40 ps at the fast corner, 60 ps and 100 ps at the slow one),
and against the scan flip-flop's clock to output at a pin register's light load:

==================================  ===========  ===========
figure                              fast corner  slow corner
==================================  ===========  ===========
SRAM input hold H, 256x64, 64x64    0.39 ns      0.98 ns
SRAM input hold H, 256x32, 256x16   0.33 ns      0.84 ns
clock to output t_cq                0.14 ns      0.32 ns
hold uncertainty u                  0.05 ns      0.05 ns
offset needed, 256x64 and 64x64     0.30 ns      0.71 ns
offset needed, 256x32 and 256x16    0.24 ns      0.57 ns
==================================  ===========  ===========

The offset is the time by which the SRAM's late clock must come before the early
clock of the earliest register that drives its inputs, H - t_cq + u. The derates
are in the early and late clocks. The taps aim 0.03 ns further, for the difference
between the clock tree stage's wire estimates and the extracted wires, and the clock
report judges the offsets needed on the extracted wires. The typical corner lies between the two
and is not judged apart; sign-off times it. Clocked from the same
leaf as their pin registers, as in release 1.0, every SRAM input missed hold by about
0.25 ns at the fast corner and 0.6 ns at the slow one, and 1,330 hold cells padded
them.

We therefore clock each SRAM early, by an ``sg13g2_buf_16`` of its own at a tap on
the SRAM's branch of the tree, beside the tapped net's pin nearest to the SRAM. The
tap net runs up to 1.5 mm to the single SRAM pin and takes the clock rule of double
width and spacing. A second buffer beside the SRAM would sharpen the edge at the
pin, but it cost about 0.1 ns of the offset at the slow corner, more than the hold
time that the sharper edge gives back (the routed slew at the SRAM stays near
0.15 ns at the slow corner, within the SRAM's 0.38 ns limit). After the tree is
built, the tap moves up the branch from the SRAM's capture leaf to the lowest net
with fewer than eight loads at which both aims for the SRAM's size hold, at the slow
and at the fast corner, on the placement's wire estimates. The corners must be
judged apart: the registers' clocks pass nine to eleven stages whose delay grows
about twice from the fast corner to the slow one, while the SRAM's own path is one
tap and a long wire, which grow less, so a tap that is 0.85 ns early at the slow
corner can be only 0.32 ns early at the fast one. Where no net brings both aims,
the nearest one is taken, the stage's report marks it, and hold repair pads the
rest. The two decision SRAMs in the northeast corner are the hardest: their best tap
is a second-level net, since the nets above it reach them only over the die's
diagonal.

The SRAM input setup paths pay the offset (they had 4.66 ns of slack), the read
paths gain it, and the read path's hold at the capture registers (1.70 ns at the
fast corner) loses it. The clock report gives the registers' skew, judged against
the 0.6 ns limit, and each SRAM's offset ahead of its own input registers, judged
against the offset needed for its size at that corner. It also requires all nine
SRAM clock pins on the core clock. The placement's estimates of the long tap wires
are pessimistic: taps that the clock tree stage marked short of the fast offset by
up to 0.15 ns met it with room on the extracted wires.

Hold is repaired without margin behind the tree and on the global routes, and on
the extracted wires first without margin and then in rounds with 0.02 ns until a
round adds no cell (three at most). Wire estimates and those rounds scale the capacitance by 1.12 at
the slow corner and 0.88 at the fast one, as sign-off's max and min RC corners scale
the extraction. Release 1.0 extracted one set of wires for
both corners, and with a tenth of the kit's via resistance: the platform's RC script
sets every cut layer from Via1 up to a tenth of the technology LEF's figure, and
extraction reads the layers' figures, while sign-off extracts with the LEF's 20 ohm a
cut. A clock leaf net with its via stacks read 109 ohm in the flow and 723 ohm at
sign-off. Release 1.0 kept 0.1 ns of hold margin everywhere for the difference.
The flow now puts the LEF's via resistance back before any extraction, so the
routed repairs, the hand-off SPEF and sign-off read the same wires, and on top of
that the fast corner's lighter wires read hold up to 57 ps lower than nominal ones
at the SRAM enables and long data nets, 36 ps at scan paths between distant leaves,
and under 10 ps at most other ends, which the scaled rounds above cover.

The scan chains are cut from a serpentine of the first placement. Once the tree is
built, each chain is stitched again so that the flip-flops of one clock leaf follow
one another, the leaves in the order in which the chain first reached them, with each
chain's ends kept. A shift path between two leaves then sees their skew, and within a
leaf none. The scan enable gets a planned tree, since it is constant in the
functional mode and shifts at 25 MHz: its loads in runs of eight along a serpentine
of 40 um bands, each run under an ``sg13g2_buf_2`` at its middle, those buffers in
runs of eight under ``sg13g2_buf_4`` in 120 um bands, then ``sg13g2_buf_8`` in 400 um
bands and ``sg13g2_buf_16`` above. For 7,155 loads (scan flip-flops, clock gates and
scan output gates) that is 895, 112, 14 and 2 buffers, 1,023 in all, the least that
the fanout limit of 8 allows. Its nets are held through the repairs.

Power grid
----------

Metal1 rails run under the rows, TopMetal1 straps run up the core and are the
block's supply pins for the chip's TopMetal2, and Metal5 straps cross the SRAMs to
reach their Metal4 supply pins. The Metal5 straps sit between the reserved tracks.
IR drop is judged with feed points where the chip's TopMetal2 straps would cross
ours. The limit is 3% of the supply per rail.

Manufacturability rules
-----------------------

One script reads the installed PDK at build time (layer pitches, default widths and
spacings, cell pin counts) and applies three rules:

- clock nets from the root through the last cluster buffers use a non-default rule
  of double width and spacing on Metal4 and Metal5, with lower layers only for pin
  access;
- every cell with six or more signal pins gets one site of padding on each side
  (every pin that is not a supply counts, so scan flip-flops and ``mux4`` are
  padded);
- one Metal5 track in four is blocked across the outline for the chip's routing.

A second script checks the routed database against the same rules and writes the
manufacturability report, which must show zero departures.

Hand-off views
--------------

Every view is written from the final database and checked against the routed
layout by our own scripts after sign-off. The abstract must cover every routed shape
on Metal1 to Metal5 with an obstruction or a pin, leave TopMetal2 empty and keep the
reserved Metal5 tracks open. The netlist must be the one that sign-off compared, and
each SPEF must name all of its nets.

The Liberty models are checked against flat timing of the routed block at the slow
and fast corners. A wrapper that instantiates the model is timed with the functional
constraints that the models were written from (without input drivers), and each
port's setup and hold slack must equal the flat slack, less the flat path's
common-path credit, within 20 ps. The credit is taken out because a model's clock
arrives at one pin and cannot give back the clock tree that the reference register
shares with the launching one (up to about 100 ps at the slow corner). Model and flat
timing otherwise use the same arcs, wires and derates, so what remains is table
interpolation and rounding, a few picoseconds. 20 ps leaves room for that across
layouts and is far below the 100 ps by which a stale or misread arc would move a
port. The lumped pin load seen with the kit's drivers and the reset bounds under
``-ignore_clock_latency`` are reported, not judged, since no Liberty model can
represent them.

Size
----

=====================================================  ====================
unit                                                   cells at P = 8
=====================================================  ====================
SAD array with rotation                                13,000
window fetcher, staging buffer and bank logic          4,500
current-block input and mask                           4,000
candidate sequencer                                    3,900
decision unit and votes                                2,600
register ring, crossings and configuration             2,500
buffers, clock tree, hold repair                       3,900
=====================================================  ====================

The SAD array scales with P. The first synthesis counts the cells, and P is then set
within 4 to 8 to come nearest 32,000 placed cells.

At P = 4 we state the size again from the current netlist, counted by
``flow/cell_count.py`` on the layouts of releases 1.0, 1.1 and 1.2 (fill cells and
SRAMs left out, ``make reports``). Release 1.2 is release 1.1 with the ECO eco1,
whose cells the script sorts by the same rules. Synthesis gives 29,164 cells. Release 1.1 holds 33,229
before the clock tree and 34,952 routed:

=====================  ===========  ===============  ============  ============
cells                  1.0 routed   1.1 before tree  1.1 routed    1.2 routed
=====================  ===========  ===============  ============  ============
synthesized logic      27,612       27,869           27,811        27,998
tie cells              958          846              846           846
scan enable tree       1,470        1,023            1,023         1,028
port buffers           347          332              332           332
electrical repair      613          686              729           735
timing repair          2,512        2,473            2,511         2,613
clock tree             1,582        0                1,488         1,488
hold repair            2,277        0                131           225
antenna diodes         86           0                82            87
total                  37,457       33,229           34,952        35,352
=====================  ===========  ===============  ============  ============

The logic that synthesis maps stays at about 27,800 cells through layout. Ties, the
scan enable tree, the port buffers and the repairs before the tree add about 5,400,
most of it forced: a tie per eight reset pins of registers without a reset, the
least scan enable tree that the fanout limit of 8 allows, and the repairs that the
sequencer's context preparation needs to meet the clock. The clock tree, hold repair
and antenna diodes add another 1,700. We therefore plan the block at about 35,000
cells as placed and routed at P = 4, the smallest accepted value, 9% over the
requirements' estimate of about 32,000.

ECOs
----

A change that arrives after the layout is closed is made as an ECO on the closed
release. Its RTL, scripts and settings stay as they are, so that make rebuilds the
release's final database, which is the ECO's start. The ECO's RTL and test change is
a patch in ``eco/``. Make applies it to a copy of the sources (``build/eco1/src`` for
eco1) and writes the copy's design file, whose bench runs read the copy's cases with
``+case_dir=``. The patched model must pass its self-test and the patched generator
must write exactly the patched cases.

The netlist delta comes from a synthesis of the copy, by the flow's own synthesis
script, against the routed netlist of the start. The two netlists share their
register, clock gate and SRAM names but none of their gate names, and synthesis
restructures logic far from the change: for eco1, a comparison of gate structure
found 3,962 register inputs changed, where the change reaches 58. The delta
therefore matches nets by function:

- Every net of both netlists is simulated on 4,096 random patterns of the register,
  clock gate and SRAM outputs and the input ports, with ``scan_en`` and ``test_mode``
  held at 0. Each word of 64 patterns draws its bits with one chance of a 1, from
  0.03 to 0.97, so that wide conditions such as a 16-bit field at zero come true. A
  register input whose values differ from the routed register's is changed, and a
  register that the start lacks is new. An output port that changes stops the
  delta, since the ECO edits register inputs only.
- A changed input is mended at the routed net nearest the register whose
  replacement by a net of the new synthesis gives the register the new function, at
  the least cost in copied gates, searched five gate levels back on both sides.
  Every register and port that the moved pins reach must then read the new
  synthesis's function on both this draw and a second one of 131,072 patterns, in
  which the bits of each bus share a chance of 0.01, 0.5 or 0.99 in each word, so
  that decodes of several buses come true together. The register input itself is
  the fallback.
- The net that a mending point takes is built from the new synthesis back to the
  nets that a routed net already carries. A net is matched only if it takes each
  value on at least 64 of the patterns, since rare nets share their few ones with
  other rare nets, so the cone of a rare or constant net is copied. Where several
  routed nets carry the function (branches of a repair buffer tree), the one with
  room under the fanout limit of 8, counting the loads that the delta adds, that
  lies the fewest cells from its registers is taken, with 25 um of distance to the
  load counted as one cell, because repair trees carry long chains of inverter pairs
  and new logic on a far branch runs long wires. The complement of a routed net
  costs one inverter.
- The clock and reset pins of a new register follow a start register on the same
  synthesized net, and the layout stage hangs them on a branch of that register's
  tree.
- Routed cells whose loads all go are removed, with any diode on their nets.

Simulation only proposes the match. Before repair starts, sign-off's equivalence
check proves the edit stage's layout against the new synthesis (the equivalence
checker that proves the placed netlist gave no answer on the routed one, see
``tools/``), and at sign-off the same check proves the final layout, and the RTL
check proves it against the patched RTL.

The layout stages work on the start database:

1. Fill is removed and the global router is started in incremental mode, so that it
   follows every edit.
2. The edits (``build/eco1/delta/edits.tcl``) add and remove cells and nets and move
   the changed register pins. New registers are created as their scan twins.
3. Each new cell starts at the mean position of the placed cells on its data nets,
   and is legalized with every start cell locked and the padding rule applied, so new
   cells take free sites and no start cell moves.
4. A new register's clock, reset and scan enable pins go to the nearest net of the
   same buffer tree with room under the fanout of 8, within 60 um for the clock and
   100 um for the others. Where none has room, a copy of the nearest branch's buffer
   is placed beside the register. A clock branch buffer goes on the nearest parent
   with room, a trunk net that carries the clock rule, so every clock sink keeps
   its number of stages, and the stage stops if no parent has room. Other trees take
   the nearest branch's parent if it has room, else the buffer goes behind that
   branch with one of its loads.
5. A new register joins the scan chain after a flip-flop on its own clock leaf that
   is not the last of its chain, so chain ends and ports stay. Each chain is then
   walked from its head, which must still reach its tail, and the chain report is
   written again.
6. The wires of every net whose pins differ from the start are removed, the global
   router gives them new guides, and the detailed router routes them. The stage
   writes its netlist, which is proved equal to the patched RTL.
7. With the start's cells locked and the new cells free, antennas are cured, setup
   and hold are repaired on the extracted wires as in the closure flow, setup again
   on the corners' scaled wires until it is met (the closure flow's repair times the
   extraction unscaled, and sign-off's slow corner takes the capacitance 1.12
   times), and hold on the corners' wires until a round adds nothing.
8. The flow's final stage adds fill and writes the final database, and the flow's
   GDS, views, reports and checks follow unchanged.

Each stage saves its database (``delta``, ``edit``, ``repair`` and ``final`` under
``build/eco1``) and reruns only when the patch, its script or its start changes.

Before the first layout of eco1, its delta added 28 registers and 310 gates (9 of
them inverters of routed nets), changed 58 register inputs (the record's bits 26 to
53 in the output and spare registers, and ring read-back bits 0 and 1) and removed
157 cells. With about 40 more for branch buffers, hold repair and diodes, we
estimated 380 added cells. The ECO's targets are at most twice that, no moved cell
and at most 2% of the start's 35,670 nets rerouted (713), where a rerouted net is
sign-off's ``nets_rerouted``. The edit stage reports the nets whose pins changed
beside it, and the router also moves some neighbours' wires. The review's fixes
(R30 to R34) and the count of rerouted nets changed the delta afterwards: mended at
the nearest point, eco1 adds 28 registers and 202 gates and removes 40 cells.

Speed grade s160
----------------

The grade s160 is release 1.2's function laid out again with ``core_clk`` at
160 MHz (6.25 ns), which carries 1920x1200 capture at 72 frames/s at the worst case
of 240 cycles a macroblock (9,000 x 72 x 240 = 155.5 M cycles/s). It drops into the
chip in place of release 1.2: same outline, SRAM sites, pin sides and pin positions,
the same ring clock, port budgets in ns, uncertainty, derates and limits. Only the
core period changes.

The grade is built from synthesis in ``build/s160``, from the eco1 copy of the
sources. Its functional constraints (``constraints/s160/func.sdc``) set the period
and source the block's functional mode. The settings in which its stages differ
from the block's are in ``grades/s160.mk``, and the shared stage scripts take them
from there:

- ``PIN_POSITIONS``: every pin is placed where release 1.2 has it, from a table
  that ``flow/pin_positions.py`` writes from release 1.2's final DEF. The pin placer
  orders pins by the netlist's connections, and left to it the grade's netlist moved
  378 of the 400 signal pins by up to 180 um along their edges.
- ``FREE_PIN_REGISTERS``: the 32 bank address registers stand by their
  multiplexers instead of in the pin rows at the banks (below).

It has its own sign-off configuration, ``signoff/hoarfrost_me_s160.toml``, which
also compares the grade's ports, pins, pin order and outline with release 1.2's
final DEF.

Timing budget at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path has 6.02 ns after the 0.23 ns setup uncertainty, with
the 5% derates on top. Before any change we synthesized, placed and routed release
1.2's function with the grade's constraints and release 1.2's flow and settings.
Synthesis, which now maps for 6.25 ns, estimated the clock met with 0.11 ns to spare
at 29,363 cells (release 1.2: 29,349 at 7.518 ns). The table gives the worst setup
slack of each class at the slow corner: on that placement's estimates with ideal
clocks, on the same layout routed to the end (extracted wires, propagated clocks),
and on the grade's layout with its two settings. The classes are those of
``flow/path_report.tcl``:

==============================  ==========  ==========  ==========  ========================
class (worst endpoint)          placed      routed      grade       plan
==============================  ==========  ==========  ==========  ========================
SRAM read                       +0.248 ns   +1.299 ns   +1.250 ns   early SRAM clocks, taps
                                                                    as in release 1.1
SRAM inputs                     +3.898 ns   +1.871 ns   +2.322 ns   pays the SRAM offsets
bank address registers          +1.339 ns   +1.709 ns   +1.446 ns   registers by their
                                                                    multiplexers
sequencer context               +0.044 ns   +0.402 ns   +0.548 ns   placement and tree
                                                                    repairs
per-slice accumulate            +0.949 ns   +1.193 ns   +0.925 ns   none
best of eight                   +1.369 ns   +1.471 ns   +1.346 ns   none, nine-cycle
                                                                    latency kept
decision cost add               +0.519 ns   +1.030 ns   +0.952 ns   none
capture inputs                  +0.438 ns   +0.555 ns   +0.480 ns   none
record input (``rec_tready``)   -0.894 ns   +0.643 ns   +0.614 ns   repair behind the tree
fabric inputs                   +0.094 ns   +0.347 ns   +0.359 ns   none
==============================  ==========  ==========  ==========  ========================

Placement times the SRAM read without the early clock. The kit's read access is
5.15 to 5.29 ns at the slow corner, 5.41 to 5.55 ns with the 5% derate, which leaves
0.47 to 0.61 ns of the 6.02 ns for the capture register's setup and wire. The early
SRAM clock adds its offset to that. The offsets' lower bounds come from the SRAMs'
hold times and do not depend on the period (Clock tree). Their upper bound is the
setup of the SRAM input paths, which pay the offset: those had +3.90 ns on the
placement with ideal clocks and keep +1.87 ns routed with the offsets paid, so the
taps keep release 1.1's aims.

The bank address multiplexers sit between the bank rows with their select and
address inputs, while the floorplan fixes the address registers in the pin rows at
the banks. In the routed layout the multiplexer's ``nand3_1`` drove the far register
through an ``sg13g2_buf_1`` with 0.093 pF at 0.48 ns of slew (release 1.2: 0.116 pF
at 0.73 ns). In the grade the floorplan leaves those 32 registers out of the pin rows
and placement sets each beside the gate that drives it, past any buffer, until the
last legalization. The multiplexer then drives 0.008 pF at 0.09 ns, and the long
wire to the bank comes after the register, on the SRAM input path, whose address
pins keep over 2 ns of setup. The class's worst path is now the select's fanout from
``u_seq.bank_write`` to the 32 multiplexers, at +1.446 ns.

The context preparation (``u_seq.prepare_state`` to ``u_seq.context_*``) was the
worst path at placement, as in release 1.1. Scaling release 1.1's +0.739 ns at
7.518 ns gives about -0.53 ns at 6.25 ns, but synthesis now maps the path for the
shorter period, and the timing-driven placement's repairs and the repair behind the
tree take it to +0.55 ns routed. The record input path runs from ``rec_tready``
through the record handshake into the 16-bit ``frames_done`` increment, and at
placement a ``nand3_1`` drove its enable at 0.81 ns of slew. The repair behind the
tree sized it, and it reads +0.61 ns routed. The grade therefore needs no RTL change,
and the group latency table stays as it is.

Hold is unchanged by the period: +0.094 ns at the fast corner in the flow's report,
and the SRAM offsets met at both corners.

The first-beat latency of the fabric is 64 cycles in the workload run. If the chip's
fabric answers in a fixed time instead, 64 cycles at 133 MHz are 77 at 160 MHz. The
workload run at ``+latency=77`` on the grade's RTL takes 187.0 cycles a macroblock,
and 203.1 at ``+latency=96``, against the limit of 240.

Size and power
~~~~~~~~~~~~~~

Routed standard cells by origin (``flow/cell_count.py``), release 1.2 against the
grade's layout before its two settings and with them:

=====================  ============  ============  ============
cells                  1.2 routed    s160 first    s160 routed
=====================  ============  ============  ============
synthesized logic      27,998        27,890        27,796
tie cells              846           848           848
scan enable tree       1,028         1,028         1,028
port buffers           332           386           384
electrical repair      735           1,028         680
timing repair          2,613         2,674         2,748
clock tree             1,488         1,624         1,434
hold repair            225           44            79
antenna diodes         87            119           103
total                  35,352        35,641        35,100
=====================  ============  ============  ============

We had estimated the grade at release 1.2's 35,352 cells plus about 300 for the
timing repair of the shorter period, 35,650. That estimate was set after the first
layout of the grade, which came to 35,641. The grade's layout with its two settings
holds 35,100, 252 under release 1.2. Its timing repair is 135 cells over release
1.2's, and it needs 348 fewer electrical repair cells and 190 fewer clock tree
buffers than the first layout. We have not separated the two settings' shares.

Power on the workload scales with the clock: release 1.2's 50.14 mW at 7.518 ns is
60.3 mW at 6.25 ns, and we allow 5% for the sizing that the period needs, 63.3 mW.

Spare cells and metal-only changes
----------------------------------

Release 1.2 is the block that a 133 MHz chip takes, and it holds no spare cells, so
any change after the base masks would need new base masks. The spares layout adds
spare cells to release 1.2's routed database in free sites, and later changes are
made on it in metal alone. eco2 is the first such change.

Spare mix
~~~~~~~~~

The mix follows what eco1's netlist delta needed: 28 registers and 202 gates, of
which ``o21ai_1`` 43, ``nand2_1`` 42, ``inv_1`` 32, ``a22oi_1`` 31, ``xnor2_1`` 11,
``nor2b_1`` 10, ``nand3_1`` 8, ``nor2_1`` 5, buffers 5, ``nand2b_1`` 4,
``a21oi_1`` 3 and eight others once or twice. A changed register bit needs a
register, its next-state gates (an ``o21ai_1`` or ``a21oi_1`` with an inverter), and
a gate in the read or record path (``a22oi_1`` or ``nand2_1``). A status bit needs
the same. A constant changes by moving its pin to a tie cell.

Each island holds ten spares and four tie cells:

=====================  =====  ================================================
cell                   count  use
=====================  =====  ================================================
``sg13g2_sdfrbpq_1``   1      register, the block's scan flop with reset
``sg13g2_nand2_1``     2      decodes, read multiplexers
``sg13g2_o21ai_1``     1      next state (set or hold)
``sg13g2_a21oi_1``     1      next state, read multiplexers
``sg13g2_a22oi_1``     1      read and record multiplexers
``sg13g2_nor2_1``      1      decodes, with the ``nand2_1`` an ``and4``
``sg13g2_inv_1``       1      complements
``sg13g2_xnor2_1``     1      counters and compares
``sg13g2_buf_2``       1      repair of setup or slew
``sg13g2_tielo``       3      the spares' inputs, eight pins each
``sg13g2_tiehi``       1      the flop's clock where no leaf is near, and
                                    seven pins free for a constant 1
=====================  =====  ================================================

A gate type that no island holds is mapped onto a few island cells of the same
function, for example an ``and4_1`` onto two ``nand2_1`` and a ``nor2_1``, and an
``and2_1`` onto a ``nand2_1`` and the ``inv_1``.

The spare flop's data, scan and reset inputs are tied low, so it sits in reset and
reads 0. The first plan tied its clock low too, so that the clock tree and its power
would stay release 1.2's, but sign-off's frozen clock tree then counted the 94 spare
flops of that layout as flops added to the tree. Each spare flop's clock is
therefore on the nearest leaf net with room under the fanout of eight that drives
registers alone, where one lies within 40 um, and the leaf is routed anew. With
every spare flop on a leaf, some up to 300 um away, sign-off's clock slew limit
failed at a spare flop (150.64 ps at typical) and the workload's power rose by
0.45 mW, so a flop with no leaf within 40 um keeps its clock on the island's high
tie. The spares configuration leaves the clock tree out of its frozen table. Every
gate input is tied, and outputs are left open. The flop has six signal pins and
keeps the padding rule.

Islands
~~~~~~~

Islands stand on a lattice of diamonds of radius 135 um over the core, so that a
cell is at most 135 um from the nearest lattice point. Each spare goes into free
sites within 30 um of its island's point (the flop, the widest, within 60 um), in
place of filler cells, where no Metal1 wire of the routed layout crosses it, no
Metal2 wire covers one of its pins, and the padding rule holds against its
neighbours. A lattice point without room moves up to 20 um, and one that still finds
none, on an SRAM or among crowded pin registers, is left out. Further islands are
then added at the cell farthest from a full island, moved up to 120 um where it has
no room, until every standard cell is within 150 um of one. A place where no island
finds room within 120 um is set aside with the cells within 30 um of it, and the
bound is missed there. The distance is measured from the cell's
centre to the farthest of the island's ten spares, so that every type is within
the bound. eco1's new cells sat up to 157 um from their starts, and setup repair then
added 102 buffers.

Estimates
~~~~~~~~~

These were set before the spares stage ran.

==============================  =========  =============================================
figure                          estimate   basis
==============================  =========  =============================================
islands                         70         75 lattice points, 17 of them at SRAMs, and
                                           about 12 added for the bound
spare cells                     700        2.0% of the 35,352 cells
tie cells                       280        four an island
tie nets                        280        every spare input on a tie, eight a tie
cells added                     980        spares and ties; fillers come on top
fillers removed                 2,000      about two for each new cell
nets rerouted                   280        the new tie nets; the router holds every
                                           other wire
largest distance to an island   150 um     the bound
power                           +0.01 mW   leakage of 980 cells; nothing toggles
==============================  =========  =============================================

The sign-off configuration's goals take twice these estimates: ``cells_added`` at
most 1,960 and ``nets_rerouted`` at most 560.

Spare map
~~~~~~~~~

The spares stage writes the spare map, each spare and tie cell with its type, island
and place, into ``build/spares/changes/spare_map.txt``, and the spares hand-off
carries it. Its figures, from the stage's report and ``eco/spare_check.py`` in the
release 1.4 run of commit 9a9e356 (run record of release 1.4, Sign-off):

=====================================  =================================================
figure                                 spares layout
=====================================  =================================================
islands                                126: 59 on the lattice, 67 added for the bound;
                                       16 lattice points had no room
spares by type                         126 each of ``sdfrbpq_1``, ``o21ai_1``,
                                       ``a21oi_1``, ``a22oi_1``, ``nor2_1``, ``inv_1``,
                                       ``xnor2_1``, ``buf_2``; 252 ``nand2_1``;
                                       1,260 in all, 3.56% of 35,352 cells
tie cells                              378 ``tielo``, 126 ``tiehi``
spare flop clocks                      88 on register leaves within 40 um (85 leaves),
                                       38 on the island's ``tiehi``
sites and area used                    11,970 sites, 21,718.4 um2 (0.89% of the core)
fillers removed                        2,298
largest distance, cell to full island  163.8 um at (1559.3, 1124.6); 6 of 35,352
                                       cells beyond 150 um
=====================================  =================================================

After eco2, 1,249 spares are free and 123 islands still hold every type; the
largest distance to a full island is then 205.4 um.

Routing in metal alone
~~~~~~~~~~~~~~~~~~~~~~

Both the spares layout and eco2 route only the nets that they change. The router
works on a copy of the layout in which every other net's wiring is fixed metal of its
own net, and the new wiring is spliced into the layout, so that every other net keeps
its wires and vias exactly. The router would otherwise move neighbouring wires and
clock trunks too.

eco2 in metal
~~~~~~~~~~~~~

eco2 adds ``STATUS`` bit 22 and the ``ID`` 0x48460003 (see the interface). The netlist
delta against the spares layout's routed netlist is one register and seven gates:
``nand2_1``, ``a21oi_1``, two ``a22oi_1``, ``and4_1``, ``inv_1`` and ``o21ai_1``.
The register's next state is set by the refusal and cleared by the ``STATUS`` read
decode, which the layout already has, ``ring_out_data[22]`` reads the register under
that decode, and ``ring_out_data[0]`` takes the new ``ID`` bit. No island holds an
``and4_1``, so it maps onto two ``nand2_1`` and a ``nor2_1``. Two gates lose their
loads, and they stay where they are.

The used spare flop is hung on the nearest ``ring_clk`` leaf net with fewer than eight
sinks and on a net of the ring reset's tree with room, and is stitched into chain 7
between two neighbouring flops of that chain. Nearly every scan enable net carries
eight loads, so a spare ``buf_2`` of the same island hangs on the nearest one, takes
one of its loads, and drives that load and the new register's scan enable.

Masks
^^^^^

eco2 may change Metal1 to Metal4 and Via1 to Via3. Metal1 to Metal3 carry the tie
nets and the short local nets, and Metal4 is left to the router for the longer
connections across the ring registers. Four nets that gain loads (``_00934_``,
``_05983_``, ``_06254_`` and ``u_ring.intra_bias[6]``) run on Metal5 today, and the
delta leaves no other net with their function. The router keeps a net's wires only
on the layers of its range: on a first route within Metal1 to Metal4 it laid these
four nets again and dropped their Metal5. Its range therefore takes Metal5 in, while
every net that is routed anew or cut back must lie within Metal1 to Metal4, and a
net that only gains pins keeps its wiring. Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 are kept, and the eco2 configuration names them under ``[frozen]
layers``, so that sign-off proves them unchanged along with the base layers. The
masks that eco2 changes are Metal1 to Metal4 and Via1 to Via3.

The clock rule binds only the trunk and branch nets from the ports through the last
cluster buffers. The spare flop joins a ``ring_clk`` leaf net, which the rule does
not cover, so the clock connection needs neither Metal5 nor the double width. A net
that loses a pin is routed anew, and a net left with its driver alone has its wires
cut back to the layers above the range.

Estimates
^^^^^^^^^

These were set before the mapping stage ran.

=====================  =========  =================================================
figure                 estimate   basis
=====================  =========  =================================================
spares used            10         the register, six gates, and three for the
                                  ``and4_1``
islands used           2          only one ``a22oi_1`` an island
new nets               10         the delta's eight and two inside the ``and4_1``
nets that gain pins    20         the gates' inputs, clock, reset, scan enable and
                                  the chain
nets routed anew       10         the used spares' tie nets, two nets that lose a
                                  register pin, the chain's
nets rerouted          40         the sum
cells added or moved   0          a metal-only change
power                  +0.01 mW   one register on ``ring_clk`` at 25 MHz
=====================  =========  =================================================

The configuration's goal for ``nets_rerouted`` is twice the estimate, 80.

Portrait derivative
-------------------

A second chip has room for the encoder only in an upright slot. The portrait
derivative, level ``hoarfrost_me_portrait``, is release 1.4's function (eco2's
patched copy, ``ID`` 0x48460003, ``POSITIONS`` 4) synthesized anew and laid out in
a 1:1.4 outline of the block's area, with the same pins by edge. It builds in
``build/portrait`` through the shared stage scripts; its settings, passed by name,
are in ``derivatives/portrait.mk``: ``PLAN_SHAPE=portrait``, the pin table whose
order each edge keeps (release 1.2's), and the spare islands' reach. The levels
before it are unchanged, and ``make signoff`` proves their final DEFs byte-identical.

Figures marked as estimates come from release 1.2's figures and the geometry below.
The others are read from the floorplan that ``flow/plan.py`` and the floorplan stage
write (commit 561041b). Results of placement and routing are in the portrait run
record, not here.

Outline
~~~~~~~

The second chip's slot fixes the outline, so the utilization follows from it: the
block's outline with the same netlist would start at 52.5%.

=====================  ======================================================
outline                size
=====================  ======================================================
die                    1,341.90 um x 1,878.24 um (2.520 mm2, the block's area)
core                   1,320.48 um x 1,852.20 um (2.4458 mm2) at (10.08, 11.34)
margins                10.08 um west, 11.34 um south, as the block's; 11.34 um
                       east and 14.70 um north, since the core is a whole number
                       of sites (2,751) and rows (490)
utilization, netlist   52.6%: cells 0.556, scan flops 0.103, padding 0.027 and
                       SRAMs 0.601 mm2 (29,226 cells)
utilization, spares    53.2% with the 97 spare islands (0.0167 mm2 with their
                       ties), as the placement check reads the floorplan; it
                       accepts 51% to 55%
=====================  ======================================================

SRAMs
~~~~~

A 784.48 um bank no longer fits two abreast in a core 1,320 um wide. The choices
were:

- **Stacking** the four banks unrotated, one to a row. Only two banks could then
  face one SAD channel; the other two would face a bank's back, and their 128 bits
  of read data would run round a 784 um bank, or the SAD array would split.
- **Pairs back to back across two SAD channels.** The SAD array rotates all four
  banks' row segments into every position (Bank rotation, above), so two half
  arrays would exchange about 256 bits across a bank.
- **Banks turned R90**, which the LEF allows. The block's rows stand up as
  columns: the arrangement is the block's mirrored about the diagonal through the
  southwest corner. Every bank's pin edge faces the one SAD channel, so the read
  data, the bank address fanout and the capture registers keep release 1.2's
  lengths, and the clock corridor stays at the southwest corner.

The plan takes R90 banks. Its risk is in the power grid: an R90 SRAM's supply pins
are Metal4 stripes that then run parallel to the Metal5 straps, and the floorplan's
grid report gives each R90 SRAM 13 to 15 Via4 arrays per supply and 39
partial-overlap warnings that the block's floorplan does not have. The sign-off
grid and IR drop checks and LVS are the checks.

==========  ====================  ============  ================================================
SRAM        place (um)            orientation   reason
==========  ====================  ============  ================================================
u_bank2     (10.08, 52.92)        R90           west column, south; pins east into the channel;
                                                the corridor runs under it
u_bank3     (10.08, 1,058.40)     R90           west column, north; pins east
u_bank0     (528.96, 52.92)       MXR90         east column, south; pins west into the channel
u_bank1     (528.96, 1,058.40)    MXR90         east column, north; pins west
u_cur0      (652.80, 52.92)       R90           5 um east of bank 0, pins east toward the
                                                capture logic, as the block's stand over their
                                                banks with pins away from the channel
u_cur1      (652.80, 1,058.40)    R90           the same beside bank 1
u_vote0     (893.76, 11.34)       MX            southeast corner, pins north
u_vote1     (893.76, 230.58)      R0            above vote0, pins south: the two pin edges face
                                                a 100 um channel that holds their registers
u_cursor    (907.20, 1,742.58)    R0            north edge just east of the capture pins,
                                                pins south toward the capture logic
==========  ====================  ============  ================================================

The record pins stand on the east edge just north of ``u_vote1``, beside the
decision unit, so that no record wire runs between ``u_vote1`` and the die edge.
The run record gives the two earlier places of the vote SRAMs and record pins and
the global route overflow that moved them.

Units
~~~~~

=================  ==============================  ===========================================
unit               region                          reason
=================  ==============================  ===========================================
``window_banks``   channel edges at the bank pins  capture, address and write registers fixed
                                                   at the pins
``sad_array``      the SAD channel                 the four banks' read data
``window_fetch``   the channel under the fabric    staging buffer at the pins; its write data
                   pins, down to the south banks   runs down the channel
``candidate_seq``  the channel and the spine       bank addresses to both columns
``block_input``    east region, north half         capture pins and cursor SRAM; current rows
                                                   to ``u_cur0`` and ``u_cur1``
``decision``       east region, south half         record pins and vote SRAMs
``ring_regs``      east region, middle             its registers feed the decision and input
                                                   units; it needs about 0.06 mm2, and the
                                                   west gap of the spine at the ring pins
                                                   holds 0.024 mm2, so its pin nets cross the
                                                   spine
=================  ==============================  ===========================================

Pins
~~~~

Each group moves along its own edge by whole steps (0.48 um along the north and
south edges, 1.68 um, the period of Metal5's reserved tracks, along the west and
east edges), so every edge keeps release 1.2's order. The fabric group also closes
up, the one group whose spacing changes. The sign-off configuration's ``[frozen]``
table keeps ``ports`` and ``pin_order`` against eco2's final database.
``flow/plan.py`` writes the moved table, the floorplan places the pins from it, and
the hand-off carries the final pin table.

=====  ===========  ====  ========================  ========================  ========================
edge   group        pins  layer                     span along the edge (um)  spacing
=====  ===========  ====  ========================  ========================  ========================
south  core clock,  2     ``core_clk`` Metal4,      38.40 - 39.36             release 1.2's
       core reset         ``core_rst_n`` Metal2
south  scan, test   18    Metal2                    225.12 - 432.48           release 1.2's, moved
                                                                              620.64 um west: 0.96 um
                                                                              within a cluster
north  fabric       175   Metal2                    162.24 - 496.32           1.92 um (every fourth
                                                                              Metal2 track)
north  capture      68    Metal2                    761.28 - 872.64           release 1.2's: 0.96 um,
                                                                              with gaps of 2.88 um and
                                                                              33.6 um between buses
east   record       67    Metal3                    392.28 - 447.72           release 1.2's (0.84 um)
west   ring         70    ``ring_clk`` Metal5 on    900.48 - 981.12           release 1.2's, unmoved;
                          the middle track between                            0.84 um
                          two reserved ones, the
                          rest Metal3
=====  ===========  ====  ========================  ========================  ========================

The north edge is 1,342 um long. Release 1.2 spread the 175 fabric pins over
419.5 um, mostly at 0.96 um. Over the SAD channel less its halos and 10 um at each
end (360.1 um), where the fetcher's staging buffer writes the banks, they take every
fourth Metal2 track in release 1.2's order.

Channels
~~~~~~~~

The SRAMs block Metal1 to Metal4. A quarter of the Metal5 tracks are reserved for
the chip, and the power straps take some of the rest. Each cut below is a line that
the named nets must cross; the free tracks are those of the horizontal or vertical
layers across it. These are estimates.

==========================  ======================  =====================  ============  =====
cut                         nets                    free tracks            estimate of   use
                                                                           nets
==========================  ======================  =====================  ============  =====
SAD channel, along its      fetch write data down   Metal2 and Metal4:     330           20%
length (400.10 um wide)     to the south banks,     about 1,660
                            bank addresses
spine, west gap (bank2 to   ring pin nets east      Metal3 478, Metal5     75            10%
bank3, 201 um between       to the ring registers   about 280
halos)
spine, channel band         release 1.2's spine     Metal3 478, Metal5     470           62%
(201 um between halos)      traffic (about 400)     about 280
                            and the ring nets
spine, east gap (bank0 and  current rows from       Metal3 478, Metal5     310           41%
``u_cur0`` to bank1 and     ``u_cur0``/``u_cur1``   about 280
``u_cur1``)                 (128 bits and masks),
                            group results, ring
south strip under the east  the same, a second      Metal3 75, Metal5      20            17%
column (31.6 um)            way round               about 44
vote channel (80 um         vote SRAM registers     Metal3 190, Metal5     220           73%
between halos)              to the decision unit    about 110
==========================  ======================  =====================  ============  =====

A cut's free tracks are its height over the layer's pitch (0.42 um for Metal3 and
Metal5), with Metal5 less its reserved quarter and its straps.

The current rows reach the SAD array through the spine's east gap, since
``u_cur0`` and ``u_cur1`` face east. The north strip above the columns (20.66 um) is
kept free of cells and is not counted. The clock trunks leave the corridor along the
south strip and north up the channel; they take a few Metal5 and TopMetal1 tracks.

Clock
~~~~~

``core_clk`` enters at the southwest corner, as in the block. The farthest register
region is the northeast corner, 3.16 mm (Manhattan) from the clock pin, as in the
block (3.17 mm), so the register insertion is estimated at the block's: 1.95 ns at
slow in the own clock report. The SRAM clock offsets of the clock tree section hold
unchanged: the cursor SRAM's clock is tapped from a net 0.57 to 0.6 ns earlier than
its registers', as the block's vote SRAMs are. The portrait's cursor SRAM is 2.7 mm
from the clock pin, against about 3.0 mm for the block's vote SRAMs.

Estimates
~~~~~~~~~

=============================  ===============  ================================================
figure                         estimate         basis
=============================  ===============  ================================================
SAD channel area               0.741 mm2        400.10 um x 1,852.20 um (the block's 0.749 mm2)
bank read data wire length     144 mm in all,   the diagonal mirror keeps every length; release
                               mean 563 um,     1.2's 256 nets from the capture registers
                               longest 983 um
register insertion             1.95 ns at slow  the farthest registers, as in the block
SRAM clock insertion           1.25 to 1.4 ns   the register insertion less the offsets
worst path class               reg-to-reg, the  release 1.2's worst class (+0.688 ns); the
                               decision header  record pins stand beside the decision unit as
                               to the record    in the block
                               data, +0.6 ns
fetch write data to the south  +3.1 ns          release 1.2's SRAM inputs (+3.608 ns) less
banks (about 1.8 mm)                            0.5 ns for 0.9 mm more wire
capture logic to ``u_cur0``'s  +3.1 ns          the same class, up to 1.8 mm
pin rows
group results to the decision  +1.5 ns          release 1.2's decision cost add (+1.859 ns)
unit, round the east column                     less 0.3 ns for 0.6 mm more wire
routed standard cells,         35,500           release 1.2's 35,352 and the longer clock
spares and ties apart                           branches of a taller outline
=============================  ===============  ================================================

Spare islands designed in
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan places the spare islands as fixed cells before global placement, with
release 1.4's mix (Spare mix, above): each island holds ten spares and four ties.
``flow/plan.py`` chooses the centres so that every point on the rows' centre lines,
sampled every 2.5 um, lies within 136 um (Manhattan) of one: the 150 um bound less
the 12.2 um from a centre to an island's farthest spare and the 1.25 um from a
cell's centre to the nearest sample. A centre stands off the SRAMs' halos, the clock
corridor, and the rows in front of an SRAM's pin edge (20 um along the rows, 35 um
where the edge stands up). The cover starts from a lattice of diamonds at 16 phases
and none, fills what is left greedily (the most points first, counted for every
allowed centre at once by an FFT correlation), drops centres whose points all have
another, and keeps the smallest. ``flow/spares.tcl`` lays each island out in three
rows centred on its centre, the flop in the middle row and the ties at the rows'
ends, keeping the padding rule. An island without room at its centre moves up to
40 um along the rows or 10 rows, and its 12.2 um no longer holds, so the bound is
proved only by ``eco/spare_check.py`` on the final layout, which fails above 150 um.

The spare flops are sinks of the clock tree that CTS builds. Release 1.4 added its
spares to a routed layout, where a flop could only join a leaf within 40 um; here
the islands stand before CTS, so the tree reaches every spare flop at its own slew
and skew. Their clocks are on ``core_clk``'s port net at the floorplan, their data
and scan enable are tied low, and their reset is held inactive from the island's
high tie. They are scan flip-flops, kept off the chains by their names as in
release 1.4. The own clock report counts them apart. A change in the ring's domain
moves a spare flop's clock onto a ``ring_clk`` leaf in metal, as eco2 did. The 97
added sinks are estimated at about 6 leaf buffers and 0.3 mW of clock power at the
workload.

The share is the spares over the derivative's routed standard cells, spares and ties
apart, and its aim is about 2%, at most 2.5%.

=====================================  ===================================================
figure                                 floorplan of 561041b
=====================================  ===================================================
islands                                97
spares                                 970 (97 of each type, 194 ``nand2_1``); 388 ties
share, estimate                        970 of 35,500 cells: 2.73%, over the 2.5% aim
=====================================  ===================================================

The share misses the aim. The reach of an island is cut by every halo, corridor and
core edge, and the covers tried need 95 to 108 islands for the bound; the run record
lists them.

Release figures
~~~~~~~~~~~~~~~

The release 1.5 run of commit e6002ed signed the derivative off (run record of
release 1.5, Sign-off). Its figures against the estimates above:

=====================================  ==================  ============================
figure                                 estimate            release run
=====================================  ==================  ============================
bank read data wire length             144 mm              138.3 mm, longest 1,033 um
register insertion, own report, slow   1.95 ns             2.149 ns, skew 0.181 ns
worst setup at slow                    +0.6 ns             +1.128 ns
routed standard cells                  35,500              34,926
spare islands, largest distance        150 um at most      97, 146.5 um
spare share                            2.73%               2.78%
power on the workload, typical         under 52.0 mW       50.90 mW
=====================================  ==================  ============================


eco3 in metal
~~~~~~~~~~~~~

eco3 adds ``STATUS`` bit 23, the record stream held back a record since the core
reset, and the ``ID`` 0x48460004 (see the interface), on the portrait derivative's
routed database in metal alone. It builds in ``build/portrait_eco3`` and signs off as
``hoarfrost_me_portrait_eco3``. The RTL change adds three registers:

==================================  ========  ================================================
register                            clock     next state, reset
==================================  ========  ================================================
``u_decision.record_held``          core      set when ``rec_tvalid`` is 1 and ``rec_tready``
                                              0, core reset
``u_ring.record_held_holding``      core      takes ``record_held`` when the status handshake
                                              starts (``status_start``), core reset
``u_ring.record_held_copy``         ring      takes the holding register on the status load,
                                              cleared with the status copy while
                                              ``core_running``'s synchronizer reads low,
                                              ring reset
==================================  ========  ================================================

The status holding register sits behind the clock gate ``u_status_gate``. A spare
flop on that gated clock would need a clock net change, so bit 23's holding register
uses ``status_start`` as an enable on the free-running core clock instead, and a
spare flop already on ``core_clk``'s tree takes it with no clock net change. It
takes no reset, as ``status_holding`` takes none, so the ring copy never takes data
from a register that a core reset clears at once (design review R72). The ring register takes a spare flop whose clock moves from its core
leaf to the nearest ``ring_clk`` leaf, as in eco2.

Delta
^^^^^

The delta between a synthesis of the patched copy and the portrait's routed netlist
(``eco/delta.py``) is three registers, nine gates, four gate
pins moved, and one gate left without loads:

========================  =====  =========================================  ==========
delta cell                count  island cells                               spares
========================  =====  =========================================  ==========
register                  3      ``sdfrbpq_1``                              3
``a21o_1``                3      ``a21oi_1`` and ``inv_1``                  6
``a221oi_1``              1      ``a22oi_1``, ``inv_1`` and ``nor2_1``      3
``nand3_1``               1      two ``nand2_1`` and ``inv_1``              3
``nor2b_1``               1      ``inv_1`` and ``nor2_1``                   2
``a21oi_1``               1      ``a21oi_1``                                1
``a22oi_1``               1      ``a22oi_1``                                1
``inv_1``                 1      ``inv_1``                                  1
in all                    12                                                20
========================  =====  =========================================  ==========

- ``record_held`` takes an ``a21o_1`` near the record stream's registers at the east
  edge. The holding register takes an ``a21o_1`` and a ``nor2b_1`` (hold or load),
  and the copy an ``a22oi_1`` and an ``inv_1``, near the ring registers.
- ``ring_out_data[23]`` reads the copy under the ``STATUS`` read decode: a
  ``nand3_1`` and an ``a21oi_1``, whose output takes the ``B`` pin of ``_28231_``.
- ``ID`` bits 0 and 1 turn from 1 to 0. The read multiplexer gates ``_27968_`` and
  ``_27985_`` take the ``ID`` decode on their ``B1`` pin, and the delta gives that pin
  the constant 0 (``--constant-mends``). The mapping moves each pin to the nearest
  low tie of an island with room, so these two bits cost no gate.
- ``ID`` bit 2 turns from 0 to 1. An ``a221oi_1`` and an ``a21o_1`` replace
  ``_28013_`` (``a22oi_1``) at ``_28014_``'s ``D`` pin, and ``_28013_`` stays in place
  without loads.

The gates need seven inverters, and the islands hold one each. Near the ring
registers six are needed, and about six islands lie within the bound of those
cones, so an inverter may also take a spare ``nor2_1`` or ``xnor2_1`` of the island
with its ``B`` input left on the low tie (``--alternatives``). Such a spare counts
40 um farther than an inverter. A cell that still finds no spare within the bound
takes an alternative network (an ``a21o_1`` onto two ``nand2_1`` and an inverter,
for example).

Islands and distances
^^^^^^^^^^^^^^^^^^^^^

Estimated from the spare map and the mean position of the cells that each new cell
connects to, before the mapping stage ran:

============================  ==================  ===========================================
cells                         near                islands within 150 um (distance)
============================  ==================  ===========================================
``record_held`` and its gate  (1,253, 571)        30 (101 um), 24 (140 um)
holding register, its gates   (859, 1,138)        61 (43 um), 58 (114 um)
copy, its gates               (853, 1,117)        61 (62 um), 58 (87 um)
read of bit 23                (952 to 1,016,      50 (63 to 142 um), 51 (85 to 164 um),
                              1,044 to 1,059)     61 (129 um)
``ID`` bit 2                  (912 to 942,        66 (107 to 145 um), 67 (129 um),
                              1,246 to 1,254)     61 (153 um)
``ID`` bit 0 tie              (956, 1,300)        66 (106 um), 67 (129 um)
``ID`` bit 1 tie              (905, 1,368)        74 (46 um), 71 (126 um)
============================  ==================  ===========================================

The estimate was about eight islands, every spare within 150 um of the mean position
of its cells and most within 110 um, the two core registers on the flops of islands
30 and 61 and the ring register on island 58's. All three spare flops are clocked
from ``core_clk`` leaves as placed.

The cones run from the record stream's registers at the east edge (``rec_tvalid``
at about (1,248, 510)) to the ring registers (about (860, 1,130)), about 1,000 um apart,
so some net of the change must span that distance whatever spares take it. The
islands stand up to about 250 um from their nearest neighbour, so a chain of spare buffers
cannot keep every hop within 150 um either. The mapping therefore keeps the 150 um
bound on the mean position of each spare's cells, and for eco3 chooses each spare by
the farther of that and its farthest load, then moves single spares while that
shortens the loads beyond 150 um (``--load-cost``). The mapping report gives each
spare's farthest load.

On release 1.8's portrait the ID change's read gates sit beside the ring registers,
where one island lies within 150 um of their cells, so eco3 maps within 180 um
(``ECO3_MAP_BOUND`` in ``eco/eco3.mk``), the least bound tried (150, 160, 170, 180
um) at which its mapping completes, and the plan's 150 um stays the aim, missed and
listed. A gate whose cells' mean lies over a macro takes its bound
from the nearest placement row, since no cell can stand over the macro, and an
``a22oi_1`` that finds no spare may take an ``a21oi_1`` with a ``nand2_1`` and an
inverter, or four two-input gates.

Resets, clocks and scan
^^^^^^^^^^^^^^^^^^^^^^^

- Each used flop's ``RESET_B`` leaves the island's high tie for a net of its domain's
  synchronized reset tree with room: the core reset for ``record_held``, and the ring
  reset's tree for the copy. The holding register has no reset, so its flop's
  ``RESET_B`` stays on an island's high tie.
- The two core flops keep their clock leaves. The ring flop's clock moves to the
  nearest ``ring_clk`` leaf with fewer than eight sinks, and that leaf is routed anew.
- Each used flop takes the nearest scan enable net with room (or a spare ``buf_2``
  that takes one load of a full one) and is stitched into a chain of its clock
  between two neighbouring flops, as in eco2. The scan shift simulation runs on
  eco3's netlist.

Masks
^^^^^

eco3 may change Metal1 to Metal4 and Via1 to Via3, as eco2. The cones lie among the
ring registers and the decision unit's record registers, where Metal1 to Metal3
carry the tie and local nets and Metal4 the longer connections. A net that gains
pins keeps its wiring, Metal5 included, and the router's range takes Metal5 in so
that it keeps that wiring. Nets routed anew or cut back must lie within Metal1 to
Metal4. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are kept and named
under ``[frozen] layers`` in eco3's configuration, so sign-off proves them unchanged
along with the base layers.

Estimates
^^^^^^^^^

These were set before the mapping stage ran.

=====================  =========  =================================================
figure                 estimate   basis
=====================  =========  =================================================
spares used            20         the table above, before any buffer for a scan
                                  enable or reset branch
islands used           8          seven inverters, one an island, and the flops
new nets               20         the delta's twelve and eight inside networks
nets that gain pins    35         the gates' 17 layout inputs, two ties, three
                                  resets, three scan enables, the chain nets and
                                  the ring leaf
nets routed anew       35         the used spares' tie nets (about 25), the ``ID``
                                  decode net and ``_06196_``, which lose pins, the
                                  chains' nets and the ring leaf
nets rerouted          90         the sum
cells added or moved   0          a metal-only change
power                  +0.01 mW   three registers, all clocked as spares already;
                                  the ring register's clock moves from 133 MHz to
                                  25 MHz, and the data nets toggle rarely
=====================  =========  =================================================

The configuration's goal for ``nets_rerouted`` is twice the estimate, 180.

Release figures
^^^^^^^^^^^^^^^

The release 1.6 run of commit 8366944 signed eco3 off (run record of release 1.6).
Its mapping against the estimates above:

=====================================  ==================  ============================
figure                                 estimate            release run
=====================================  ==================  ============================
spares used                            20                  21, and 3 ``buf_2`` for
                                                           scan enable branches
islands used                           about 8             9, and island 74's tie
core registers' islands                30 and 61           34 and 58
ring register's island                 58                  61
largest distance to a spare's cells    150 um at most      140.3 um
spares with a load beyond 150 um       --                  5, farthest 279.1 um
new nets, nets rerouted                20, 90              24, 73
power on the workload, typical         +0.01 mW            -0.003 mW (50.897 mW)
masks changed                          Metal1 to Metal4,   Metal1 to Metal4,
                                       Via1 to Via3        Via1 to Via3
=====================================  ==================  ============================

The release 1.9 run of commit 1ddad76 signed off eco3 on release 1.8's portrait
(run record ``runs/21_release_1_9.rst``), with bit 23's holding register without a
reset (R72) and the mapping within 180 um:

=====================================  ==================  ============================
figure                                 estimate            release 1.9 run
=====================================  ==================  ============================
delta gates                            9                   17, 28 spare gates with the
                                                           networks
spares used                            20                  31, and 3 ``buf_2`` for
                                                           scan enable branches
islands used                           about 8             9 (30, 34, 42, 49, 55, 58,
                                                           65, 71, 74)
core registers' islands                30 and 61           42 and 55
ring register's island                 58                  58
largest distance to a spare's cells    150 um at most      166.5 um (180 um bound)
spares with a load beyond 150 um       --                  5, farthest 280.3 um
nets rerouted                          90                  98
power on the workload, typical         +0.01 mW            -0.002 mW (50.846 mW)
masks changed                          Metal1 to Metal4,   Metal1 to Metal4,
                                       Via1 to Via3        Via1 to Via3
=====================================  ==================  ============================
