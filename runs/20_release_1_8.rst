Release 1.8: the snapshot load as one decision, every level laid out again
==========================================================================

Release 1.7's reset handshake mend (run record 19) reset the ring half of the
snapshot handshake with ``core_running``, which either reset asserts asynchronously
to ``ring_clk``. ``snapshot_load`` was made from those registers and fed two
destinations that ``core_running`` does not clear: ``snapshot_loaded`` and the enable
of the holding registers' clock gate. A core reset just before a load edge could set
the flag without clocking the holding registers, and with ``HOLD`` set before the
first load since a ring reset, later frames then ran with a set from before the ring
reset (design review R70). Release 1.8 mends it in every function that a level
carries, checks the rule on every netlist, shows the fault in a timed netlist run, and
lays the levels out again.

The mend
--------

``eco/handshake_reset.patch`` now gives the ring side:

- ``u_snapshot_request_sync`` and ``u_status_request_sync`` on the ring reset, their
  inputs gated by ``core_running`` (``request & core_running``), so each synchronizer
  sees a core reset as a low request from the moment the reset falls until
  ``core_running`` rises again;
- ``snapshot_request_seen`` and ``status_request_seen``, the synchronized request at
  the last ring edge, on the ring reset; each load is
  ``synced & !seen`` (and ``!(hold & snapshot_loaded)`` for the snapshot), so the
  clock gate and ``snapshot_loaded`` see one decision at every edge;
- the acknowledges still on ``core_running``, going only to the core's
  synchronizers, so a request that a core reset drops is never answered after it
  (R65 stays mended);
- ``u_core_running_sync``, a ``sync_bit`` of ``core_running`` on the ring reset; the
  status copy is on the ring reset, cleared at each edge where it reads low, and
  ``STATUS`` bits 0 to 18 read 0 until both ``core_running`` and its synchronized
  view are high. eco3's bit 23 copy follows the status copy (``eco/eco3.patch``).

The load latency is unchanged: a request is first sampled at the first ring edge
after ``core_running`` rises, as when the synchronizer was held in reset until then.
The interface's figures stand.

Sign-off's two snapshot faults now put the old form back on release 1.1's and eco3's
copies (the request ungated, the acknowledge on the ring reset alone); the bench
catches both, and the status fault as before. Bench, coverage, mutants and faults
passed on all four copies.

The reset crossing check
------------------------

``flow/reset_crossings.py`` reads a gate-level netlist and fails where a register or
clock gate enable of a clock domain takes data, through logic, from a register that a
reset foreign to that domain clears at once, unless that reset clears it too or it is
a synchronizer's first stage. Resets are followed back through logic and reset
synchronizers to the pins that assert them; ``test_mode`` is held low. Allowed by
name: the node's output word reading ``core_running`` directly, one register a bit
(``STATUS`` bits 0 to 18, 21 and 23 and the refusal, as the interface gives).

=====================================================  ========================================
netlist                                                result
=====================================================  ========================================
release 1.7's synthesized block (a checkout of          FAIL, 25 crossings, 21 outside the
dc30689)                                                allowed pairs: ``snapshot_loaded`` and
                                                        ``u_snapshot_gate`` from the request
                                                        synchronizer and the acknowledge, and
                                                        ``ring_out_data[0:18]`` from
                                                        ``status_copy`` (R71)
``tests/reset_crossings/snapshot_r70.v`` (drawn bad     FAIL with exactly its four crossings,
input, ``make reset-crossings-bad-input``, in CI)        which the target requires
the mended block, synthesized and routed                PASS, 21 allowed crossings
=====================================================  ========================================

It runs in ``make flow`` on the synthesized netlist and at each level's sign-off on the
routed one.

The timed netlist run
---------------------

A zero-delay run cannot show R70: both destinations see one value.
``tests/netlist/snapshot_hold_timed.sh`` runs a routed netlist with its slow-corner
delays (SDF written from the level's SPEF) and timing checks off. Each trial resets
both domains, loads a set with ``REF_BASE`` = Y, drops that frame by a core reset,
resets the ring, writes ``HOLD`` = 1 and ``REF_BASE`` = X, offers frame A's
``cap_tuser`` beat after ring edge P0 and drops a core reset of one core cycle at P0 +
offset. Two searches find the last offsets at which the flag and the gated clock are
still cancelled, and frame B's first fabric address must lie in X's area at both
points, between them and on a 0.25 ns grid from E - 6 ns to E.

=====================================================  ========================================
netlist                                                result
=====================================================  ========================================
release 1.7's block (a checkout of dc30689, its own      PASS: the gate took its clock 0.8 ns
layout)                                                 before the flag (root buffer against a
                                                        leaf), so the holding registers are
                                                        clocked from E - 3.014 ns and the flag
                                                        from E - 2.491 ns; only the harmless
                                                        order occurs
the same with the gate's clock 1.1 ns later             FAIL: flag set, holding registers not
(``GATE_CLOCK_LATE_NS=1.1``)                            clocked, from E - 2.490 to E - 1.914
                                                        ns; frame B read at 02000000, the set
                                                        from before the ring reset
the mended block, both ways                             PASS: flag and clock at every offset
=====================================================  ========================================

So release 1.7's block carried the fault only for a clock skew its layout did not
have. Each level's sign-off now runs both ways.

The layout
----------

Every level was rebuilt by its existing targets from the mended copies, first in the
project's own build with ``make signoff SIGNOFF_FLAGS=--record`` and then level by
level. What stopped or failed on the way, and what followed:

- **eco1's frozen exceptions** named the 44 cells that release 1.7's delta removed;
  synthesis of the new sources names them anew. The list is now the 45 cells of
  ``build/eco1/delta/delta.rpt``, and the frozen check passed.
- **The spares layout** failed sign-off's parasitics: its extraction found
  ``spare_011_low1`` open at the tie's end, where our own extraction and LVS found it
  whole. Sign-off reads the DEF's wiring as paths, and one path began at a point that
  no earlier path reached. The splice of ``eco/route_nets.py`` now moves each such
  statement to just after the first one that reaches its start. A first form that
  reordered every statement of a net cured that net and split ``spare_072_low2``;
  the kept form moves only the statements that need it, and the layout passed.
- **eco2's mapping** stopped on a cell left without loads whose output still fed
  another cell left without loads; the check now lets a dead chain keep its wires.
- **eco2's trimmed net** ``_06331_`` kept a 0.14 um2 Metal4 stub on a bare via
  landing, under the layer's 0.144 um2; the stub is now lengthened to the minimum
  area.
- **eco2's routing** kept putting ``_06081_``'s new loads onto that net's old Metal5
  wire. The router splits an old wire where a branch joins it, and the rounds counted
  the split pieces as new metal and blocked them, so the router ripped up the old
  wire. The rounds now block only metal beyond the old metal and each new via by its
  cut, for up to six rounds. The sixth round still added one ``Via4``, one pitch along
  the wire from the fifth, and sign-off's frozen layers fail on it. Two further forms
  were tried and not kept: blocking the cut along the whole wire (the router moved
  the wire's jog instead) and also blocking Metal5 around the wire (the router rerouted
  the net without its old Metal5 wiring).
- **The portrait's** first sign-off could not judge its frozen ports and pin order,
  since eco2 had not been built; run again, it passed.
- **eco3's mapping** found no free ``o21ai_1`` or ``nor2_1`` within 150 um of the mean
  of the gate that drives ``ring_out_data[23]`` (226.8 um to the nearest). Tried and
  not kept: a 230 um bound for eco3, with which four extended nets stayed on Metal5
  through six rounds; and release 1.7's form of bit 23 (cleared by ``core_running``),
  with which the ID change's ``a22oi_1`` gates found no spare within 150 um (159.5
  um) or 170 um (187.7 um). eco3 is left open.
- **The reset crossing check** failed on the spares layout's 40 spare flops whose
  clocks sit on ties; a register whose clock is a tie cell's output is now counted
  apart.

Project build figures, from runs with ``--record``:

==================================  =======  ==========  =========  ========  ==========================  ========
level                               verdict  setup ns    hold ns    power mW  insertion / skew ns, slow   IR drop
==================================  =======  ==========  =========  ========  ==========================  ========
``hoarfrost_me``                    PASS     +0.880      +0.063     50.06     2.243 / 0.198               0.186%
``hoarfrost_me_eco1``               PASS     +0.316      +0.063     50.27     2.243 / 0.198               0.186%
``hoarfrost_me_s160``               PASS     +0.365      +0.085     60.90     2.185 / 0.224               0.263%
``hoarfrost_me_spares``             PASS     +0.315      +0.063     50.46     2.244 / 0.200               0.176%
``hoarfrost_me_eco2``               FAIL     +0.315      +0.063     50.46     2.244 / 0.200               0.176%
``hoarfrost_me_portrait``           PASS     +0.890      +0.051     50.85     2.237 / 0.178               0.254%
==================================  =======  ==========  =========  ========  ==========================  ========

eco1's setup slack fell from the block's +0.880 ns to +0.316 ns (release 1.7: +0.988
and +0.971 ns). Its path report (``build/eco1/final/paths_slow.rpt``, the project's
own timing on the hand-off parasitics) gives the worst classes as the record input
(``rec_tready`` to ``u_decision.spare_data[12]``, +0.197 ns there) and register paths
into eco1's frame-end record logic (``u_decision.header_count[0]`` to
``u_decision.spare_data[47]``, +0.360 ns). Both are met, and no repair was tried.

Release run
-----------

``make signoff`` ran as one command from a clean checkout of a420103 beside the
project's own, with ``build`` on an empty cache folder, and ended with ``MAKE SIGNOFF
EXIT 2`` after 3,830 s.

==================================  ====================================================
level                               result
==================================  ====================================================
``hoarfrost_me``                    SIGNOFF PASS, 31 passed (frozen, rebuilt, levels
                                    not applicable)
``hoarfrost_me_eco1``               SIGNOFF PASS, 32 passed
``hoarfrost_me_s160``               SIGNOFF PASS, 31 passed
``hoarfrost_me_spares``             SIGNOFF PASS, 31 passed
``hoarfrost_me_eco2``               SIGNOFF FAIL, 31 passed, frozen failed: layer/Via4
                                    and layer/Metal5, one change, ``_06081_``'s
                                    ``Via4_YX`` new at (143.04, 1097.88)
``hoarfrost_me_portrait``           SIGNOFF PASS, 32 passed
``hoarfrost_me_portrait_eco3``      not built: the mapping stopped, ``no free
                                    sg13g2_nor2_1 spare within 150 um of (616.7,
                                    1183.0) for eco3_28386 (sg13g2_o21ai_1) ... the
                                    nearest free one is spare_064_nor2 at 226.8 um``
==================================  ====================================================

Every ``report.json`` of the six built levels reads release true with nothing left
out. The six final DEFs matched ``signoff/release_defs.sha256`` and are byte-identical
to the project build's, so the figures above are the release run's too. On all six
built levels the own checks passed: the reset crossings of the routed netlist, the
timed snapshot run both ways (12 runs), scan shift, the four-state reset, the
manufacturability rules (0 departures) and the view checks. eco3's mapping stop
(``make eco3-map-stop``) was not judged, since eco3's own mapping stops first.

``.ci/run`` on a clean clone of a420103 with an empty HOME passed in 573 s.

The extra DRC rules were not run on release 1.8's layouts.
