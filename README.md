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

The design is signed off: `make signoff`, run as one command from a clean checkout of
commit 9b06d20, rebuilt every stage to GDS and the hand-off views and gave
`SIGNOFF PASS` with every deck rule in 45 minutes, and the project's own checks
that it chains passed on that layout: the clock insertion and skew report at the slow and fast
corners, the manufacturability check (zero departures of the three rules), the scan
shift simulation through all eight chains, the four-state reset simulation and the
cursor SRAM input check of the routed netlist (`runs/11_second_review.rst`). The
lock comparison had nothing to compare in that checkout, which sat outside the
project's folder, and passed in the function checks of the working checkout. Nothing
stands in `signoff/pending`. Commits after 9b06d20 change documents, run records and
the code of the bench, the case generator and the cursor check without changing what
they do; after them the function checks, the generated cases and the cursor check on
the placed and routed netlists were run again and pass, and no whole sign-off was
repeated.

RTL freeze was declared at commit 5453e47, and the outline is fixed with it: core
1,858.08 um x 1,319.22 um, die 1,878.24 um x 1,341.90 um (2.520 mm2), derived in the
plan. A second review of the plan after the freeze changed the RTL in four places
(group-level skipping of search groups, refused cursor shape writes, `CONTROL.HOLD`,
and a synchronously asserted reset at the cursor SRAM); the new netlist is placed in
the frozen outline at 52.2% starting utilization.

Open points, none of them a failing check:

- The placed design has 37,690 cells against the plan's "about 32,000", 18% over,
  with `POSITIONS` already at its smallest accepted value. The clock tree, the hold
  cells at the SRAM inputs, the scan enable tree and 953 tie cells (746 of them hold
  the reset pin of a register that has no reset) make most of the difference
  (`runs/02_positions.rst`).
- Two mutants survive with written reasons (`runs/07_mutants.rst`): both remove a
  reset that no port can observe.
- The fabric bandwidth figures in the plan are measured on the testbench's content,
  not on captured desktops.
- Capture-mode scan (test patterns) is not covered; only shifting is simulated.
- The kit's density rules were not checked: the GDS has filler cells but no metal
  fill.
- The sign-off comparison of the routed netlist with the RTL proves all but 81 of
  23,276 compare points; those (the activity adder of `block_input`) rest on 20,000
  random cycles, as the check's note says.
- HOLD written in the same ring cycle as a snapshot load, and a cursor shape write
  accepted in the two ring cycles before the ring sees a core reset, are specified
  but not hit by any bench run.

## Targets

Figures from the whole sign-off run on the layout of commit 9b06d20
(`runs/signoff.csv`, `runs/signoff_excerpt.txt`) unless the last column says
otherwise. Slow corner is 1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C
with minimum RC, both with 5% OCV.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup (slow, 0.23 ns uncertainty) | 133 MHz, 7.518 ns | +0.255 ns | sign-off `slack` |
| hold (fast, 50 ps uncertainty) | 0 or more | +0.081 ns | sign-off `slack` |
| ring clock, setup and hold | 25 MHz | met in `func` and `shift` | sign-off `slack` |
| port budgets (fabric 3.0, capture 3.8, record 2.7, ring 18 ns) | from the mean arrival | port registers within 0.080 ns of the mean | sign-off `sdc`, `clocks` |
| core clock insertion | 2.7 ns at most | 2.004 ns (sign-off), 2.115 ns (own report, SRAM pins included) | sign-off `clocks`, `flow/clock_report.tcl` |
| core clock skew | 0.6 ns at most | 0.176 ns (sign-off), 0.176 ns (own report) | same |
| static IR drop per rail | 3% at most | VDD 0.107%, VSS 0.145% | sign-off `ir`, fed at the chip strap crossings |
| macroblock rate on the sustained workload | 240 cycles at most | 176.8 cycles | `FIGURE mb_cycles`, workload run |
| manufacturability rules | 0 departures | 0 | `make manufacturability` |
| SRAM area | 600,700 to 600,900 um2 | 600,805 um2 | sign-off `goals` |
| standard cells as placed | about 32,000 | 37,690 | sign-off `placement` |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS clean, 0 antenna, 0 router markers | sign-off `decks`, `layout` |
| coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | sign-off `coverage` |

Power on the workload run is 49.2 mW at the typical corner, 21.3 mW of it in the SRAMs
and 7.8 mW in the clock tree.

## Running it

`make ci` is the test command. It runs the model's self-test, checks that the
committed cases are what the generator writes, runs the sign-off command's lock,
design, bench, coverage and mutant checks, takes the design through synthesis,
floorplan, scan and global placement with its checks (the cursor SRAM input check
among them), proves the placed netlist
equal to the RTL, and runs the early sign-off on the placed DEF. `.ci/run` calls it.

`make signoff` rebuilds from the RTL to GDS and the hand-off views, then runs
`signoff run signoff/hoarfrost_me.toml` and the project's own checks: the clock
insertion and skew report at the slow and fast corners, the manufacturability check,
the scan shift simulation through every chain, the four-state reset simulation and
the cursor SRAM input check of the routed netlist. Single stages are `make synth`, `floorplan`, `place`, `cts`,
`grt`, `drt`, `final`, `gds`, `views` and `manufacturability`, each redone only when
the content of its inputs changes. `tb/run.sh all` runs the testbench alone.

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
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | floorplan, pins, power grid, rules, scan, placement, clock tree, routing and check scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, pictures |
| `doc/` | plan, interface, design review, integration notes |
