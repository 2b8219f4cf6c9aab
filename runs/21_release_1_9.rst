Release 1.9: eco2 and eco3 laid out on the mended sources
==========================================================

Release 1.8 (run record 20) signed off the block, eco1, the grade, the spares layout
and the portrait derivative with the snapshot load mend (R70). Two levels stayed
open: eco2's layout failed sign-off's frozen layers on one new ``Via4`` of
``_06081_``, and eco3's mapping stopped on the new portrait. Release 1.9 closes both
with changes to the metal-only scripts and one RTL mend of eco3 (R72), and leaves the
five other layouts byte-identical.

eco2: no new via into a closed layer
------------------------------------

eco2 may change Metal1 to Metal4 and Via1 to Via3. ``_06081_`` gains two loads of
island 96 (``spare_096_o21ai/A1`` and ``spare_096_inv/A``, about (142, 1,083)), and
its old wiring near them runs on Metal5 only: a 77 um wire at y = 1,097.88 um and a
31 um one at 1,098.30 um, joined to the rest of the net by ``Via4`` at x = 108.00 and
216.48 um. The nearest old wiring on an open layer is the net's Metal4 at x = 108 um,
34 um away. Read from the route logs of release 1.8 and of the tries below:

- The router landed a ``Via4`` on the Metal5 wire at (143.04, 1,097.88). The rounds
  blocked that cut, and the next round landed one a track along the wire; after six
  rounds the sixth result passed to the splice, and sign-off's frozen check caught it.
- Blocking the cut along the whole wire, as the wire's full box, came within the cut
  spacing of other nets' ``Via4`` beside the wire (router markers against
  ``net10278`` and ``u_ring.shape_overrun``), and blocking it as a thin line along
  the wire's middle made the router rip up the net's old jog and move it 1.92 um west.
  The extended net's old wiring was regular wiring, which the router reroutes where
  it needs to.

The kept form, in ``eco/route_nets.py`` and ``eco/route_nets.tcl``:

- An extended net's old wiring goes to the router ``FIXED``. The router connects to it
  and never rips it up. (With the layer range cut to Metal1 to Metal4 instead, the
  router no longer saw the Metal5 part and joined the two halves again with 110 um of
  Metal3, a loop; not kept.)
- Before the first round, every track of each closed layer gets a thin block (10 nm)
  on the cut layer below it (``Via4`` under Metal5) across the whole die, less a
  window around every placed cut. No change may add such a via, so nothing is lost.
  A via between two tracks is not blocked, but it needs new Metal5 to land on, which
  the rounds block and sign-off's frozen layers catch.
  The first windows took only the LEF's cut spacing and only the cuts of regular
  wiring: the supply via arrays were missed (DEF ``VIARULE`` vias, whose cut shapes
  the DEF reader did not give), and a block 0.29 um from a cut counted as its third
  neighbour within 0.311 um (``SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311``), which made
  two old cuts of ``net9889`` 0.23 um apart a violation. The windows now take the
  generated arrays' cuts and the farthest reach of the cut rules, 0.311 um, plus the
  line's half width.
- The blocks are made after the global route, which plans on the open layers alone.
- Wiring still added on or into a closed layer after six rounds now fails the route.
  With ``--no-landing-blocks`` on eco2's patched DEF, ``_06081_`` gained one ``Via4``
  in each of six rounds and the route failed: ``after six rounds the routed nets
  still add 1 shapes on or into Metal5``.

eco2 now routes in one round: ``_06081_``'s new loads join the net's old Metal4 at
x = 108 um through 34 um of Metal3, with nothing new on Metal5 or ``Via4``. The
mapping is byte-identical to release 1.8's.

The router's own marker count sets apart markers whose sides are a held clock net of
the double rule, written grown, and other held shapes or macro blockages: eco3's
route gave two, ``clknet_sram_1`` against the bank SRAM's Metal4 blockage and
``clknet_sram_7`` against a held signal net. A marker that names a routed net still
counts, and so does one that names a trimmed net, whose metal the mapping may change
(a stub lengthened to the minimum area). On eco3's report with one held net swapped
for a routed net, and then for the trimmed ``_06294_``, 1 counted each time; the
trimmed net's marker was set apart before that change (commit ed5d608, after the
release run, with the spares', eco2's and eco3's routes rerun byte-identical). A
closed layer that no via joins to the open layer below fails the route (seen with
every ``Via4`` via taken out of the technology).

eco3: the mapping on the new portrait
-------------------------------------

Three causes stopped eco3's mapping at the plan's 150 um bound on the mean position
of each spare's cells:

- A gate of bit 23's read reads cells west and east of ``u_banks.u_bank1`` (x 528.96
  to 647.74 um) and its cells' mean lies inside that SRAM: (616.7, 1,183.0) for the
  ``o21ai_1`` of the first delta, (631.4, 1,199.1) for the ``nand3_1`` of the released
  one. No island lies within 150 um of such a point. The mapping now measures such a
  gate's bound from the nearest placement row, since no cell can stand over a macro
  and the islands' bound holds for the rows. Without it the released delta stops at
  180 um too (``nand2_1`` at 214.9 um).
- The ID change's read gates sit beside the ring registers at about (890, 1,330),
  where island 74 alone lies within 150 um. An ``a22oi_1`` that finds no spare now
  may take an ``a21oi_1`` with a ``nand2_1`` and an inverter, or four two-input
  gates, each network checked against the Liberty function.
- Synthesis builds the changed read multiplexer anew from the RTL. The released
  delta has 17 gates, 8 of them for the ID change's bit 2, against the 9 gates of
  release 1.6's plan.

Bounds tried on the mean, with the mapping's stop where it stopped:

==========  ====================================================================
bound       result
==========  ====================================================================
150 um      stops: ``nand2_1`` for an ``a22oi_1`` network at (900.5, 1,340.0),
            nearest free 153.7 um
160 um      stops: ``nand2_1`` for the ``nand4_1`` network at (844.3, 1,305.1),
            nearest free 219.4 um
170 um      stops: ``nor2_1`` for the ``or2_1`` network at (780.6, 1,306.0),
            nearest free 212.5 um
180 um      completes: 31 spares in 9 islands, 166.5 um at most from a spare's
            cells' mean, 280.3 um at most to a load
==========  ====================================================================

eco3 maps within 180 um (``ECO3_MAP_BOUND``), and the plan's 150 um stays the aim:
2 of the 31 spares lie beyond it (``spare_065_nand2a`` 153.1 um,
``spare_065_a22oi`` 166.5 um), listed as ``release-1.9:eco3_map_bound``. 5 spares
drive a load beyond 150 um, the farthest 280.3 um (``release-1.6:spare_load_distance``).
The six-copy overload (``make eco3-map-stop``) still stops at 180 um: ``no free
sg13g2_nand2_1 spare within 180 um of (820.7, 1169.8)``.

With these fixes and a 170 um bound, the delta of that time mapped (164.2 um at most)
and routed. Its sign-off stopped at once, since it was started with both ``--release``
and ``--record``, which sign-off refuses together; the own checks that follow it ran,
and scan shift, the four-state reset and the cursor inputs passed, but the project's
reset crossing check failed:

    FAIL: spare_058_flop (ring_clk, reset by ring_rst_n) takes data from
    spare_055_flop, cleared at once by core_rst_n

Bit 23's ring copy took data from its holding register, which the core reset cleared
at once (design review R72). The read masked the copy with ``core_running`` at once
and cleared it while the synchronized view was low, so no read could show a torn
load, but the rule of R70's mend holds for every register of the ring domain. The
holding register now takes no reset, as ``status_holding`` takes none
(``eco/eco3.patch``), and loads on the same ``status_start``. The mapping keeps a
register pin that a tie holds in the start on an island tie of that value, so
``spare_055_flop``'s ``RESET_B`` stays on ``spare_055_high``. eco3's cases check and
its lock, design, bench, coverage, mutants and faults checks passed on the new copy.
Synthesis of the new copy built the read multiplexer anew again (17 gates in the
delta, against 14), which stopped at 170 um and mapped at 180 um as in the table.

eco3 then routed in one round (91 nets, nothing new on Metal5 or ``Via4``), and its
sign-off and own checks passed, the reset crossings included.

Project build
-------------

eco2 and eco3 were signed off in the project's own build with ``SIGNOFF_FLAGS=--record``,
which runs the kit's extra DRC rules too:

==================================  =======  ========  ========  ========  ====================  =======  =============
level                               verdict  setup ns  hold ns   power mW  insertion / skew ns   IR drop  extra DRC
==================================  =======  ========  ========  ========  ====================  =======  =============
``hoarfrost_me_eco2``               PASS     +0.315    +0.063    50.46     2.244 / 0.200         0.176%   0 (1,422 s)
``hoarfrost_me_portrait_eco3``      PASS     +0.889    +0.051    50.85     2.238 / 0.178         0.254%   0 (1,051 s)
==================================  =======  ========  ========  ========  ====================  =======  =============

eco2 reroutes 34 nets (80 at most), eco3 98 (180 at most). eco3's scan chains hold 915
flops (chains 0 to 2, 5 and 6), 916 (chains 3 and 4) and 675 (chain 7, on ``ring_clk``).

Release run
-----------

``make signoff`` ran as one command from a clean checkout of 1ddad76 beside the
project's own, with ``build`` on an empty cache folder, and ended with ``MAKE SIGNOFF
EXIT 0`` after 4,868 s. The five extra DRC runs shared the machine with it.

==================================  ====================================================
level                               result
==================================  ====================================================
``hoarfrost_me``                    SIGNOFF PASS, 31 passed (frozen, rebuilt, levels
                                    not applicable)
``hoarfrost_me_eco1``               SIGNOFF PASS, 32 passed
``hoarfrost_me_s160``               SIGNOFF PASS, 31 passed
``hoarfrost_me_spares``             SIGNOFF PASS, 31 passed
``hoarfrost_me_eco2``               SIGNOFF PASS, 32 passed
``hoarfrost_me_portrait``           SIGNOFF PASS, 32 passed
``hoarfrost_me_portrait_eco3``      SIGNOFF PASS, 32 passed
==================================  ====================================================

Every ``report.json`` reads verdict PASS and release true with nothing left out. The
six earlier final DEFs matched ``signoff/release_defs.sha256``, and eco3's equals the
project build's, so the project build's figures above are the release run's too. On
all seven levels the own checks passed: the reset crossings of the routed netlist,
the timed snapshot run both ways (14 runs), scan shift, the four-state reset, the
cursor SRAM inputs, the manufacturability rules (0 departures) and the view checks.
eco3's mapping stop passed: ``no free sg13g2_nand2_1 spare within 180 um of (820.7,
1169.8) for eco3_27325_copy_6``.

==================================  =======  ========  ========  ========  ====================  =======
level                               verdict  setup ns  hold ns   power mW  insertion / skew ns   IR drop
==================================  =======  ========  ========  ========  ====================  =======
``hoarfrost_me``                    PASS     +0.880    +0.063    50.06     2.243 / 0.198         0.186%
``hoarfrost_me_eco1``               PASS     +0.316    +0.063    50.27     2.243 / 0.198         0.186%
``hoarfrost_me_s160``               PASS     +0.365    +0.085    60.90     2.185 / 0.224         0.263%
``hoarfrost_me_spares``             PASS     +0.315    +0.063    50.46     2.244 / 0.200         0.176%
``hoarfrost_me_eco2``               PASS     +0.315    +0.063    50.46     2.244 / 0.200         0.176%
``hoarfrost_me_portrait``           PASS     +0.890    +0.051    50.85     2.237 / 0.178         0.254%
``hoarfrost_me_portrait_eco3``      PASS     +0.889    +0.051    50.85     2.238 / 0.178         0.254%
==================================  =======  ========  ========  ========  ====================  =======

Pictures of eco2's and eco3's used spares and changed nets, from the release run's
build: ``runs/pictures/eco2_spares_1_9.png`` and ``runs/pictures/eco3_spares_1_9.png``.

``.ci/run`` on a clean clone of 74c7a21 (the records' commit after 1ddad76) with an
empty HOME passed in 470 s, and on dda270e, after the router's marker count and
closed-layer lookup changed, in 472 s.

Extra DRC rules
---------------

Release runs leave the kit's extra DRC rules out above 10,000 cells. They ran on the
project build's GDS of each level, whose final DEFs the release run rebuilt
byte-identical: ``signoff run signoff/LEVEL.toml --only drc -j 2 --out
build/signoff/xdrc_LEVEL`` for the five layouts of release 1.8, and within eco2's and
eco3's sign-offs with ``--record``, which run them:

==================================  =======  =========
level                               markers  seconds
==================================  =======  =========
``hoarfrost_me``                    0        3,231
``hoarfrost_me_eco1``               0        3,214
``hoarfrost_me_s160``               0        3,248
``hoarfrost_me_spares``             0        3,331
``hoarfrost_me_eco2``               0        1,422
``hoarfrost_me_portrait``           0        2,415
``hoarfrost_me_portrait_eco3``      0        1,051
==================================  =======  =========

Each ran 862 KLayout rules. The SRAMs are the kit's black boxes, not checked inside,
and density was not checked. The five runs apart shared the machine two cores each,
beside the other runs, so their times are no measure of the deck.
