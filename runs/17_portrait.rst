Release 1.5: the portrait derivative
====================================

The portrait derivative (``hoarfrost_me_portrait``, ``build/portrait``) lays eco2's
function out anew in a 1,341.90 um x 1,878.24 um outline for an upright slot. Its
netlist is eco2's patched copy synthesized anew, and its settings are passed by name
to the shared stage scripts (``derivatives/portrait.mk``). The floorplan is in the
plan (Portrait derivative), and its review gave R49 to R59.

The outline is the block's area at 1:1.4, with the same pins on the same edges in
release 1.2's order. The four banks stand R90 in two columns whose pin edges face one
SAD channel, which is the block's floorplan mirrored about the diagonal through the
southwest corner. The 97 spare islands are placed as fixed cells at the floorplan,
before global placement. The sign-off configuration
(``signoff/hoarfrost_me_portrait.toml``) freezes the ports and pin order against
eco2's final DEF and holds power on the workload to the goal of 52.0 mW.

The shared scripts changed for it (``flow/plan.py``, ``flow/floorplan.tcl``,
``flow/pin_registers.tcl``, ``flow/scan.tcl``, ``flow/check_place.py``,
``flow/flow.mk``, and the new ``flow/spares.tcl``). After the last of these changes
(561041b), release 1.1's level, eco1, the grade, the spares layout and eco2 were
rebuilt in the project's own build folder, and all five final DEFs kept the SHA-256
of ``signoff/release_defs.sha256``; the floorplans rebuilt byte-identical, so make
stopped there.

Order of the work
-----------------

The first portrait floorplans and placements were run before the plan's section was
written, while ``flow/plan.py`` was being extended for the shape. They are the
exploratory runs below. The plan's section was committed (e55a113) after the
floorplan and placement of 561041b had run, and its estimates use release 1.2's
figures and the geometry only. The review ran on that section. Its fixes (ccf2052,
a098a8c, eb21acd) changed the plan, the interface and the spare check's option; no
layout script changed after 561041b, so the layout signed off is the one that the
review's figures name.

What failed
-----------

=======================================  ===================================================
run                                      result
=======================================  ===================================================
vote SRAMs halfway up the east edge      global route overflow on 268 gcell edges (257 of
(exploratory)                            them Metal2) at x 1,332 to 1,342 um, y 993 to
                                         1,044 um: 156 um west of the SRAMs carried every
                                         north-south wire of the east logic
vote SRAMs in the southeast corner,      91 tracks on 72 gcell edges; 52 of the 55
record pins between them (exploratory)   reported edges at x 1,300 to 1,342 um, y 200 to
                                         350 um, where every record wire ran south past
                                         ``u_vote1`` through 31 um; it routed with 0
                                         violations, but the plan starts detailed routing
                                         only without overflow
record pins north of ``u_vote1``         2 tracks on 2 gcell edges, in the spine's channel
(561041b)                                band (x 259 to 295 um, y 893 to 921 um), against
                                         19 for release 1.1's level
spare cover, 10 um lattice and greedy    102 islands (1,020 spares, 2.9%); 39 cells
fill, radius 130 um (exploratory)        beyond 150 um, up to 156.5 um, since the 10 um
                                         sample and the 15 um island spread were not in
                                         the radius
=======================================  ===================================================

The spare share aims at about 2% and at most 2.5%. Three covers and one local search
were tried before the share was listed in ``tb/pending``:

=================================================  ========  ==================================
cover                                              islands   result
=================================================  ========  ==================================
10 um samples, lattice and greedy fill, R 130 um   102       39 cells beyond 150 um
greedy cover counted by an FFT correlation, 16     90        on the rows' centre lines the
lattice phases, 5 um samples, R 130 um                       cover leaves points up to 141.8 um
                                                             from a centre at R 135 um, so the
                                                             bound is not proved
the same with a local search that moves each       90        no island dropped; 5 min 21 s
centre to make another redundant
compact islands (farthest spare 12.2 um), rows'    97        146.5 um largest, 0 cells beyond
centre lines every 2.5 um, R 136 um (561041b)                150 um; 2.78%
=================================================  ========  ==================================

With 64 phases instead of 16 the cover took 95 islands and 3.5 minutes and was not
kept. The bound holds in the layout, and the share stays 0.28 points over the aim.
The reach of an island is cut by every halo, the corridor and the core edges: the
rows' area (about 1.78 mm2) over one island's diamond (2 x 136 um x 136 um) gives
48 islands, and no cover tried came near that.

Checks seen to fail
-------------------

The portrait branch of the placement check, run on release 1.1's floorplan and
placement, exits 1 with faults on the outline (1.400:1 against 0.714:1) and on every
bank's orientation and pin edge. The spare check with ``--fail-beyond`` at a 140 um
bound on the portrait's final layout exits 1: 870 cells lie beyond it.

Estimates against the layout
----------------------------

The figures are from the portrait build of 561041b's scripts in the project's build
folder and its sign-off run with ``--record`` (SIGNOFF PASS, 31 checks); the release
run of e6002ed built the same final DEF and gave the same figures.

=============================  ===================  ===================================
figure                         estimate (plan)      layout
=============================  ===================  ===================================
SAD channel area               0.741 mm2            0.741 mm2
bank read data wire length     144 mm, mean 563     138.3 mm, mean 540 um, longest
                               um, longest 983 um   1,033 um (256 nets, half-perimeter)
register insertion (own        1.95 ns              2.149 ns, register skew 0.181 ns
clock report, slow)
SRAM clock insertion           1.25 to 1.4 ns       0.430 ns (bank 2) to 1.030 ns (the
                                                    cursor SRAM); every offset met
worst path class               reg-to-reg, +0.6 ns  reg-to-reg in the sequencer's
                                                    context, +1.074 ns
fetch write data to the south  +3.1 ns              SRAM inputs +3.855 ns (the class)
banks
capture logic to ``u_cur0``    +3.1 ns              SRAM inputs +3.855 ns (the class)
group results to the decision  +1.5 ns              decision cost add +1.736 ns
unit
routed standard cells, spares  35,500               34,926 (target at most 36,400)
and ties apart
utilization with spares        53.2% (floorplan)    placement check 53.2%, 0 faults
spare share                    2.73%                2.78% (970 of 34,926)
spare clock power              +0.3 mW              not separated; the workload's power
                                                    is 50.90 mW against 50.442 mW for
                                                    the spares layout
=============================  ===================  ===================================

The plan's table of cuts sent the current rows and the other east-west nets through
the spine and the south strip. The router also takes many of them across the east
bank column on Metal5 over the SRAMs, as the layout picture shows; the plan's table
did not count that way round.

The SRAM clock estimate took the register insertion less the offsets. CTS taps the
SRAMs from the trunk much earlier than that, so every SRAM clock leads its registers
by 0.821 to 1.485 ns, more than the 0.57 to 0.71 ns that it needs.

Stages
------

=============  ====================  ===================  =============================
stage          setup, slow (ns)      hold, fast (ns)      other
=============  ====================  ===================  =============================
placement      +0.673, ideal clock
clock tree     +1.047                +0.001               insertion 2.160 ns at CTS
global route   +0.208                +0.055               2 tracks of overflow; the
                                                          worst is a reset recovery path
detail route   +1.074                +0.060               0 violations, 0 antenna
sign-off       +1.128                +0.054               IR drop 0.214%, power 50.90 mW
=============  ====================  ===================  =============================

Worst paths by class
--------------------

At the slow corner on the hand-off parasitics (``paths_slow.rpt``), against release
1.2's final layout (eco1, the same report made on this session's rebuild of it). A
cause is given where the two worst paths were read; the other classes were not
examined beyond their slack.

=======================  ===========  =========  ===================================================
class                    release 1.2  portrait   cause
=======================  ===========  =========  ===================================================
register to register     +0.688       +1.074     release 1.2's worst path (decision header to
                                                 ``rec_tdata``) gained slack with the decision
                                                 unit beside the record pins; the portrait's
                                                 worst is in the sequencer's context
sequencer context        +0.747       +1.074     not examined
slice accumulate         +1.527       +1.903     not examined
best of eight            +2.128       +2.868     not examined
decision cost add        +1.859       +1.736     within the decision unit (``input_sad`` to
                                                 ``total``); not examined further
SRAM read                +2.362       +2.657     the cursor SRAM's data to its read register
SRAM inputs              +3.608       +3.855     the current-block SRAMs' enables
bank address registers   +2.710       +1.845     the fetcher's drain counter drives the address
                                                 of both columns' banks through rebuffered nets
                                                 with 0.4 to 0.9 ns slews
fabric inputs            +1.005       +1.206     not examined
fabric outputs           +3.117       +2.664     ``fab_rready`` from its register to the pin;
                                                 the fabric pins closed up over the channel
capture inputs           +0.981       +1.437     not examined
capture output           +2.619       +2.418     not examined
record input             +0.877       +1.375     the record pins stand beside the decision unit
record outputs           +2.482       +3.330     the same
ring inputs              +18.372      +16.369    the ring registers stand in the east region,
ring outputs             +20.906      +20.065    about 800 um from their pins (R50)
reset ports              +1.360       +1.737     not examined
register resets          +1.385       +1.931     not examined
=======================  ===========  =========  ===================================================

Spare islands
-------------

=====================================  ===================================================
figure                                 portrait
=====================================  ===================================================
islands                                97, fixed at the floorplan before global placement
spares by type                         97 each of ``sdfrbpq_1``, ``o21ai_1``, ``a21oi_1``,
                                       ``a22oi_1``, ``nor2_1``, ``inv_1``, ``xnor2_1``,
                                       ``buf_2``; 194 ``nand2_1``; 970 in all
tie cells                              291 ``tielo``, 97 ``tiehi``
share                                  2.78% of 34,926 routed cells (aim at most 2.5%)
sites and area used                    9,215 sites, 16,719.7 um2 (0.68% of the core),
                                       ties included
largest distance, cell to full island  146.5 um at (385.2, 1,033.8); 0 of 34,926 beyond
                                       150 um
spare flop clocks                      97 on ``core_clk``'s tree, counted apart by the own
                                       clock report
=====================================  ===================================================

The spare map (``build/portrait/floorplan/spare_map.txt``) and the spare check's
report go into the hand-off's reports folder.

Sign-off
--------

``make signoff`` ran as one command from a clean checkout of commit e6002ed beside
the project's own, with ``build`` on an empty cache folder. It took 127 minutes
(7,620 s) and ended with ``MAKE SIGNOFF EXIT 0``.

It rebuilt release 1.1's level, eco1, the grade, the spares layout and eco2, then
built the portrait derivative to GDS and its views. Every level was signed off with
the release bars and the lock comparison, and every own check that the run chains
passed on all six layouts.

==========================  ======  ==========================================
level                       passed  not applicable
==========================  ======  ==========================================
``hoarfrost_me``            30      frozen, rebuilt, levels, faults
``hoarfrost_me_eco1``       32      rebuilt, levels
``hoarfrost_me_s160``       31      rebuilt, levels, faults
``hoarfrost_me_spares``     31      rebuilt, levels, faults
``hoarfrost_me_eco2``       32      rebuilt, levels
``hoarfrost_me_portrait``   32      rebuilt, levels
==========================  ======  ==========================================

Every ``report.json`` reads verdict PASS, release true and nothing left out. The
five earlier final DEFs matched ``signoff/release_defs.sha256`` and the grade's pin
table matched release 1.2's. The record check passed 17 of 17 on each level, so the
portrait's figures equal those of the run with ``--record``, and its final DEF
(SHA-256 c1b2360e…) is byte-identical to the one built in the project's own folder.
The three portrait pictures made from the release run's build are pixel-identical to
the committed ones.

On the portrait, every own check passed: the clock report at slow (insertion 2.149
ns, register skew 0.181 ns) and at fast (0.939 ns, 0.084 ns), both with the 97 spare
flip-flops counted apart and every SRAM offset met; manufacturability (0
departures); scan shift through all eight chains; the four-state reset at 7.518 ns;
the cursor inputs check; every view check; the spare check with the 150 um bound
(146.5 um, 0 of 34,926 cells beyond); and the hand-off folder with the pin table and
the spare map.

========================================  ===========================================
figure (sign-off unless named)            portrait
========================================  ===========================================
setup at slow, hold at fast               +1.128 / +0.054 ns
core clock insertion / skew               2.001 / 0.156 ns
clock slew                                61.7 ps
port skew                                 0.070 ns
static IR drop, worst rail                0.214% (2.57 mV)
power on the workload, typical            50.90 mW (goal 52.0 mW; +0.91% over the
                                          spares layout)
wire length                               2,712 mm, 300,262 vias
die, width and height                     2,520,410 um2, 1,341.90 um x 1,878.24 um
frozen                                    ports and pin order equal to eco2's
macroblock rate                           177 cycles
========================================  ===========================================

The release run leaves the kit's extra DRC rules out (over 10,000 cells), and density
was not checked, as on every release. During release 1.6's work, ``signoff run
signoff/hoarfrost_me_portrait.toml --only drc --out build/signoff/portrait_extradrc``
(no release bar, so the extra rules run) passed on the portrait's GDS built in the
project's folder from the final DEF above: 862 KLayout rules, 0 markers, 1,579 s,
with the GDS checks against the database passing. The SRAMs are the kit's black
boxes, not checked inside.

CI and later commits
--------------------

``.ci/run`` on a clean clone with an empty HOME passed on commit 8bdfdaa in 12
minutes 31 seconds, on 027533b, after the release records, in 12 minutes 35 seconds,
and on 57e7e54, after the tidy below, in 12 minutes 21 seconds.

Commits after e6002ed change documents, the run table, the sign-off excerpt and the
pictures. One tidy (d7a5c94) rewraps a docstring in ``flow/plan.py`` and shortens a
comment in ``derivatives/portrait.mk``. After it the floorplans of release 1.1, the
grade and the portrait rebuilt byte-identical, and all six final DEFs kept their
hashes.

Open
----

- The spare share, 2.78% against at most 2.5%, stands as the row
  ``release-1.5:spare_share`` of ``tb/pending``.
- Global routing leaves 2 tracks of overflow on 2 gcell edges in the spine. The flow
  runs on to detailed routing without a stop, and detailed routing clears them with
  0 violations.
- No script counts the Via4 arrays on each R90 SRAM's supply pins (R52). Sign-off's
  grid, IR drop and LVS checks stand for it.
