# Hoarfrost-ME

Hoarfrost-ME is the motion estimator of a KVM-over-IP screen encoder. For every
16x16 luma macroblock of the captured desktop, up to 1920x1200 at 60 frames/s, it
chooses a motion vector or marks the block unchanged or intra, leaving out every
pixel under the chip's OSD rectangles and its emulated hardware cursor. It reads
reference windows over a 128-bit AXI4 port, takes the capture on a 64-bit
AXI4-Stream, writes one 64-bit record per macroblock, and is configured over a
25 MHz register ring. The block is one flat level, `hoarfrost_me`, in IHP SG13G2
at 133 MHz, with nine SRAMs.

<img src="runs/pictures/layout.png" width="480" alt="routed hoarfrost_me">

The specification is `doc/plan.rst` with `doc/interface.rst`, the review findings
and what covers them are in `doc/design_review.rst`, and the chip team's notes are
in `doc/integration.rst`.

## Status

Release 1.0 is signed off: `make signoff`, run as one command from a clean checkout of
commit 1bb1758 beside the project's own, rebuilt every stage to GDS and the hand-off
views and gave `SIGNOFF PASS` with the release bars, the lock comparison and every
deck rule, and every check of the project's own that it chains passed on that layout
(`runs/12_closure.rst`). Nothing stands in `signoff/pending`. Commits after 1bb1758
change documents, run records, pictures, the script that writes the integration
notes' pin table, comments, and the code of the view checks and the case generator
without changing what they do. After them the hand-off views were rebuilt on the same
layout and equal the release run's but for build-folder names in their headers,
every view check passes on them again, and the generated cases are unchanged.

RTL freeze was declared at commit 5453e47, and the outline is fixed with it: core
1,858.08 um x 1,319.22 um, die 1,878.24 um x 1,341.90 um (2.520 mm2), derived in the
plan and held by the locked die area goal. Two reviews after the freeze changed the
RTL: the second review of the plan (R15 to R19) and a review of the specification
and RTL after it (R20 to R24: STATUS at a core reset, shape writes taken by the core,
the order of repeated shape writes, the fabric error bit of truncated frames, and
shape writes refused from the moment the core reset falls). Each fault has a directed
bench run that fails on the RTL before its fix (`doc/design_review.rst`). The present
netlist starts at 52.3% in the frozen outline.

Open points, none of them a failing check:

- The routed block has 37,457 cells against the requirements' "about 32,000", 17%
  over, with `POSITIONS` at its smallest accepted value. The plan's Size section counts
  them by origin: the scan enable tree (1,470), the clock tree (1,582) and hold repair
  (2,277) make most of the difference.
- Two mutants survive with written reasons (`runs/07_mutants.rst`): both remove a
  reset that no port can observe.
- The fabric bandwidth figures in the plan are measured on the testbench's content,
  not on captured desktops.
- Capture-mode scan (test patterns) is not covered; only shifting is simulated.
- The kit's density rules were not checked: the GDS has filler cells but no metal
  fill, which the integration notes leave to the chip.
- The sign-off comparison of the routed netlist with the RTL proves all but 81 of
  23,363 compare points; those (the activity adder of `block_input`) rest on 20,000
  random cycles, as the check's note says.
- A look-ahead starting on the edge that takes a truncated frame's end (R23) is
  guarded in the RTL and by an assertion, but no bench run reaches that edge.
- A STATUS read or a shape header on the `ring_clk` edge at which the core reset
  falls samples the asynchronous assertion: the read may mix old counts and zeros,
  and the refused bit may go metastable for that one cycle (`runs/12_closure.rst`).

## Release 1.0

- Commit 1bb1758, `make signoff` from a clean checkout beside the project's own:
  `SIGNOFF PASS` with `--release`, the lock and the die area goal, 19 minutes
  (`runs/12_closure.rst`, `runs/signoff_excerpt.txt`).
- Closed: every target of the requirements, the three manufacturability rules, the
  review findings R1 to R24, and the checks of each hand-off view against the layout.
- Open: the points above, each with its reason.
- Hand-off: `make handoff` builds `build/handoff/` from a clean checkout (GDS, LEF,
  Liberty at slow, typ and fast, netlist, SPEF at each corner, the `func` and `shift`
  constraints, the manufacturability report and the rule scripts) with a manifest of
  sizes, checksums and the commit. `doc/integration.rst` is the chip team's guide.

## Targets

Figures from the release run on the layout of commit 1bb1758 (`runs/signoff.csv`,
`runs/signoff_excerpt.txt`) unless the last column says otherwise. Slow corner is
1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C with minimum RC, both with
5% OCV.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup (slow, 0.23 ns uncertainty) | 133 MHz, 7.518 ns | +1.023 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.084 ns | sign-off `slack` |
| ring clock, setup and hold | 25 MHz | met in `func` and `shift` | sign-off `slack` |
| port budgets (fabric 3.0, capture 3.8, record 2.7, ring 18 ns) | from the mean arrival | port registers within 0.099 ns of the mean | sign-off `sdc`, `clocks` |
| core clock insertion | 2.7 ns at most | 1.933 ns (sign-off), 2.038 ns (own report, SRAM pins included) | sign-off `clocks`, `flow/clock_report.tcl` |
| core clock skew | 0.6 ns at most | 0.204 ns (sign-off), 0.194 ns (own report) | same |
| static IR drop per rail | 3% at most | VDD 0.109%, VSS 0.158% | sign-off `ir`, fed at the chip strap crossings |
| macroblock rate on the sustained workload | 240 cycles at most | 177 cycles | `FIGURE mb_cycles`, workload run |
| manufacturability rules | 0 departures | 0 | `make manufacturability` |
| die area (locked goal) | 2,518,000 to 2,523,000 um2 | 2,520,410 um2 | sign-off `goals` |
| SRAM area | 600,700 to 600,900 um2 | 600,805 um2 | sign-off `goals` |
| standard cells as placed | about 32,000 | 37,457 routed, 33,792 before the clock tree | sign-off `placement`, `make reports` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna, 0 router markers | sign-off `decks`, `layout` |
| hand-off views against the layout | agree | abstract, model within 20 ps, netlist, SPEF, GDS, constraints | `make view-checks` |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |

Power on the workload run is 50.1 mW at the typical corner, 21.2 mW of it in the SRAMs
and 8.3 mW in the clock tree.

## Running it

`make ci` is the test command. It runs the model's self-test, checks that the
committed cases are what the generator writes, runs the sign-off command's lock,
design, bench, coverage and mutant checks, takes the design through synthesis,
floorplan, scan and global placement with its checks (the cursor SRAM input check
among them), proves the placed netlist
equal to the RTL, and runs the early sign-off on the placed DEF. `.ci/run` calls it.

`make signoff` rebuilds from the RTL to GDS and the hand-off views, then runs
`signoff run signoff/hoarfrost_me.toml --release` and the project's own checks: the
clock insertion and skew report at the slow and fast corners, the manufacturability
check, the scan shift simulation through every chain, the four-state reset
simulation and the cursor SRAM input check of the routed netlist, and the check of
each hand-off view against the layout (`make view-checks`). It then collects the
hand-off folder (`make handoff`) and writes the path and cell reports (`make
reports`). Single stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `drt`,
`final`, `gds`, `views` and `manufacturability`, each redone only when the content of
its inputs changes. `tb/run.sh all` runs the testbench alone.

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
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | floorplan, pins, power grid, rules, scan, placement, clock tree, routing and check scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, pictures |
| `doc/` | plan, interface, design review, integration notes |
