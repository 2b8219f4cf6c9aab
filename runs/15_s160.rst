Release 1.3: the 160 MHz speed grade s160
=========================================

The grade is release 1.2's function (the eco1 copy of the sources) laid out anew
with ``core_clk`` at 6.25 ns, as a drop-in for release 1.2: same outline, SRAM sites,
pins, ring clock, port budgets in ns and limits. It builds in ``build/s160`` with
its own design file, functional constraints (``constraints/s160/func.sdc``), settings
(``grades/s160.mk``) and sign-off configuration (``signoff/hoarfrost_me_s160.toml``).
Release 1.1's and eco1's scripts and results stay as they were: each change to a
shared script was followed by a rebuild of both, whose final DEFs kept the recorded
SHA-256 (the SDC split and the pin register setting rebuilt every stage, the pin
table's branch in the floorplan gave a byte-identical floorplan database, so the
later stages were not redone).

The first timing
----------------

Release 1.2's function, synthesized and placed with the grade's constraints and
release 1.2's flow and settings. Synthesis first ran without timing, since its
interpreter reads only the SDC's own folder and the grade's SDC sources the shared
functional mode from the folder above (``tools/README.rst``). It now opens the
constraints folder too, maps for 6.25 ns, and estimated the clock met with 0.11 ns
to spare at 29,363 cells.

Placement's path classes at the slow corner with ideal clocks
(``flow/path_report.tcl``, ``make place-paths``)::

    register to register         0.044     0.479  u_seq.prepare_state[1]$_DFFE_PP0P_/Q -> u_seq.context_drag_groups[5]$_DFFE_PP0P_/D
    SRAM read                    0.248     4.843  u_input.u_cur0.u_macro/A_DOUT[62] -> u_input.cur_row[62]$_DFF_P_/D
    bank address registers       1.339     0.508  u_seq.bank_write$_DFF_PP0_/Q -> u_banks.address[31]$_DFF_P_/D
    record input                -0.894     1.137  rec_tready -> u_decision.core_status[15]$_DFFE_PP0P_/D

The record input ran into the 16-bit ``frames_done`` increment through a
``nand3_1`` at 0.81 ns of slew. The global route of that layout already read
+0.088 ns of setup at slow and +0.091 ns of hold at fast, and the layout routed to
the end held every class (the plan's budget table, "routed" column). The budget's
first two columns come from this layout, built again from commit 67b7139 in a
folder of its own after the review (R38).

Changes
-------

No RTL change was needed. Two layout settings of the grade, each a variable of
``grades/s160.mk`` that the shared scripts read:

1. **Bank address registers by their multiplexers** (``FREE_PIN_REGISTERS``). In the
   first layout the multiplexer's ``nand3_1`` drove the far register through a
   ``sg13g2_buf_1``::

       1    0.007    0.157    0.210    5.385 v _40883_/Y (sg13g2_nand3_1)
       1    0.093    0.481    0.499    5.884 v rebuffer8089/X (sg13g2_buf_1)
                     0.483    0.027    5.911 v u_banks.address[31]$_DFF_P_/D

   The first try of the move stopped in placement, since the name pattern also
   matched tie cells named after the registers, which have no D pin; only flip-flops
   are moved now. A trial that only left the registers out of the pin rows let the
   placer set them half way, and the path still ended in a ``buf_1`` with 0.112 pF
   at 0.71 ns (trial t2, placement). Held beside the gate that drives them until the
   last legalization, the registers take 0.005 pF at placement, and routed::

       1    0.005    0.155    0.246    6.063 v _40366_/Y (sg13g2_a22oi_1)
       1    0.008    0.093    0.139    6.202 ^ _40368_/Y (sg13g2_nand3_1)
                     0.093    0.000    6.202 ^ u_banks.address[13]$_DFF_P_/D

   The class's slack went from +1.709 to +1.446 ns: its worst path is now the
   select's fanout from ``u_seq.bank_write`` to the 32 multiplexers (a ``nand2_1``
   there drives 0.074 pF at 0.69 ns), which has the slack to spare. The address pins
   keep +3.5 ns of setup and +0.45 ns of hold at fast behind the early SRAM clock
   (the review's own timing of the moved registers).
2. **Pins at release 1.2's places** (``PIN_POSITIONS``, review R37). The pin placer
   orders pins by the netlist's connections, and on the grade's netlist it put 378
   of the 400 signal pins up to 180 um from release 1.2's places. Sign-off's
   ``frozen`` check against release 1.2's final DEF, now in the grade's
   configuration, fails on that layout::

       FAIL  frozen       2 of 4 items passed, 107 s
               fail pins: 378 changes: cap_tdata[0] (was Metal2 1018.46 1341.18 1018.66 1341.9, is Metal2 986.78 1341.18 986.98 1341.9), ...
               fail pin_order: 325 changes: ...

   The floorplan now places each pin from ``grades/release_1_2_pins.txt``, which
   ``flow/pin_positions.py`` writes from release 1.2's final DEF, and the release
   run writes it again from the rebuilt DEF and compares.

Layouts
-------

Each ran from synthesis at eight threads. Slack from the flow's reports (slow setup,
fast hold); cells routed, fill aside:

===================================  ==========  ==========  ===========  ========
layout                               GRT setup   routed      routed hold  cells
===================================  ==========  ==========  ===========  ========
first (67b7139, rebuilt)             +0.088 ns   +0.347 ns   +0.093 ns    35,641
t2: registers out of the pin rows    +0.030 ns   --          --           35,046
                                                                          at GRT
t3: registers by their drivers       +0.092 ns   +0.403 ns   +0.091 ns    35,147
grade: t3 with release 1.2's pins    +0.098 ns   +0.359 ns   +0.094 ns    35,100
===================================  ==========  ==========  ===========  ========

Sign-off's own figures of the first layout and the grade's (partial runs on each):

=====================================  ================  ================
figure                                 first layout      grade
=====================================  ================  ================
setup, slow                            +0.389 ns         +0.366 ns
hold, fast                             +0.061 ns         +0.075 ns
core clock insertion, skew (sign-off)  2.127 ns, 0.184   1.961 ns, 0.229
port registers from the mean arrival   0.093 ns          0.095 ns
power on the workload, typical         60.99 mW          60.69 mW
  SRAMs, clock tree, registers and     25.54, 10.42,     25.54, 10.29,
  logic                                25.03 mW          24.86 mW
=====================================  ================  ================

The grade's power at 160 MHz is 60.69 mW against the allowance of 63.3 mW, about
the 60.3 mW that release 1.2's 50.14 mW scales to. The SRAMs (25.54 mW against
21.24) and the clock tree (10.29 against 8.38) scale with the clock alone, and the
registers and logic (24.86 against 20.52 mW) also by 1.21.

Review
------

One review of the grade's budget and layout changes, by a helper with no part in
them, given the requirements, the plan, the interface and the layouts' reports
(R37 to R41 in ``doc/design_review.rst``). It timed the moved address registers on
the t3 layout (address pins +3.547 ns setup at slow, +1.30 and +0.454 ns hold at
slow and fast behind the early SRAM clock, at most 0.21 ns of slew, shift-mode hold
+0.132 ns at fast) and found:

- R37: the pins were not release 1.2's (above).
- R38: the budget's "before" figures mixed layouts. The stored first layout had
  been rebuilt once the pin register setting existed (its floorplan key ended
  ``free u_banks.address*``, 942 pin registers placed against 974), and its
  placement report named a database that had since been replaced. The first layout
  was built again from 67b7139 in a folder of its own (974 pin registers placed,
  no setting in its keys), and the plan's first two columns and the tables above
  come from it alone.
- R39: the plan's estimate of 35,650 cells disagreed with the layout it named.
- R40: the interface still gave only 133 MHz.
- R41: a fabric whose latency is fixed in time takes 77 cycles at 160 MHz. The
  workload at ``+latency=77`` takes 187.0 cycles a macroblock and at ``96`` 203.1
  (``make grade-latency``, in CI and the release run).

Checks that the grade adds, each seen to fail once
---------------------------------------------------

- ``make release-defs``, on an eco1 final DEF with one line added::

      build/flow/final/final.def: OK
      build/eco1/final/final.def: FAILED
      sha256sum: WARNING: 1 computed checksum did NOT match

- Sign-off's ``frozen`` against release 1.2's final DEF, on t3 (above).
- ``make grade-latency GRADE_LATENCIES=400``: ``latency 400 cycles: 617.3 cycles a
  macroblock``, exit 2.

Release run
-----------

``make signoff`` as one command from a clean checkout of commit d5ea0ec beside the
project's own, with an empty build folder, in 66 min 29 s (``MAKE SIGNOFF EXIT
0``). It rebuilt release 1.1's level and signed it off, built eco1 and signed it
off, compared both final DEFs with the recorded hashes and the grade's pin table
with release 1.2's DEF, built the grade and signed it off, and ran the project's own
checks on all three layouts and the latency runs::

    SIGNOFF PASS hoarfrost_me: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hoarfrost_me_eco1: 32 passed; not applicable: rebuilt, levels
    build/flow/final/final.def: OK
    build/eco1/final/final.def: OK
    SIGNOFF PASS hoarfrost_me_s160: 31 passed; not applicable: rebuilt, levels, faults
    latency 77 cycles: 187.0 cycles a macroblock
    latency 96 cycles: 203.1 cycles a macroblock

Each report.json gives the verdict PASS with the release bars and nothing left out.
The record check passed on all three (17 of 17 each). The grade's final DEF from the
release run is byte-identical to the one that the partial runs judged, and its
figures equal theirs: setup +0.366 ns at slow, hold +0.075 ns at fast, insertion
1.961 ns, skew 0.229 ns, port registers within 0.095 ns of the mean, 60.69 mW, IR
drop 0.19% (VDD) and 0.21% (VSS), 35,100 placed cells, 176.9 cycles a macroblock,
coverage 99.65% of lines and 99.03% of branches, the same two mutant survivors as
release 1.2. Its own checks: the clock report at both corners (every SRAM offset,
least margin 0.086 ns at fast), the manufacturability rules (0 departures), scan
shift through all eight chains, the four-state reset simulation at 6.25 ns
(``core period 6.250 ns``), the cursor SRAM input check and every view check (models
within 3.0 ps of flat timing at slow, typ and fast). Lines from it are in
``runs/signoff_excerpt.txt``.

Sign-off's goals read the same die area and SRAM area as release 1.2's, 2,520,410 um2
and 600,805 um2.

Routed standard cells by origin (``flow/cell_count.py``), against release 1.2's:

=====================  ===========  ===========
cells                  release 1.2  s160
=====================  ===========  ===========
synthesized logic      27,998       27,796
tie cells              846          848
scan enable tree       1,028        1,028
port buffers           332          384
electrical repair      735          680
timing repair          2,613        2,748
clock tree             1,488        1,434
hold repair            225          79
antenna diodes         87           103
total                  35,352       35,100
=====================  ===========  ===========

CI and later commits
--------------------

``.ci/run`` on a clean clone of commit d5ea0ec with an empty HOME passed in 12
minutes 17 seconds, run beside the release run. On a clone of commit b58447f, which
records the release, it passed in 11 minutes 14 seconds, and on one of cb3eb2b,
after the tidy below, in 11 minutes 13 seconds.

Commits after d5ea0ec change only documents, the run table, the sign-off excerpt and
the pictures, apart from one tidy of the make files (ea3544a). The reset
simulation's core period and the latency runs' arguments are now read from the
design files instead of being written again. The tidy touches no layout input. The
reset check still runs at 7.518 and 6.25 ns, and the latency runs give 187.0 and
203.1 cycles. Releases 1.0 to 1.2 stay buildable from their commits, and
``eco/eco1.patch`` is locked from this release on.

Not checked, and open
---------------------

- The kit's extra DRC rules and density: a release run of over 10,000 cells leaves
  them out, as for releases 1.0 to 1.2.
- The grade's bank address class reads +1.446 ns, where the first layout read
  +1.709 ns. Its worst path is the select's fanout, with a ``nand2_1`` driving
  0.074 pF at 0.69 ns, and the select was not restructured.
- The two settings' shares of the 541 cells between the first layout and the grade
  were not separated.
- The grade's estimate of its size came after its first layout (R39).
- The latency runs use the bench's locked cases with a longer fabric latency; they
  are not in sign-off's bench and do not feed its ``bench_mb_cycles``.
