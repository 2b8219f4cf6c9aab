Closure at the locked outline and release 1.0
=============================================

The locked limits now hold the outline fixed at RTL freeze as a goal on the die
area (2,518,000 to 2,523,000 um2). We copied them in, and this record covers what
followed: five findings of a review of the specification and RTL after the second
review's changes, the reset path that bound setup, the port buffers, the hand-off
views and their checks, and the release run.

Review findings R20 to R24
--------------------------

Each finding got a directed test inside the twelve bench runs, run first on the RTL
before the fixes (commit 8afa2be with the new bench)::

    core_reset   BENCH FAIL STATUS read 00000002: bit 21 clear at a ring edge after
                 core_rst_n fell and before it may clear
    ring_reset   BENCH FAIL record 136 does not match line 214 of records.hex
    shape_burst  BENCH FAIL STATUS read 00200003: core bits not 0 while bit 21 is 1

==========================  ==========================================================
case                        on the RTL before the fixes
==========================  ==========================================================
R20, STATUS at core reset   ``core_reset`` fails at all eight pulses swept across the
                            ring period: bit 21 still clear after the fall, counts from
                            before the reset
R21, shape write and ring   ``ring_reset`` fails: 15 records of macroblocks under the
reset                       cursor match the model only with every taken write lost
                            (masked SAD 1393, expected 1444)
R22, repeat order           ``shape_burst`` passes the two-shape test: the ring agent
                            already repeated in order, and now fails on any breach
R23, truncated frame error  ``errors`` passes: no run's look-ahead met the frame end on
                            one edge
R24, shape write at core    ``shape_burst`` fails, first on the STATUS rule during a
reset                       held core reset; its header test finds the header on the
                            first ring edge after the fall accepted ("returned with
                            the refused bit 0, expected 1") and then written
==========================  ==========================================================

The fixes are in the interface notes and plan first, then in the RTL (6535473). A
``reset_sync`` in the ring domain, asserted by either reset at once, is the ring's
view of the core: it refuses shape headers from the first edge after the fall and
resets the ring half of the status handshake and the status copy. The refused bit
that leaves with a header is the one registered decision. The core copies a shape
write into its own register and the ring counts it pending until the core side is
idle. In ``candidate_seq`` a look-ahead no longer starts on the edge that takes a
frame end. After the fixes all twelve runs pass (18.9 s). The new assertion on the
status load fails the ``core_reset`` run on a copy of ``ring_regs`` whose status half
is back on the ring reset ("status holding register changed in the ring cycle before
a status load").

The three specified cases that no run reached before are now run: ``hold_group``
sweeps a HOLD write over the ring edges after a frame start and finds the load's own
edge (the third), where the write comes too late; ``shape_burst`` sends a shape
header on the edge before a core reset falls, which is accepted and written after
the reset, and on edges 1 to 4 after it, each refused; every run sends headers with
bit 25 already set, which leave with the node's decision, and other nodes' headers
with the bit, which pass unchanged.

Two races remain by reasoning and are not simulated. A STATUS read whose data word
is sampled on the ring edge at which the core reset falls can capture the status
copy while the reset clears it, so some bits read old counts and some 0, for that one
read. A shape header on that edge samples the refused decision while it changes; the
flop may go metastable, with a whole ring cycle to settle, and everything else
follows that flop.

Reset path
----------

The worst setup endpoint of the last release was the bounded path from ``core_rst_n``
to the test-mode multiplexer of the core reset synchronizer (+0.255 ns). The
synchronizer had been placed at the middle of its fanout, 1.9 mm from the southwest
pin ((844, 1058) and (1320, 1088) um against the pin at (38, 0)), so the raw pin net
crossed the die through buffers. The floorplan now fixes every flip-flop and
multiplexer that a reset port drives directly at the free spot nearest its pin.

The reset tree after the multiplexer then showed the second cause: timing-driven
placement had strung 60 buffers one after another on the core reset net (recovery
path 6.57 ns at placement). The reset nets are now held through placement and take
their tree from the design repair, which later repairs keep; the recovery path fell
to 4.69 ns.

The first layout of the new RTL failed sign-off's electrical check::

    FAIL  electrical   18 of 19 items passed, 312 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_rdata[32]

The repair after the clock tree had taken away the buffer that placement left on
that port. Every signal port's net is now held from the port buffers on, and the
second layout passed every check but DRC, LVS and the function checks, which ran
apart and passed too.

Worst paths by class
--------------------

``make reports`` on the final database with the hand-off SPEF and the functional
constraints (flow extraction; sign-off's own reads setup +1.023 ns and hold +0.084
ns), in ns:

========================  ===========  ==========
class                     setup, slow  hold, fast
========================  ===========  ==========
register to register      0.952        0.128
SRAM read                 1.361        1.698
SRAM inputs               4.663        0.127
bank address registers    2.082        0.155
fabric inputs             1.021        0.129
fabric outputs            2.862        0.144
capture inputs            1.321        0.122
capture output            2.619        0.143
record input              1.381        0.224
record outputs            2.619        0.135
ring inputs               18.006       0.105
ring outputs              20.821       0.119
reset ports               1.636        --
register resets           1.689        0.329
========================  ===========  ==========

The worst register path runs in the sequencer's context preparation
(``u_seq.prepare_state[3]`` to ``u_seq.context_left_groups[0]``). The sequencer's
bank address reaches the 32 address registers at the bank pins through an inverter
with fanout 5, buffers with fanout 6 and 4, and a ``nand3_1`` that drives the wire to
the pin register at a slew of 1.33 ns (``u_seq.bank_write`` to
``u_banks.address[3]``, +2.082 ns). Fast hold stays at +0.084 ns at sign-off, so no
ECO stage was needed.

Size
----

``flow/cell_count.py`` counts the cells by what put them there (the table is in the
plan's Size section): 29,164 from synthesis, 33,792 placed before the tree and 37,457
routed, of which the scan enable tree is 1,470, the clock tree 1,582 and hold repair
2,277.

Hand-off views
--------------

``make views`` writes every view from the final database, ``make handoff`` collects
them with a manifest, and ``make view-checks`` checks each against the layout. Each
check was first seen to fail on a bad input:

==========================================  ========================================================
bad input                                   check's message
==========================================  ========================================================
LEF with one Metal5 obstruction removed     ``Metal5: VDD shape ... lies outside the LEF's
                                            obstructions and pins`` (159 shapes)
LEF with ``cap_tdata[0]`` moved             ``pin cap_tdata[0]: the DEF's shapes ... are not among
                                            the LEF's``
LEF obstruction widened over a track        ``the reserved track at y 670.74 um meets the LEF shape``
slow Liberty, ``rec_tready`` arc +100 ps    ``rec_tready max: model slack 0.687 ns, flat 0.787 ns
                                            ... difference -100.0 ps``
SPEF without net ``_00001_``                ``no parasitics for net _00001_``
netlist with one instance renamed           ``instances: _25425_ is in the reference and not in the
                                            hand-off netlist``
LEF size 1,345.26 um high                   ``the GDS outline ... is not the LEF's``
SDC with ``source`` and ``[expr]``          ``source is not a plain SDC command``
==========================================  ========================================================

On the new layout the abstract covers every routed shape on Metal1 to Metal5 and
leaves all 799 reserved tracks open, the models follow flat timing within 3.4 ps
(allowed 20 ps), each SPEF names all 38,066 joined nets, and the GDS outline and top
cell match the abstract.

Release run
-----------

``make signoff`` was run once, as one command, from a clean checkout of commit
1bb1758 placed beside the project's own, so that the lock check had the locked copy
to compare. It rebuilt every stage (its final DEF is byte for byte the one of the
working build), ran the sign-off command with the release bars, then every own
check, the view checks, the hand-off folder and the reports, in 19 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  lvs          13 of 13 items passed, 762 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoarfrost_me: 30 passed; not applicable: frozen, rebuilt, levels, faults
    result: PASS, 0 departures
    SCAN SHIFT PASS
    RESET X PASS
    CURSOR INPUTS PASS
    abstract check: PASS
    timing model check slow: PASS
    timing model check fast: PASS
    netlist and parasitics check: PASS
    GDS check: PASS
    hand-off constraints check: PASS
    manifest: build/handoff/MANIFEST.txt, 16 files, commit 1bb1758, tree clean
    MAKE SIGNOFF EXIT 0

The report gives the verdict PASS with the release bars and nothing left out. The
die area goal reads 2,520,410 um2. The clock reports give 2.038 ns of insertion and
0.194 ns of skew at slow, 0.795 ns and 0.076 ns at fast. The manifest lists 16 files:
the GDS (50.1 MB), the LEF, Liberty at three corners, the netlist, SPEF at three
corners, the two mode constraint files, the manufacturability report and four rule
script files. ``signoff_excerpt.txt`` keeps every sign-off line of the run.

Figures
-------

======================  ==================  ==================
figure                  before (9b06d20)    after
======================  ==================  ==================
synthesized cells       29,117              29,155
routed cells            37,690              37,457
setup, slow             +0.255 ns           +1.023 ns
hold, fast              +0.081 ns           +0.084 ns
clock latency           2.004 ns            1.933 ns
clock skew              0.176 ns            0.204 ns
IR drop (worse rail)    0.145%              0.158%
power (workload, typ)   49.2 mW             50.1 mW
``FIGURE mb_cycles``    176.8               177
bench time              12.4 s              18.9 s
======================  ==================  ==================

Not covered
-----------

- The look-ahead on the edge that takes a truncated frame's end (R23) is guarded and
  asserted, but no run reaches that edge.
- The two races at the edge where the core reset falls, above.
- Only the functional mode's timing models are checked against flat timing, at the
  slow and fast corners; the typical model and the shift mode are not.
- Metal fill and density, capture-mode scan and glitch power, as before.
