Hoarfrost-ME integration notes
==============================

Hoarfrost-ME is delivered as one hard block, ``hoarfrost_me``, with its GDS, LEF
abstract, Liberty timing views at the slow, typical and fast corners, the routed
netlist, SPEF, the constraints of both modes, the manufacturability report and the
rule scripts. These notes list what the chip must provide and what it can rely on.

Figures come from the layout of release 1.2 and the reports that ``make signoff``
writes on it (run record ``runs/14_eco1.rst``). Release 1.2 is release 1.1's routed
block with the ECO eco1, which adds the frame's unchanged and intra counts to the
frame-end record and makes ``ID`` read 0x48460002 (interface, Records). Ports, pins,
outline, placement of every earlier cell and the port budgets are those of release
1.1.

Release 1.8 mends the reset crossing of the snapshot load that release 1.7's
handshake mend made (interface, Configuration snapshot) and lays the levels out anew
from the mended sources. Release 1.9 adds eco2's and eco3's layouts on those sources,
so every level of release 1.9 carries the mend and is signed off: the block, eco1,
the grade, the spares layout and the portrait derivative are release 1.8's layouts,
unchanged, and eco2 and eco3 are new. Each level keeps the ports, pins, pin order,
outline, supply straps and port budgets of its release 1.6 layout, so the chip's
wiring to it stands, but every mask changes from release 1.7's. Take a level's GDS,
abstract, netlist, timing models and SPEF from one release, never mixed. The figures
in the sections below come from the release runs that each names. Release 1.9's own
sign-off figures for every level are in ``README.md`` and run record
``runs/21_release_1_9.rst``.

The block also comes as the speed grade s160, which runs ``core_clk`` at 160 MHz
(6.25 ns) and is otherwise a drop-in for release 1.2: the same function, outline,
pins, supply straps, ring clock and port budgets in ns. A chip whose core clock
runs at 133 MHz takes release 1.2. One that runs it faster, up to 160 MHz, takes
s160, whose views and figures are under Speed grade s160 at the end.

Views
-----

``make views`` builds every view from the final database, and ``make handoff``
collects them with the manufacturability report and the rule scripts in
``build/handoff/``, whose ``MANIFEST.txt`` gives each file's size and SHA-256, the
commit it was built from and whether the working tree was clean.

============================  ====================================  ===========================================
file                          view                                  corners or modes
============================  ====================================  ===========================================
``gds/hoarfrost_me.gds``      layout, one top cell, die outline on  --
                              the boundary layer (189/4)
``lef/hoarfrost_me.lef``      abstract: size, pins with antenna     --
                              figures, obstructions
``lib/hoarfrost_me_*.lib``    Liberty timing model, one cell        ``slow`` 1.08 V 125 C, ``typ`` 1.20 V 25 C,
                                                                    ``fast`` 1.32 V -40 C
``netlist/hoarfrost_me.v``    routed netlist, fill cells left out   --
``spef/hoarfrost_me_*.spef``  parasitics of one extraction          ``slow`` capacitance x 1.12, ``typ`` x 1,
                                                                    ``fast`` x 0.88
``sdc/hoarfrost_me_*.sdc``    constraints, every figure resolved    ``func`` (core 7.518 ns, ring 40 ns),
                                                                    ``shift`` (both 40 ns)
``reports/``                  manufacturability report              --
``rules/``                    the rule script (``rules.tcl``), its  --
                              checker (``rules_check.py``) and the
                              checker's readers
============================  ====================================  ===========================================

The constraint files name only ports, clocks, kit cells and, as the reference of the
port budgets, one register clock pin per clock inside the block; they read without
any other file. Their port budgets are set from the clock arrival at that pin
(``-reference_pin``), the register nearest the mean arrival at both corners.

The timing models were written from the functional constraints without the input
drivers, one corner a session; the chip gives its own drivers and loads. How closely
they follow flat timing is under Clock insertion and port timing.

The SPEF of each corner is extracted with the kit's via resistance, 20 ohm a cut from
Via1 to Via4, as sign-off extracts. Release 1.0's SPEF carried a tenth of it, which
made clock nets with their via stacks read fast; do not mix its parasitics with
release 1.1's netlist or timing.

A release's hand-off is ``make handoff`` at its commit (the commits are in the
releases table of ``README.md``). From release 1.2 on it holds eco1's views. The
grade's, the spares layout's, eco2's and the portrait derivative's are collected by
targets of their own, given in their sections below. Release 1.3 carries release 1.2
unchanged, with a byte-identical final DEF, and releases 1.4 and 1.5 carry every
earlier layout unchanged.

Pins
----

The abstract is 1,878.24 um x 1,341.90 um with its origin at the die's lower left
corner. All signal pins are 0.2 um wide and 0.72 um deep at the die edge, at least
two tracks apart; the supply pins are the TopMetal1 straps (see Supply). The table
gives each group's span along its edge from the lower left corner, as
``flow/pin_table.py`` writes it from the routed DEF of release 1.0:

=====  =======  ==========  =====  ====================  ==========================================================
edge   layer    interface   pins   span (um)             ports
=====  =======  ==========  =====  ====================  ==========================================================
north  Metal2   fabric      175    534.72 - 954.24       ``fab_araddr[31:0]``, ``fab_arlen[7:0]``,
                                                         ``fab_rdata[127:0]``, ``fab_rresp[1:0]``, ``fab_arready``,
                                                         ``fab_arvalid``, ``fab_rlast``, ``fab_rready``,
                                                         ``fab_rvalid``
north  Metal2   capture     68     964.80 - 1,076.16     ``cap_tdata[63:0]``, ``cap_tlast``, ``cap_tready``,
                                                         ``cap_tuser``, ``cap_tvalid``
east   Metal3   record      67     1,119.72 - 1,175.16   ``rec_tdata[63:0]``, ``rec_tlast``, ``rec_tready``,
                                                         ``rec_tvalid``
south  Metal2   core reset  1      38.40                 ``core_rst_n``
south  Metal4   core clock  1      39.36                 ``core_clk``
south  Metal2   test        18     845.76 - 1,053.12     ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
                                                         ``test_mode``
west   Metal3   ring        69     900.48 - 981.12       ``ring_in_data[31:0]``, ``ring_out_data[31:0]``,
                                                         ``ring_in_sop``, ``ring_in_valid``, ``ring_out_sop``,
                                                         ``ring_out_valid``, ``ring_rst_n``
west   Metal5   ring clock  1      933.66                ``ring_clk``
=====  =======  ==========  =====  ====================  ==========================================================

The exact rectangles are in the abstract, and ``tests/views/check_abstract.py`` checks
them against the routed DEF.

Routing over the block
----------------------

- Metal1 to Metal4 are closed over the whole outline, except a gutter of the layer's
  spacing (0.21 um) beside each pin through which the chip's wire reaches it.
- Metal5 is closed except for one track in four, kept free across the whole outline
  for the chip: the horizontal tracks at y = 0.42 um + n x 1.68 um (n = 0 to 798,
  799 tracks) from the die's lower edge, on the Metal5 pitch of 0.42 um. Each stays
  open in the abstract for a default wire (0.20 um) with 0.21 um spacing on each
  side, and the block's own Metal5 keeps at least that spacing from it (the
  manufacturability rules, zero departures on the routed layout). The Metal5
  obstructions carry ``DESIGNRULEWIDTH 0.2`` so that a router spaces from them as
  from a default wire.
- TopMetal1 holds only the block's supply straps, which are pins.
- TopMetal2 is the chip's: the block has no shape on it.
- The block has no metal fill; see What the chip provides.

Clock insertion and port timing
-------------------------------

The port budgets hold against the mean clock arrival inside the block, so the chip
should clock its partners of each interface about that much after the block's clock
pin. Each sink is taken at the middle of its early and late arrival, with the 5%
derates of the constraints (clock report of the final database,
``make build/flow/final/clock_slow.rpt``):

========  ======  ========  ========  ========  ========
clock     corner  earliest  mean      latest    skew
========  ======  ========  ========  ========  ========
core_clk  slow    1.793 ns  1.869 ns  1.949 ns  0.156 ns
core_clk  fast    0.768 ns  0.806 ns  0.892 ns  0.124 ns
ring_clk  slow    0.937 ns  0.966 ns  0.999 ns  0.062 ns
ring_clk  fast    0.376 ns  0.396 ns  0.410 ns  0.034 ns
========  ======  ========  ========  ========  ========

``core_clk`` reaches 6,405 registers and ``ring_clk`` 669. The limits are 2.7 ns of
insertion and 0.6 ns of register skew for ``core_clk``. The nine SRAM clock pins are
tapped early on purpose, each by a buffer of its own near the root of the tree, so
that the SRAMs' input hold is met without padding (plan, Clock tree). They arrive at
0.34 to 0.98 ns at slow and 0.15 to 0.44 ns at fast, each at least the offset that
its input hold needs before the early clock of the registers that drive it. This is
inside the block and changes nothing at its pins.

The Liberty models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, without derates and from the pin on.
The minimum of ``core_clk`` is an SRAM tap, not a register. At the transition that
the kit's ``sg13g2_buf_4`` gives the pin:

========  ======  ==========  ================  =============================================
clock     corner  transition  tree path         clock to ``rec_tvalid`` (model / flat)
========  ======  ==========  ================  =============================================
core_clk  slow    69 ps       0.306 - 1.917 ns  3.759 / 3.755 ns late, 3.243 / 3.240 ns early
core_clk  fast    29 ps       0.138 - 0.879 ns  1.491 / 1.489 ns late, 1.297 / 1.296 ns early
ring_clk  slow    168 ps      0.824 - 0.887 ns  --
ring_clk  fast    65 ps       0.335 - 0.370 ns  --
========  ======  ==========  ================  =============================================

Worst port slack through the models with the functional constraints as handed off
(setup at slow, hold at fast, in ns):

==================  ============  ============  ===========  ===========
interface           input setup   output setup  input hold   output hold
==================  ============  ============  ===========  ===========
fabric (``fab_``)   0.999         3.050         0.116        0.081
capture (``cap_``)  0.975         2.552         0.110        0.138
record (``rec_``)   0.869         2.415         0.170        0.115
ring (``ring_``)    18.370        20.821        0.077        0.117
scan inputs         2.670         --            0.124        --
==================  ============  ============  ===========  ===========

How far the models can be trusted (``make view-check-model``):

- With the constraints the models were written from, every port's setup and hold
  slack through the model equals flat timing of the routed block within 5.8 ps at
  slow, 2.7 ps at typ and 3.4 ps at fast, once the flat path's common-path credit is
  taken out. The check allows 20 ps.
- At outputs the models are pessimistic by that credit, the clock tree that the
  reference register shares with the launching one: up to 111 ps at slow, 71 ps at
  typ and 49 ps at fast for ``core_clk`` ports.
- With the kit's ``sg13g2_buf_4`` driving the inputs, the model reads inputs with long
  port nets later than flat timing, since Liberty gives the pin one lumped
  capacitance: at ``fab_rdata[111]``, setup 100 ps pessimistic and hold 86 ps
  optimistic at slow (71 and 53 ps at typ, 44 and 34 ps at fast). Keep that much
  hold margin at the fabric read data, or time hold with the netlist and SPEF.
- ``core_rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay
  -ignore_clock_latency``. A model's check arcs hold the insertion, which that
  option cannot remove, so the model reads the bound 2.44 ns (``core_rst_n``) and
  0.71 ns (``ring_rst_n``) easier than flat timing at slow. Time the reset inputs
  with the netlist and SPEF, or take the insertion off the bound.
- ``scan_out[7:0]`` and ``scan_en`` have no path in the functional mode.

Clocks and resets
-----------------

- ``core_clk`` comes from the chip's clock generator at 133 MHz (7.518 ns) and
  enters at the southwest corner. ``ring_clk`` runs at 25 MHz and is asynchronous to
  it. In scan shift both clocks run at 40 ns.
- ``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time.
  Each is released inside the block through a two-stage synchronizer, which stands
  next to its pin.
- ``core_rst_n`` is also the ARESETn of the fabric port and of the two streams. The
  fabric interconnect and the capture and record partners must reset with it, since
  a core reset drops every transfer in flight.
- A reset of one domain leaves the other running. The register defaults and the
  first accepting edge of every port after a reset are given in the interface
  notes.
- From the moment ``core_rst_n`` falls, ``STATUS`` bit 21 reads 1, bits 0 to 18
  read 0, and cursor shape writes are refused. Bit 21 clears with the second
  ``ring_clk`` edge after the core leaves reset.

Fabric load
-----------

The fetcher reads about 142 beats of 16 bytes per macroblock in mid-region, 59% of
the port at one beat a cycle, and up to about 194 beats (81%) in the macroblock that
ends a region or a macroblock row. At 1920x1200 and 60 frames/s that is about 1.2
GB/s on average. The sustained rate of one macroblock per 240 cycles assumes that
the first beat of a burst returns within 64 cycles. A slower fabric lowers the rate
but never changes a record.

The block issues INCR bursts of one to three 16-byte beats with a single ID and never
crosses a 4 KB boundary. It holds up to 32 bursts outstanding and may hold
``fab_rready`` low while its staging buffer is full.

Software
--------

- Write ``FRAME_SIZE``, ``REF_BASE``, ``REF_STRIDE`` and the overlay registers for
  frame f+1 at any time from 8 ``ring_clk`` cycles after frame f's ``cap_tuser`` beat
  is accepted. The snapshot at the next ``cap_tuser`` takes them.
- Registers that must change together, such as the two words of an OSD rectangle,
  are written with ``CONTROL.HOLD`` set: set HOLD, write the group, clear HOLD. A
  frame that starts in between runs with the previous frame's set.
- The ring master must send a refused packet (header bit 25 set on return) again,
  and must repeat a refused cursor shape write before it sends the next shape
  write. Other packets may go in between. Only cursor shape writes are refused,
  while the previous one is still pending or while the core is in reset. Write all
  256 shape words before enabling the cursor.
- A shape write that the core has taken is written even if the ring is reset
  afterwards. One still crossing to the core when the ring is reset is lost, so
  software that resets the ring writes the whole shape again.
- ``REF_BASE`` and ``REF_STRIDE`` are 16-byte aligned, and the stride is at least the
  picture width.

Supply
------

The block's supplies ``VDD`` and ``VSS`` are TopMetal1 straps, 3.28 um wide, running
north-south from y = 11.12 um to 1,330.78 um, 18 of each net, alternating every
50.4 um (``VSS`` first at x = 60.48 um, ``VDD`` at x = 110.88 um). The chip feeds them
from TopMetal2 straps crossing ours east-west, ``VDD`` and ``VSS`` alternating every
100 um: each net on a 200 um pitch, ``VDD`` at y = 100 um + n x 200 um and ``VSS`` at
y = 200 um + n x 200 um from the die's lower edge. The static IR drop limit of 3%
per rail is the block's own share of the chip budget, and it is judged with feed
points only where those straps cross ours of the same net; a different strap
pattern needs the drop judged again. TopMetal2 is left free for the chip, and one
Metal5 track in four is kept free across the outline for the chip's own routing.

Power on the workload is 50.14 mW at the typical corner, 1.2 V, that is about 42 mA
from ``VDD``, 21.2 mW of it in the SRAMs and 8.4 mW in the clock tree (release 1.1:
49.95 mW).

Test
----

Every flip-flop is on one of eight scan chains: ``scan_in[6:0]`` to ``scan_out[6:0]``
on ``core_clk`` and ``scan_in[7]`` to ``scan_out[7]`` on ``ring_clk``. ``scan_en``
also opens every clock gate. ``test_mode`` makes both reset pins drive the registers
directly and must be held at 1 during scan and at 0 in functional use. Shift runs
both clocks at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` at 1, as the
``shift`` constraints give. Chain lengths:

=====  =================================  ========  =====
chain  ports                              clock     flops
=====  =================================  ========  =====
0      ``scan_in[0]`` to ``scan_out[0]``  core_clk  911
1      ``scan_in[1]`` to ``scan_out[1]``  core_clk  911
2      ``scan_in[2]`` to ``scan_out[2]``  core_clk  911
3      ``scan_in[3]`` to ``scan_out[3]``  core_clk  911
4      ``scan_in[4]`` to ``scan_out[4]``  core_clk  925
5      ``scan_in[5]`` to ``scan_out[5]``  core_clk  919
6      ``scan_in[6]`` to ``scan_out[6]``  core_clk  917
7      ``scan_in[7]`` to ``scan_out[7]``  ring_clk  669
=====  =================================  ========  =====

Speed grade s160
----------------

``make grade-handoff`` checks the grade's views against its layout and collects them
in ``build/handoff_s160/``, laid out as above: GDS, abstract, Liberty models at the
three corners at 6.25 ns, routed netlist, SPEF, the ``func`` (core 6.25 ns, ring 40
ns) and ``shift`` constraints, the manufacturability report and the rule scripts.
The grade is a layout of its own, so its cells, wires, tree and chains differ from
release 1.2's. Its ports, pin shapes, pin order and outline equal release 1.2's,
which its sign-off compares, so the chip's routing to the block, the supply straps
and the reserved Metal5 tracks stay as they are. Only the timing views change. Its
floorplan is release 1.2's with one difference inside the block: the 32 bank address
registers stand by their multiplexers between the bank rows instead of in the pin
rows at the banks, since the path from the multiplexer to the far bank's register
ran through a ``buf_1`` with 0.093 pF at 0.48 ns of slew (plan, Speed grade s160).
Figures come from the grade's layout and the reports that ``make signoff`` writes on
it (run record ``runs/15_s160.rst``).

Clock arrivals inside the grade (clock report of its final database):

========  ======  ========  ========  ========  ========
clock     corner  earliest  mean      latest    skew
========  ======  ========  ========  ========  ========
core_clk  slow    1.929 ns  2.020 ns  2.158 ns  0.229 ns
core_clk  fast    0.819 ns  0.868 ns  0.936 ns  0.117 ns
ring_clk  slow    0.941 ns  0.964 ns  0.981 ns  0.040 ns
ring_clk  fast    0.380 ns  0.398 ns  0.413 ns  0.033 ns
========  ======  ========  ========  ========  ========

The SRAM clock pins arrive at 0.39 to 1.01 ns at slow and 0.17 to 0.46 ns at fast,
each at least its offset ahead of its input registers. The models' clock tree paths
on ``core_clk`` are 0.372 to 2.138 ns at slow (54 ps at the pin), 0.237 to 1.361 ns
at typ and 0.160 to 0.928 ns at fast, and ``rec_tvalid`` leaves 3.674 ns after the
clock pin at slow (late) and 1.283 ns at fast (early), within 2 ps of flat timing.

Worst port slack through the grade's models with the functional constraints as
handed off (setup at slow, hold at fast, in ns):

==================  ============  ============  ===========  ===========
interface           input setup   output setup  input hold   output hold
==================  ============  ============  ===========  ===========
fabric (``fab_``)   0.350         2.100         0.118        0.049
capture (``cap_``)  0.472         1.267         0.118        0.131
record (``rec_``)   0.604         1.211         0.205        0.109
ring (``ring_``)    18.482        20.927        0.079        0.113
scan inputs         2.043         --            0.139        --
==================  ============  ============  ===========  ===========

The models follow flat timing as release 1.2's do: within 3.0 ps with the
constraints they were written from, pessimistic at outputs by up to 71 ps of
common-path credit at slow, and with the kit's drivers at the inputs up to 58 ps
pessimistic in setup and 51 ps optimistic in hold at ``fab_rdata[124]`` at slow
(46 and 39 ps at typ, 32 and 26 ps at fast). Keep that hold margin at the fabric
read data. The reset inputs read 2.22 ns (``core_rst_n``) and 0.78 ns
(``ring_rst_n``) easier through the models than flat at slow, for the reason given
above.

Power on the workload at 160 MHz is 60.69 mW at the typical corner, 25.54 mW of it
in the SRAMs and 10.29 mW in the clock tree, and the static IR drop is 0.19% on
``VDD`` and 0.21% on ``VSS``. With a fabric whose first beat returns in a fixed
time, 64 cycles at 133 MHz are 77 at 160 MHz, and the workload then takes 187.0
cycles a macroblock (203.1 at 96 cycles), within the 240 of the sustained rate.

The grade's scan chains hold 915 flip-flops each on ``core_clk`` (chains 0 to 6)
and 669 on ``ring_clk``, on the same ports.

Spare cells and metal-only changes
----------------------------------

Release 1.4 makes the 133 MHz block ready for changes in metal alone. The spares
layout (``hoarfrost_me_spares``) is release 1.2's routed block with 126 islands of
spare cells in free sites, and eco2 (``hoarfrost_me_eco2``) is one such change made
on it. A chip whose core clock runs at 133 MHz takes the spares layout, so that a
later fix needs new metal masks only, or eco2 if it wants ``STATUS`` bit 22 and
``ID`` 0x48460003 (interface). Both keep release 1.2's ports, pin shapes, pin order,
outline, supply straps and reserved Metal5 tracks, which their sign-off compares,
and eco2 keeps every base layer and Via4 to TopMetal2 of the spares layout. Figures
come from their layouts and the reports that ``make signoff`` writes on them (run
record ``runs/16_spares_eco2.rst``), here from the release 1.4 run of commit 9a9e356,
which signed off both:

===========================================  ==================  ==================
figure (sign-off unless named)               spares              eco2
===========================================  ==================  ==================
setup at slow, hold at fast                  +0.793 / +0.049 ns  +0.793 / +0.049 ns
core clock insertion / skew                  1.823 / 0.187 ns    1.823 / 0.187 ns
own clock report at slow, spare flops apart  1.949 / 0.156 ns    1.949 / 0.156 ns
port skew                                    0.069 ns            0.069 ns
worst clock slew, typical                    78.3 ps             78.3 ps
static IR drop, worst rail                   0.201%              0.201%
power on the workload, typical               50.442 mW           50.438 mW
scan chain 7 (``ring_clk``)                  669                 670
===========================================  ==================  ==================

Scan chains 0 to 6 keep release 1.2's lengths, and the ports, pins and outline are
release 1.2's, which sign-off's frozen tables compare.

``make spares-handoff`` and ``make eco2-handoff`` check each level's views against
its layout and collect them in ``build/handoff_spares/`` and ``build/handoff_eco2/``,
laid out as above. The spares hand-off also holds the spare map
(``reports/spare_map.txt``): each spare and tie cell with its type, island and
place. Each island holds an ``sg13g2_sdfrbpq_1``, two ``nand2_1``, an ``o21ai_1``,
an ``a21oi_1``, an ``a22oi_1``, a ``nor2_1``, an ``inv_1``, an ``xnor2_1`` and a
``buf_2``, three ``tielo`` that tie every spare input low, and a ``tiehi`` that
holds only the clock of a spare flop that no register leaf within 40 um could
take. The spare flops sit in reset and hold no state; the others hang on their
nearest register leaf and add a little clock load.

A later metal-only change is made as eco2 was: the RTL and test change as a patch
after eco2's in ``eco/``, its synthesis, the netlist delta against the spares or eco2
layout's routed netlist, the mapping onto free spares near their cells, within 150 um
of their mean as the plan aims (eco3 took 180 um; ``eco/map_spares.py``, which stops
and names the type and place that it lacks), the router on the changed nets alone
with every other wire held and no new via into a closed layer, and sign-off with the
block's limits and a frozen table that keeps the base layers and the masks that the
change must not touch. eco2 changed Metal1 to Metal4 and Via1 to Via3 only, so
a chip that takes eco2 over the spares layout needs new masks for those seven
layers.

Portrait derivative
-------------------

A chip with an upright slot takes the portrait derivative,
``hoarfrost_me_portrait``: eco2's function (``ID`` 0x48460003, ``STATUS`` bit 22)
in an outline of 1,341.90 um wide by 1,878.24 um tall, the block's area of 2.520
mm2 turned upright. A chip with the block's landscape slot takes the spares layout
or eco2 as above, or release 1.2 or the grade s160. The derivative has the same
ports on the same edges in the same order along each edge as eco2, which its
sign-off's frozen table compares, and the same port budgets, clocks, modes and number of scan
chains. Its pin positions, supply straps and reserved Metal5 tracks are
its own, so the chip routes to it from its own abstract. Figures come from its
layout and the reports that ``make signoff`` writes on it (run record
``runs/17_portrait.rst``), here from the release 1.5 run of commit e6002ed, which
signed it off.

``make portrait-handoff`` checks its views against its layout and collects them in
``build/handoff_portrait/``, laid out as above: GDS, abstract, Liberty models at the
three corners, routed netlist, SPEF, the ``func`` and ``shift`` constraints, the
manufacturability report and the rule scripts, and in ``reports/`` the pin table,
the spare map and the spare check's report.

The abstract is 1,341.90 um x 1,878.24 um with its origin at the die's lower left
corner. ``flow/pin_table.py`` writes the pin table from its routed DEF:

=====  =======  ==========  =====  ====================  ==========================================================
edge   layer    interface   pins   span (um)             ports
=====  =======  ==========  =====  ====================  ==========================================================
north  Metal2   fabric      175    162.24 - 496.32       ``fab_araddr[31:0]``, ``fab_arlen[7:0]``,
                                                         ``fab_rdata[127:0]``, ``fab_rresp[1:0]``, ``fab_arready``,
                                                         ``fab_arvalid``, ``fab_rlast``, ``fab_rready``,
                                                         ``fab_rvalid``
north  Metal2   capture     68     761.28 - 872.64       ``cap_tdata[63:0]``, ``cap_tlast``, ``cap_tready``,
                                                         ``cap_tuser``, ``cap_tvalid``
east   Metal3   record      67     392.28 - 447.72       ``rec_tdata[63:0]``, ``rec_tlast``, ``rec_tready``,
                                                         ``rec_tvalid``
south  Metal2   core reset  1      38.40                 ``core_rst_n``
south  Metal4   core clock  1      39.36                 ``core_clk``
south  Metal2   test        18     225.12 - 432.48       ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``,
                                                         ``test_mode``
west   Metal3   ring        69     900.48 - 981.12       ``ring_in_data[31:0]``, ``ring_out_data[31:0]``,
                                                         ``ring_in_sop``, ``ring_in_valid``, ``ring_out_sop``,
                                                         ``ring_out_valid``, ``ring_rst_n``
west   Metal5   ring clock  1      933.66                ``ring_clk``
=====  =======  ==========  =====  ====================  ==========================================================

===========================================  ===================
figure (sign-off unless named)               portrait
===========================================  ===================
die, core                                    2.520 mm2, 2.446 mm2
setup at slow, hold at fast                  +1.128 / +0.054 ns
core clock insertion / skew                  2.001 / 0.156 ns
own clock report at slow, spare flops apart  2.149 / 0.181 ns
port skew                                    0.070 ns
worst clock slew                             61.7 ps
static IR drop, worst rail                   0.214%
power on the workload, typical               50.90 mW
routed standard cells, spares and ties       34,926
apart
===========================================  ===================

The derivative holds its spare cells from the floorplan on: 97 islands of release
1.4's mix (970 spares and 388 ties), fixed before placement, with every standard
cell within 146.5 um of an island that holds every type. The spare flops are on
``core_clk``'s clock tree with their data and scan enable tied low and their reset
held inactive, so they hold 0 and take no state. A metal-only change is made on it as
on the spares layout; a change in the ring's domain moves a spare flop's clock onto
a ``ring_clk`` leaf. The spare map in the hand-off gives each spare and tie cell
with its type, island and place.

eco3 on the portrait derivative
-------------------------------

eco3 (``hoarfrost_me_portrait_eco3``) is a metal-only change of the portrait
derivative. It adds ``STATUS`` bit 23, set when the record stream held back a record
since the core reset, and reads ``ID`` 0x48460004 (interface). A chip with an upright
slot takes the portrait derivative as it is, or eco3 if it wants bit 23. eco3 keeps
every base layer of the portrait and its Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2, and its ports, pin shapes, pin order and outline, which its sign-off's
frozen table compares. A chip that takes eco3 over the portrait needs new masks for
Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 only. The abstract, pin table,
supply straps and reserved Metal5 tracks are the portrait's.

In release 1.9 the change uses 31 spares of 9 islands (three spare flops, 28 gates
and inverters in their place) and three spare ``buf_2`` that branch scan enable nets,
and moves two gate pins onto island ties for the ``ID`` bits that turn to 0. Bit 23's
holding register has no reset, so its flop's reset pin stays on its island's high
tie. The used core flops keep their ``core_clk`` leaves, and the ring flop's clock
moved to a ``ring_clk`` leaf, so scan chain 7 holds 675 flops, chains 3 and 4 hold
916 and the others 915. Figures come from its layout and the reports that ``make
signoff`` writes on it (run record ``runs/21_release_1_9.rst``), here from the
release 1.9 run of commit 1ddad76, which signed both off:

===========================================  ===================  ===================
figure (sign-off unless named)               portrait             eco3
===========================================  ===================  ===================
setup at slow, hold at fast                  +0.890 / +0.051 ns   +0.889 / +0.051 ns
core clock insertion / skew                  2.087 / 0.189 ns     2.088 / 0.189 ns
own clock report at slow, spare flops apart  2.237 / 0.178 ns     2.238 / 0.178 ns
port skew                                    0.053 ns             0.053 ns
worst clock slew                             61.2 ps              61.2 ps
static IR drop, worst rail                   0.254%               0.254%
power on the workload, typical               50.85 mW             50.85 mW
nets rerouted                                --                   98
===========================================  ===================  ===================

``make eco3-handoff`` checks eco3's views against its layout and collects them in
``build/handoff_portrait_eco3/``, laid out as the portrait's. Its ``reports/`` folder
holds the mapping report (``map.rpt``: each delta cell, its spare, island and
distances, the clock, reset and scan changes, and every changed net), the spare check
with the islands that eco3 used, and ``spare_map_left.txt``, the spare map of the
spares and ties still free after eco3, for the next change.

What the chip provides
----------------------

- Metal fill and the kit's density rules: the GDS has filler cells but no metal fill,
  and density was not checked.
- Test patterns: only shifting through every chain is simulated; capture-mode
  patterns are not covered.
- The TopMetal2 supply straps in the pattern given under Supply, and the chip's own
  routing over the block only on the reserved Metal5 tracks and TopMetal2.
- Clocks at the block's pins with the insertion above in mind, and hold margin at
  the ports whose model figures are optimistic (fabric read data, reset inputs).
