Release 1.4: spare cells on release 1.2, and eco2 in metal
==========================================================

Two layouts, each an ECO of the one before. The spares layout (``build/spares``)
is eco1's final database with islands of spare cells in free sites. eco2
(``build/eco2``) adds ``STATUS`` bit 22 and ``ID`` 0x48460003 on it in metal alone.
Releases 1.1, 1.2 and 1.3 stay as they were: after the one shared script change
(``flow/place.tcl``'s pin register filter), release 1.1 rebuilt from its floorplan
and the grade from its floorplan, in folders of their own, to final DEFs with the
recorded SHA-256, and the grade's hash from release 1.3's run of d5ea0ec joined
``signoff/release_defs.sha256``.

The spares layout (``hoarfrost_me_spares``) puts 126 islands of ten spare cells and
four ties into free sites in place of filler cells, and moves or resizes no start
cell (``eco/spares.py``). Its spare map is part of its hand-off. eco2
(``hoarfrost_me_eco2``) applies ``eco/eco2.patch`` after eco1's, and its ``STATUS``
bit 22 tells that a cursor shape write was refused since ``STATUS`` was last read.
Its layout maps the netlist delta onto free spares (``eco/map_spares.py``) and
routes only the changed nets (``eco/route_nets.py``), so no cell changes. Each level
has its own sign-off configuration with the block's limits and a ``[frozen]`` table.
The spares layout's keeps placement, ports, pins, pin order and outline, and eco2's
keeps the base layers and Via4 to TopMetal2 as well.

Spare islands
-------------

The plan's estimates were set before the stage ran. The figures are the stage's
report (``build/spares/changes/spares.rpt``) and sign-off's frozen table.

==============================  =========  ===========================================
figure                          estimate   layout
==============================  =========  ===========================================
islands                         70         126 (59 on the lattice, 67 added)
spare cells                     700        1,260, 3.56% of 35,352
tie cells                       280        504
nets routed (tie nets, leaves)  280        501 (416 tie nets, 85 clock leaves)
cells added (sign-off)          980        1,676 (88 spare flops on clock leaves are
                                           not counted there)
fillers removed                 2,000      2,298 (1,261 placed again in the gaps)
sites used                                 11,970 (21,718 um2)
largest distance to an island   150 um     163.8 um; 6 cells beyond 150 um
power on the workload           +0.01 mW   50.442 mW, +0.30 mW (+0.60%) over 1.2
==============================  =========  ===========================================

The estimate of 70 islands took the lattice's 75 points less those on SRAMs and a
dozen more for the bound. The distance is measured to the farthest spare of an
island, and an island's spares spread up to 60 um from its point where the rows are
crowded, so the bound needs more islands than the lattice alone. Where a lattice
point finds no room it is left out (16 of 75). The one place where no island found
room within 120 um is the channel between the two vote SRAMs, (1559.3, 1124.6),
whose rows hold the SRAMs' pin registers and whose Metal2 covers most free sites.
Six cells there stay 150 to 163.8 um from a full island.

The plan's estimate of 700 spares was about 2% of the cells. The distance and the
share stand as the rows ``release-1.4:spare_distance`` and ``release-1.4:spare_share``
of ``tb/pending``.

What failed on the way:

- The row table kept only the last row segment of each height, so split rows lost
  their free sites and the first run found no room near (746.9, 1328.7).
- A first full run stopped adding islands at the first place without room and left
  890 cells beyond 150 um (review R47). It now sets that place aside and goes on.
  Lattice points moved onto the core's edges were also tried: 140 islands, 3.96%
  of the cells, for the same 163.8 um, so the lattice stays inside.
- The first route of the tie nets left two Metal spacing faults where a held Metal2
  wire ran within 0.2 um of a spare's pin (``spare_004_low2`` beside
  ``u_sad.g_position[1].difference[60]``, ``spare_094_low2`` beside ``_03491_``).
  Spares now keep 0.2 um between their pins and any Metal2.
- The placer's padding check failed on six spare flops placed one site from a
  padded neighbour. Two padded cells need two sites between them, and a padded
  spare's padding sites are cleared of fillers.
- With the spare flops' clocks tied low, sign-off's frozen table read::

      FAIL  frozen       5 of 6 items passed, 114 s
              fail clock_tree: 94 changes: spare_000_flop (added), spare_001_flop (added),
              spare_002_flop (added), spare_003_flop (added), spare_004_flop (added) and 89 more

  As the plan allows, each spare flop's clock went on its nearest leaf, and the
  clock tree left the frozen table. Placement was held: no start cell moved and the
  fillers removed were not counted. The router moved a leaf's old wires where the
  new branch joined them (``clknet_leaf_0__00529_``), so each leaf is routed anew.
- 126 islands with a tie high net each made 618 routed nets, over the goal of 560.
  The high tie now has no load, and every spare input sits on the three low ties.
- The own manufacturability check failed on 18 wires of ``clknet_leaf_24_core_clk``,
  which drives tree buffers and so is a trunk under the clock rule, and the clock
  report read 0.804 ns of register skew from three spare flops on leaves behind
  clock gates. Spare flops now take only leaves that drive registers alone, and the
  clock report counts spare flops (a scan enable from a tie cell) apart.
- With every spare flop on its nearest register leaf with room, 30 of 126 hung
  more than 60 um from their leaf's other pins (``spare_024_flop`` 299 um), and a
  record run of sign-off failed the clock slew limit::

      FAIL  clocks       14 of 16 items passed, 507 s
              fail slew/func/typ_1p20V_25C: 150.64 ps (at most 150), spare_095_flop/CLK; 4 of 7200 pins over

  Its power on the workload read 50.592 mW, 0.90% over release 1.2's. A spare flop
  now takes a register leaf only within 40 um (88 of 126), and the other 38 keep
  their clocks on the island's high tie.

eco2
----

The patch and its bench
~~~~~~~~~~~~~~~~~~~~~~~

``eco/eco2.patch`` changes ``ring_regs.sv`` (the bit, its set and clear, ``ID``),
the model and its self-test, the cases generator and the bench's prediction of bit
22 from the ring traffic. The bench holds twelve runs at most, and ``design.json``
had twelve, so the directed checks are a section of the ``shape_burst`` case with
``+refusal_timing``: set with bit 20, clear by a ``STATUS`` read with bit 20 kept,
reads and writes of other registers that leave it, the ring reset, and ``ID``. A
refusal in the same ``ring_clk`` cycle as a ``STATUS`` load cannot be reached: the
node's packet registers hold the refused write's address on the edge after its
header. The run reaches the two nearest timings, a refusal three edges before the
load and one one edge after it, and fails if either count is 0. The fault
``eco/faults/status_cleared_by_any_read.patch`` (the bit cleared by a read of any
register) is caught by ``shape_burst``: ``BENCH FAIL STATUS read 00100001: bit 22
is 0, but the refusals and STATUS reads on the ring give 1``.

The delta
~~~~~~~~~

The first delta against the routed netlist found only ``ring_out_data[0]``
changed. The new register reaches ``ring_out_data[22]`` only under the ``STATUS``
read decode, which the random words almost never hold, and the mend chosen was the
old net itself. Register inputs that read a new register now count as changed, a
mend onto the net it replaces stops the delta, and ``--justify-rare`` (eco2 only)
enumerates the support of each rare net of the changed cones and adds words that
hold its rare value; 73 of 74 were justified. eco1's delta is byte-identical without
the option. The delta is one register and seven gates (``nand2_1``, ``a21oi_1``, two
``a22oi_1``, ``and4_1``, ``inv_1``, ``o21ai_1``), two register pins moved and two
gates left without loads.

Mapping
~~~~~~~

========================================  ==========================================  ======  ===========
delta cell                                spare                                       island  um
========================================  ==========================================  ======  ===========
``u_ring.shape_refused_unread`` register  ``spare_081_flop``                          81      29.9
``nand2_1``                               ``spare_071_nand2a``                        71      66.4
``a21oi_1``                               ``spare_071_a21oi``                         71      92.3
``a22oi_1``                               ``spare_041_a22oi``                         41      28.9
``a22oi_1``                               ``spare_081_a22oi``                         81      98.0
``and4_1``                                ``spare_041_nand2b``, ``nand2a``, ``nor2``  41      7.0 to 85.2
``inv_1``                                 ``spare_081_inv``                           81      9.9
``o21ai_1``                               ``spare_081_o21ai``                         81      20.4
========================================  ==========================================  ======  ===========

The register's clock moved from its core leaf to ``clknet_leaf_18_ring_clk`` (5
loads before, 6 after), its reset to ``net10985`` of the ring reset's tree (7, then
8), and, since no scan enable net within 100 um had room, ``spare_081_buf`` hangs on
``scan_enable_745`` and drives one of its loads and the register's scan enable.
Chain 7 runs ``u_ring.packet_address[3]`` to ``spare_081_flop`` to
``u_ring.shape_overrun``, all on leaf 18, 670 long. The register keeps the spare's
name, and sign-off's equivalence check matched it.

The mapping stops when no free spare of a type is within the bound. On the eco2
delta with six more ``a22oi_1`` it read::

    map_spares: no free sg13g2_a22oi_1 spare within 150 um of (241.7, 1046.1) for eco2_test_1
    (sg13g2_a22oi_1): 2 within the bound are taken by this change, the nearest free one is
    spare_048_a22oi at 214.5 um

Nets and masks
~~~~~~~~~~~~~~

=====================  =========  ===============================================
nets                   estimate   layout
=====================  =========  ===============================================
new                    10         11
gain pins (extended)   20         16
routed anew            10         14 (11 tie nets, two clock leaves, the scan
                                  enable net, the chain's net)
cut back               --         3 (``_06008_``, ``_06253_``, a tie net)
rerouted (sign-off)    40         41
=====================  =========  ===============================================

The first route, within Metal1 to Metal4, laid the four extended nets that run on
Metal5 (``_00934_``, ``_05983_``, ``_06254_``, ``u_ring.intra_bias[6]``) again and
dropped 434 um of Metal5 and ten Via4s; the router's check stopped it (``_00934_:
the router moved or cut the old wiring``, review R42). A second, with the whole
range at Metal1 to Metal5, changed Metal5 only on ``_06253_``, which the mapping had
cut back within that range. With the router's range at Metal1 to Metal5 and the
mapping's at Metal1 to Metal4, sign-off's frozen table holds the base layers and
Via4 to TopMetal2 unchanged (11 of 11). eco2 changes Metal1 to Metal4 and Via1 to
Via3 only. Metal4 and Via3 changed on eight nets, among them the ring clock leaf.

Sign-off
--------

Release run
~~~~~~~~~~~

``make signoff`` as one command from a clean checkout of commit 9a9e356 beside the
project's own, with the build folder on an empty cache folder, ran for 115 minutes 17
seconds and gave five ``SIGNOFF PASS`` lines, each with the release bars and the lock
comparison (``report.json``: verdict PASS, release true, nothing left out), and
``MAKE SIGNOFF EXIT 0``::

    SIGNOFF PASS hoarfrost_me: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hoarfrost_me_eco1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS hoarfrost_me_s160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hoarfrost_me_spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hoarfrost_me_eco2: 32 passed; not applicable: rebuilt, levels

Release 1.1's, eco1's and the grade's final DEFs matched ``signoff/release_defs.sha256``
and the grade's pin table matched release 1.2's. The record check passed 17 of 17 on
each level, so the figures of the partial runs with ``--record`` on 82ab9db's layouts
are the release run's. The spares layout's and eco2's final DEFs from the release run
are byte-identical to those built in the project's own folder in this session
(SHA-256 029593dc... and c8ca7cda...). On both layouts every own check that the run
chains passed: the clock report at slow and fast, manufacturability (0 departures),
scan shift on all eight chains (chain 7 at 669 on the spares layout and 670 on eco2),
the four-state reset at 7.518 ns, the cursor SRAM inputs, and the view checks
(abstract, timing models at slow, typical and fast, netlist and parasitics, GDS,
hand-off constraints). Sign-off's figures (``runs/signoff_excerpt.txt``):

==============================  ===============  ===============  =============
figure                          release 1.2      spares           eco2
==============================  ===============  ===============  =============
setup, slow                     +0.799 ns        +0.793 ns        +0.793 ns
hold, fast                      +0.049 ns        +0.049 ns        +0.049 ns
clock insertion (sign-off)      1.822 ns         1.823 ns         1.823 ns
clock skew (sign-off)           0.187 ns         0.187 ns         0.187 ns
worst clock slew, typical       60.6 ps          78.3 ps          78.3 ps
port skew                       0.069 ns         0.069 ns         0.069 ns
IR drop, worst rail             0.201%           0.201%           0.201%
power on the workload           50.14 mW         50.442 mW        50.438 mW
routed wire                     2,730,811 um     2,747,882 um     2,750,113 um
cells added / removed           --               1,676 / 0        0 / 0
cells moved / resized           --               0 / 0            0 / 0
nets rerouted                   --               501              41
coverage, lines / branches      99.65 / 99.03%   99.65 / 99.03%   99.66 / 99.04%
macroblock rate                 177 cycles       177 cycles       177 cycles
==============================  ===============  ===============  =============

The power targets hold: the spares layout is 0.60% over release 1.2's 50.14 mW and
eco2 0.01% under the spares layout's. The own clock report of the release run reads
1.949 ns of insertion and 0.156 ns of register skew at slow and 0.892 and 0.124 ns at
fast on both layouts, with the 88 spare flops on leaves left out and every SRAM offset
met (least margin 0.042 ns, the decision SRAMs at fast: ``u_decision.u_vote0``'s
clock 0.282 ns before its earliest input register, where 0.240 ns is needed). These
equal release 1.2's own report. The 1.960 and 0.167 ns that this record gave
before the release run do not match the final layout's report, and are replaced.

The spare check of the release run (``spare_check.rpt`` of each level) gives the
spares layout's figures of the Spare islands table above, and on eco2's layout 1,249
free spares, 123 of 126 islands full and a largest distance of 205.4 um.

Before the release run
~~~~~~~~~~~~~~~~~~~~~~

Partial runs with ``--record`` on the layouts of commit 82ab9db, 21 checks each
(design, bench, size, placement, structure, macros, grid, routing, antenna, power,
ir, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
goals, frozen), all passed and wrote the two levels' rows of ``runs/signoff.csv``.
Gatesim, crossings and drc had not been run on the final layouts then.

A first full run with ``--record`` was stopped after 40 minutes in the kit's extra
DRC rules, which run on one core; the release run leaves them out above 10,000
cells, as before. Two earlier release runs were stopped: the first (commit 6647844)
because the record run found the clock slew fault, the second (5381a03) because CI
found that the fault patch no longer applied. A third, of 82ab9db, started at 04:26
UTC on 2026-12-21 and ended with the session before it reached the spares layout.

Extra DRC rules
~~~~~~~~~~~~~~~

Beside the release run, ``signoff run signoff/hoarfrost_me_spares.toml --only
drc,lvs,gatesim --out build/signoff/spares_extra2`` (no release bar, so the kit's
extra rules run) passed drc on the spares layout: 862 KLayout rules, 0 markers, in
2,873 s on one core. ``signoff run signoff/hoarfrost_me_eco2.toml --only
drc,lvs,gatesim,crossings,antenna --out build/signoff/eco2_extra`` passed the same
862 rules on eco2's layout in 3,096 s, with lvs, gatesim, crossings and antenna;
the spares run passed lvs and gatesim too, and a run before it, with no GDS built
yet, gave errors on drc and lvs and passed crossings and antenna. Both ran on GDS
streamed in the project's own folder from final DEFs byte-identical to the release
run's; the GDS files' hashes differ from the release run's, and each run's GDS checks
(wires and cells against the database) passed. Density was not checked.

After the release run, ``signoff run signoff/NAME.toml --only drc --out
build/signoff/NAME_extradrc`` in the release run's own clone passed the same 862
rules with 0 markers on release 1.1's level (2,899 s), eco1 (2,927 s) and the grade
(2,967 s), each on the GDS that the release run signed off.

CI and later commits
~~~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone with an empty HOME passed on commit 9a9e356 in 10
minutes 4 seconds, and on commit ede64cd, after the release records, in 13 minutes 8
seconds. Commits after 9a9e356 change only documents, the run table and the sign-off
excerpt.

Not checked
-----------

- Hold on the new chain link from ``u_ring.packet_address[3]`` to the spare flop
  rests on sign-off's shift mode timing; the scan shift simulation of eco2's
  netlist passes on all eight chains.
- The mapping's path for a constant (a tie of the right polarity with room) was
  not exercised: eco2 needs none.
- Density was not checked on any layout. The kit's extra DRC rules ran beside the
  release run, not within ``make signoff``.
- One rare net of eco2's delta, with more than 20 leaves, is not justified by
  ``--justify-rare``. Sign-off's equivalence check on the final layout is the proof
  for it.
