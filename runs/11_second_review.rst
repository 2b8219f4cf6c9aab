Second review: four fixes and a new layout
==========================================

A second review of the plan, after RTL freeze, worked five cases through it. Each got
a directed run or a netlist check, run first on the frozen RTL of 5453e47 (bench
copies kept outside the repository):

========================  ==========================================================
case                      on the frozen RTL
========================  ==========================================================
R15, still desktop        ``still_scroll`` fails: centers equal to zero were skipped
                          whole, so the one-line scroll was never searched
R16, shape write burst    ``shape_burst`` fails at the first macroblock under the
                          cursor (SAD 2418, expected 0): back-to-back shape words were
                          dropped and nothing told the sender
R17, torn register group  ``hold_group`` fails (SAD 7193, expected 0): the frame ran
                          with the new OSD_A and the old OSD_B
R18, first drag window    ``vote_swap`` passes, as the plan already held the first
                          macroblock of a frame until the vote swap
R19, cursor SRAM reset    ``tests/netlist/cursor_inputs.py`` fails on the frozen
                          netlist: 49 registers with an asynchronous reset drive or
                          feed ``u_cursor``'s pins
========================  ==========================================================

The fixes are in the specification and the model first, then in the RTL: groups are
skipped one by one where an earlier group covers them (``candidate_seq``), a shape
write is refused in the answered header while one is pending or the core is in reset
and the ring agent sends it again (``ring_regs``), ``CONTROL.HOLD`` keeps the
previous snapshot set (``ring_regs``), and the registers on ``u_cursor``'s pins, the
mask sequencer, the macroblock position and the core side of the shape handshake take
the core reset through a ``sync_bit`` (``block_input``, ``ring_regs``). After them
all sixteen bench runs passed and the cursor check passed on the synthesized, placed
and routed netlists. A sign-off run of every check but DRC then failed only on the
bench's size::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 16 runs (at most 12)

The bench was cut back to twelve runs by giving the stall settings of four second
seeds (``frames``, ``edges``, ``core_reset``, ``ring_reset``) to the new runs, and
the function checks then passed with the same coverage (99.6% of lines, 99.0% of
branches) and the same two mutant survivors.

For R18, a copy of ``decision`` that reads the first macroblock's drag vote from the
SRAM of two frames back fails ``vote_swap`` (and 13 other runs). Copies without the
swap wait, without the idle wait in ``candidate_seq``, or without both, pass every run:
the sequencer takes a frame's first macroblock only with record credit, so the
decision unit has finished the previous frame before the lookup in any case. Those
guards are redundant with each other, and no run can tell them apart.

Layout
------

The new netlist has 29,117 cells against 28,350. The floorplan script now keeps the
outline fixed at RTL freeze and only reports what this netlist would derive (core
1,861.44 um x 1,323.00 um): the frozen core of 1,858.08 um x 1,319.22 um starts at
52.2% instead of 51.9%, inside the placement check's 51% to 53%.

Detailed routing stopped on its antenna check::

    Error: drt.tcl, 62 antenna violations remain after every cure
    Net: clknet_9_25__f_core_clk
      Pin:   clkbuf_leaf_281_core_clk/A (sg13g2_buf_2)
      Layer: Metal4  Cumulative area ratio: 213.36  Required ratio: 200.00 (VIOLATED)

The hand-placed diodes of the last four rounds were never wired: the detailed router
alone does not route a new pin that has no global route guide. Each hand round now runs
between ``global_route -start_incremental`` and ``-end_incremental`` and rewires the
touched net, and one diode cured the leaf.

======================  ==================  ==================
figure                  before (9be6015)    after
======================  ==================  ==================
synthesized cells       28,350              29,117
placed cells            36,568              37,690
setup, slow             +0.693 ns           +0.255 ns
hold, fast              +0.0007 ns          +0.0805 ns
clock latency           2.013 ns            2.004 ns
clock skew              0.242 ns            0.176 ns
IR drop (worse rail)    0.143%              0.145%
power (workload, typ)   45.5 mW             49.2 mW
``FIGURE mb_cycles``    175.2               176.8
======================  ==================  ==================

Figures after are from partial sign-off runs on the new layout (function checks,
every layout check but DRC, and power), recorded in ``signoff.csv``, and the whole
run below repeated every one of them. The worst setup endpoint is now the bounded
path from ``core_rst_n`` to the test-mode multiplexer of the core reset synchronizer,
which sits at the middle of the reset tree, 17 buffers from the pin. The worst
register path is in the new group cover logic of ``candidate_seq`` (+0.497 ns). Power
rose with the groups that a still or slowly moving picture now searches.

Whole sign-off
--------------

``make signoff`` was then run as one command from a clean checkout of commit
9b06d20. It rebuilt every stage, and its final DEF was byte for byte the one of the
working build. It ran 45 minutes, 41 of them in DRC::

    PASS  drc          3 of 3 items passed, 2484 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoarfrost_me: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    result: PASS, 0 departures
    SCAN SHIFT PASS
    RESET X PASS
    CURSOR INPUTS PASS
    MAKE SIGNOFF EXIT 0

The lock check had no locked copy to compare outside the project's folder; it passed
in the function checks of the working checkout. ``signoff_excerpt.txt`` holds the
verdict lines and the clock report lines (slow: insertion 2.115 ns, skew 0.176 ns;
fast: 0.815 ns and 0.061 ns). IR drop is 0.107% on VDD and 0.145% on VSS.

Not covered
-----------

- HOLD written in the same ``ring_clk`` cycle as the snapshot load, and a shape write
  accepted in the two ``ring_clk`` cycles before the core reset is seen in the ring
  domain, are specified but not hit by any run.
- No run sends a header with bit 25 already set to check that the node writes it.
- The cursor check proves structure only. For two cycles after the core reset falls,
  the mask sequencer still samples signals of asynchronously reset logic. A register
  that goes metastable there has a full cycle to settle before the pin registers
  sample it, and the worst it can cause is a read at another address.
