Release 1.2: eco1 on release 1.1's routed block
===============================================

The change adds two counts to the frame-end record (bits 39:26, records with mode 1,
and bits 53:40, records with mode 2) and makes ``ID`` read 0x48460002. It arrived
after release 1.1 was signed off, so it is made as an ECO on release 1.1's final
database (aac248a rebuilt by make), with the RTL, model, cases and record checker
change as ``eco/eco1.patch`` on a copy of the sources.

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
  routed nets), 58 register inputs mended at 57 routed nets, 40 cells removed.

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

Release 1.2's figures
---------------------

The ECO's own reports on its final database:

- Delta: 376 cells. Branch buffers: 7 (scan enable and reset trees; every new
  register's clock found a leaf with room within 60 um). Edit stage: 667 nets with
  new pins, 284 of them with wires at the start.
- Repair on extracted wires: 13 buffers in the 10 nets over the fanout limit, 79
  setup buffers, 1 hold buffer, 1 diode.
- Scan: chains 4, 5 and 6 grow to 928, 919 and 914 flip-flops; every chain still
  runs from its own head to its own tail. The scan shift simulation, the four-state
  reset simulation and the cursor SRAM input check pass on the ECO netlist.
- Clock report: ``core_clk`` insertion 1.949 ns and register skew 0.156 ns at slow
  (1.948 and 0.155 ns in release 1.1), 6,405 registers, and every SRAM offset met
  as before.
- Manufacturability: 0 departures. Every hand-off view check passes.
