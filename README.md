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

<img src="runs/pictures/layout.png" width="400" alt="routed hoarfrost_me_eco1, release 1.7">

The picture is the 133 MHz block of release 1.7 (eco1's level) from the release 1.7
run of commit fc255b2 (`runs/19_release_1_7.rst`). `runs/pictures/` also holds the
grade's layout, release 1.4's spare islands, eco2's used spares and the portrait's
layout, floorplan and congestion from earlier releases.
The specification is `doc/plan.rst` with `doc/interface.rst`, the review findings are
in `doc/design_review.rst`, the chip team's notes in `doc/integration.rst`, and a
record of each run that decided something in `runs/`.

## Status

Release 1.7 (commit fc255b2) is signed off: its `make signoff` from a clean checkout rebuilt every
level, gave `SIGNOFF PASS` with the release bars and the lock on all seven, and every
own check passed (76 minutes, `runs/19_release_1_7.rst`). The same `make signoff` on a
clean checkout of c7f2d11, on a replaced and slower machine, passed again on all seven
levels with the same seven final DEFs (173 minutes). Commits after fc255b2 change
documents, the run table, the sign-off excerpt, the picture and CI: `make ci` runs its
function checks beside its layout flows, and `.ci/run` on a clean clone of 06a0aa3 with
an empty HOME passed in 940 s (1,253 s one after the other at c7f2d11).

It mends two reset hazards of the register ring's crossings, in every function that a
level carries, by a patch on a copy of release 1.1's sources
(`eco/handshake_reset.patch`, applied ahead of eco1's, eco2's and eco3's): a frame
started after a short core reset could run with a set loaded before its own
`cap_tuser` acceptance, and the first `STATUS` transfer after a ring reset could carry
a count from before it. The manufacturability check now measures the clock rule's
spacing, the metal-only router keeps that spacing and keeps new wiring below Metal5,
and every level was laid out anew with its locked limits unchanged (eco3's own power
goal follows its start, below). Pins, outline, straps and
port budgets are those of release 1.6. No ECO script or patch was set aside: each
still builds its level.

## Targets

Every figure below comes from the release 1.7 run of commit fc255b2
(`runs/19_release_1_7.rst`) and is in `runs/signoff.csv` and
`runs/signoff_excerpt.txt`. The slow corner is 1.08 V and 125 C with maximum RC, the
fast corner 1.32 V and -40 C with minimum RC, both with 5% OCV. A level's own goals
stand in parentheses. A dash marks a target that does not apply.

| target | limit | `hoarfrost_me` | `hoarfrost_me_eco1` | `hoarfrost_me_s160` | `hoarfrost_me_spares` | `hoarfrost_me_eco2` | `hoarfrost_me_portrait` | `hoarfrost_me_portrait_eco3` | source |
|---|---|---|---|---|---|---|---|---|---|
| core clock setup (slow, 0.23 ns uncertainty) | 7.518 ns period (6.25 ns for s160) | +0.988 ns | +0.971 ns | +0.344 ns | +0.946 ns | +0.946 ns | +0.638 ns | +0.631 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.080 ns | +0.079 ns | +0.060 ns | +0.079 ns | +0.079 ns | +0.027 ns | +0.027 ns | sign-off `slack` |
| core clock insertion / register skew, own report (slow) | 2.7 / 0.6 ns at most | 2.273 / 0.202 ns | 2.275 / 0.205 ns | 2.182 / 0.241 ns | 2.287 / 0.216 ns, spare flops apart | the same | 2.081 / 0.179 ns, 97 spare flops apart | 2.082 / 0.179 ns, 94 free spare flops apart | `flow/clock_report.tcl` |
| static IR drop, worst rail, fed at the chip's strap crossings | 3% at most | 0.187% | 0.187% | 0.235% | 0.187% | 0.187% | 0.205% | 0.205% | sign-off `ir` |
| power on the workload, typical corner | -- | 49.98 mW | 50.16 mW | 60.26 mW | 50.44 mW | 50.44 mW | 51.42 mW (52.0 mW at most) | 51.42 mW (51.9 mW at most, 1% over the portrait's) | sign-off `power` |
| macroblock rate on the sustained workload | 240 cycles at most | 177 | 177 | 177, and 187.0 at a 77-cycle fabric latency | 177 | 177 | 177 | 177 | `FIGURE mb_cycles`, `make grade-latency` |
| routed standard cells | about 32,000 as placed | 34,577 (35,000 at most), hold cells 52 | 34,765 | 35,434 | 36,291 with spares and ties | 36,291 | 35,762 without spares and ties (36,400 at most), 37,120 with them | the portrait's cells, 22 spares now in use | sign-off `placement`, `make reports` |
| manufacturability rules, the clock rule's spacing measured | 0 departures | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make manufacturability` |
| DRC, LVS, antennas, routing | clean | clean, and 0 markers on the kit's 862 extra rules (run apart) | the same, extra rules 0 markers | the same, extra rules 0 markers | the same, extra rules 0 markers | the same, extra rules 0 markers | the same, extra rules 0 markers | the same, extra rules 0 markers | sign-off `drc`, `lvs`, `antenna`, `routing` |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2, 1,341.90 um x 1,878.24 um (locked) | the portrait's | sign-off `goals` |
| held equal (`[frozen]`) | -- | -- | the block's ports, placement, pins, pin order, outline | eco1's ports, pins, pin order, outline | eco1's placement, ports, pins, pin order, outline | the spares layout's, and its base layers and Via4 to TopMetal2 | eco2's ports and pin order | the portrait's base layers, ports, pins, pin order, outline and Via4 to TopMetal2 | sign-off `frozen` |
| cells added, removed, moved, nets rerouted | -- | -- | 231 added (760 at most), 44 removed, 0 moved, 476 nets rerouted (713 at most) | -- | 1,446 added (1,960 at most), none moved or resized, 436 nets rerouted (560 at most) | none added, removed, moved or resized, 39 nets rerouted (80 at most) | -- | none added, removed, moved or resized, 74 nets rerouted (180 at most) | sign-off `frozen`, `goals` |
| equivalence, and the RTL check | proved | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | proved, passes | sign-off `equiv`, `rtl` |
| spare islands, farthest cell from a full island | 150 um (plan's aim, the portrait's bound) | -- | -- | -- | 109 islands, 1,090 spares (3.14%, open), 149.5 um, 0 cells beyond 150 um | 107 islands left full, 190.6 um | 97 islands, 970 spares (2.71%, open, against about 2% and 2.5% at most), 149.9 um, 0 cells beyond | 22 spares of 8 islands used, 3 with a load beyond 150 um (open), 89 islands left full, 276.5 um | `eco/spare_check.py` |
| coverage, lines / branches | 90% | 99.65% / 99.03% (mended copy) | 99.66% / 99.03% (patched copy) | the same RTL | -- | -- | -- | 99.66% / 99.05% (patched copy) | sign-off `coverage` |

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

Each row's figures come from its release run on a clean checkout beside the
project's own. At a release's commit `make handoff` collects its hand-off (eco1's
views from release 1.2 on), and later levels have hand-off targets of their own (below).
Release 1.3 carries release 1.2 unchanged (byte-identical final DEF) beside the
grade, and releases 1.4 to 1.6 carry every earlier layout unchanged. Release 1.7
lays every level out anew, and its `make signoff` rebuilds the six levels before eco3
to the final DEFs in `signoff/release_defs.sha256`.

## Running it

`make ci` is the test command, and `.ci/run` calls it: the model's self-test, the
cases check, the manufacturability check on its bad input (`make rules-bad-input`),
sign-off's function checks on each set of sources (the table's CI column), and three levels through global placement with their checks, the proof of
the placed netlist against the RTL and the early sign-off. CI builds no routed
layout, so routing, the spare mapping and its stop on an overloaded delta (`make
eco3-map-stop`) run only in `make signoff`. After the model, the cases and the source
copies, the function checks run beside the layout flows, and their log
(`build/ci/checks.log`) is printed when the flows end.

`make signoff` builds every level below to GDS and its views and runs `signoff run
signoff/LEVEL.toml --release` on each, with the own checks: the clock report at slow
and fast, manufacturability, scan shift, the four-state reset, the cursor SRAM inputs,
`make view-checks` and the spare check. `make release-defs` compares the six earlier
final DEFs with `signoff/release_defs.sha256` and the grade's pin table with release
1.2's. Any failing step fails the target.

| level | folder | built by | in `make ci` | hand-off |
|---|---|---|---|---|
| `hoarfrost_me` | `build/flow` | the single stages below, on the mended copy of release 1.1's sources (`build/handshake_reset`) | self-test and cases, lock, design, bench, coverage, mutants and faults, and the flow through global placement with the cursor SRAM input check | -- |
| `hoarfrost_me_eco1` | `build/eco1` | `make eco`: patched copy, synthesis, netlist delta, edit stage with its proof, repair, final database | the patched copy's self-test and cases, then lock, design, bench and coverage | `make handoff`, `build/handoff/` |
| `hoarfrost_me_s160` | `build/s160` | `make grade`, then `make grade-latency` | lock, design and bench on eco1's copy, the flow through global placement, and `make grade-latency` at fabric latencies of 77 and 96 cycles | `make grade-handoff`, `build/handoff_s160/` |
| `hoarfrost_me_spares` | `build/spares` | `make spares`: islands, routing of their new nets, final database | -- | `make spares-handoff` with the spare map, `build/handoff_spares/` |
| `hoarfrost_me_eco2` | `build/eco2` | `make eco2`: synthesis of the patched copy (after eco1's), delta, mapping onto spares, routing of the changed nets, final database | the patched copy's self-test and cases, then lock, design, bench, coverage, mutants and faults | `make eco2-handoff`, `build/handoff_eco2/` |
| `hoarfrost_me_portrait` | `build/portrait` | `make portrait`: synthesis of eco2's copy, floorplan with spare islands, placement, clock tree, routing, final database, spare check with the 150 um bound, pin table | `make portrait-flow`, the flow through global placement with the spare islands and the placement check | `make portrait-handoff` with the pin table and spare map, `build/handoff_portrait/` |
| `hoarfrost_me_portrait_eco3` | `build/portrait_eco3` | `make eco3`: synthesis of the patched copy (after eco2's), delta with constant mends, mapping onto the portrait's spares, routing of the changed nets, final database; `make eco3-map-stop` | the patched copy's self-test and cases, then lock, design, bench, coverage, mutants and faults | `make eco3-handoff` with the mapping report, the spare check and the map of spares left, `build/handoff_portrait_eco3/` |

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

- R70, open: a core reset that falls tens of picoseconds before a snapshot load edge
  can set `snapshot_loaded` without clocking the holding registers, since
  `snapshot_load` now comes from registers that `core_running` resets at once. With
  `HOLD` set before the first load since a ring reset, later frames then run with a
  set from before the ring reset. Found by the review during the release run and
  reasoned, not simulated; no fix is in release 1.7.
- eco3: 3 of its 22 spares drive a load beyond 150 um, the farthest 279.1 um, since
  its cones run about 1,000 um from the record stream's registers to the ring
  registers and islands stand up to 250 um from their nearest neighbour
  (`release-1.6:spare_load_distance`). The 150 um bound holds to the mean of each
  spare's cells (146.0 um at most).
- After eco3, 89 of the portrait's 97 islands still hold every type, and the farthest
  cell is 276.5 um from a full island (4,801 cells beyond 150 um), so a next change
  near the ring registers finds fewer spares.
- Portrait spare share 2.71% (970 spares, 35,762 cells) against 2.5% at most
  (`release-1.5:spare_share`).
- The spares layout holds 1,090 spares (3.14%) against the plan's 2%
  (`release-1.4:spare_share`), and 29 of its 109 spare flops keep their clocks on a
  tie, so a change that uses one hangs its clock in metal, as eco2 did.
- eco3's power goal follows its rule, 1% over its start: 51.9 mW over the portrait's
  51.42 mW (51.4 over 50.90 mW in release 1.6).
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
  apart the markers between its grown held trunks, which DRC covers.
- Portrait global routing leaves 1 track of overflow on 1 gcell edge, and release
  1.1's level 7 on 7. The flow runs on, and detailed routing clears them.
- No script counts the Via4 arrays on the R90 SRAMs' supply pins (R52). Sign-off's
  grid, IR drop and LVS checks stand for it.
- A refusal in the same `ring_clk` cycle as a `STATUS` load is unreachable, and
  `shape_burst` checks the two nearest timings.
- The deltas of eco1, eco2 and eco3 need `--justify-rare`, and rare nets with more
  than 20 leaves (8 in eco1's, 1 in eco2's, 2 in eco3's) stay unjustified, with
  sign-off's equivalence check as their proof.
- The grade's worst path, the select's fanout, was not restructured (setup +0.344 ns).
- No bench run reaches bits 11 to 13 of the frame-end counts (R36). The RTL's widths
  and sign-off's RTL check stand in.
- The ECO delta matches by simulation. Its proof before repair is sign-off's equivalence
  check, as the equivalence checker gave no answer on the routed netlist in 12 minutes.
- The requirements' "about 32,000 cells as placed" stands against 34,765 routed in
  release 1.7's 133 MHz block, at the smallest `POSITIONS` accepted.
- `make -n signoff` is no dry run, since make runs its recursive recipes under `-n`,
  sign-off included.
- Two mutants survive with written reasons, both removing a reset that no port can
  observe (`runs/07_mutants.rst`).
- The plan's fabric bandwidth figures come from the testbench's content, not from
  captured desktops.
- Capture-mode scan (test patterns) is not covered. Only shifting is simulated.
- The kit's density rules were not checked, since the GDS has no metal fill, which the
  integration notes leave to the chip.
- Release runs leave the kit's extra DRC rules out above 10,000 cells. All seven
  layouts passed them, 862 rules with 0 markers, in runs apart on the project build
  (`runs/19_release_1_7.rst`).
- Sign-off's RTL comparison leaves 81 of 23,363 compare points (the activity adder of
  `block_input`) to 20,000 random cycles.
- The look-ahead on the edge that takes a truncated frame's end (R23) is guarded and
  asserted, but no bench run reaches that edge.
- Release 1.0's hand-off SPEF carries a tenth of the kit's via resistance.
- Only the functional mode's timing models are checked against flat timing.
- The plan's and the integration notes' sections give each earlier release's figures
  with the run that made them; release 1.7's figures are the table above and run
  record 19.
- This README is about 210 lines, against the aim of about 150, most of it the open
  points and the seven-column targets table.
