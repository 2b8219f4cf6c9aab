# Hoarfrost-ME

Hoarfrost-ME is the motion estimator of a KVM-over-IP screen encoder. For every
16x16 luma macroblock of the captured desktop, up to 1920x1200 at 60 frames/s, it
chooses a motion vector or marks the block unchanged or intra, leaving out every
pixel under the chip's OSD rectangles and its emulated hardware cursor. It reads
reference windows over a 128-bit AXI4 port, takes the capture on a 64-bit
AXI4-Stream, writes one 64-bit record per macroblock, and is configured over a
25 MHz register ring. The block is one flat level, `hoarfrost_me`, so its timing has
no hierarchy to join. It is laid out in IHP SG13G2 at 133 MHz with nine SRAMs in a
die of 1,878.24 um x 1,341.90 um, and comes also as the speed grade s160 at 160 MHz
and as the portrait derivative, the same block upright in 1,341.90 um x 1,878.24 um,
with eco3 as a metal-only change on it.

<img src="runs/pictures/layout.png" width="400" alt="routed hoarfrost_me_eco1, release 1.8 and 1.9">

The picture is the 133 MHz block (eco1's level) from the release 1.8 run of commit
a420103 (`runs/20_release_1_8.rst`); release 1.9 rebuilt that layout byte-identical.
`runs/pictures/` also holds the grade's layout, release 1.4's spare islands, the
portrait's layout, floorplan and congestion, and the used spares and changed nets of
eco2 and eco3 (`eco2_spares_1_9.png`, `eco3_spares_1_9.png`, with earlier releases'
beside them).
The specification is `doc/plan.rst` with `doc/interface.rst`, the review findings are
in `doc/design_review.rst`, the chip team's notes in `doc/integration.rst`, and a
record of each run that decided something in `runs/`.

## Status

Release 1.9 (commit 1ddad76) is signed off on all seven levels: `make signoff` from a
clean checkout gave `SIGNOFF PASS` with the release bars and the lock on each
(`runs/21_release_1_9.rst`). It lays eco2 and eco3 out on the sources of release 1.8,
which mended the snapshot load's reset crossing (design review R70); the block, eco1,
the grade, the spares layout and the portrait are release 1.8's layouts, rebuilt
byte-identical.

- **eco2** routes its changed nets with nothing new on Metal5 or `Via4`: the
  metal-only router now blocks new vias on every track of a closed layer and holds
  the old wiring of a net that gains pins.
- **eco3** maps onto the new portrait's spares within 180 um of each spare's cells,
  against the plan's 150 um (a listed miss), and its bit 23 holding register takes
  no reset, so the ring copy takes no data from a register that a core reset clears
  at once (R72, found by the reset crossing check on eco3's first new layout).

The release run took 4,868 s and exited 0. The kit's extra DRC rules, which release
runs leave out, gave 0 markers on all seven layouts, in runs apart and in eco2's
and eco3's sign-offs with `--record`.
`.ci/run` on a clean clone of dda270e with an empty HOME passed in 472 s. Commits
after 1ddad76 change documents, run records, pictures and comments, the router's
marker count and closed-layer lookup (ed5d608) and a tidy of the mapping's tie
handling (b136901), on which the spares', eco2's and eco3's mappings, routes and
final DEFs reran byte-identical.

## Targets

Every figure below comes from the release 1.9 run of commit 1ddad76
(`runs/21_release_1_9.rst`) and is in `runs/signoff.csv` and
`runs/signoff_excerpt.txt`. The slow corner is 1.08 V and 125 C with maximum RC, the
fast corner 1.32 V and -40 C with minimum RC, both with 5% OCV. A level's own goals
stand in parentheses. A dash marks a target that does not apply.

| target | limit | `hoarfrost_me` | `hoarfrost_me_eco1` | `hoarfrost_me_s160` | `hoarfrost_me_spares` | `hoarfrost_me_eco2` | `hoarfrost_me_portrait` | `hoarfrost_me_portrait_eco3` | source |
|---|---|---|---|---|---|---|---|---|---|
| sign-off verdict with the release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | `signoff run --release` |
| core clock setup (slow, 0.23 ns uncertainty) | 7.518 ns period (6.25 ns for s160) | +0.880 ns | +0.316 ns | +0.365 ns | +0.315 ns | +0.315 ns | +0.890 ns | +0.889 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.063 ns | +0.063 ns | +0.085 ns | +0.063 ns | +0.063 ns | +0.051 ns | +0.051 ns | sign-off `slack` |
| core clock insertion / register skew, own report (slow) | 2.7 / 0.6 ns at most | 2.243 / 0.198 ns | 2.243 / 0.198 ns | 2.185 / 0.224 ns | 2.244 / 0.200 ns, spare flops apart | 2.244 / 0.200 ns | 2.237 / 0.178 ns, 97 spare flops apart | 2.238 / 0.178 ns, 94 free spare flops apart | `flow/clock_report.tcl` |
| static IR drop, worst rail, fed at the chip's strap crossings | 3% at most | 0.186% | 0.186% | 0.263% | 0.176% | 0.176% | 0.254% | 0.254% | sign-off `ir` |
| power on the workload, typical corner | -- | 50.06 mW | 50.27 mW | 60.90 mW | 50.46 mW | 50.46 mW | 50.85 mW (52.0 mW at most) | 50.85 mW (51.9 mW at most) | sign-off `power` |
| macroblock rate on the sustained workload | 240 cycles at most | 177 | 177 | 177 | 177 | 177 | 177 | 177 | `FIGURE mb_cycles` |
| routed standard cells | about 32,000 as placed | 34,702 (35,000 at most), hold cells 27 | 34,884 | 35,040 | 36,494 with spares and ties | 36,494 | 35,081 without spares and ties (36,400 at most), 36,439 with them | 36,439, 34 spares now in use (3 of them `buf_2` for scan enables) | sign-off `placement`, `make reports` |
| manufacturability rules, the clock rule's spacing measured | 0 departures | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make manufacturability` |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| the kit's 862 extra DRC rules, run apart on the project build's GDS | 0 markers | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `signoff run --only drc`, and eco2's and eco3's `--record` runs |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | the same | the same | the same | the same | 2,520,410 um2, 1,341.90 um x 1,878.24 um (locked) | the portrait's | sign-off `goals` |
| cells added, removed, moved, nets rerouted | -- | -- | 226 added (760 at most), 45 removed, 0 moved, 472 nets rerouted (713 at most) | -- | 1,535 added (1,960 at most), none moved or resized, 460 nets rerouted (560 at most) | none added, removed, moved or resized, 34 nets rerouted (80 at most) | -- | none added, removed, moved or resized, 98 nets rerouted (180 at most) | sign-off `frozen`, `goals` |
| equivalence, and the RTL check | proved | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | sign-off `equiv`, `rtl` |
| reset crossings (own check), timed snapshot load both ways | none outside the allowed pairs | passes | passes | passes | passes | passes | passes | passes | `make reset-crossings`, `tests/netlist/snapshot_hold_timed.sh` |
| spare islands, farthest cell from a full island | 150 um (plan's aim, the portrait's bound) | -- | -- | -- | 115 islands, 1,150 spares (3.30%, open), 149.8 um, 0 cells beyond 150 um | 112 islands left full, 184.4 um | 97 islands, 970 spares (2.77%, open, against about 2% and 2.5% at most), 147.0 um, 0 cells beyond | 31 spares of 9 islands used, 166.5 um at most from their cells (open), 5 with a load beyond 150 um (open), 88 islands left full, 298.4 um | `eco/spare_check.py`, `eco/map_spares.py` |
| coverage, lines / branches | 90% | 99.65% / 99.04% (mended copy) | 99.66% / 99.04% (patched copy) | the same RTL | -- | 99.66% / 99.05% | -- | 99.66% / 99.06% (patched copy) | sign-off `coverage` |

## Releases

| release | commit | run | cells | setup (slow) | hold (fast) | power | mb cycles | rebuild |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 1bb1758 | `make signoff`, SIGNOFF PASS with `--release` (`runs/12_closure.rst`) | 37,457 | +1.023 ns | +0.084 ns | 50.1 mW | 177 | `git checkout 1bb1758 && make signoff` |
| 1.1 | aac248a | `make signoff`, SIGNOFF PASS with `--release` (`runs/13_release_1_1.rst`) | 35,041 | +0.809 ns | +0.049 ns | 49.95 mW | 177 | `git checkout aac248a && make signoff` |
| 1.2 | 1dc3d14 | `make signoff`, SIGNOFF PASS for `hoarfrost_me` and `hoarfrost_me_eco1` with `--release` (`runs/14_eco1.rst`) | 35,352 | +0.799 ns | +0.049 ns | 50.14 mW | 177 | `git checkout 1dc3d14 && make signoff` |
| 1.3 | d5ea0ec | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1` and `hoarfrost_me_s160` with `--release` (`runs/15_s160.rst`); the row gives the grade s160 at 160 MHz | 35,100 | +0.366 ns | +0.075 ns | 60.69 mW | 177 | `git checkout d5ea0ec && make signoff` |
| 1.4 | 9a9e356 | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1`, `hoarfrost_me_s160`, `hoarfrost_me_spares` and `hoarfrost_me_eco2` with `--release` (`runs/16_spares_eco2.rst`); the row gives the spares layout and eco2 | 37,116 | +0.793 ns | +0.049 ns | 50.44 mW | 177 | `git checkout 9a9e356 && make signoff` |
| 1.5 | e6002ed | `make signoff`, SIGNOFF PASS for `hoarfrost_me`, `hoarfrost_me_eco1`, `hoarfrost_me_s160`, `hoarfrost_me_spares`, `hoarfrost_me_eco2` and `hoarfrost_me_portrait` with `--release` (`runs/17_portrait.rst`); the row gives the portrait derivative | 36,284 | +1.128 ns | +0.054 ns | 50.90 mW | 177 | `git checkout e6002ed && make signoff` |
| 1.6 | 8366944 | `make signoff`, SIGNOFF PASS for the six levels above and `hoarfrost_me_portrait_eco3` with `--release` (`runs/18_portrait_eco3.rst`); the row gives eco3 | 36,284 | +1.128 ns | +0.054 ns | 50.90 mW | 177 | `git checkout 8366944 && make signoff` |
| 1.7 | fc255b2 | `make signoff`, SIGNOFF PASS for all seven levels with `--release` (`runs/19_release_1_7.rst`); every level laid out anew with the reset handshake mend; the row gives the 133 MHz block (eco1) | 34,765 | +0.971 ns | +0.079 ns | 50.16 mW | 177 | `git checkout fc255b2 && make signoff` |
| 1.8 | a420103 | `make signoff`, SIGNOFF PASS for the block, eco1, s160, the spares layout and the portrait with `--release`; eco2 fails its frozen layers and eco3 is not laid out (`runs/20_release_1_8.rst`); the row gives the 133 MHz block (eco1) | 34,884 | +0.316 ns | +0.063 ns | 50.27 mW | 177 | `git checkout a420103 && make signoff` |
| 1.9 | 1ddad76 | `make signoff`, SIGNOFF PASS for all seven levels with `--release` (`runs/21_release_1_9.rst`); eco2 and eco3 laid out on release 1.8's sources, the other five layouts byte-identical to release 1.8's; the row gives eco3 | 36,439 | +0.889 ns | +0.051 ns | 50.85 mW | 177 | `git checkout 1ddad76 && make signoff` |

Each row's figures come from its release run on a clean checkout beside the
project's own. At a release's commit `make handoff` collects its hand-off (eco1's
views from release 1.2 on), and later levels have hand-off targets of their own (below).
Release 1.3 carries release 1.2 unchanged (byte-identical final DEF) beside the
grade, and releases 1.4 to 1.6 carry every earlier layout unchanged. Releases 1.7
and 1.8 lay every level out anew (release 1.8 but eco2 and eco3, which release 1.9
lays out), and release 1.9's `make signoff` rebuilds the six levels before eco3 to
the final DEFs in `signoff/release_defs.sha256`.

## Running it

`make ci` is the test command, and `.ci/run` calls it: the model's self-test, the
cases check, the manufacturability check and the reset crossing check on their bad
inputs (`make rules-bad-input`, `make reset-crossings-bad-input`),
sign-off's function checks on each set of sources (the table's CI column), and three levels through global placement with their checks, the proof of
the placed netlist against the RTL and the early sign-off. CI builds no routed
layout, so routing, the spare mapping and its stop on an overloaded delta (`make
eco3-map-stop`) run only in `make signoff`. After the model, the cases and the source
copies, the function checks run beside the layout flows, and their log
(`build/ci/checks.log`) is printed when the flows end.

`make signoff` builds every level below to GDS and its views and runs `signoff run
signoff/LEVEL.toml --release` on each, with the own checks: the clock report at slow
and fast, manufacturability, scan shift, the four-state reset, the cursor SRAM inputs,
the reset crossings of the routed netlist, the timed snapshot load run (with the
layout's delays, and again with the holding registers' clock gate 1.1 ns late),
`make view-checks` and the spare check. `make release-defs` compares the six earlier
final DEFs with `signoff/release_defs.sha256` and the grade's pin table with release
1.2's. Any failing step fails the target.

| level | folder | built by | in `make ci` | hand-off |
|---|---|---|---|---|
| `hoarfrost_me` | `build/flow` | the single stages below, on the mended copy of release 1.1's sources (`build/handshake_reset`) | self-test and cases, lock, design, bench, coverage, mutants and faults, and the flow through global placement with the cursor SRAM input and reset crossing checks | -- |
| `hoarfrost_me_eco1` | `build/eco1` | `make eco`: patched copy, synthesis, netlist delta, edit stage with its proof, repair, final database | the patched copy's self-test and cases, then lock, design, bench and coverage | `make handoff`, `build/handoff/` |
| `hoarfrost_me_s160` | `build/s160` | `make grade`, then `make grade-latency` | lock, design and bench on eco1's copy, the flow through global placement, and `make grade-latency` at fabric latencies of 77 and 96 cycles | `make grade-handoff`, `build/handoff_s160/` |
| `hoarfrost_me_spares` | `build/spares` | `make spares`: islands, routing of their new nets, final database | -- | `make spares-handoff` with the spare map, `build/handoff_spares/` |
| `hoarfrost_me_eco2` | `build/eco2` | `make eco2`: synthesis of the patched copy (after eco1's), delta, mapping onto spares, routing of the changed nets, final database | the patched copy's self-test and cases, then lock, design, bench, coverage, mutants and faults | `make eco2-handoff`, `build/handoff_eco2/` |
| `hoarfrost_me_portrait` | `build/portrait` | `make portrait`: synthesis of eco2's copy, floorplan with spare islands, placement, clock tree, routing, final database, spare check with the 150 um bound, pin table | `make portrait-flow`, the flow through global placement with the spare islands and the placement check | `make portrait-handoff` with the pin table and spare map, `build/handoff_portrait/` |
| `hoarfrost_me_portrait_eco3` | `build/portrait_eco3` | `make eco3`: synthesis of the patched copy (after eco2's), delta with constant mends, mapping onto the portrait's spares within 180 um, routing of the changed nets, final database; `make eco3-map-stop` | the patched copy's self-test and cases, then lock, design, bench, coverage, mutants and faults | `make eco3-handoff` with the mapping report, the spare check and the map of spares left, `build/handoff_portrait_eco3/` |

The single stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `drt`,
`final`, `gds`, `views` and `manufacturability`, each redone only when the content of
its inputs changes, and eco1's (`delta`, `edit`, `repair`, `final` in `build/eco1/`)
are reached through `make eco`. `make reports` writes the path, cell and hold cell
reports and the picture of eco1's new cells, and `make bench` runs the testbench
alone on the mended copy. The bench, `design.json` and the generated cases are locked
from release 1.1 on and `eco/eco1.patch` from release 1.3 on, so from release 1.7 on
every level's sources, bench and cases are a patched copy's, starting with
`eco/handshake_reset.patch`.

Needed on the machine: the `signoff` command (the project's sign-off), the IHP
SG13G2 PDK at `$PDK_ROOT` and the flow platform at `$FLOW_HOME`, the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, Yosys, OpenROAD, KLayout, ImageMagick and Python 3 with NumPy.

## Open points and misses

Every review finding (`doc/design_review.rst`) has a directed bench run, a check or a
run that covers it, or stands open below. Each miss is a row of `tb/pending`, whose
locked row `*` lets the project's copy list any item. Estimates that missed and the
order of each release's work are in its run record.

- eco3 maps within 180 um of each spare's cells, against the plan's 150 um: 2 of the
  31 spares that take its delta lie beyond 150 um, the farthest 166.5 um, since the
  ID change's read gates beside the ring registers have one island within 150 um,
  and the mapping stopped at 150, 160 and 170 um (`release-1.9:eco3_map_bound`).
- eco3: 5 of those 31 spares drive a load beyond 150 um, the farthest 280.3 um, since
  its cones run about 1,000 um from the record stream's registers to the ring
  registers and islands stand up to 250 um from their nearest neighbour
  (`release-1.6:spare_load_distance`).
- After eco3, 88 of the portrait's 97 islands stay full, and the farthest cell lies
  298.4 um from a full island (3,818 cells beyond 150 um), which a later change there
  meets.
- The node's output word takes `core_running` directly, one register a bit
  (`STATUS` bits 0 to 18, 21 and 23 and the refusal). The reset crossing check allows
  this by name, and the interface gives the mix that a read loaded at the fall edge
  may show. The check is structural: it does not judge a synchronizer's depth,
  glitches before it, or reconvergence.
- Portrait spare share 2.77% (970 spares, 35,081 cells) against 2.5% at most
  (`release-1.5:spare_share`).
- The spares layout holds 1,150 spares (3.30%) against the plan's 2%
  (`release-1.4:spare_share`), and 40 of its 115 spare flops keep their clocks on a
  tie, so a change that uses one hangs its clock in metal.
- The snapshot section of the bench checks only that a write made before the next
  frame's acceptance reaches that frame, from the fabric addresses, with core resets of
  exactly one cycle and at 133 MHz. The snapshot load's latency figures of the
  interface come from a probe that reaches inside the design, which the project does
  not keep. The status section sits in the `core_reset` run, since the `ring_reset`
  entry of `design.json` is context of eco2's locked patch.
- The clock rule's spacing check leaves the SRAM clock tap nets (`clknet_sram_*`)
  unmeasured, since they end on macros and are not trunks by the rule, though they
  carry the double rule. It measures a shape partly inside pin access in full, leaves
  the LEF's wide-wire spacing and blockages to DRC, and the metal-only router sets
  apart the markers between its grown held trunks and other held shapes, which DRC
  covers.
- Global routing leaves overflow: the portrait's last report gives 1 track on 1 gcell
  edge, the block's 21 tracks on 21 edges. The flow runs on, and detailed routing
  clears them.
- No script counts the Via4 arrays on the R90 SRAMs' supply pins (R52). Sign-off's
  grid, IR drop and LVS checks stand for it.
- A refusal in the same `ring_clk` cycle as a `STATUS` load is unreachable, and
  `shape_burst` checks the two nearest timings.
- The deltas of eco1, eco2 and eco3 need `--justify-rare`, and some rare nets stay
  unjustified (11 of 69 in eco1's, 2 of 71 in eco2's, 4 of 92 in eco3's, by their
  delta reports), with sign-off's equivalence check as their proof.
- The grade's worst path, the select's fanout, was not restructured (setup +0.344 ns).
- No bench run reaches bits 11 to 13 of the frame-end counts (R36). The RTL's widths
  and sign-off's RTL check stand in.
- The ECO delta matches by simulation. Its proof before repair is sign-off's equivalence
  check, as the equivalence checker gave no answer on the routed netlist in 12 minutes.
- The requirements' "about 32,000 cells as placed" stands against 34,884 routed in
  the 133 MHz block of releases 1.8 and 1.9, at the smallest `POSITIONS` accepted.
- `make -n signoff` is no dry run, since make runs its recursive recipes under `-n`,
  sign-off included.
- Two mutants survive with written reasons, both removing a reset that no port can
  observe (`runs/07_mutants.rst`).
- The plan's fabric bandwidth figures come from the testbench's content, not from
  captured desktops.
- Capture-mode scan (test patterns) is not covered. Only shifting is simulated.
- The kit's density rules were not checked, since the GDS has no metal fill, which the
  integration notes leave to the chip.
- Release runs leave the kit's extra DRC rules out above 10,000 cells. Release 1.9's
  seven layouts passed them in runs apart and in eco2's and eco3's sign-offs with
  `--record` (Targets).
- Sign-off's RTL comparison leaves 81 of 23,363 compare points (the activity adder of
  `block_input`) to 20,000 random cycles.
- The look-ahead on the edge that takes a truncated frame's end (R23) is guarded and
  asserted, but no bench run reaches that edge.
- Release 1.0's hand-off SPEF carries a tenth of the kit's via resistance.
- Only the functional mode's timing models are checked against flat timing.
- The plan's and the integration notes' sections give each earlier release's figures
  with the run that made them; release 1.9's figures are the table above and run
  record 21.
- This README is about 230 lines, against the aim of about 150, most of it the open
  points and the eight-column targets table.
