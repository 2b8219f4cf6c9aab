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

<img src="runs/pictures/layout.png" width="400" alt="routed hoarfrost_me, release 1.2">

The picture is release 1.2 from the release 1.3 run of commit d5ea0ec
(`runs/15_s160.rst`). `runs/pictures/` also holds the grade's layout, release 1.4's
spare islands, eco2's used spares and the portrait's layout, floorplan and congestion.
The specification is `doc/plan.rst` with `doc/interface.rst`, the review findings are
in `doc/design_review.rst`, the chip team's notes in `doc/integration.rst`, and a
record of each run that decided something in `runs/`.

## Status

Release 1.6 (commit 8366944) is signed off. Its `make signoff` from a clean checkout
rebuilt the six earlier layouts to their recorded final DEFs and gave `SIGNOFF PASS`
with the release bars and the lock on all seven levels, eco3 among them, with every
own check passing (115 minutes, `runs/18_portrait_eco3.rst`). eco3 adds `STATUS` bit
23 and `ID` 0x48460004 to the portrait in Metal1 to Metal4 and Via1 to Via3 alone.
Commits after 8366944 change documents, the run table, the sign-off excerpt and the
pictures, and one tidy of `eco/map_spares.py` (a2ce816) after which eco2's and eco3's
mapping outputs are byte-identical and all seven final DEFs keep their hashes. `.ci/run`
on a clean clone with an empty HOME passed on d74cef7 in 14 minutes 49 seconds and on
82a3ea9, after the tidy, in 14 minutes 38 seconds. The misses stand in `tb/pending` and under Open points below.

## Targets

Each level's figures come from the release run in the table's first row and are in
`runs/signoff.csv` and `runs/signoff_excerpt.txt`. The slow corner is 1.08 V and
125 C with maximum RC, the fast corner 1.32 V and -40 C with minimum RC, both with 5%
OCV. A level's own goals stand in parentheses. A dash marks a target that does not
apply or a figure that only the run record gives.

| target | limit | `hoarfrost_me` (1.1) | `hoarfrost_me_eco1` (1.2) | `hoarfrost_me_s160` (1.3) | `hoarfrost_me_spares` (1.4) | `hoarfrost_me_eco2` (1.4) | `hoarfrost_me_portrait` (1.5) | `hoarfrost_me_portrait_eco3` (1.6) | source |
|---|---|---|---|---|---|---|---|---|---|
| run | -- | release run of aac248a, `runs/13_release_1_1.rst` | release run of 1dc3d14, `runs/14_eco1.rst` | release run of d5ea0ec, `runs/15_s160.rst` | release run of 9a9e356, `runs/16_spares_eco2.rst` | the same | release run of e6002ed, `runs/17_portrait.rst` | release run of 8366944, `runs/18_portrait_eco3.rst` | -- |
| core clock setup (slow, 0.23 ns uncertainty) | 7.518 ns period (6.25 ns for s160) | +0.809 ns | +0.799 ns | +0.366 ns | +0.793 ns | +0.793 ns | +1.128 ns | +1.128 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.049 ns | +0.049 ns | +0.075 ns | +0.049 ns | +0.049 ns | +0.054 ns | +0.054 ns | sign-off `slack` |
| core clock insertion / register skew, own report (slow) | 2.7 / 0.6 ns at most | -- | 1.949 / 0.156 ns | 2.158 / 0.229 ns | 1.949 / 0.156 ns, spare flops apart | the same | 2.149 / 0.181 ns, 97 spare flops apart | 2.149 / 0.181 ns, 94 free spare flops apart | `flow/clock_report.tcl` |
| static IR drop per rail, fed at the chip's strap crossings | 3% at most | -- | VDD 0.138%, VSS 0.201% | VDD 0.19%, VSS 0.21% | 0.201% (worst rail) | 0.201% | 0.214% | 0.214% | sign-off `ir` |
| power on the workload, typical corner | -- | 49.95 mW | 50.14 mW | 60.69 mW (63.3 mW at most) | 50.442 mW, +0.60% (within 1% of 50.14 mW) | 50.438 mW, -0.01% (within 1% of the spares layout's) | 50.90 mW (52.0 mW at most) | 50.897 mW (51.4 mW at most) | sign-off `power` |
| macroblock rate on the sustained workload | 240 cycles at most | 177 | 177 | 177, and 187.0 at a 77-cycle fabric latency | 177 | 177 | 177 | 177 | `FIGURE mb_cycles`, `make grade-latency` |
| routed standard cells | about 32,000 as placed | 35,041 (35,000 at most, open), hold cells 223 (under 1,000) | 35,352 | 35,100 | 37,116 with spares and ties | 37,116 | 34,926 without spares and ties (36,400 at most), 36,284 with them | the portrait's cells, 21 spares now in use | sign-off `placement`, `make reports` |
| manufacturability rules | 0 departures | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make manufacturability` |
| DRC, LVS, antennas, routing | clean | clean | 0 markers, LVS clean, 0 antenna, 0 router markers | the same | the same | the same | the same | the same, and 0 markers on the kit's 862 extra rules (run apart) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2 | 2,520,410 um2, 1,341.90 um x 1,878.24 um (locked) | the portrait's | sign-off `goals` |
| held equal (`[frozen]`) | -- | -- | release 1.1's ports, placement, pins, pin order, outline | release 1.2's ports, pins, pin order, outline | release 1.2's placement, ports, pins, pin order, outline | the spares layout's, and its base layers and Via4 to TopMetal2 | eco2's ports and pin order | the portrait's base layers, ports, pins, pin order, outline and Via4 to TopMetal2 | sign-off `frozen` |
| cells added, removed, moved, nets rerouted | -- | -- | 348 added (760 at most), 40 removed, 0 moved, 657 nets rerouted (713 at most) | -- | 1,676 added (1,960 at most), none moved or resized, 501 nets rerouted (560 at most) | none added, removed, moved or resized, 41 nets rerouted (80 at most) | -- | none added, removed, moved or resized, 73 nets rerouted (180 at most) | sign-off `frozen`, `goals` |
| equivalence | proved | -- | with the new synthesis and the patched RTL, RTL check passes | -- | -- | -- | with eco2's function, RTL check passes | with the patched copy's synthesis and RTL, RTL check passes | sign-off `equiv`, `rtl` |
| spare islands, farthest cell from a full island | 150 um (plan's aim, the portrait's bound) | -- | -- | -- | 126 islands, 1,260 spares (3.56%), 163.8 um, 6 cells beyond 150 um (open) | 123 islands left full, 205.4 um | 97 islands, 970 spares (2.78%, open, against about 2% and 2.5% at most), 388 ties, 146.5 um, 0 cells beyond | 21 spares of 9 islands used, 5 with a load beyond 150 um (open), 88 islands left full, 280.6 um | `eco/spare_check.py` |
| coverage, lines / branches | 90% | -- | 99.7% / 99.0% (patched copy) | 99.65% / 99.03% (the same RTL) | -- | -- | -- | 99.66% / 99.05% (patched copy) | sign-off `coverage` |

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

Each row's figures come from its release run on a clean checkout beside the
project's own. At a release's commit `make handoff` collects its hand-off (eco1's
views from release 1.2 on), and later levels have hand-off targets of their own (below).
Release 1.3 carries release 1.2 unchanged (byte-identical final DEF) beside the
grade, and releases 1.4 to 1.6 carry every earlier layout unchanged.

## Running it

`make ci` is the test command, and `.ci/run` calls it: the model's self-test, the
cases check, sign-off's function checks on each set of sources (the table's CI
column), and three levels through global placement with their checks, the proof of
the placed netlist against the RTL and the early sign-off. CI builds no routed
layout, so routing, the spare mapping and its stop on an overloaded delta (`make
eco3-map-stop`) run only in `make signoff`.

`make signoff` builds every level below to GDS and its views and runs `signoff run
signoff/LEVEL.toml --release` on each, with the own checks: the clock report at slow
and fast, manufacturability, scan shift, the four-state reset, the cursor SRAM inputs,
`make view-checks` and the spare check. `make release-defs` compares the six earlier
final DEFs with `signoff/release_defs.sha256` and the grade's pin table with release
1.2's. Any failing step fails the target.

| level | folder | built by | in `make ci` | hand-off |
|---|---|---|---|---|
| `hoarfrost_me` | `build/flow` | the single stages below | self-test and cases, lock, design, bench, coverage and mutants, and the flow through global placement with the cursor SRAM input check | -- |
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
reports and the picture of eco1's new cells, and `tb/run.sh all` runs the testbench
alone. The bench, `design.json` and the generated cases are locked from release 1.1
on and `eco/eco1.patch` from release 1.3 on, and the bench and cases of release 1.2
and of the grade are the patched copy's.

Needed on the machine: the `signoff` command (the project's sign-off), the IHP
SG13G2 PDK at `$PDK_ROOT` and the flow platform at `$FLOW_HOME`, the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
Verilator, Yosys, OpenROAD, KLayout, ImageMagick and Python 3 with NumPy.

## Open points and misses

Every review finding (`doc/design_review.rst`) has a directed bench run, a check or a
run that covers it, or stands open below. Each miss is a row of `tb/pending`, whose
locked row `*` lets the project's copy list any item. Estimates that missed and the
order of each release's work are in its run record.

- eco3: 5 of its 21 spares drive a load beyond 150 um, the farthest 279.1 um, since
  its cones run about 1,000 um from the record stream's registers to the ring
  registers and islands stand up to 250 um from their nearest neighbour; three mappings were tried
  (`release-1.6:spare_load_distance`). The 150 um bound holds to the mean of each
  spare's cells (140.3 um at most).
- After eco3, 88 of the portrait's 97 islands still hold every type, and the farthest
  cell is 280.6 um from a full island (4,014 cells beyond 150 um), so a next change
  near the ring registers finds fewer spares.
- A ring reset while the core's status request is up leaves the request up, so the
  first transfer after it may carry a holding register loaded before the reset, and
  bits 0 to 18 and 23 may then be older than about 16 `ring_clk` cycles. This was read
  from the RTL, not simulated, and the bench allows it for 20 ring edges after a reset.
- The bench bounds only bit 23's age (16 ring edges). A holding register or copy
  reloaded more often than the handshake asks only makes the bits fresher, which the
  specification allows, so only the RTL's assertions catch it, and mutant runs leave
  assertions out.
- Portrait spare share 2.78% (970 spares, 34,926 cells) against 2.5% at most, after
  three covers and a local search (`release-1.5:spare_share`).
- Portrait global routing leaves 2 tracks of overflow on 2 gcell edges in the spine
  (release 1.1's level 19). The flow runs on, and detailed routing clears them.
- No script counts the Via4 arrays on the R90 SRAMs' supply pins (R52). Sign-off's
  grid, IR drop and LVS checks stand for it.
- The spares layout leaves six cells between the vote SRAMs up to 163.8 um from a full
  island (`release-1.4:spare_distance`), and holds 1,260 spares (3.56%) against the
  plan's 700 (`release-1.4:spare_share`).
- 38 of 126 spare flops keep their clocks on a tie, so a change that uses one hangs its
  clock in metal, as eco2 did, and the clock tree is not in the spares' frozen table.
- A refusal in the same `ring_clk` cycle as a `STATUS` load is unreachable, and
  `shape_burst` checks the two nearest timings.
- The deltas of eco2 and eco3 need `--justify-rare`, and rare nets with more than 20
  leaves (one in eco2's, three in eco3's) stay unjustified, with sign-off's equivalence
  check as their proof.
- The grade's bank address class reads +1.446 ns (+1.709 ns before the registers
  moved), and its worst path, the select's fanout, was not restructured.
- No bench run reaches bits 11 to 13 of the frame-end counts (R36). The RTL's widths
  and sign-off's RTL check stand in.
- The ECO delta matches by simulation. Its proof before repair is sign-off's equivalence
  check, as the equivalence checker gave no answer on the routed netlist in 12 minutes.
- Release 1.1's level holds 35,041 routed cells, 41 over its target, limited by hold
  repair and the clock tree's leaves (`release-1.1:routed_cells`).
- The requirements' "about 32,000 cells as placed" stands against 35,352 routed in
  release 1.2 (33,229 before the clock tree in 1.1) at the smallest `POSITIONS` accepted.
- `make -n signoff` is no dry run, since make runs its recursive recipes under `-n`,
  sign-off included.
- Two mutants survive with written reasons, both removing a reset that no port can
  observe (`runs/07_mutants.rst`).
- The plan's fabric bandwidth figures come from the testbench's content, not from
  captured desktops.
- Capture-mode scan (test patterns) is not covered. Only shifting is simulated.
- The kit's density rules were not checked, since the GDS has no metal fill, which the
  integration notes leave to the chip.
- Release runs leave the kit's extra DRC rules out above 10,000 cells. They passed, 862
  rules with 0 markers, outside `make signoff` on the five layouts of release 1.4, on
  the portrait (1,579 s) and on eco3 (1,681 s, and in eco3's run with `--record`).
- Sign-off's RTL comparison leaves 81 of 23,363 compare points (the activity adder of
  `block_input`) to 20,000 random cycles.
- The look-ahead on the edge that takes a truncated frame's end (R23) is guarded and
  asserted, but no bench run reaches that edge.
- A `STATUS` read or shape header on the `ring_clk` edge where the core reset falls may
  read mixed counts or a metastable refused bit (`runs/12_closure.rst`).
- Release 1.0's hand-off SPEF carries a tenth of the kit's via resistance.
- Only the functional mode's timing models are checked against flat timing.
