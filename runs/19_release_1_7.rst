Release 1.7: reset handshakes mended, every level laid out anew
================================================================

Two faults of ``ring_regs`` let a reset of one domain turn the other half's stale
state of a four-phase handshake into a new transfer, and two checks were weaker than
the rules. Release 1.7 mends the handshakes in every function that a level carries,
measures the clock rule's spacing, keeps that spacing when the metal-only router
routes changed nets, and names the ring reset crossing's destination. Every level
was then laid out anew from the mended sources by the same ``make`` targets and
signed off with its limits unchanged.

The faults
----------

- **Snapshot after a short core reset.** The core half of the snapshot handshake
  (state machine, request, acknowledge synchronizer) took the core reset, the ring
  half (request synchronizer, acknowledge) only the ring reset. A core reset of one
  core cycle, with the next frame's ``cap_tuser`` beat waiting, dropped the request
  for less than two ring edges. The ring completed the abandoned transfer, and the
  core took that acknowledge as the answer to its next request, so the next frame ran
  with a set loaded before its own acceptance (a ``REF_BASE`` write whose header came
  7.3 ns before the acceptance missed it).
- **STATUS after a ring reset.** The ring reset cleared the ring half of the status
  handshake but not the core's request, so the first transfer after the reset carried
  a holding register loaded before it (frame count 1, 33 ``ring_clk`` cycles after
  the count became 2).

The mend, ``eco/handshake_reset.patch``, resets the snapshot handshake's ring half
with ``core_running`` (the ring's view of either reset), as the status handshake's
ring half already was, and drops the core's status request while the core sees the
ring in reset, so that the holding register, and eco3's bit 23 beside it, load again
before the ring half leaves reset. The shape handshake was read for the same fault
and left alone: a ring reset leaves the ring counting the write as pending until the
core side is idle (through ``u_shape_idle_sync``, which has no reset), and a core
reset makes the core write the same holding register again, since the ring holds the
request until it sees the acknowledge.

The locked bench cannot change, so the patch carries two directed sections of the
``core_reset`` run. The status section sits there too, because the ``ring_reset``
entry of ``design.json`` is context of eco2's locked patch.

==================  ==============================================  =================================
section             stimulus                                         check
==================  ==============================================  =================================
``+snapshot_cut``   a core reset of exactly one core cycle at 32     the next frame reads only the new
                    positions from 14 to 176 ns after a ring edge,   base (from ``fab_araddr``) when
                    while frame A's snapshot crosses; a              the write's header came before
                    ``REF_BASE`` write sampled at the last ring      its acceptance; 8 records, no
                    edge before the fall or the first after it;      truncation; fails unless the
                    frame B's ``cap_tuser`` waiting (64 trials)      window was hit
``+status_reload``  a ring reset over a frame end, falling 0, 12,    every read after bit 21 falls
                    40 or 80 core cycles after the last beat and     gives 0 or the current count;
                    ending 2, 6, 16 or 30 ring cycles after the      fails unless one trial read bit
                    frame-end record; 14 ``STATUS`` reads back to    21 fall and then the new count
                    back from the first edge that takes a packet
==================  ==============================================  =================================

On the mended copies the snapshot section counts 56 resets during the transfer, 58
writes that had to reach B and 45 in the window, and the status section 52 reads
after bit 21 fell (4 gave 0, 48 the new count). On unmended copies of all four
functions (release 1.1's, eco1's, eco2's and eco3's, each with the new bench) the
``core_reset`` run fails and the other eleven pass: 9 of 64 snapshot trials (resets
50.6 to 92.4 ns after the edge) and all four status trials. The first failing line::

    BENCH FAIL frame B ran with the REF_BASE from before a write whose header came
    7.3 ns before its cap_tuser beat was accepted (core reset 50.582 ns after P0)

Sign-off's faults ``snapshot_answer_after_core_reset`` and
``status_request_through_ring_reset`` put each unmended half back on release 1.1's
copy, and eco3's copies of them on eco3's; the bench catches all four.

The mend moves the first snapshot load after a core reset, since the ring half now
leaves reset two ring edges after the core. A scratch probe (not in the project) timed
the load from the acceptance, in ``ring_clk`` cycles:

=============================================  ===================  ===================
case                                           133 MHz, min / max   160 MHz, min / max
=============================================  ===================  ===================
an acceptance alone                            2.20 / 3.18          2.16 / 3.13
first acceptance after a core reset of 1 to    3.63 / 4.62          3.69 / 4.66
6 cycles, at the fourth edge after release
an acceptance 3.0 to 6.6 cycles after the      2.24 / 5.24          2.19 / 5.35
one before
=============================================  ===================  ===================

The review of the mend (design review R69) found the same for the first acceptance
after a ring reset alone, since ``core_running`` also leaves reset two ring edges after
the ring: 65 of 186 trials over 4 cycles at 133 MHz (worst 4.81) and 68 of 187 at 160
MHz (worst 4.83), and 4.83 with both resets overlapping. The interface now gives 4
cycles, 5 for the first acceptance after a core or ring reset and 7 when the previous
``cap_tuser`` beat was accepted less than 8 cycles before. The third case exceeded 4
cycles before the mend as well.

The checks
----------

``flow/rules_check.py`` took the clock rule's spacing from the rule's declaration and
never measured it. It now measures each trunk shape on Metal4 and Metal5 outside pin
access, edge to edge, against every other net's wires, vias, special wiring, ports and
macro pins and obstructions on its layer, to the non-default rule's spacing (0.42 um).
``make rules-bad-input`` writes a DEF with signal wires 0.21 and 0.11 um from a trunk
and a 1 um trunk stub at default width, and passes only when the check reports those
three; it runs in CI.

The metal-only router (``eco/route_nets.py``) held every unrouted net as a special net
without its rule, so a changed net kept only the LEF's 0.21 um from a trunk. It now
writes each held clock-rule net grown by the rule's extra spacing in its scratch
layout. The router marks the grown trunks against each other, and those markers are
counted apart. On release 1.6's layouts the new check found:

=============================  ==============================================  ================
layout                         departures                                      closest approach
=============================  ==============================================  ================
release 1.1, eco1, portrait    0                                               0.440 um
spares layout, eco2            0                                               0.440 um
eco3                           4 on Metal4, 0.216 to 0.326 um from             0.216 um
                               ``eco3_net_1``, ``eco3_44774_net_2``,
                               ``net7563``
=============================  ==============================================  ================

A reroute of release 1.6's eco3 with the grown trunks changed only those three nets and
cleared the departures. The spares layout and eco2 rerouted byte-identical.

The reset crossing from ``u_ring_reset.second_stage`` now names its destination,
``u_ring.u_ring_running_sync.first_stage``, on every level.

The new layout
--------------

Every level was rebuilt by its existing targets from the mended copies. What stopped
or departed on the way, and what followed:

- **eco1's edit stage** failed its equivalence proof on ``u_decision.frame_unchanged[11]``
  and ``[12]``: random patterns alone had matched a signal of that count to the wrong
  layout net. eco1's delta now holds the rare conditions of the changed cones
  (``--justify-rare``, as eco2's and eco3's), and the proof passed.
- **The base moved 378 of 400 pins**, since the pin placer orders pins by the
  netlist's connections. The grade's frozen pins are judged against eco1, and the
  chip is routed to them, so every landscape layout now takes release 1.2's pin table
  (``grades/release_1_2_pins.txt``). All seven layouts have the pins of release 1.6.
- **The spares stage** put a tie cell into a 21-site row segment that an SRAM's halo
  overlaps, and the final stage's placement check stopped. ``eco/spares.py`` now cuts
  the rows at hard placement blockages.
- **The grade** left two trunks off the rule: ``ring_clk`` tapered for 73.92 um down
  the west edge from its Metal5 pin (the global route took Metal4 along the edge) and
  ``clknet_leaf_1_core_clk`` 6.72 um on Metal3 among clock gates. Routing them again
  gave the same wires. The detailed route stage now runs the manufacturability check
  on its own database and routes each departed trunk again with the departed shape's
  place blocked on its layer, for up to three rounds; both routed clean in one round.
  On the base it also moved ``ring_clk`` once.
- **eco2 and eco3 gained Metal5.** With the trunks grown, the metal-only router put
  one new net of each on Metal5 with a Via4 (``eco2_net_5``, ``net10147``), and eco2's
  first sign-off failed its frozen layers on it. The global route had no Metal5 in
  those nets' guides; the detailed router left them. The global router now gets no
  capacity above Metal4, a net that still gains Metal5 has those places blocked and
  the nets are routed again (eco2 needed three rounds, eco3 two), and the route
  stops if any listed net gains wiring above Metal4.
- **The portrait** had two 0.12 um tapered pieces of ``clknet_0__00514_`` where a
  wide Metal4 wire meets an off-centre via. Each lies wholly inside the net's own wide
  wire and via pad, so it adds no metal, and the check no longer counts such a piece.
  The bad input holds one as well.

After these, all seven layouts show 0 departures, and the metal-only levels kept
their ECO figures within their goals.

Function
--------

Sign-off's function checks on the mended copy of release 1.1's sources: bench 16 of
16 items, coverage 99.65% of lines and 99.03% of branches, mutants 29 of 30 and 19 of
20 in control logic (the two survivors of run record 07, which remove resets that no
port observes), faults 2 of 2. On eco3's copy: coverage 99.66% and 99.05%, the same
mutant counts, faults 3 of 3. Gate-level simulation passed 24 of 24 on release 1.1's
level with the new sections. The activity build for power first failed on eco3's
copy: the simulator split the bench's long initial block between a fork and its join,
and its C++ named the join's state out of scope. The bench now joins the first ring
reset through a flag.

Sign-off
--------

Project build
~~~~~~~~~~~~~

Each level ran with ``--record`` and every check but drc, lvs, gatesim, coverage,
mutants and faults, to write its figures; all passed once eco2's Metal5 and eco3's
power goal were settled. eco3's own power goal keeps its rule, 1% over its start:
the portrait now reads 51.42 mW (50.90 mW in release 1.6), so the goal moved from
51.4 to 51.9 mW, and eco3 reads 51.422 mW.

Extra DRC rules
~~~~~~~~~~~~~~~

Release runs leave the kit's extra DRC rules out above 10,000 cells, so
``signoff run signoff/LEVEL.toml --only drc --out build/signoff/xdrc_LEVEL`` ran them
on the project build's GDS of each level, whose final DEFs the release run rebuilt
byte-identical:

==================================  =======  =========
level                               markers  seconds
==================================  =======  =========
``hoarfrost_me``                    0        1,534
``hoarfrost_me_eco1``               0        1,266
``hoarfrost_me_s160``               0        1,644
``hoarfrost_me_spares``             0        1,596
``hoarfrost_me_eco2``               0        1,698
``hoarfrost_me_portrait``           0        1,252
``hoarfrost_me_portrait_eco3``      0        1,280
==================================  =======  =========

Each ran 862 KLayout rules. The SRAMs are the kit's black boxes, not checked inside,
and density was not checked.

Release runs
~~~~~~~~~~~~

The first release run, ``make signoff`` from a clean checkout of b724d9e with
``build`` on an empty cache folder, gave SIGNOFF PASS on all seven levels with the
release bars and the lock, rebuilt the six earlier final DEFs to
``signoff/release_defs.sha256`` and matched release 1.2's pin table, but ended with
``MAKE SIGNOFF EXIT 2`` after 5,421 s: ``make eco3-map-stop`` named eco3's
``a22oi_1`` by its release 1.6 instance name, which the new synthesis does not have::

    overload_delta: eco3_44683 is not a new gate of build/portrait_eco3/delta/edits.tcl

The check now finds the gate by its type and maps with eco3's own options. The six
copies read the holding flop's output, so the mapping now stops at that flop::

    map_spares: no free sg13g2_sdfrbpq_1 spare within 150 um of (860.7, 1177.7) for
    u_ring.record_held_holding$_DFFE_PP0P_ (sg13g2_sdfrbpq_1): 1 within the bound are
    taken by this change, the nearest free one is spare_058_flop at 163.9 um

The second release run, ``make signoff`` from a clean checkout of fc255b2 beside the
project's own with ``build`` on an empty cache folder, took 76 minutes (4,567 s) and
ended with ``MAKE SIGNOFF EXIT 0``.

==================================  ======  ==================================
level                               passed  not applicable
==================================  ======  ==================================
``hoarfrost_me``                    31      frozen, rebuilt, levels
``hoarfrost_me_eco1``               32      rebuilt, levels
``hoarfrost_me_s160``               31      rebuilt, levels, faults
``hoarfrost_me_spares``             31      rebuilt, levels, faults
``hoarfrost_me_eco2``               32      rebuilt, levels
``hoarfrost_me_portrait``           32      rebuilt, levels
``hoarfrost_me_portrait_eco3``      32      rebuilt, levels
==================================  ======  ==================================

Every ``report.json`` reads verdict PASS, release true and nothing left out. The six
earlier final DEFs matched ``signoff/release_defs.sha256``, the grade's pin table
matched release 1.2's, and all seven final DEFs, eco3's (SHA-256 05d4b88f…) included,
are byte-identical to the project build's. Every own check passed on every level: the
clock reports, manufacturability (0 departures, the clock spacing measured), scan
shift, the four-state reset, the cursor inputs, the view checks, the spare checks and
the hand-offs, and ``make eco3-map-stop`` stopped as above.

==================================  ==========  =========  ==========  ==========================  ========
level                               setup ns    hold ns    power mW    insertion / skew ns, slow   IR drop
==================================  ==========  =========  ==========  ==========================  ========
``hoarfrost_me``                    +0.988      +0.080     49.98       2.273 / 0.202               0.187%
``hoarfrost_me_eco1``               +0.971      +0.079     50.16       2.275 / 0.205               0.187%
``hoarfrost_me_s160``               +0.344      +0.060     60.26       2.182 / 0.241               0.235%
``hoarfrost_me_spares``             +0.946      +0.079     50.44       2.287 / 0.216               0.187%
``hoarfrost_me_eco2``               +0.946      +0.079     50.44       2.287 / 0.216               0.187%
``hoarfrost_me_portrait``           +0.638      +0.027     51.42       2.081 / 0.179               0.205%
``hoarfrost_me_portrait_eco3``      +0.631      +0.027     51.42       2.082 / 0.179               0.205%
==================================  ==========  =========  ==========  ==========================  ========

Against release 1.6, setup moved from +0.809 to +0.988 ns on release 1.1's level and
from +1.128 to +0.638 ns on the portrait, hold on the portrait from +0.054 to +0.027
ns, and release 1.1's level routes 34,577 standard cells (35,041 before, 52 hold cells
against 223), which meets the plan's 35,000. eco3 now uses 22 spares of 8 islands,
3 of them with a load beyond 150 um (279.1 um at most), and reroutes 74 nets.

``.ci/run`` on a clean clone of fc255b2 with an empty HOME passed in 822 s.

On the machine that replaced that one (15 cores at 2.0 GHz), ``make signoff`` from a
clean checkout of c7f2d11 (fc255b2 with the records above) with ``build`` on an empty
cache folder ended with ``MAKE SIGNOFF EXIT 0`` after 10,381 s: SIGNOFF PASS on all
seven levels with the passed counts of the table above, every ``report.json`` verdict
PASS, release true, nothing left out, the six earlier final DEFs matched, eco3's final
DEF is the same (05d4b88f…), and eco1's setup, hold and power read +0.971 ns, +0.079
ns and 50.16 mW again. There ``.ci/run`` on a clean clone of c7f2d11 passed in 1,253 s,
over the 20 minutes allowed, with the function checks and the three flows one after
the other. From 06a0aa3 on, ``make ci`` writes the source copies first and then runs
the function checks beside the flows; ``.ci/run`` on a clean clone of 06a0aa3 passed in
940 s.

Not run or open
---------------

- The reset crossing into ``snapshot_loaded`` (design review R70) is reasoned, not
  simulated, and not mended in this release.
- The latency figures come from a scratch probe that the project does not keep, and
  no bench run measures the load's latency.
- Density was not checked, and the SRAMs are not checked inside.
