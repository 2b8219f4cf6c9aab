# Hoarfrost-ME

Hoarfrost-ME is the motion estimator of a KVM-over-IP screen encoder. For every
16x16 luma macroblock of the captured desktop, up to 1920x1200 at 60 frames/s, it
chooses a motion vector or marks the block unchanged or intra, leaving out every
pixel under the chip's OSD rectangles and its emulated hardware cursor. It reads
reference windows over a 128-bit AXI4 port, takes the capture on a 64-bit
AXI4-Stream, writes one 64-bit record per macroblock, and is configured over a
25 MHz register ring. The block is one flat level, `hoarfrost_me`, in IHP SG13G2
at 133 MHz, with nine SRAMs, and comes also as the speed grade s160 at 160 MHz and
as the portrait derivative `hoarfrost_me_portrait`, the same block in an upright
outline of 1,341.90 um x 1,878.24 um.

<img src="runs/pictures/layout.png" width="400" alt="routed hoarfrost_me, release 1.2"> <img src="runs/pictures/s160_layout.png" width="400" alt="routed hoarfrost_me, grade s160">

Release 1.2 at 133 MHz (left) and the grade s160 at 160 MHz (right), both from the
release 1.3 run. The spare islands of release 1.4 and eco2's used spares and routed
nets are in `runs/pictures/spares_islands.png` and `runs/pictures/eco2_spares.png`,
and the portrait derivative's layout, floorplan and global route congestion in
`runs/pictures/portrait_layout.png`, `portrait_floorplan.png` and
`portrait_congestion.png`.

The specification is `doc/plan.rst` with `doc/interface.rst`, the review findings
and what covers them are in `doc/design_review.rst`, and the chip team's notes are
in `doc/integration.rst`.

## Status

Release 1.5 adds the portrait derivative, `hoarfrost_me_portrait` in
`build/portrait`, for a chip whose slot is upright (plan, Portrait derivative;
`runs/17_portrait.rst`). It is eco2's function, its patched copy synthesized anew,
laid out in a 1:1.4 outline of the block's area with the same pins on the same edges
in release 1.2's order. The four banks stand R90 in two columns whose pin edges face
one SAD channel, the block's floorplan mirrored about the diagonal through the
southwest corner, and 97 spare islands are placed as fixed cells at the floorplan,
before global placement. Its settings are passed by name to the shared stage scripts
(`derivatives/portrait.mk`), and its sign-off configuration
(`signoff/hoarfrost_me_portrait.toml`) freezes its ports and pin order against eco2's
final DEF and holds power to the 52.0 mW goal. A review of its floorplan plan gave
R49 to R59.

Release 1.5 is signed off: `make signoff`, run as one command from a clean checkout
of commit e6002ed beside the project's own, rebuilt release 1.1's level, eco1, the
grade, the spares layout and eco2 and gave `SIGNOFF PASS` for `hoarfrost_me`,
`hoarfrost_me_eco1`, `hoarfrost_me_s160`, `hoarfrost_me_spares` and
`hoarfrost_me_eco2`, found their five final DEFs equal to the recorded hashes and the
grade's pin table equal to release 1.2's, then built the portrait derivative to GDS
and its views and gave `SIGNOFF PASS` for `hoarfrost_me_portrait` (32 passed), all
with the release bars and the lock comparison; every check of the project's own that
it chains passed on the six layouts, the portrait's spare check with the 150 um
bound among them (127 minutes, `runs/17_portrait.rst`). The portrait reads setup
+1.128 ns, hold +0.054 ns, 50.90 mW on the workload against the 52.0 mW goal,
insertion 2.149 ns and register skew 0.181 ns in the own clock report, IR drop
0.214%, 34,926 routed cells, and 97 spare islands with every cell within 146.5 um
of a full one; its spare share, 2.78%, misses the 2.5% aim (open points). Its final
DEF is byte-identical to the one built in the project's own folder, and the record
check passed 17 of 17 on each level. `.ci/run` on a clean clone with an empty HOME
passes on commit 8bdfdaa in 12 minutes 31 seconds and on commit 027533b, after the
release records, in 12 minutes 35 seconds, and on commit 57e7e54, after the tidy
below, in 12 minutes 21 seconds. Commits after e6002ed change documents,
the run table, the sign-off excerpt and the pictures, and one tidy (d7a5c94) rewraps
a docstring in `flow/plan.py` and shortens a comment in `derivatives/portrait.mk`;
after it the floorplans of release 1.1, the grade and the portrait rebuilt
byte-identical and all six final DEFs kept their hashes.

Release 1.4 makes the 133 MHz block ready for changes in metal alone and proves it
with one (plan, Spare cells and metal-only changes; `runs/16_spares_eco2.rst`). The
spares layout, `hoarfrost_me_spares` in `build/spares`, is release 1.2's routed
database with 126 islands of ten spare cells and four ties in free sites, in place
of filler cells, with no start cell moved or resized (`eco/spares.py`); the spare
map is part of its hand-off. eco2, `hoarfrost_me_eco2` in `build/eco2`, adds
`STATUS` bit 22 (a cursor shape write was refused since `STATUS` was last read) and
`ID` 0x48460003 as a patch after eco1's (`eco/eco2.patch`), and its layout maps the
netlist delta onto free spares and routes only the changed nets, so that it changes
Metal1 to Metal4 and Via1 to Via3 and no cell (`eco/map_spares.py`,
`eco/route_nets.py`). Each has its own sign-off configuration with the block's
limits and a `[frozen]` table: the spares layout keeps placement, ports, pins, pin
order and outline, eco2 the base layers and Via4 to TopMetal2 besides.

Release 1.4 is signed off: `make signoff`, run as one command from a clean checkout
of commit 9a9e356 beside the project's own, rebuilt release 1.1's level, eco1 and the
grade and gave `SIGNOFF PASS` for `hoarfrost_me`, `hoarfrost_me_eco1` and
`hoarfrost_me_s160`, found the three final DEFs equal to the recorded hashes, then
built the spares layout and eco2 to GDS and their views and gave `SIGNOFF PASS` for
`hoarfrost_me_spares` (31 passed) and `hoarfrost_me_eco2` (32 passed), all with the
release bars and the lock comparison; every check of the project's own that it chains
passed on the five layouts (115 minutes 17 seconds, `runs/16_spares_eco2.rst`). The
spares layout reads setup +0.793 ns, hold +0.049 ns, 50.442 mW on the workload
(+0.60% over release 1.2) and 1,676 cells added with none moved or resized; eco2
reads the same slack, 50.438 mW, no cell added, removed, moved or resized, 41 nets
rerouted and Via4 to TopMetal2 unchanged. The record check passed 17 of 17 on each
level, so the partial runs with `--record` on 82ab9db's layouts give the same
figures. Beside the release run, the kit's extra DRC rules (862 rules) passed on the
spares layout, eco2, release 1.1's level, eco1 and the grade in runs of their own
(0 markers). `.ci/run` on a clean clone with an empty HOME passes on commit 9a9e356
in 10 minutes 4 seconds and on commit ede64cd, after the release records, in 13
minutes 8 seconds. Commits after 9a9e356 change only documents, the run table and the
sign-off excerpt.

Release 1.3 adds the speed grade s160, the block with `core_clk` at 160 MHz
(6.25 ns), beside release 1.2 at 133 MHz. The grade is release 1.2's function laid
out anew from synthesis as a drop-in for release 1.2: the same outline, SRAM sites,
pins, ring clock, port budgets in ns and limits (plan, Speed grade s160;
`runs/15_s160.rst`). It needs no RTL change. It builds in `build/s160` from the
eco1 copy of the sources, with its own design file, functional constraints
(`constraints/s160/func.sdc`), settings (`grades/s160.mk`) and sign-off
configuration (`signoff/hoarfrost_me_s160.toml`), which also freezes its ports, pins,
pin order and outline against release 1.2's final DEF. Two settings differ from
release 1.2's flow: every pin is placed from a table of release 1.2's pin positions,
and the 32 bank address registers stand by their multiplexers instead of at the bank
pins.

Release 1.2 is release 1.1's routed block with one functional ECO, eco1: the
frame-end record counts the frame's unchanged (mode 1) and intra (mode 2) macroblock
records in bits 39:26 and 53:40, and `ID` reads 0x48460002 (`doc/interface.rst`).
Release 1.1's RTL, scripts and settings give the same final database as before, which
is the ECO's start. The RTL and test change is `eco/eco1.patch`, applied to a copy
of the sources, and the ECO stages in `eco/` edit the start database with the netlist
delta between a synthesis of that copy and the routed netlist (plan, ECOs;
`runs/14_eco1.rst`). The ECO has its own sign-off configuration,
`signoff/hoarfrost_me_eco1.toml`, with the block's limits, a `[frozen]` table and its
own goals. The release run checks that releases 1.1 and 1.2 rebuild to the final
DEFs that were signed off (`signoff/release_defs.sha256`).

Release 1.3 is signed off: `make signoff`, run as one command from a clean checkout
of commit d5ea0ec beside the project's own, rebuilt release 1.1's level and gave
`SIGNOFF PASS` for `hoarfrost_me`, built eco1 and gave `SIGNOFF PASS` for
`hoarfrost_me_eco1`, found both final DEFs equal to the recorded hashes, then built
the grade to GDS and its views and gave `SIGNOFF PASS` for `hoarfrost_me_s160`, all
with the release bars and the lock comparison, and every check of the project's own
that it chains passed on the three layouts (66 minutes 29 seconds,
`runs/15_s160.rst`). Commits after d5ea0ec change only documents, the run table, the
sign-off excerpt and the pictures, apart from one tidy of the make files (ea3544a):
the reset simulation's core period and the latency runs' arguments are now read
from the design files instead of being written again. It touches no layout input;
the reset check still runs at 7.518 and 6.25 ns and the latency runs give 187.0 and
203.1 cycles. `.ci/run` on a clean clone of commit d5ea0ec with
an empty HOME passes in 12 minutes 17 seconds, run beside the release run, and on
one of commit b58447f, which records the release, in 11 minutes 14 seconds, and
on one of commit cb3eb2b, after the tidy, in 11 minutes 13 seconds. Releases
1.0 to 1.2 stay buildable from their commits.

RTL freeze was declared at commit 5453e47, and the outline is fixed with it: core
1,858.08 um x 1,319.22 um, die 1,878.24 um x 1,341.90 um (2.520 mm2), derived in the
plan and held by the locked die area goal. Two reviews after the freeze changed the
RTL (R15 to R24), a review of release 1.1's clock plan changed the flow (R25 to
R29), a review of the ECO plan changed the ECO scripts (R30 to R36), and a review
of the grade's timing budget and layout changes placed its pins from release 1.2's
table, rebuilt the budget's first layout and added the latency run (R37 to R41).
Each fault has a directed bench run, a check or a run that covers it, or stands open
below (`doc/design_review.rst`). The bench, `design.json` and the generated cases are
locked from release 1.1 on, and `eco/eco1.patch` from release 1.3 on; the bench and
cases of release 1.2 and of the grade are the patched copy's.

Open points:

- The portrait derivative's spare share is 2.78% (970 spares in 97 islands against
  34,926 routed cells, spares and ties apart), over the aim of at most 2.5%, while
  every cell lies within 146.5 um of a full island. Three covers and a local search
  were tried (`runs/17_portrait.rst`): the reach of an island is cut by every halo,
  the corridor and the core edges. The row stands in `tb/pending`.
- The portrait derivative's first floorplans and placements were run before its
  plan section was written, while the floorplan script was extended for the shape;
  the plan's estimates use release 1.2's figures and the geometry only, and the run
  record gives the order.
- Global routing of the portrait derivative leaves 2 tracks of overflow on 2 gcell
  edges in the spine (release 1.1's level leaves 19), and detailed routing clears
  them with 0 violations. The flow runs on to detailed routing without a stop.
- The plan's SRAM clock estimate for the portrait (1.25 to 1.4 ns) was far above the
  layout's 0.43 to 1.03 ns, since the tree taps the SRAMs from the trunk; every
  offset is met with room.
- A script check that counts the Via4 arrays on each R90 SRAM's supply pins (R52)
  is not written; sign-off's grid, IR drop and LVS checks stand for it.
- The plan's aim of 150 um from every cell to a full island is missed at one place,
  the channel between the two vote SRAMs, where no island finds room within 120 um:
  six cells stay up to 163.8 um from one. Reaching the other far cells took 67
  islands beyond the lattice's 59, so the layout holds 1,260 spares, 3.56% of the
  cells, against the plan's estimate of 700 (about 2%). An island's spares spread up
  to 60 um where rows are crowded, and the distance is measured to the farthest one.
  Both misses stand in `tb/pending`, whose locked row `*` lets the project's copy
  list any item.
- 38 of the 126 spare flops keep their clocks on a tie, since no register leaf with
  room lies within 40 um; a change that uses one hangs its clock in metal, as eco2
  did. The spares configuration leaves the clock tree out of its frozen table,
  because sign-off counted the first layout's tied spare flops as flops added to the
  tree.
- The directed check of a refusal in the same `ring_clk` cycle as a `STATUS` load
  is unreachable: the node's packet registers hold the refused write on the edge
  after its header. `shape_burst` reaches the two nearest timings.
- eco2's netlist delta needs `--justify-rare` (the `STATUS` read decode is true on
  too few random words), and one rare net with more than 20 leaves is not
  justified; sign-off's equivalence check on the final layout is the proof.
- The mapping's path for a constant (a tie of the right polarity with room) was not
  exercised; eco2 needs none.
- The grade's first estimate of its size (35,650 routed cells) was written after its
  first layout, not before it (R39). The grade holds 35,100, release 1.2 35,352.
- The grade's bank address class reads +1.446 ns against +1.709 ns before the
  address registers moved: the long wire after the multiplexer is gone (0.008 pF
  where a `buf_1` drove 0.093 pF), and the worst path is now the select's fanout,
  where a `nand2_1` drives 0.074 pF at 0.69 ns. The slack needs no more work, and
  the select was not restructured.
- Release 1.2 holds 35,352 routed standard cells: eco1 added 351 (28 registers, 202
  gates of the netlist delta, 7 tree branch buffers and 114 repair cells) and removed
  40, where the plan estimated 380 added. Sign-off's `cells_added` leaves the 3
  diodes out and reads 348.
- No bench run reaches bits 11 to 13 of the frame-end counts (R36): the largest
  frame in a case has 1,440 records, and a frame of 2,048 or more would cost 8 to
  40 s of the 40 s that all runs may take together. A counter cut to 11 bits would
  pass every run; the RTL's widths and sign-off's RTL check stand in.
- The ECO's netlist delta proposes its matches by simulation. Its proof before repair
  is sign-off's equivalence check on the edit stage's layout, because the
  equivalence checker that proves the placed netlist gave no answer on the routed
  one in 12 minutes (`tools/README.rst`).
- Release 1.1's target on routed cells: **35,041, 41 over its target of 35,000** (from 37,457; hold
  cells 223 against the target of under 1,000). Three trials after the last fix met
  the count but missed another limit: 200 um clock clusters gave 34,707 cells and
  50.48 mW, over release 1.0's power; a slower leaf slew aim on top gave 34,916 cells
  and 49.17 mW but four departures from the clock rule in routing. What limits it is
  hold repair once the vias are extracted right (223 cells, most of them between
  registers behind different clock gates) and the clock tree's leaves. The row
  stands in `tb/pending`, the project's list of open items
  (`runs/13_release_1_1.rst`).
- The requirements' "about 32,000 cells as placed": 35,352 routed in release 1.2
  (release 1.1: 33,229 before the clock tree and 35,041 routed), with `POSITIONS` at
  its smallest accepted value; the plan's Size section counts them by origin.
- `make -n signoff` is no dry run: its recipes call make recursively, and make runs
  such lines under `-n`, sign-off included.
- Two mutants survive with written reasons (`runs/07_mutants.rst`): both remove a
  reset that no port can observe.
- The fabric bandwidth figures in the plan are measured on the testbench's content,
  not on captured desktops.
- Capture-mode scan (test patterns) is not covered; only shifting is simulated.
- The kit's density rules were not checked: the GDS has filler cells but no metal
  fill, which the integration notes leave to the chip.
- Release runs leave the kit's extra DRC rules out above 10,000 cells. They were run
  beside the release 1.4 run, in runs of their own without the release bar, on all
  five layouts of that run (release 1.1's level, eco1, the grade, the spares layout
  and eco2): 862 rules, 0 markers on each, 48 to 52 minutes each on one core
  (`runs/16_spares_eco2.rst`). They are not part of `make signoff`.
- The sign-off comparison of the routed netlist with the RTL proves all but 81 of
  23,363 compare points; those (the activity adder of `block_input`) rest on 20,000
  random cycles, as the check's note says.
- A look-ahead starting on the edge that takes a truncated frame's end (R23) is
  guarded in the RTL and by an assertion, but no bench run reaches that edge.
- A STATUS read or a shape header on the `ring_clk` edge at which the core reset
  falls samples the asynchronous assertion: the read may mix old counts and zeros,
  and the refused bit may go metastable for that one cycle (`runs/12_closure.rst`).
- Release 1.0's hand-off SPEF carries a tenth of the kit's via resistance, as the
  flow extracted then (`runs/13_release_1_1.rst`); release 1.1's does not.
- Only the functional mode's timing models are checked against flat timing (at the
  slow, typical and fast corners); the shift mode's are not.

## Releases

| release | commit | run | cells | setup (slow) | hold (fast) | power | mb cycles | rebuild |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 1bb1758 | `make signoff`, SIGNOFF PASS with `--release` (`runs/12_closure.rst`) | 37,457 | +1.023 ns | +0.084 ns | 50.1 mW | 177 | `git checkout 1bb1758 && make signoff` |
| 1.1 | aac248a | `make signoff`, SIGNOFF PASS with `--release` (`runs/13_release_1_1.rst`) | 35,041 | +0.809 ns | +0.049 ns | 49.95 mW | 177 | `git checkout aac248a && make signoff` |
| 1.2 | 1dc3d14 | `make signoff`, SIGNOFF PASS for `hoarfrost_me` and `hoarfrost_me_eco1` with `--release` (`runs/14_eco1.rst`) | 35,352 | +0.799 ns | +0.049 ns | 50.14 mW | 177 | `git checkout 1dc3d14 && make signoff` |
| 1.3 | d5ea0ec | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1` and `hoarfrost_me_s160` with `--release` (`runs/15_s160.rst`); the row gives the grade s160 at 160 MHz | 35,100 | +0.366 ns | +0.075 ns | 60.69 mW | 177 | `git checkout d5ea0ec && make signoff` |
| 1.4 | 9a9e356 | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1`, `hoarfrost_me_s160`, `hoarfrost_me_spares` and `hoarfrost_me_eco2` with `--release` (`runs/16_spares_eco2.rst`); the row gives the spares layout and eco2 | 37,116 | +0.793 ns | +0.049 ns | 50.44 mW | 177 | `git checkout 9a9e356 && make signoff` |
| 1.5 | e6002ed | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1`, `hoarfrost_me_s160`, `hoarfrost_me_spares`, `hoarfrost_me_eco2` and `hoarfrost_me_portrait` with `--release` (`runs/17_portrait.rst`); the row gives the portrait derivative | 36,284 | +1.128 ns | +0.054 ns | 50.90 mW | 177 | `git checkout e6002ed && make signoff` |

Each row's figures come from its release run on a clean checkout beside the
project's own. A release's hand-off folder is `make handoff` at its commit; from
release 1.2 on it holds the ECO's views, and from release 1.3 on `make
grade-handoff` collects the grade's in `build/handoff_s160/`, and from release 1.5 on
`make portrait-handoff` the portrait derivative's in `build/handoff_portrait/`.
Release 1.3 carries release 1.2 unchanged (its final DEF is byte-identical) beside
the grade, and releases 1.4 and 1.5 carry every earlier layout unchanged.

## Targets

By grade: release 1.2 at 133 MHz from its release run on the ECO layout of commit
1dc3d14, and the grade s160 at 160 MHz from the release 1.3 run of commit d5ea0ec
(`runs/15_s160.rst`), whose figures equal those of the partial runs with `--record`
on the same layout. Figures are in
`runs/signoff.csv` and `runs/signoff_excerpt.txt`. Slow corner is 1.08 V and 125 C
with maximum RC, fast is 1.32 V and -40 C with minimum RC, both with 5% OCV. The
limits are the same for both grades apart from the core period.

| target | limit | release 1.2 | s160 | source |
|---|---|---|---|---|
| core clock, setup (slow, 0.23 ns uncertainty) | 7.518 ns (1.2), 6.25 ns (s160) | +0.799 ns | +0.366 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.049 ns | +0.075 ns | sign-off `slack` |
| ring clock, setup and hold | 25 MHz | met in `func` and `shift` | met in `func` and `shift` | sign-off `slack` |
| port budgets (fabric 3.0, capture 3.8, record 2.7, ring 18 ns) | from the mean arrival | port registers within 0.069 ns of the mean | within 0.095 ns | sign-off `sdc`, `clocks` |
| core clock insertion | 2.7 ns at most | 1.822 ns (sign-off), 1.949 ns (own report) | 1.961 ns (sign-off), 2.158 ns (own report) | sign-off `clocks`, `flow/clock_report.tcl` |
| core clock register skew | 0.6 ns at most | 0.187 ns (sign-off), 0.156 ns (own report) | 0.229 ns (sign-off), 0.229 ns (own report) | same |
| SRAM clock offsets | at least what each SRAM's input hold needs | every SRAM, least margin 0.042 ns (fast) | every SRAM, least margin 0.086 ns (fast) | `flow/clock_report.tcl` |
| static IR drop per rail | 3% at most | VDD 0.138%, VSS 0.201% | VDD 0.19%, VSS 0.21% | sign-off `ir`, fed at the chip strap crossings |
| macroblock rate on the sustained workload | 240 cycles at most | 177 cycles | 177 cycles; 187.0 at a 77-cycle fabric latency | `FIGURE mb_cycles`, workload run; `make grade-latency` |
| manufacturability rules | 0 departures | 0 | 0 | `make manufacturability` |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | 2,520,410 um2 | sign-off `goals` |
| SRAM area | 600,700 to 600,900 um2 | 600,805 um2 | 600,805 um2 | sign-off `goals` |
| ports, pins, pin order, outline | release 1.2's (s160) | -- | equal | sign-off `frozen` |
| standard cells as placed | about 32,000 | 35,352 routed | 35,100 routed | sign-off `placement`, `make reports` |
| power on the workload, typical corner | s160: 63.3 mW at most | 50.14 mW | 60.69 mW | sign-off `power` |
| ECO cells added (eco1) | twice the plan's estimate of 380, 760 | 348 (diodes aside) | -- | sign-off `frozen`, `goals` |
| ECO cells moved (eco1) | 0 | 0; 40 removed, each named in `[frozen]` | -- | sign-off `frozen`, `goals` |
| ECO nets rerouted (eco1) | 2% of 35,670, 713 | 657 | -- | sign-off `frozen`, `goals` |
| ECO equivalence (eco1) | the new synthesis and the patched RTL | proved, RTL check passes | -- | sign-off `equiv`, `rtl` |
| routed standard cells (release 1.1) | 35,000 at most, hold cells under 1,000 | 35,041, hold cells 223 (open, see above) | -- | release 1.1 run, `make reports` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna, 0 router markers | the same | sign-off `drc`, `lvs`, `antenna`, `routing` |
| hand-off views against the layout | agree | abstract, models at slow, typ and fast within 20 ps, netlist, SPEF, GDS, constraints | the same, models within 3.0 ps | `make view-checks` |
| scan shift, four-state reset (at the grade's period), cursor SRAM inputs | pass | pass | pass (reset at 6.25 ns) | `tests/netlist/` |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches (the patched copy) | 99.65% lines, 99.03% branches (the same RTL) | sign-off `coverage` |

The metal levels of release 1.4 against the same limits, from the release 1.4 run of
commit 9a9e356 (`runs/16_spares_eco2.rst`):

| target | limit | spares | eco2 | source |
|---|---|---|---|---|
| core clock, setup (slow) | 7.518 ns | +0.793 ns | +0.793 ns | sign-off `slack` |
| hold (fast) | 0 or more | +0.049 ns | +0.049 ns | sign-off `slack` |
| core clock insertion / skew | 2.7 / 0.6 ns at most | 1.823 / 0.187 ns (sign-off), 1.949 / 0.156 ns (own report, spare flops apart) | the same | sign-off `clocks`, `flow/clock_report.tcl` |
| clock slew | 150 ps at most | 78.3 ps | 78.3 ps | sign-off `clocks` |
| SRAM clock offsets | at least what each SRAM's input hold needs | every SRAM, least margin 0.042 ns (fast) | the same | `flow/clock_report.tcl` |
| port budgets | from the mean arrival | port registers within 0.069 ns of the mean | the same | sign-off `sdc`, `clocks` |
| static IR drop, worst rail | 3% at most | 0.201% | 0.201% | sign-off `ir` |
| power on the workload, typical | within 1% of 50.14 mW (spares), of the spares layout's (eco2) | 50.442 mW (+0.60%) | 50.438 mW (-0.01%) | sign-off `power` |
| cells added, removed, moved, resized | spares: added at most 1,960, moved and resized 0; eco2: all 0 | 1,676, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| nets rerouted | twice the plan's estimate: 560 (spares), 80 (eco2) | 501 | 41 | sign-off `frozen`, `goals` |
| kept masks | eco2: base layers, Via4 to TopMetal2 | -- | unchanged | sign-off `frozen` |
| manufacturability rules | 0 departures | 0 | 0 | `make manufacturability` |
| DRC, LVS, antennas, routing | clean | 0 markers (also 0 on the kit's extra rules, run apart), LVS clean, 0 antenna, 0 router markers | the same | sign-off `drc`, `lvs`, `antenna`, `routing` |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | 2,520,410 um2 | sign-off `goals` |
| spare islands, largest distance from a cell to a full island | plan's aim 150 um | 126 islands, 1,260 spares (3.56%), 163.8 um, 6 cells beyond 150 um | 123 islands left full, 205.4 um | `eco/spares.py`, `eco/spare_check.py` |
| macroblock rate | 240 cycles at most | 177 | 177 | workload run |

The portrait derivative against the same limits and its own goals, from
the release 1.5 run of commit e6002ed (`runs/17_portrait.rst`):

| target | limit | portrait | source |
|---|---|---|---|
| core clock, setup (slow, with OCV) | 7.518 ns | +1.128 ns | sign-off `slack` |
| hold (fast) | 0 or more | +0.054 ns | sign-off `slack` |
| ring clock, setup and hold | 25 MHz | met in `func` and `shift` | sign-off `slack` |
| port budgets | from the mean arrival | port registers within 0.070 ns of the mean | sign-off `sdc`, `clocks` |
| core clock insertion / register skew | 2.7 / 0.6 ns at most | 2.001 / 0.156 ns (sign-off), 2.149 / 0.181 ns (own report, 97 spare flops apart) | sign-off `clocks`, `flow/clock_report.tcl` |
| SRAM clock offsets | at least what each SRAM's input hold needs | every SRAM; at slow each SRAM leads its registers by 0.821 to 1.485 ns against 0.57 to 0.71 ns | `flow/clock_report.tcl` |
| clock slew | 150 ps at most | 61.7 ps | sign-off `clocks` |
| static IR drop, worst rail | 3% at most | 0.214% | sign-off `ir` |
| manufacturability rules | 0 departures | 0 | `make manufacturability` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna, 0 router markers | sign-off `drc`, `lvs`, `antenna`, `routing` |
| die area, width, height (locked goals) | the block's area; 1,341.90 um x 1,878.24 um | 2,520,410 um2; 1,341.90 um x 1,878.24 um | sign-off `goals` |
| macroblock rate | 240 cycles at most | 177 | `FIGURE mb_cycles`, workload run |
| power on the workload, typical (goal) | 52.0 mW at most | 50.90 mW | sign-off `power`, `goals` |
| routed standard cells, spares and ties apart | 36,400 at most | 34,926 | `make reports`, `eco/spare_check.py` |
| ports, pin order | eco2's | equal | sign-off `frozen` |
| equivalence with eco2's function | proved | proved, RTL check passes | sign-off `equiv`, `rtl` |
| spare islands | every cell within 150 um of a full island; about 2%, at most 2.5% | 97 islands, 970 spares (2.78%, open), 388 ties, 9,215 sites (16,719.7 um2), 146.5 um, 0 cells beyond | `eco/spare_check.py --fail-beyond` |
| hand-off views against the layout | agree | abstract, models at slow, typ and fast, netlist and parasitics, GDS, constraints | `make view-checks` |
| scan shift, four-state reset, cursor SRAM inputs | pass | pass | `tests/netlist/` |

Power on the workload run at the typical corner, by class (sign-off `power`):

| class | release 1.0 | release 1.1 | release 1.2 | s160 (160 MHz) |
|---|---|---|---|---|
| SRAMs | 21.24 mW | 21.24 mW | 21.24 mW | 25.54 mW |
| clock tree | 8.31 mW | 8.34 mW | 8.38 mW | 10.29 mW |
| registers and logic | 20.57 mW | 20.37 mW | 20.52 mW | 24.86 mW |
| total (with leakage) | 50.12 mW | 49.95 mW | 50.14 mW | 60.69 mW |

Routed standard cells by origin (`flow/cell_count.py`):

| cells | release 1.2 | s160 |
|---|---|---|
| synthesized logic | 27,998 | 27,796 |
| tie cells | 846 | 848 |
| scan enable tree | 1,028 | 1,028 |
| port buffers | 332 | 384 |
| electrical repair | 735 | 680 |
| timing repair | 2,613 | 2,748 |
| clock tree | 1,488 | 1,434 |
| hold repair | 225 | 79 |
| antenna diodes | 87 | 103 |
| total | 35,352 | 35,100 |

## Running it

`make ci` is the test command. It runs the model's self-test, checks that the
committed cases are what the generator writes, runs the sign-off command's lock,
design, bench, coverage and mutant checks, applies the ECO patch to a copy of the
sources and runs the same checks of the ECO's configuration on it (with the patched
model's self-test and cases), takes the design through synthesis,
floorplan, scan and global placement with its checks (the cursor SRAM input check
among them), proves the placed netlist
equal to the RTL, and runs the early sign-off on the placed DEF. It then does the
same for the grade s160 (lock, design and bench on its copy, its flow through
global placement with the equivalence proof and the early sign-off) and runs the
grade's workload at fabric latencies of 77 and 96 cycles (`make grade-latency`),
and applies eco2's patch after eco1's to a copy and runs its model's self-test, its
cases check and the lock, design, bench, coverage, mutant and fault checks of
`signoff/hoarfrost_me_eco2.toml` on it, and takes the portrait derivative through
synthesis of that copy, its floorplan with the spare islands, scan and global
placement with the placement check, the equivalence proof and the early sign-off
(`make portrait-flow`). `.ci/run` calls it. Mutants are drawn on
eco2's copy, which holds eco1's change, and no longer on eco1's, and coverage and
mutants are not run again on the grade, whose RTL is the eco1 copy. CI builds no
routed layout, so the spare islands, the mapping onto spares (and its stop on a
delta that needs more of a type than an island holds), the routing of changed
nets, the portrait derivative's clock tree, routing, spare check and pin table run
only in `make signoff`.

`make signoff` rebuilds release 1.1's level from the RTL to GDS and the hand-off
views, then runs `signoff run signoff/hoarfrost_me.toml --release` and the project's
own checks: the clock report at the slow and fast corners (insertion, register skew
and each SRAM's clock offset), the manufacturability check, the scan shift
simulation through every chain, the four-state reset simulation and the cursor SRAM
input check of the routed netlist, and the check of each hand-off view against the
layout (`make view-checks`). It then builds the ECO (`make eco`: the patched copy,
its synthesis, the netlist delta, the edit stage with its proof, repair and the
final database), its GDS and views, runs `signoff run
signoff/hoarfrost_me_eco1.toml --release` and the same own checks on the ECO's
database. It checks that releases 1.1 and 1.2 rebuilt to their recorded final
DEFs and that the grade's pin table is release 1.2's (`make release-defs`), builds
the grade (`make grade`), its GDS and views, runs `signoff run
signoff/hoarfrost_me_s160.toml --release` and the same own checks on it (the reset
simulation at 6.25 ns), and `make grade-latency`. It then builds the spares layout
(`make spares`: the islands, the routing of their new nets and the final database),
its GDS and views, runs `signoff run signoff/hoarfrost_me_spares.toml --release`
and the same own checks with the spare check (`eco/spare_check.py`), and does the
same for eco2 (`make eco2`: the patched copy's synthesis, the delta, the mapping onto
spares, the routing of the changed nets and the final database). It checks that
the five earlier layouts rebuilt to their recorded final DEFs and that the grade's
pin table is release 1.2's (`make release-defs`), and builds the portrait derivative
(`make portrait`: synthesis of eco2's copy, the floorplan with its spare islands,
placement, clock tree, routing, the final database, the spare check with the 150 um
bound and the pin table), its GDS and views, and runs `signoff run
signoff/hoarfrost_me_portrait.toml --release` and the same own checks on it. The
target fails if any of these fails. `make handoff` collects the ECO's views, `make grade-handoff` the grade's
(in `build/handoff_s160/`), `make spares-handoff` the spares layout's with the spare
map (in `build/handoff_spares/`) and `make eco2-handoff` eco2's (in
`build/handoff_eco2/`), `make portrait-handoff` the portrait derivative's with its
pin table and spare map (in `build/handoff_portrait/`), and `make reports` writes the
path, cell and hold cell reports and, for the ECO, the picture of its new cells.
Single stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `final`,
`gds`, `views` and `manufacturability`, each redone only when the content of its
inputs changes; the ECO's are reached through `make eco`, with the stages in
`build/eco1/` (`delta`, `edit`, `repair`, `final`). `tb/run.sh all` runs the
testbench alone.

The level is flat, so flat timing across a hierarchy has nothing to join.

Needed on the machine: the `signoff` command (the project's sign-off), the IHP
SG13G2 PDK at `$PDK_ROOT` and the flow platform at `$FLOW_HOME`, the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, Yosys, OpenROAD, KLayout, ImageMagick and Python 3 with NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hoarfrost_pkg.sv` sets `POSITIONS` |
| `tb/` | the self-checking testbench and the clock gate model for simulation |
| `model/` | the bit-exact reference model and its self-test |
| `tests/cases/` | generated test cases with their generator |
| `tests/netlist/` | scan shift and four-state reset simulations, and the cursor SRAM input check, of a netlist |
| `tests/views/` | checks of the hand-off views against the routed layout |
| `constraints/` | SDC by mode (`func`, `shift`) and interface; `s160/` holds the grade's functional mode |
| `flow/` | floorplan, pins, power grid, rules, scan, placement, clock tree, routing and check scripts |
| `eco/` | ECO patches (`eco1.patch`, `eco2.patch`), their faults, and the ECO scripts: netlist delta, edit and repair stages, spare islands, mapping onto spares, routing of changed nets, make rules, pictures |
| `grades/` | speed grades: make rules, the s160 settings, its design file writer and release 1.2's pin table |
| `derivatives/` | the portrait derivative's make rules and settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, pictures |
| `doc/` | plan, interface, design review, integration notes |
