Release 1.1: cells and hold at the same RTL, outline and limits
===============================================================

Release 1.0 (1bb1758) signed off with 37,457 routed standard cells against the
requirements' "about 32,000 as placed", 2,277 of them hold cells. This record covers
the work that took out the cells that served no function or a poorly chosen one, at
the same RTL, outline and limits, and the release run of the result. The bench,
``design.json`` and the generated cases are locked from this job on, and the lock
check passes on them unchanged.

Where the cells went
--------------------

``flow/cell_count.py`` on the routed DEF, fill cells and SRAMs left out:

=====================  ===========  ===========
cells                  release 1.0  release 1.1
=====================  ===========  ===========
synthesized logic      27,612       27,806
tie cells              958          846
scan enable tree       1,470        1,023
port buffers           347          332
electrical repair      613          728
timing repair          2,512        2,511
clock tree             1,582        1,488
hold repair            2,277        223
antenna diodes         86           84
total                  37,457       35,041
=====================  ===========  ===========

``flow/hold_report.py`` counts each hold cell once, for the class of endpoint that
its output reaches through further hold cells and buffers (``make reports``):

=====================  ===========  ===========
hold cells serving     release 1.0  release 1.1
=====================  ===========  ===========
SRAM address           154          16
SRAM data              1,153        51
SRAM bit mask          0            0
SRAM enables           24           4
scan shift paths       747          13
register to register   120          139
output ports           79           0
total                  2,277        223
=====================  ===========  ===========

SRAM inputs
-----------

The kit's SRAM Liberty asks for 0.39 ns of hold at the fast corner and 0.98 ns at the
slow one (256x64 and 64x64; 0.33 and 0.84 ns for the smaller two), read at the slews
that the layout gives, while a pin register's clock to output is 0.14 and 0.32 ns.
With each SRAM clock pin on its capture registers' leaf, as in release 1.0, every SRAM
input was padded. Each SRAM clock pin now has a ``sg13g2_buf_16`` of its own, tapped
at the lowest net of its branch at which its late clock comes before the early clock
of its input registers by the offset its size needs at both corners, plus 0.03 ns for
the estimates (the plan's Clock tree section derives the offsets). The tap net takes
the clock rule. The clock tree stage's report of this release::

    u_banks.u_bank2.u_macro tapped on clknet_0_core_clk, 8 levels up: 1.778 ns late
      at slow before, 0.377 ns after; ahead of its 74 input registers by 1.218 ns
      slow and 0.509 ns fast
    u_decision.u_vote0.u_macro tapped on clknet_2_0__f_core_clk, 6 levels up: 1.809
      ns late at slow before, 1.012 ns after; ahead of its 34 input registers by
      0.567 ns slow and 0.198 ns fast (short of the offsets)

The placement's estimates of the long tap wires are pessimistic. On the extracted
wires the clock report gives every SRAM its offset with room, the decision SRAMs
least (``build/flow/final/clock_fast.rpt``)::

    SRAM  0.151 u_banks.u_bank2.u_macro/A_CLK, late clock 0.606 ns before the
          earliest of its 74 input registers (at least 0.300)
    SRAM  0.443 u_decision.u_vote0.u_macro/A_CLK, late clock 0.282 ns before the
          earliest of its 34 input registers (at least 0.240)

The same report run on release 1.0's final database fails at both corners, every
SRAM clocked after its input registers::

    clock report fast: FAIL, u_input.u_cur1.u_macro/A_CLK: late clock only -0.077 ns
      before its input registers, under 0.330 ns; ...
    clock report slow: FAIL, u_input.u_cursor.u_macro/A_CLK: late clock only -0.232
      ns before its input registers, under 0.600 ns; ...

(That run used the offsets with the 0.03 ns margin, 0.33 and 0.60 ns, which the
report carried at the time; the report now judges the offsets without it.)

Hold margin and the extraction
------------------------------

Release 1.0 kept 0.1 ns of hold margin at every repair, because sign-off read fast
hold up to 65 ps below the flow's own. Two causes stand behind that difference.

The first is the corners. The flow extracted one set of wires for both corners, and
sign-off scales its capacitance by 1.12 at the slow corner and 0.88 at the fast one.
Timing the release 1.0 database at the fast corner with the nominal extraction and
with it scaled to 0.88, endpoint by endpoint (13,000 ends within 0.5 ns of failing),
the scaled wires read hold lower by:

=========================  =========  ===========
endpoints                  largest    median
=========================  =========  ===========
SRAM read enable           56.6 ps    10.7 ps
SRAM address               44.5 ps    8.5 ps
register data              38.4 ps    6.8 ps
scan shift (SCD)           36.7 ps    2.3 ps
SRAM chip enable           36.0 ps    9.2 ps
clock gate enables         35.1 ps    20.9 ps
output ports               32.4 ps    4.9 ps
SRAM data                  12.3 ps    6.1 ps
=========================  =========  ===========

The ends with the largest difference have long data wires, whose delay falls with
the capacitance, against clock paths that fall less. The flow's slow and fast wire
estimates now scale the kit's capacitance the same way, hold is repaired without
margin behind the tree and on the global routes, and after detailed
routing in rounds on the extracted wires scaled for each corner, with 0.02 ns, until
a round adds no cell (three rounds at most; this release's added 36, 6 and 1).

The second cause showed once the margin was gone, and it is the larger. A first partial sign-off of this
release's layout read fast hold at +0.0005 ns, from ``u_sad.tag[2]`` to
``u_sad.result_tag[2]``, where the flow's own extraction read +0.0998 ns on the same
path. The clock arrivals differed by up to 0.2 ns, and the resistance of the clock
nets by seven times::

    clknet_leaf_6__00501_   flow extraction   108.8 ohm in 13 segments
                            sign-off          722.8 ohm in 23 segments

The platform's RC script sets every cut layer from Via1 up to a tenth of the
technology LEF's resistance (``getResistance`` on Via1 reads 20 from the LEF and 2
after the script), and the extraction takes the layers' figures, while sign-off sets
them back to the LEF's before it extracts. Clock nets, with their via stacks at every
pin, gained the most. The flow now puts the LEF's figures back whenever it loads a
database, and its extraction of the same net reads 720.8 ohm. Release 1.0's hand-off
SPEF was written with the low figures; this release's is not. With the vias read
right, the repairs found 92 more hold ends than before, most of them between
registers behind different clock gates, and hold repair went from 131 cells (t9) to
223.

Scan shift paths
----------------

The shift paths' hold cells sat between chain neighbours on different clock leaves.
The chains are now stitched again after the tree, each leaf's flip-flops together::

    scan chains: 20 stretches restitched, 4456 scan inputs moved, leaf changes along
      the chains 4677 -> 1404

Twenty stretches, not eight chains: repair put inverter pairs on some scan paths, and
each stretch between them keeps its ends. The scan shift simulation of the routed
netlist passes through all eight chains.

Scan enable tree
----------------

``scan_en`` has 7,155 loads: 7,046 scan flip-flops, 101 clock gates and the eight
scan output gates. At a fanout of 8 the least tree is 895, 112, 14 and 2 buffers,
1,023 in all, and the planned tree is exactly that::

    scan enable: 1023 buffers in 4 levels

Release 1.0 left the net to placement's repairs, which built 1,502 buffers for the
functional timing of a net that is constant in the functional mode. The tree's nets
are held from placement's and the later repairs (the first trial left them free, and
setup repair behind the tree took 321 of its buffers and put 683 of its own in).

Tie cells
---------

The 846 ties drive 4,952 reset pins of registers without a reset, 1,530 SRAM pins
and five data pins. 796 of them drive eight pins each. The SRAM pins are shared in
runs of one value along each SRAM edge, and the reset pins up to the fanout limit;
sharing the reset pins' ties with a larger share of wire took 112 cells out. The
least at a fanout of 8 would be about 816.

Timing repair and the bank address path
---------------------------------------

Placement's repairs add about 2,500 cells. A trial that kept none of them (t1 below)
showed which paths asked: the sequencer's context preparation
(``u_seq.prepare_state`` to ``u_seq.context_*_groups``) missed by 2.68 ns at
placement and by 3.35 ns behind the tree (482 endpoints), so the repairs are needed.
Made behind the tree instead, they cost 1,365 more cells than placement's, so those
stay. Global routing's setup repair, though, sized every cell again after the three
failing ends had met, and added 288 buffers on paths that met::

      30f |  0 |  654 |    0 | ... |  0.062 | ...
    final |  0 |  861 |  288 | ... |  0.305 | ...

It now changes the cells of failing paths alone (``-few_cells``). The bank address
path ended in a ``nand3_1``, the kit's only size of it, driving 0.085 pF to the pin
register at 1.16 ns of slew at placement. Every SRAM pin register reached slower than
1 ns now gets a buffer at its driver (20 in this release); the address muxes now reach
their registers within 0.68 ns.

Trials
------

Each trial ran from synthesis to detailed routing at eight threads; cells are routed
standard cells before fill.

======  ===================================================  =======  =====
trial   change                                               cells    hold
======  ===================================================  =======  =====
t1      placement keeps none of its repairs; planned scan    36,140   520
        enable tree; SRAM taps judged at the slow corner
t2      t1 and synthesis buffers removed before placement    36,741   524
t3      t1 with a buffer at each SRAM tap; chains stitched   36,213   178
        by clock leaf
t4      placement's repairs back, scan enable held from      34,873   26
        them; taps judged at both corners
t6      a pair of buffers at each tap (review, R26); rounds  35,309   0
        of hold on the corners' wires
t6      global routing repairs failing paths alone           35,011   1
t7      clock clusters 160 um across                         34,936   113
t8      no hold margin on global routes                      stopped  --
t9      one buffer at each tap with the clock rule; a tree   34,952   131
        buffer still over its antenna ratio made larger
t10     SRAMs tapped farthest first                          34,985   166
t11     t9 with the LEF's via resistance                     35,045   221
t12     t11 with clusters 200 um across                      34,707   71
t13     t12 with a slower leaf slew aim (load ratio 0.8)     34,916   56
t16     t11 without hold margin on global routes             35,041   223
======  ===================================================  =======  =====

t4 was counted before the pin register buffers and with the taps judged on early
SRAM arrivals at the fast corner, which the review found optimistic (R25). t7's
decision SRAMs fell 0.05 ns short of their offset at the slow corner with the pair of
buffers, which cost about 0.1 ns. t8 stopped in detailed routing on a clock trunk
whose small tree buffer stayed over its antenna ratio with four diodes; the cure now
makes such a gate larger. t10 gave the decision SRAMs no better tap, since the nets
above their branch reach them only across the die, and was dropped. t9 passed a
partial sign-off with fast hold at +0.0005 ns, which led to the via resistance above.

The three trials after that fix show what limits the cell count:

======  =======  ==============  ===================================================
trial   cells    power (typ)     sign-off and own checks
======  =======  ==============  ===================================================
t12     34,707   50.48 mW        slack, electrical, clocks pass; 0 departures;
                                 power over release 1.0's 50.12 mW (clock tree
                                 8.84 mW, the longer leaf nets)
t13     34,916   49.17 mW        power and clock tree down (7.59 mW), but four
                                 departures from the clock rule: the ring clock's
                                 root net tapered to default width for 37 um beside
                                 its port, and two core clock nets
t16     35,041   49.96 mW        every check passes (the release)
======  =======  ==============  ===================================================

t13's ring clock tree changes with the leaf slew aim, which the tree builder takes
for all clocks at once; giving each clock its own call left the core clock without a
tree (latencies near 10 ns) and was dropped. The release is t16's flow, 41 cells over
the target of 35,000.

Review of the clock plan
------------------------

One review of the changed clock plan, by a reviewer who had no part in it, against
the requirements and the kit's figures, gave R25 to R29 in ``doc/design_review.rst``.
It also checked and found sound: the SRAM hold figures (0.386/0.982 ns for 256x64,
0.334/0.841 for 256x32, 0.328/0.807 for 256x16), the SRAM input setup cost, the read
path hold at the capture registers in both modes, hold in the shift mode, the SRAM
clock pins' pulse width and transition limits on the routed layout, trunk fanout, the
restitched chains' ends and lengths, the scan enable tree's size and limits, and the
crossings and reset synchronizers. It did not check crosstalk on the tap wires, the
power and electromigration of the nine tap buffers, or an SRAM on a gated clock (none
is).

Typical-corner timing model
---------------------------

The hand-off's typical model is now checked against flat timing like the slow and
fast ones (``make view-check-model``), within the same 20 ps. On this release's
layout it passes. The check failed on a copy of the typical model with one
``rec_tvalid`` arc moved by 0.1 ns (``rec_tvalid max: model slack 3.799 ns, flat
3.941 ns less credit 0.037 ns, difference -105.0 ps``) and on the fast model given as
the typical one (734 failures).

Release run
-----------

``make signoff`` as one command from a clean checkout of commit aac248a beside the
project's own rebuilt every stage from the RTL, wrote the hand-off views and gave
(29 minutes)::

    SIGNOFF PASS hoarfrost_me: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

with the release bars (``report.json``: release true, nothing left out), the lock
and the die area goal. Every own check that it chains passed: the clock report at
both corners, the manufacturability check (0 departures), the scan shift, reset X
and cursor input simulations, and every view check, the typical model's included.
The routed DEF is byte for byte the one that the partial runs with ``--record``
judged before. Figures of the run:

==================================  ===========  ===========
figure                              release 1.0  release 1.1
==================================  ===========  ===========
setup, slow                         +1.023 ns    +0.809 ns
hold, fast (typ, slow)              +0.084 ns    +0.049 ns (+0.161, +0.283)
core clock insertion (sign-off)     1.933 ns     1.821 ns
core clock skew (sign-off)          0.204 ns     0.187 ns
clock slew at registers, typ        72.8 ps      60.6 ps
port registers from the mean        0.099 ns     0.068 ns
IR drop, VDD and VSS                0.109 and    0.138 and
                                    0.158%       0.201%
power, typical corner               50.12 mW     49.95 mW
  SRAMs                             21.24 mW     21.24 mW
  clock tree                        8.31 mW      8.34 mW
  registers and logic               20.57 mW     20.37 mW
routed standard cells               37,457       35,041
wire length                         2.62 m       2.70 m
cycles per macroblock               177          177
==================================  ===========  ===========

The VSS drop's worst point is beside ``clkbuf_sram_7``, one of the SRAM tap buffers
(2.41 mV).


Open
----

- Routed cells 35,041 against this release's target of 35,000 (the row in
  ``tb/pending``). Three trials after the via resistance fix met the count and missed
  another limit (power over release 1.0's, or four clock-rule departures); the
  release keeps every limit and misses the count by 41 cells. What limits it: hold
  repair once the vias are extracted right (223 cells, 139 of them between registers
  behind different clock gates), and the clock tree's leaves, half of which held five
  registers or fewer at 120 um clusters.
- The decision SRAMs' taps are the tightest: 0.04 ns over their offset at the fast
  corner on the extracted wires, and up to 0.07 ns short of the tap's aim on the
  clock tree stage's estimates. Their branch reaches no earlier net with room.
- The review did not check crosstalk on the SRAM tap wires (they take the clock
  rule's double spacing), the tap buffers' power and electromigration, or an SRAM on
  a gated clock (none is). The manufacturability check judges the clock trunks, not
  the SRAM tap nets, which carry the same rule.
- Release 1.0's hand-off SPEF carries a tenth of the kit's via resistance.
- Only the functional mode's timing models are checked against flat timing; the
  shift mode's are not.
- Unchanged from release 1.0: two surviving mutants with written reasons, no metal
  fill (density unchecked), capture-mode scan not simulated, 81 of 23,363 RTL compare
  points on random cycles, the reset-edge races listed in ``runs/12_closure.rst``.
