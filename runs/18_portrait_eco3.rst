Release 1.6: eco3 on the portrait derivative
============================================

eco3 (``hoarfrost_me_portrait_eco3``, ``build/portrait_eco3``) adds ``STATUS`` bit 23,
the record stream held back a record since the core reset, and the ``ID``
0x48460004 on the portrait derivative's routed database in metal alone. It is the
first change made on spare islands that were placed before placement, with spare
flops already on ``core_clk``'s tree. The plan's section is eco3 in metal (under
Portrait derivative), and its review gave R60 to R64.

The patch ``eco/eco3.patch`` applies after eco1's and eco2's on a copy of eco2's
patched sources. Its RTL adds three registers: ``u_decision.record_held`` (core
domain, set when ``rec_tvalid`` is 1 and ``rec_tready`` 0), its holding register
``u_ring.record_held_holding`` (core domain, loaded on ``status_start`` as an enable
on the free-running core clock, so that a spare flop already on the tree serves) and
the ring copy ``u_ring.record_held_copy``. The bench predicts bit 23 on every
``STATUS`` read from the ports, and a directed section of ``core_reset``
(``+record_held``) holds a frame with ``rec_tready`` at 1, one edge of back-pressure,
``rec_tready`` low with nothing waiting, core resets and a ring reset alone, each
counted and required.

Order of the work
-----------------

The RTL, the level's make targets and configuration, the synthesis and the netlist
delta came first (commits 4273e07 to 4741213). The plan's section, with the delta by
cell type, the islands estimated from the spare map and the estimates, was committed
(b110269) before the mapping stage ran. The mapping and routing then needed the
changes below, and the review came after the first route.

The delta
---------

``eco/delta.py`` on the synthesis of the patched copy against the portrait's routed
netlist gives three registers, nine gates, four gate pins moved and one gate left
without loads. 89 of 92 rare nets of the changed cones were justified, and 3 with
more than 20 leaves were not; sign-off's equivalence check proves the result.

==============================  =====  ==========================================
delta                           count  path taken
==============================  =====  ==========================================
registers                       3      spare flops: the two core ones keep their
                                       ``core_clk`` leaves, the ring one moves to
                                       a ``ring_clk`` leaf
``a21o_1``                      3      two onto an ``a21oi_1`` and an inverter,
                                       one (eco3_44774) onto two ``nand2_1`` and
                                       an inverter, its alternative network
``a221oi_1``                    1      an ``a22oi_1``, an inverter and a
                                       ``nor2_1``
``nand3_1``                     1      two ``nand2_1`` and an inverter
``nor2b_1``                     1      an inverter and a ``nor2_1``
``a21oi_1``, ``a22oi_1``        2      the island cells of the same type
``inv_1``                       1      an ``xnor2_1`` with B on its low tie
``ID`` bits 0 and 1 (1 to 0)    2      constant mends: the ``B1`` pins of
                                       ``_27968_`` and ``_27985_`` move from the
                                       ``ID`` decode net to island low ties
                                       (``spare_066_low0``, 93.4 um;
                                       ``spare_074_low2``, 37.7 um)
``ID`` bit 2 (0 to 1)           --     ``_28014_``'s ``D`` moves to a new
                                       ``a221oi_1`` and ``a21o_1``; ``_28013_``
                                       stays in place without loads
bit 23 read                     --     ``_28231_``'s ``B`` moves to the new
                                       ``a21oi_1`` under the ``nand3_1`` decode
==============================  =====  ==========================================

Before ``--constant-mends`` the delta moved the two ``B1`` pins onto ``_00805_``
(the inverse of ``packet_ours``), which the synthesis happened to share. The
constant passes the same random and exhaustive checks and needs no new net. Seven
inverters are needed, and four of them sit on a ``nor2_1`` or ``xnor2_1`` with B on
its island's low tie.

What failed
-----------

- The first mapping stopped as it should when a type runs out::

      map_spares: no free sg13g2_a21oi_1 spare within 150 um of (917.7, 1046.4) for
      eco3_44774 (sg13g2_a21o_1): 1 within the bound are taken by this change, the
      nearest free one is spare_050_a21oi at 163.8 um

  The mapping now gives such a cell its next alternative network (``--alternatives``)
  and runs again.
- The next stopped on the ``ID`` decode net, which loses both ``B1`` pins but runs
  on Metal5 (``net7652 ... its wiring uses Metal5, outside Metal1-Metal4``). A net
  that only loses pins and has wiring above the range is now cut back instead of
  routed anew, keeping its Metal5.
- The first route left one Metal4 minimum-area fault on that net, where the cut left a
  kept Via4 with its bare landing. A cut now keeps one removed wire on such a
  landing as a stub.
- The second route stopped on ``_05934_: the router moved or cut the old wiring``:
  the router dropped a Metal3 minimum-area patch where its new wire now lands. The
  splice keeps the old wiring whole, so the check now leaves such patches out of its
  comparison.
- The first sign-off (all other checks passed) failed ``crossings``: the entry named
  the RTL registers, but the spare flops keep their own names (R60).
- The review showed that the 150 um bound was taken to the mean position of a
  spare's cells, so some spares drive loads up to 286 um away (R61); see Spares and
  loads.

eco2's delta and mapping outputs (``edits.tcl``, ``patched.def``, the net lists and
the chain report) were compared byte for byte after the constant mends and after the
stub rule, and were equal. After the last script change (d01ef0b), ``make eco2`` in
the project's folder redid the stages whose scripts had changed, and the final
DEFs of release 1.1's level, eco1, the grade, the spares layout, eco2 and the
portrait kept the hashes of ``signoff/release_defs.sha256``.

Spares and loads
----------------

The cones run from the record stream's registers at the east edge (``rec_tvalid`` at
about (1,248, 510)) to the ring registers (about (860, 1,130)), about 1,000 um apart, so
some net of the change spans that distance, and islands stand up to
about 250 um from their nearest neighbour (island 42, 251 um). Three
mappings were tried:

=========================================  ======================  ==================
mapping                                    spares with a load      farthest load
                                           beyond 150 um
=========================================  ======================  ==================
bound on the mean of each spare's cells    6                       286 um
spare chosen by its farthest load as well  4                       535 um
then single moves that shorten the loads   5                       279 um
beyond 150 um (kept)
=========================================  ======================  ==================

The kept mapping has the least total excess over 150 um. A variant that took the
bound to every load, tried during this work and not kept, stopped: no spare flop lay
within 150 um of both of ``record_held``'s loads (nearest 344.2 um). The miss stands
in ``tb/pending`` (``release-1.6:spare_load_distance``).

Mapping
-------

21 spares in 9 islands (30, 34, 35, 42, 49, 50, 58, 61, 66), largest distance
140.3 um to the mean of a spare's cells:

========================================  =======================  ==========  ======  ======
delta cell                                spare                    island      mean    load
========================================  =======================  ==========  ======  ======
``u_decision.record_held``                ``spare_034_flop``       34          14.2    279.1
``u_ring.record_held_copy``               ``spare_061_flop``       61          62.4    276.2
``u_ring.record_held_holding``            ``spare_058_flop``       58          37.4    11.0
eco3_28087 (``a21o_1``)                   ``a21oi``, ``inv``       66          140.3   13.3
eco3_28088 (``a221oi_1``)                 ``a22oi``, ``xnor``,     66          59.4    160.2
                                          ``nor2``
eco3_28313 (``nand3_1``)                  two ``nand2``, ``inv``   50          48.1    10.2
eco3_28314 (``a21oi_1``)                  ``spare_050_a21oi``      50          131.5   64.7
eco3_44683 (``a22oi_1``)                  ``spare_058_a22oi``      58          112.5   144.1
eco3_44684 (``inv_1``)                    ``spare_061_xnor``       61          68.8    6.4
eco3_44773 (``nor2b_1``)                  ``inv``, ``nor2``        58          42.2    10.1
eco3_44774 (``a21o_1``)                   ``nand2``, ``xnor``,     42, 58, 49  119.2   263.4
                                          ``nand2``
eco3_44805 (``a21o_1``)                   ``a21oi``, ``nor2``      30, 35      105.7   245.3
========================================  =======================  ==========  ======  ======

Distances are in um; for a network the largest of its cells is given. The two core
flops keep ``clknet_leaf_326_core_clk`` and ``clknet_leaf_81_core_clk``, so no clock
net changes for them. The ring flop's clock left ``clknet_leaf_150_core_clk`` for
``clknet_leaf_17_ring_clk`` (4 sinks before, 5 after, 21.4 um). Resets:
``spare_034_flop`` and ``spare_058_flop`` joined ``net10961`` and ``net10664`` of the
core reset's tree (``_01358_``, the synchronized core reset), and ``spare_061_flop``
``net9207`` of ``core_running``'s tree (``_06266_``). No scan enable net within 100
um had room, so for each flop a spare ``buf_2`` of a nearby island (34, 61, 58) hangs
on a full scan enable net, takes one of its loads and drives that load and the flop.
Chains: ``spare_034_flop`` joins chain 2 and ``spare_058_flop`` chain 3 (916 each),
both between neighbours on their own leaf, and ``spare_061_flop`` chain 7 (671)
between ``u_ring.status_copy[7]`` and ``[4]`` on its ``ring_clk`` leaf. The scan
shift simulation on eco3's netlist passes on all eight chains.

The spare check after eco3 lists the islands used and the spares left in each
(``spare_check.rpt``): 946 of the map's spares are free and 88 of 97 islands still
hold every type, so the largest distance from a cell to a full island is 280.6 um
(4,014 cells beyond 150 um) against the portrait's 146.5 um.

With six more copies of eco3's ``a22oi_1``, the mapping stops and names the type and
place (``make eco3-map-stop``, in ``make signoff``)::

    map_spares: no free sg13g2_a22oi_1 spare within 150 um of (859.4, 1146.7) for
    eco3_44683_copy_1 (sg13g2_a22oi_1): 2 within the bound are taken by this change,
    the nearest free one is spare_065_a22oi at 213.8 um

Nets and masks
--------------

=====================  =========  ================================================
nets                   estimate   layout
=====================  =========  ================================================
new                    20         24 (the delta's 12, 9 inside networks, 3 scan
                                  enable branches)
gain pins (extended)   35         19, kept with their wiring (three with Metal5)
routed anew            35         25 (16 island tie nets, 3 scan enable nets, 3
                                  chain nets, ``_06196_`` and the two clock leaves)
cut back               --         5 (the ``ID`` decode net ``net7652``, ``_05980_``
                                  and three island high ties)
rerouted (sign-off)    90         73 (goal 180)
=====================  =========  ================================================

Against the portrait's final DEF, the changed statements lie on Metal1 to Metal4 and
Via1 to Via3 only: 270 Metal2, 210 Metal3, 50 Metal4 and 47 Metal1 statements and
329 vias added, and 243 wires and 197 vias removed. Sign-off's frozen table holds the
base layers, ports, pins, pin order, outline and Via4 to TopMetal2 unchanged (11 of
11). eco3's masks are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.

Estimates against the layout
----------------------------

==========================  ====================  ======================================
figure                      estimate (plan)       layout
==========================  ====================  ======================================
spares used                 20                    21, and 3 ``buf_2`` for scan enables
islands used                8                     9 (10 with the tie of island 74)
new nets                    20                    24
nets rerouted               90                    73
cells added or moved        0                     0 added, removed, moved or resized
power                       +0.01 mW              -0.003 mW (50.897 against 50.900)
setup, hold                 --                    +1.128 / +0.054 ns, as the portrait
==========================  ====================  ======================================

Sign-off
--------

Project build
~~~~~~~~~~~~~

``make eco3-signoff`` in the project's folder on commit d01ef0b's scripts (final DEF
SHA-256 4a896f40…) gave 31 passed checks and failed only ``record``, before eco3's
rows were in ``runs/signoff.csv``; every own check passed (clock report, 0
manufacturability departures, scan shift, four-state reset, cursor inputs, every view
check, the hand-off). The run with ``--record`` on the same layout wrote those rows.

Extra DRC rules
~~~~~~~~~~~~~~~

Release runs leave the kit's extra DRC rules out above 10,000 cells. The run with
``--record`` has no release bar, so its drc ran them on eco3's GDS: 862 KLayout
rules, 0 markers, 1,879 s. ``signoff run signoff/hoarfrost_me_portrait_eco3.toml
--only drc --out build/signoff/portrait_eco3_extradrc`` gave the same in 1,681 s, and
the same command on the portrait (run record 17) passed the 862 rules with 0 markers
in 1,579 s. Each ran on GDS streamed in the project's folder from the final DEF that
the release run rebuilt byte-identical, with the GDS checks against the database
passing. The SRAMs are the kit's black boxes, not checked inside, and density was not
checked.

Release run
~~~~~~~~~~~

``make signoff`` ran as one command from a clean checkout of commit 8366944 beside
the project's own, with ``build`` on an empty cache folder. It took 115 minutes
(6,905 s) and ended with ``MAKE SIGNOFF EXIT 0``. A first release run, of commit
650a5e6, was stopped by hand after release 1.1's level, because the ``tb/pending``
row and the documents gave distances that had not been computed (900 um and 270 um);
8366944 states them as computed.

==================================  ======  ==========================================
level                               passed  not applicable
==================================  ======  ==========================================
``hoarfrost_me``                    30      frozen, rebuilt, levels, faults
``hoarfrost_me_eco1``               32      rebuilt, levels
``hoarfrost_me_s160``               31      rebuilt, levels, faults
``hoarfrost_me_spares``             31      rebuilt, levels, faults
``hoarfrost_me_eco2``               32      rebuilt, levels
``hoarfrost_me_portrait``           32      rebuilt, levels
``hoarfrost_me_portrait_eco3``      32      rebuilt, levels
==================================  ======  ==========================================

Every ``report.json`` reads verdict PASS, release true and nothing left out. The six
earlier final DEFs matched ``signoff/release_defs.sha256``, and the grade's pin table
matched release 1.2's. The record check passed 17 of 17 on each level, so eco3's
figures equal those of its run with ``--record``. eco3's final DEF (SHA-256
4a896f40…) is byte-identical to the one built in the project's folder, and its
picture of the used spares and changed nets (``runs/pictures/eco3_spares.png``) is
byte-identical to the committed one. ``make eco3-map-stop`` stopped the overloaded
mapping as above.

On eco3 every own check passed: the clock report at slow (``core_clk`` 6,407
registers, insertion 2.149 ns, register skew 0.181 ns; ``ring_clk`` 671 registers,
1.197 ns, 0.080 ns) and at fast (0.939 and 0.084 ns; 0.504 and 0.043 ns), with the 94
spare flops still free counted apart and every SRAM offset met; manufacturability (0
departures); scan shift through all eight chains (2 and 3 at 916, 7 at 671); the
four-state reset at 7.518 ns; the cursor inputs check; every view check (abstract,
timing models at slow, typical and fast, netlist and parasitics, GDS, hand-off
constraints); and the hand-off folder with the mapping report, the spare check and
the map of spares left.

========================================  ====================  ====================
figure (sign-off unless named)            portrait              eco3
========================================  ====================  ====================
setup at slow, hold at fast               +1.128 / +0.054 ns    +1.128 / +0.054 ns
core clock insertion / skew               2.001 / 0.156 ns      2.001 / 0.156 ns
clock slew                                61.7 ps               61.7 ps
port skew                                 0.070 ns              0.070 ns
static IR drop, worst rail                0.214%                0.214%
power on the workload, typical            50.900 mW             50.897 mW (goal 51.4)
wire length                               2,711.6 mm            2,716.3 mm
cells added, removed, moved, resized      --                    0, 0, 0, 0
nets rerouted                             --                    73 (goal 180)
frozen                                    --                    11 of 11: base
                                                                layers, ports, pins,
                                                                pin order, outline,
                                                                Via4 to TopMetal2
coverage, lines / branches                --                    99.66 / 99.05%
mutants caught                            --                    29 of 30, control 19
                                                                of 20
macroblock rate                           177 cycles            177 cycles
========================================  ====================  ====================

No setup or hold repair was needed, so eco3 uses no spare buffer for timing. The
three spare ``buf_2`` serve only the scan enable branches.

Later commits
-------------

``.ci/run`` on a clean clone with an empty HOME passed on d74cef7, after the release
records, in 889 s. One tidy (a2ce816) gave ``eco/map_spares.py`` one nearest-tie helper
for both constant paths and checks an inverter substitute with the network check.
Afterwards the mappings of eco2 and eco3, run apart and by ``make eco2`` and ``make
eco3``, wrote byte-identical outputs (``patched.def``, net lists, chain report,
``map.rpt``), so the route and final stages were not redone; all seven final DEFs kept
their hashes, and ``make eco3-map-stop`` stopped with the same line. ``.ci/run`` then
passed on 82a3ea9 in 878 s.

Open
----

- Five spares drive a load beyond 150 um (``release-1.6:spare_load_distance``).
- After eco3 the farthest cell lies 280.6 um from an island with every type free
  (4,014 cells beyond 150 um), against the portrait's 146.5 um.
- From reading the RTL, not from a simulation: a ring reset while the core's status
  request is up leaves the request up, so the first transfer after the reset may carry
  a holding register loaded before it, and bits 0 to 18 and 23 may then be older than
  about 16 ``ring_clk`` cycles. The bench excuses a 0 in bit 23 for 20 ring edges
  after either reset.
- The bench bounds only bit 23's age. Mutants that reload the holding register or
  the copy more often only make the bit fresher, which the interface allows, and only
  the RTL's assertions catch them; mutant runs leave assertions out. The draw picked
  no mutant in eco3's new lines, so they were tried by hand on scratch copies (bit
  stuck at 0, no reset, set late, set on a transfer, copy reloaded every edge), each
  caught by a bench run or an assertion.
- Three rare nets of the delta with more than 20 leaves stay unjustified, with
  sign-off's equivalence check as the proof.
- CI builds no routed layout, so ``make eco3-map-stop`` runs only in ``make signoff``.
