Hoarfrost-ME integration notes
==============================

Hoarfrost-ME is delivered as one hard block, ``hoarfrost_me``, with its GDS, LEF
abstract, Liberty timing views at the slow, typical and fast corners, the routed
netlist, SPEF, the constraints of both modes, the manufacturability report and the
rule scripts. These notes list what the chip must provide and what it can rely on.

Clocks and resets
-----------------

- ``core_clk`` comes from the chip's clock generator at 133 MHz (7.518 ns) and
  enters at the southwest corner. ``ring_clk`` runs at 25 MHz and is asynchronous to
  it. In scan shift both clocks run at 40 ns.
- ``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
  Each is released inside the block through a two-stage synchronizer.
- ``core_rst_n`` is also the ARESETn of the fabric port and of the two streams. The
  fabric interconnect and the capture and record partners must reset with it, since
  a core reset drops every transfer in flight.
- A reset of one domain leaves the other running. The register defaults and the
  first accepting edge of every port after a reset are given in the interface
  notes.

Fabric load
-----------

The fetcher reads about 142 beats of 16 bytes per macroblock in mid-region, 59% of
the port at one beat a cycle, and up to about 194 beats (81%) in the macroblock that
ends a region or a macroblock row. At 1920x1200 and 60 frames/s that is about 1.2
GB/s on average. The sustained rate of one macroblock per 240 cycles assumes that
the first beat of a burst returns within 64 cycles. A slower fabric lowers the rate
but never changes a record.

The block issues INCR bursts of one to three 16-byte beats with a single ID and never
crosses a 4 KB boundary. It holds up to 32 bursts outstanding and may hold
``fab_rready`` low while its staging buffer is full.

Software
--------

- Write ``FRAME_SIZE``, ``REF_BASE``, ``REF_STRIDE`` and the overlay registers for
  frame f+1 at any time after frame f's first capture beat. The snapshot at the next
  ``cap_tuser`` takes them.
- Registers that must change together, such as the two words of an OSD rectangle,
  are written with ``CONTROL.HOLD`` set: set HOLD, write the group, clear HOLD. A
  frame that starts in between runs with the previous frame's set.
- The ring master must send a refused packet (header bit 25 set on return) again.
  Only cursor shape writes are refused, while the previous one is still crossing to
  the core or while the core is in reset. Write all 256 shape words before enabling
  the cursor. In the bench's ``shape_burst`` run, 512 words sent back to back came
  back refused 1,531 times, so a word took four sends on average and 22 at most.
- ``REF_BASE`` and ``REF_STRIDE`` are 16-byte aligned, and the stride is at least the
  picture width.

Power
-----

The block's supplies ``VDD`` and ``VSS`` are TopMetal1 straps. The chip feeds them
from TopMetal2 straps crossing ours. The static IR drop limit of 3% per rail is the
block's own share of the chip budget, judged with feed points at those crossings.
TopMetal2 is left free for the chip, and one Metal5 track in four is kept free across
the outline for the chip's own routing.

Test
----

Every flip-flop is on one of eight scan chains: ``scan_in[6:0]`` to ``scan_out[6:0]``
on ``core_clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. ``scan_en``
also opens every clock gate. ``test_mode`` makes both reset pins drive the registers
directly and must be held at 1 during scan and at 0 in functional use.
