Release 1.2: eco1 on release 1.1's routed block
===============================================

The change adds two counts to the frame-end record (bits 39:26, records with mode 1,
and bits 53:40, records with mode 2) and makes ``ID`` read 0x48460002. It arrived
after release 1.1 was signed off, so it is made as an ECO on release 1.1's final
database (aac248a rebuilt by make), with the RTL, model, cases and record checker
change as ``eco/eco1.patch`` on a copy of the sources.

The ECO stages in ``eco/`` edit the start database with the netlist delta between a
synthesis of the patched copy and the routed netlist. The ECO has its own sign-off
configuration, ``signoff/hoarfrost_me_eco1.toml``, with the block's limits, a
``[frozen]`` table and its own goals.

The patch and the bench
-----------------------

On the patched copy, sign-off's lock, design, bench, coverage and mutant checks pass
(``make eco-function``, 2 min 54 s): 12 of 12 bench runs, 177 cycles per macroblock,
both mutant draws caught. The patched model passes its self-test and the patched
generator writes exactly the patched cases (``make eco-cases-check``). The record
checker's frame-end rule allowed only zeros in bits 62:26, so the patch changes it
(bits 62:54 zero, the two counts not above bits 13:0) and counts each frame's mode 1
and mode 2 records itself. The bench runs that cover the review's cases:

=====================================  ====================================  ==================================
case                                   run and frame                         frame-end record
=====================================  ====================================  ==================================
every macroblock unchanged             ``still_scroll``, frames 0 to 2       ``80000000c0000030``: 48 records,
                                                                             48 unchanged, 0 intra
intra macroblocks among others         ``workload``, frame 0                 ``80001100a8000080``: 128 records,
                                                                             42 unchanged, 17 intra
every macroblock intra                 ``errors``, frame 5                   ``8000180002414018``: 24 records,
                                                                             0 unchanged, 24 intra
truncated frame                        ``errors``, frame 3                   ``800002001b00c00a``: 10 records,
                                                                             6 unchanged, 2 intra, bit 24 set
=====================================  ====================================  ==================================

On release 1.1's RTL the patched bench fails ``still_scroll`` on the checker's own
count (``frame-end record 8000000000000030 counts 0 unchanged and 0 intra, but 48
and 0 arrived``) and ``errors`` on the ``ID`` read. The configuration's fault, a
copy that counts intra macroblocks as unchanged, must fail ``bench``.

The netlist delta
-----------------

A synthesis of the patched copy by the flow's script has 29,358 cells against
29,164. Matching its gates to release 1.1's synthesis by structure flagged 3,962
register inputs as changed, since synthesis restructures logic far from the change,
so the delta matches nets by function instead (plan, ECOs). Its course:

- A first functional delta matched every net that was not constant on 4,096 uniform
  random patterns. Hold delay cells first counted as registers in it, which flagged
  the cursor SRAM's address, and were fixed before any layout. It then found the 58
  register inputs of the change and added 338 cells. Its first layout connected
  new logic to the input port net ``ring_in_data[1]`` (sign-off ``electrical``:
  ``1 ports meet logic with no buffer or pad between``), so input port nets are no
  longer matched. The second layout failed sign-off's ``equiv`` on 38 registers
  (both counts, ``rec_tdata[32:28]``, ``spare_data[32:28]``) and ``gatesim`` (``BENCH
  FAIL unchanged record 0006001810020000 has a vector or SAD``): the unchanged
  decision, a 16-bit SAD at zero, never comes true on uniform patterns, so nets that
  differ only there matched.
- After the review (R30 to R34), a net must take each value on at least 64 patterns,
  and each 64-pattern word draws its bits with a chance from 0.03 to 0.97, so that
  wide conditions come true. With the bound alone, the edit stage's layout still
  failed sign-off's equivalence check on 40 registers; with the biased words it
  passes (35 s). That check now runs on every edit stage before repair.
- The first release layout after those fixes (run 6 below) passed every sign-off
  check but ``goals``: ``nets_rerouted: 1090 (at most 713)``. Sign-off counts new,
  removed, re-pinned and rerouted nets; a comparison of the two DEFs gave 476 new,
  156 removed, 298 with new pins and 160 with new wires only. Most came from copying
  each changed input's whole cone. The delta now mends each input at the routed net
  nearest the register whose replacement gives the new function (plan, ECOs): the
  record bits are mended at the net that fed both the output and the spare
  register, with one or two gates each.
- A mending point of the ring read-back (``ring_out_data[1]`` at ``_06028_``) passed
  the 4,096 patterns and a second uniform draw, and the proof before repair failed
  on that one register. Only the decode of the packet address with the packet state
  shows the difference, which no independent bit draw reaches, so the second draw
  now gives each bus one chance per word. The point moved to ``_06017_``.
- The delta of the release: 28 registers and 202 gates (2 of them inverters of
  routed nets), 58 register inputs mended at 35 routed nets, 40 cells removed.

The layout runs
---------------

Each run is the whole ECO from the delta to the final database, about three minutes
at 8 threads. Slack is setup at the slow corner from the repair stage, on the
corners' extracted wires.

===  ============================================  ==============  =============  ==============================
run  change                                        before repair   after repair   result
===  ============================================  ==============  =============  ==============================
1    first delta, nearest branch with room         -0.545 ns       +0.610 ns      port net in new logic
2    no port nets                                  -0.558 ns       +0.489 ns      sign-off ``equiv``: 38 registers
3    review fixes, bound of 64, shallowest         --              --             proof before repair: the
     branch by buffer stages                                                      equivalence checker gave no
                                                                                  answer in 12 minutes
4    proof by sign-off's check; biased words       -1.483 ns       -1.170 ns      proof passes; setup missed
5    branch by cells from the registers plus       -1.237 ns       -0.817 ns      setup missed
     distance (100 um a cell); new cells placed
     by their inputs' drivers and output's loads
6    25 um a cell                                  -0.717 ns       +0.493 ns      sign-off: ``nets_rerouted``
                                                                                  1,090 over 713
7    mending points                                --              --             proof before repair:
                                                                                  ``ring_out_data[1]`` differs
8    second draw by bus                            -1.606 ns       -1.593 ns      repair could not size the new
                                                                                  cells, which were locked
9    new cells free in repair                      -1.606 ns       -0.476 ns      the closure repair met
                                                                                  +0.083 ns unscaled
10   setup rounds on the corners' scaled wires     -1.606 ns       +0.688 ns      the release layout
===  ============================================  ==============  =============  ==============================

In run 4 the worst path came from ``u_decision.header_head`` through a chain of
nine repair inverters that release 1.1 built to carry the frame end select to the
record logic. The review's "nearest the tree's source" counted buffers but not
inverter pairs, so the delta took the chain's far end at once, and a placement by the
mean of every cell on a net pulled new gates away from their loads
(``eco1_29628``, 1.167 ns). Counting cells from the registers and weighing distance at
25 um a cell put the new record logic on the chain's last stage beside the record
registers, where the old logic was.

With mending points the new logic is mostly the two counters. Their worst path in
run 8 ran from ``u_decision.intra_limit[1]`` through the start's intra compare into
the counters' enable, with 1.1 to 1.25 ns on each of four new gates: the decision
unit's rows hold few free sites, the legalizer moved new cells up to 157 um from
their starts (10,375 um in all), and the repair stage had locked every cell, new
ones too, so it could not size them. With the new cells free, the closure flow's
repair met +0.083 ns on its own unscaled extraction, while the corners' scaled wires
read -0.476 ns at slow. Setup rounds on the scaled wires then sized 2 cells and
added 102 buffers, and the slow corner read +0.688 ns.

The release run
---------------

``make signoff`` from a clean checkout of commit 1dc3d14 beside the project's own
took 44 min 50 s at 8 threads. It rebuilt release 1.1's level, whose final DEF and
figures equal release 1.1's, and the ECO, whose final DEF is byte-identical to the
layout recorded below. Lines from it (``runs/signoff_excerpt.txt``):

::

  SIGNOFF PASS hoarfrost_me: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 359 s
          note: placement: frozen.except allows 40 changes
  PASS  faults       1 of 1 items passed, 35 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS hoarfrost_me_eco1: 32 passed; not applicable: rebuilt, levels
  manifest: build/handoff/MANIFEST.txt, 16 files, commit 1dc3d14, tree clean
  MAKE SIGNOFF EXIT 0

The fault was caught by the workload run: ``BENCH FAIL frame-end record
80000000ec000080 counts 59 unchanged and 0 intra, but 42 and 17 arrived``.
``runs/pictures/eco1_cells.png`` marks the ECO's new cells on the release layout
(``eco/picture.py``, written by ``make reports`` in the ECO's build): the record
logic, the counters and 78 of the setup buffers beside the decision SRAMs in the
east, the read-back mending (24 gates) in the ring's block in the west, and 24 setup
buffers and a hold buffer in the middle of the die.

Release 1.2's figures
---------------------

Sign-off of the release layout (the release run's figures equal those of the
partial runs with ``--record`` on the same layout):

=====================================  ==================  ==================
figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
setup, slow                            +0.809 ns           +0.799 ns
hold, fast (typ, slow)                 +0.049 ns (+0.161,  +0.049 ns (+0.161,
                                       +0.283)             +0.300)
core clock insertion, skew             1.821 ns, 0.187 ns  1.822 ns, 0.187 ns
port registers from the mean arrival   0.068 ns            0.069 ns
power on the workload, typical         49.95 mW            50.14 mW
  SRAMs, clock tree, registers and     21.24, 8.34,        21.24, 8.38,
  logic                                20.37 mW            20.52 mW
placed standard cells                  35,041              35,352
synthesized cells                      29,155              29,349
wire length                            2,696,700 um        2,730,811 um
=====================================  ==================  ==================

Sign-off's goals read a die area of 2,520,410 um2 (locked at 2,518,000 to 2,523,000
um2) and an SRAM area of 600,805 um2 (600,700 to 600,900 um2) on the release layout.

The frozen comparison with release 1.1's final DEF (``[frozen]`` keeps ports,
placement, pins, pin order and outline; all pass):

==================  ======  ====================================================
figure              value   target
==================  ======  ====================================================
cells_added         348     at most 760, twice the plan's estimate of 380
cells_removed       40      each named in ``except`` (the delta's removed list)
cells_resized       0       --
cells_moved         0       0
nets_rerouted       657     at most 713, 2% of the start's 35,670 nets
==================  ======  ====================================================

``cells_added`` leaves the three new diodes out: the ECO's own list has 351 new
cells, 200 gates and 2 inverters of the delta, 28 registers, 7 branch buffers (5 on
the scan enable tree, 1 on a reset tree, and 1 clock leaf buffer, ``eco1_branch_6``
with 7 of the new registers, on a trunk net that had room and carries the clock
rule), 7 fanout and 102 setup buffers, 2 hold buffers
and 3 diodes. The edit stage gave 388 nets new pins, 151 of them with wires at the
start; a comparison of the DEFs counts 348 new, 40 removed, 165 re-pinned and 104
rerouted nets, which is sign-off's 657.

The ECO's own checks on its final database, by ``make`` in the ECO's build:

- Clock report: ``core_clk`` insertion 1.949 ns and register skew 0.156 ns at slow,
  0.892 and 0.124 ns at fast, over 6,405 registers, and every SRAM clock offset met
  (least margin 0.042 ns, the decision SRAMs at fast, as in release 1.1).
- Manufacturability: 0 departures.
- Scan: chains 4, 5 and 6 hold 925, 919 and 917 flip-flops; every chain runs from
  its own head to its own tail. The scan shift simulation, the four-state reset
  simulation and the cursor SRAM input check pass on the ECO netlist.
- Every hand-off view check passes; the timing models agree with flat timing within
  5.8 ps at slow, 2.7 ps at typ and 3.4 ps at fast. The record's input setup
  through the model fell from 1.070 to 0.869 ns (``rec_tready`` into the new record
  logic).

Checks that the ECO flow adds, each seen to fail on a bad input:

- The patched cases check, on a copy with one record of the workload case changed
  (``Files ... workload/records.hex ... differ``).
- The delta's stop on a changed output, on a synthesized netlist with the drivers
  of ``rec_tvalid`` and ``rec_tlast`` swapped (``output rec_tlast changes its
  function; the ECO script edits register inputs only``).
- The chain walk, on a start chain report whose chain 2 names another tail
  (``chain 2 now ends on u_fetch.g_slot\[1\].g_word\[0\].address\[1\]$_DFF_P_, not on
  u_decision.frame_records\[0\]$_DFFE_PP0P_``).
- The proof before repair, on edits with the new nets of ``rec_tdata[26]`` and
  ``rec_tdata[27]`` swapped (``2 of 7074 registers' next states differ``), besides
  the two real failures above.

Not checked: the proof before repair rests on sign-off's equivalence check, not on
the equivalence checker that proves the placed netlist (``tools/README.rst``); no
bench run reaches bits 11 to 13 of the counts (R36). These stops of the ECO scripts
were never reached and were not tried on a bad input: the delta's for a net with no
counterpart in the routed netlist and for a register input with no mending point,
and the edit stage's for a moved pin that is not on its start net, a clock branch
with no parent with room and a new cell that meets no placed cell. The delta also
stops where new logic would need a constant, since the edit stage places no tie
cells; eco1 needs none.

The counts' bits 11 to 13 stay unreached because the largest frame in a case has
1,440 records, and a frame of 2,048 or more would cost 8 to 40 s of the 40 s that all
runs may take together. A counter cut to 11 bits would pass every run, so the RTL's
widths and sign-off's RTL check stand in.

Left as it is: the repair stage repeats the closure flow's extraction for the
corners, its hold rounds and a shorter antenna cure (``flow/drt.tcl``) in its own
file, because release 1.1's scripts stay unchanged so that make rebuilds its
database.
