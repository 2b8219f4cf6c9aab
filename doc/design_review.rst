Hoarfrost-ME design review
==========================

The plan was reviewed before design work by working concrete cases through it: area
and pin counts against the floorplan, budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each fault below was shown with
a failing case, and the plan carries its fix. The last column names the testbench
run (``+case=NAME``), the assertion or the flow record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two frames in flight, one snapshot and one vote swap at ``cap_tuser``
       give the last macroblock of frame f the next frame's base, stride and size, and
       put its vote in the wrong SRAM.
     - serious
     - Two configuration sets, a frame tag on each current-block slot and frame-end
       item, and each unit switches when the first item of the new frame reaches it.
     - run ``frames`` (size, base and OSD change between back-to-back frames, every
       record checked against the model)
   * - R2
     - Current-block writes outside the 240-cycle budget: each steals a SAD read,
       262 cycles.
     - serious
     - ``block_input`` writes a whole row in a cycle that the sequencer grants, only
       in write or idle cycles: 160 + max(70, 16) = 230.
     - assertions in ``candidate_seq`` and ``block_input`` (no read lost to a write);
       run ``workload`` (``FIGURE mb_cycles``)
   * - R3
     - An 80 um spine has 333 tracks on Metal2 and Metal4 for about 400 signals and a
       clock branch.
     - serious
     - Spine of 200 um (about 830 tracks), staging buffer and bank merge in the
       channel.
     - placement and global route record in ``runs/``
   * - R4
     - Beats arriving during read groups have nowhere to wait: 160 + 142 = 302
       cycles.
     - serious
     - Write cycles slotted between any two reads, an eight-beat staging buffer,
       ``fab_rready`` low when full.
     - run ``workload`` with 64-cycle latency and random R gaps; staging assertion in
       ``window_fetch``
   * - R5
     - A ring reset held over a frame start stalls capture for a whole frame, and one
       between the acknowledge and the core's sampling tears the snapshot.
     - serious
     - Holding registers loaded on request with no reset, resets passed across, the
       core uses defaults when the ring is in reset and repeats a torn transfer.
     - run ``ring_reset`` (reset across a frame start and at each handshake phase,
       each frame all written or all default); run ``core_reset`` (reset during a
       status read)
   * - R6
     - A three-beat row fetch crosses a 4 KB boundary (base 0, stride 1920, row 17,
       x = 112).
     - serious
     - A row that would cross 4 KB is split into two bursts.
     - fabric model assertion in the testbench; run ``edges`` with rows straddling
       4 KB
   * - R7
     - Best of group drops SAD(0, 0), so a static block cannot be told from a
       one-pixel scroll of text.
     - moderate
     - Ties toward the group center, the zero group forwards its zero-vector SAD,
       unchanged only when that SAD is 0.
     - run ``edges`` (solid block unchanged, text scrolled by one pixel)
   * - R8
     - Heights that are not a multiple of 16 force the bottom row's groups above the
       picture, so a static taskbar is never unchanged.
     - moderate
     - Clamp to the height rounded up, repeat the last line, mask pixels below the
       picture.
     - run ``edges`` (height not a multiple of 16, static bottom row)
   * - R9
     - Groups around a center near the vector limit wrap (255 + 3 becomes -256).
     - moderate
     - Centers clamped to the range less the group's extent (-252..251 and
       -127..126 at eight positions).
     - record vector assertion in the testbench; run ``limits``
   * - R10
     - Vote words never written are used as drag vectors after a size change.
     - moderate
     - Drag vectors used only when the frame is not the first after a core reset and
       the previous one completed with the same size.
     - run ``frames`` (small to large picture); four-state netlist simulation
   * - R11
     - A 0.4 ns skew aim plus 5% derates on 2.2 ns of insertion gives about 0.62 ns on
       the bank read paths.
     - moderate
     - Aim at 0.35 ns of spread, each SRAM clock pin on its capture registers' leaf
       cluster. Release 1.1 taps the SRAM clock pins early instead (R25 to R27).
     - clock tree record with the project's insertion and skew script (first full
       pass)
   * - R12
     - A 280 um SAD channel starts at 55% density and reaches about 65% after the tree
       and repair.
     - moderate
     - Channel height from the SAD array's area, about 400 um.
     - placement density picture in the first placement record
   * - R13
     - The fabric figure of 142 beats holds only in mid-region. A region or row end
       needs about 194.
     - moderate
     - Both figures stated, the next region's drag area requested one macroblock
       ahead.
     - integration notes; run ``workload`` (region and row ends)
   * - R14
     - At 64 cycles of fabric latency the left area lands just as the left groups
       start.
     - moderate
     - Zero, drag and upper groups first, then prefetch writes, then the left groups.
     - run ``workload`` with 64-cycle latency

A second review of the plan, after RTL freeze, gave five more cases. Four held and
were fixed in the specification, the model and the RTL, and one was already handled.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - On a still desktop the drag, upper and left centers all equal the zero center
       and were skipped, so only vertical offset 0 was searched and a table scrolled
       by one line was never found.
     - serious
     - Skip single groups whose positions are already covered, not whole centers. A
       center equal to zero still searches dy -1 and +1 from its 18-row area.
     - run ``still_scroll`` (the generator asserts vy of +1 or -1 in the scrolled
       window, every record checked against the model)
   * - R16
     - The ring has no ready, and a cursor shape write that found the previous one
       pending was dropped, so the 256 writes of a shape sent back to back lost words.
       Writes during a core reset were also accepted.
     - serious
     - Refused bit in the answered header, set for a shape write while one is pending
       or the core is in reset (as the ring sees it). The sender repeats refused
       packets.
     - run ``shape_burst`` (all 256 words back to back, a write during a core reset),
       run ``overlays`` (refusal of a second write)
   * - R17
     - Ring writes are asynchronous to frame starts, so a snapshot could take the first
       of two writes that move an OSD rectangle and not the second.
     - moderate
     - ``CONTROL.HOLD``. While it is set, a frame start repeats the previous frame's
       set.
     - run ``hold_group``
   * - R18
     - The first drag window of a frame could be fetched with the vote of two frames
       back, before the vote SRAMs swap.
     - none
     - Already handled: the first macroblock of a frame is not prefetched, and its drag
       lookup waits for the last vote update and the swap.
     - run ``vote_swap`` (back-to-back frames whose region-0 votes differ); a copy
       of ``decision`` that reads the first macroblock's vote from two frames back
       fails it
   * - R19
     - An asynchronous core reset moves the registers that drive ``u_cursor`` inside
       its hold window, and the shape, which only software writes, can be damaged.
     - serious
     - Those registers, and the ones that decide their loads, take the core reset
       through a ``sync_bit``, asserted and released at clock edges.
     - netlist check ``tests/netlist/cursor_inputs.py`` on the placed (CI) and routed
       (``make signoff``) netlists

A third review, of the specification and RTL after those changes and by reading
alone, gave five moderate cases. Four were faults and were fixed, and one was a gap
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - A core reset pulse ending just before the ring loads the status cleared the
       core side of the status handshake, so the core reloaded ``status_holding``
       while the ring copied it and STATUS mixed old and new counts. During a core
       reset STATUS also kept the counts from before it.
     - moderate
     - The ring's view of the core reset is a ``reset_sync`` in the ring domain,
       asserted at once by either reset. It resets the ring half of the status
       handshake and the status copy, so both halves are in reset together and bits
       0 to 18 read 0 until a transfer of the new reset period arrives.
     - run ``core_reset`` (eight pulses across the ring period, STATUS read around
       each); assertion in ``ring_regs`` that ``status_holding`` stands still across
       each status load
   * - R21
     - A shape write that the core had seen, waiting while the mask read
       ``u_cursor``, was dropped by a ring reset before it landed.
     - moderate
     - The core copies the write into its own register when it first sees the
       request and acknowledges once it is written. The ring counts it as pending
       until the core side is idle, so no later write overtakes it.
     - run ``ring_reset`` (ring resets 2 to 6 core cycles after the core has the
       write, mask busy, result checked through the masked SADs)
   * - R22
     - Refuse and repeat could reorder two shape writes to one word, and the older
       value was left in ``u_cursor``.
     - moderate
     - Specified: the sender repeats a refused shape write before it sends the next
       one, so writes are accepted in the order sent. A row for two shape writes to
       one word joins the table of meeting requests.
     - run ``shape_burst`` (two shapes to the same words, repeats deferred behind
       other packets, checked against an in-order model); the ring agent fails on a
       breach of the rule
   * - R23
     - The fabric error bit of a truncated frame was specified as exact, but such a
       frame reads only part of its picture area, and a look-ahead for the dropped
       macroblock could read after the frame end was taken and flag the next frame.
     - moderate
     - One-sided rule for truncated frames in the interface notes and the model. No
       look-ahead starts on the edge that takes a frame end, and an assertion in
       ``candidate_seq`` checks that no area is requested with no macroblock present.
     - run ``errors`` (error beats below the cut, in the dropped macroblock, in a
       recorded zero area); model self-test. The same-edge case itself is not
       reached by a run.
   * - R24
     - The ring's view of the core reset came through a ``sync_bit`` with a ring
       reset, so a shape header up to two ring edges after ``core_rst_n`` fell was
       accepted while the core was in reset.
     - moderate
     - The same ring-domain ``reset_sync`` as R20 refuses shape headers from the first
       ring edge after the fall. The refused bit that leaves with the header is the
       one registered decision that the data word and STATUS bit 20 follow.
     - run ``shape_burst`` (headers on ring edges 0 to 4 around a core reset)

For release 1.1 the clock plan changed (SRAM clock pins tapped early, hold margins
where the corners' wires ask for them, scan chains stitched again by clock leaf, a
planned scan enable tree). One review of the changed plan by a reviewer who had no
part in it, against the requirements and the kit's figures, gave five cases. Each is
fixed in the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - The SRAM taps were chosen for 0.85 ns of offset at the slow corner alone,
       expected to give 0.42 ns at the fast one. The registers' clocks pass nine to
       eleven stages and the SRAM's path only a tap and a long wire, so the ratio was
       2.5 to 3.2, not 2: taps 0.85 ns early at slow were 0.34 ns early at fast, and
       the repair behind the tree still padded 168 SRAM inputs. The fast figure also
       took the SRAM's early clock where hold uses the late one.
     - serious
     - The tap is chosen against both corners, each SRAM's late clock against the
       early clock of its own input registers, with the offset needed for its size
       at each corner. The plan's table gives both corners.
     - the clock tree stage's tap report and the clock report at both corners, which
       judges each SRAM's offset (``flow/clock_report.tcl``); hold at sign-off
       (``slack``); run record 13
   * - R26
     - The tap buffer stood at the trunk and drove up to 1.1 mm of leaf wire to the
       SRAM without the clock rule. On placement estimates the SRAM clock slew
       reached 0.57 ns at slow and 0.43 ns at fast, over the fast Liberty limit of
       0.38 ns, so the hold repair behind the tree padded for hold times that the
       routed layout does not have; the long wire also ran beside read data at
       single spacing.
     - moderate
     - The tap net takes the clock rule of double width and spacing. A second
       buffer beside the SRAM was tried and cost about 0.1 ns of the offset at the
       slow corner, so that the two decision SRAMs fell 0.05 ns short; the routed
       slew at the SRAM pins stays within their limit.
     - sign-off ``electrical`` (the SRAM clock pins' transition); the clock tree
       stage's log (``clock rule: 437 trunk, branch and SRAM tap nets``); the
       stage's hold repair adds no cell in release 1.1. The manufacturability
       check judges the trunks, not the tap nets. Run record 13, trial t7
   * - R27
     - The clock report passed an SRAM that came before the register mean by any
       amount, and needed only one SRAM pin, so a tap one level too low, or release
       1.0's own-leaf clocks on some SRAMs, could pass.
     - moderate
     - Each SRAM is judged by its late clock against the early clock of its own
       input registers, with the offset needed for its size at that corner, and all
       nine SRAM clock pins must be on the core clock.
     - the clock report, which fails at both corners on release 1.0's final
       database (run record 13)
   * - R28
     - The last hold round after detailed routing was not timed again: after new
       hold cells were routed, no extraction or report followed, so the stage's
       timing report read stale wires.
     - moderate
     - Rounds of extraction, scaling for the corners, repair and routing run until a
       round adds no cell, and the reports read the last extraction.
     - the detailed routing stage's log (``hold on the corners' wires, round N``)
       and its timing report; run record 13
   * - R29
     - Documents lagged the change: R11 still put each SRAM clock on its capture
       leaf, the Size section kept release 1.0's counts, the scan stitch reported
       "20 chains" for eight (stretches between inverters that repair put on scan
       paths), and the table had no word on the typical corner.
     - minor
     - R11 points here, the Size section and the stage message are renewed, and the
       plan states that the typical corner lies between the two.
     - this table, the plan's Clock tree and Size sections, the stage message;
       typical hold at sign-off +0.161 ns
   * - R30
     - eco1's netlist delta judged a routed net's room on the start netlist alone
       and took the nearest branch of a repair tree: 13 nets ended over the fanout
       of 8 (one buffer output at 30 loads), and the path to
       ``u_decision.rec_tdata[49]`` ran through nine repair stages, -0.545 ns at
       the slow corner before repair.
     - moderate
     - The delta counts the loads that it adds and takes, among nets with room, the
       one fewest cells from its registers with 25 um of distance counted as a
       cell (buffer stages alone missed the repair trees' inverter pairs and put
       the slow corner at -1.48 ns). New registers' cones are placed by the
       registers that they feed, and new cells start between their inputs'
       drivers and their outputs' loads.
     - the ECO's repair stage (``timing_before.rpt``, fanout repairs in its log),
       run record 14
   * - R31
     - New registers' clock and reset pins were first wired to the trees' roots
       (``clknet_0_core_clk``) and moved to branches later, so the root clock net,
       which feeds two SRAM taps, lost its wires and was routed again, as were four
       scan enable nets whose pins ended as they began.
     - moderate
     - The delta leaves clock and reset pins to the layout stage, which hangs them
       on a branch directly, and only nets whose pins differ from the start lose
       their wires.
     - the edit stage's log (nets edited, nets with new pins); the start and ECO
       routes of ``clknet_0_core_clk``; run record 14
   * - R32
     - A match by 4,096 random patterns is no proof: nets set on one pattern in
       4,096 match other rare nets, and nothing checked the edits before sign-off.
       The first eco1 layout, matched without a bound, failed sign-off's
       equivalence on 38 registers: both counts and record bits 28 to 32, all of
       them behind the unchanged decision.
     - serious
     - A net is matched only if it takes each value on at least 64 patterns from
       words of biased chances, each mending point is checked on a second draw in
       which whole buses lean to 0 or 1, clock and reset pins follow a start
       register on the same synthesized net, and sign-off's equivalence check
       proves the edit stage's layout against the new synthesis before repair.
     - the ECO's proof before repair, which failed on the bound alone (40
       registers), on a mending point of the ring read-back that the first draw
       passed (1 register) and on a forced swap of two record bits (2 registers);
       sign-off ``equiv`` and ``rtl``; run record 14
   * - R33
     - The plan did not say what counts as a rerouted net: new nets and neighbours
       that the router moved read 755 under one count against the limit of 713.
       Sign-off counts new, removed, re-pinned and rerouted nets, and the first
       layout after the other fixes read 1,090.
     - serious
     - The figure is sign-off's ``nets_rerouted``. The delta mends each changed
       input at the routed net nearest the register instead of copying the
       input's whole cone, so 40 cells go instead of 156 and 230 come instead of
       376.
     - sign-off ``goals``; run record 14
   * - R34
     - Where a clock leaf's parent is full, a new buffer behind the leaf would give
       that leaf net a buffer to drive without the clock rule, and the moved sinks
       one stage more than their neighbours.
     - minor
     - A clock branch buffer goes only on a parent with room (a trunk net with the
       rule), and the stage stops if none has room.
     - the edit stage; the manufacturability check and the clock report on the ECO
       database
   * - R35
     - The interface's register table still gave ``ID`` as 0x48460001.
     - minor
     - The table gives 0x48460002, and a note keeps the earlier releases' value.
     - the interface; cases ``errors``, ``ring_reset`` and ``shape_burst`` read
       ``ID``
   * - R36
     - No case reaches bits 11 to 13 of the three counts (at most 1,440 records in
       a frame), so a counter cut to 11 bits would pass every bench run.
     - minor
     - Not fixed in the bench: a frame of 2,048 or more macroblocks costs from 8 to
       40 s of simulation, and all runs together must stay under 40 s for the
       mutant runs. The widths (14 bits for at most 9,000 records) are in the RTL
       beside ``frame_records``, and sign-off's RTL check ties the layout to them.
     - open (README)
   * - R37
     - The grade's floorplan placed the pins again for its own netlist: 378 of
       the 400 signal pins stood up to 180 um from release 1.2's places on the
       same edge (``cap_tdata[0]`` at x = 986.88 um against 1,018.56 um), so the
       grade's abstract put other signals where the chip routes release 1.2's.
     - serious
     - The floorplan takes every pin from a table written from release 1.2's final
       DEF (``PIN_POSITIONS``), the release run writes the table again from the
       rebuilt DEF and compares, and the grade's sign-off configuration freezes
       ports, pins, pin order and outline against release 1.2's final DEF.
     - sign-off ``frozen`` on the grade (fails on the earlier layout: 378 pin and
       325 pin-order changes); ``make release-defs``; run record 15
   * - R38
     - The budget's "before" column mixed layouts: the stored first layout had
       been rebuilt with the address registers already out of the pin rows, and
       the placement figures came from a database that no longer existed, so the
       address fix's gain could not be repeated.
     - minor
     - The "before" layout was built again from the commit ahead of both layout
       settings, in a folder of its own, and the plan's placed and routed columns
       and the first layout's figures come from it alone.
     - the plan's budget table; run record 15
   * - R39
     - The plan's cell estimate (35,650) disagreed with the layout it named.
     - minor
     - The plan gives the counts of release 1.2, the first grade layout and the
       grade by origin, and says that the estimate came after the first layout.
     - ``make reports`` (cell counts); the plan's Size and power
   * - R40
     - The interface notes still gave ``core_clk`` at 133 MHz, with nothing on the
       grade.
     - minor
     - A note under Ports: the grade runs ``core_clk`` at 160 MHz and nothing else
       in the interface changes.
     - the interface
   * - R41
     - The 240-cycle rate assumes the fabric's first beat within 64 cycles. A
       fabric whose latency is fixed in time takes 77 cycles at 160 MHz, near the
       80 cycles that the left area's fetch has.
     - minor
     - None needed: the workload run on the grade's RTL at ``+latency=77`` takes
       187.0 cycles a macroblock and at ``+latency=96`` 203.1, against 240. The
       integration notes give the figure.
     - ``make grade-latency`` (workload runs at ``+latency=77`` and ``96``, each
       within 240 cycles; fails at ``+latency=400``, 617.3 cycles); run record 15

For release 1.4 one review of the spare plan, the mapping onto spares and the
metal-only routing, by a reviewer who had no part in them and worked from the
requirements, the plan and the interface, gave seven cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - Four nets that eco2 extends (``_00934_``, ``_05983_``, ``_06254_``,
       ``u_ring.intra_bias[6]``) run on Metal5. Routed within Metal1 to Metal4, the
       router laid them again and dropped 434 um of Metal5 and ten Via4s, so the
       plan's kept Metal5 could not hold.
     - major
     - The router's range takes Metal5 in, so that extended nets keep their
       wiring, while nets routed anew or cut back must lie within Metal1 to Metal4.
       The router's check stops a route that moves or cuts an extended net's old
       wiring, and Via4 and Metal5 stay under the frozen layers.
     - eco2's route stage (its check of the old wiring of every extended net);
       sign-off's frozen layers on eco2
   * - R43
     - The nets that the mapping cuts back to their driver (``_06008_``,
       ``_06253_``) failed the route stage's comparison with the start.
     - minor
     - The route stage takes them as trimmed: held as the patched layout has them
       and left out of the comparison.
     - eco2's route stage
   * - R44
     - The scan chain trace failed on the spares netlist: 94 scan flip-flops on no
       chain.
     - minor
     - Flip-flops whose scan enable and reset come from tie cells are counted as
       spares, apart from the chains. Any other flip-flop off the chains still
       fails.
     - ``tests/netlist/scan_shift.sh`` on the spares and eco2 netlists; fails on
       eco1's netlist with one chain link cut
   * - R45
     - The spare check found no island with every type free, since each spare
       flop's clock is on a leaf net, not a tie.
     - minor
     - A spare flop's clock on a clock leaf counts as free.
     - ``eco/spare_check.py`` on both layouts; fails on a map entry moved from its
       place
   * - R46
     - The plan tied the spare flops' clocks low and kept the tree's power, but the
       layout put them on clock leaves, one 307 um from its leaf's other pins.
     - minor
     - The plan gives the clock on the nearest register leaf with room and its
       reason (the frozen clock tree counted tied flops as added). A flop whose
       nearest such leaf is over 40 um away keeps its clock on the high tie, since
       longer branches broke sign-off's clock slew limit.
     - spares sign-off (power, slack, frozen); the run record's leaf distances
   * - R47
     - The stage stopped adding islands at the first cell without room, (1559.3,
       1124.6), leaving 890 cells beyond 150 um, though islands fit at other far
       cells.
     - minor
     - A place without room is set aside and the islands go on elsewhere, and the
       report gives the cells beyond the bound and the places set aside. The miss
       is listed in the README.
     - ``build/spares/changes/spares.rpt``; ``eco/spare_check.py``
   * - R48
     - The estimates were under the figures (70 islands against 94, 280 routed
       nets against 462), and the plan expected a scan enable branch with room near
       the register, where 1,023 of 1,029 such nets carry eight loads.
     - minor
     - The run record gives every estimate beside its figure. The plan says that a
       spare buffer takes one load off a full scan enable net to make the branch.
     - run record 16

For release 1.5 one review of the portrait derivative's floorplan plan, by a reviewer
who had no part in it and worked from the requirements, the plan and the interface,
gave eleven cases. The figures in the last column come from the portrait layout of
commit f35b1b8 and its sign-off run (run record 17).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R49
     - The clock estimate took the cursor SRAM as the farthest sink, gave a
       shorter distance a longer delay than the block's, and left out the SRAM
       offsets, which put the cursor's registers 0.57 ns after its SRAM.
     - major
     - The plan estimates register insertion at the farthest registers (the
       northeast corner, 3.16 mm, as in the block) and SRAM insertion as the
       registers' less the offsets.
     - the own clock report at slow: insertion 2.149 ns, register skew 0.181 ns,
       the cursor SRAM 0.821 ns before its registers (at least 0.570); at fast
       it passes too
   * - R50
     - ``ring_regs`` needs about 0.06 mm2 and the spine's west gap at the ring
       pins holds 0.024 mm2; the spine figure added two cuts 400 um apart, and
       526 + 306 is not 830.
     - minor
     - A Units table gives each unit's region and reason; the ring's pin nets
       cross the spine; each cut of the spine has its own nets and tracks.
     - global route: 2 tracks of overflow on 2 gcell edges, in the spine's
       channel band; the ring's registers lie at x 730 to 1,106 um, y 1,003 to
       1,448 um
   * - R51
     - No capacity figure for the SAD channel's length, which the fetch write
       data runs down, or for the ways the current rows take round the east bank
       column.
     - minor
     - A table of cuts, each with its nets, free tracks per layer and use.
     - global route overflow by region (as R50); detailed route with 0
       violations
   * - R52
     - The R90 SRAMs' supply pins run parallel to the Metal5 straps, and the plan
       left the 39 partial-overlap warnings to the IR drop report alone.
     - minor
     - The plan names the risk and the checks: sign-off's grid check and IR drop
       on the chip's feed points (``flow/feed_points.py``, as for the block), and
       LVS. A script that counts Via4 arrays per SRAM supply pin is not written.
     - sign-off grid (7 of 7), power and IR drop, and LVS on the portrait
   * - R53
     - The plan gave the block's margins, but the core leaves 11.34 um east and
       14.70 um north, and it gave no utilization limit.
     - minor
     - The plan gives the real margins and their reason (whole sites and rows),
       the core area and the placement check's limits of 51% to 55%.
     - the placement check (53.2%, 0 faults); sign-off's die and core area
   * - R54
     - The spare flops' clocks on ``core_clk``'s tree reversed release 1.4's rule
       with no reason or cost, and no spare flop is in the ring's domain.
     - minor
     - The plan gives the reason (the islands stand before CTS), the estimated
       cost, and the way a ring change takes a spare flop (its clock moved to a
       ``ring_clk`` leaf in metal, as eco2 did).
     - the own clock report (97 spare clock pins counted apart); sign-off's
       electrical checks (19 of 19); power 50.9 mW at typical against the 52.0
       mW goal; scan shift on the final netlist
   * - R55
     - The timing estimate skipped the three path classes whose geometry
       changed: fetch write data to the south banks, capture logic to
       ``u_cur0``, and group results round the east column.
     - minor
     - The plan estimates each from release 1.2's class and the added wire.
     - the final path report by class (run record 17)
   * - R56
     - The spare cover's radius assumes islands stand on their centres, but an
       island without room moves up to 40 um; the share's aim and cell count were
       not defined.
     - minor
     - The plan says that only the final spare check proves the bound, and
       defines the share. The portrait's spare check fails on any cell beyond
       150 um (``--fail-beyond``).
     - ``eco/spare_check.py`` on the final layout: 146.5 um, 0 of 34,926 cells
       beyond; it fails at a 140 um bound (870 cells)
   * - R57
     - The plan quoted layout results although it must come before placement.
     - minor
     - Estimates are told apart from floorplan figures, and layout results are
       in the run record, which also gives the order of the runs.
     - run record 17
   * - R58
     - The pin text said every group moves as one piece, though the fabric pins
       close up, gave the channel as 360 um, and left out the scan group's
       spacing and which ring pin is on Metal5.
     - minor
     - The pin table gives each group's layer and spacing, and the text says
       which group changes its spacing and why.
     - sign-off's frozen ``ports`` and ``pin_order`` against eco2; the hand-off
       pin table; the placement check's ports by edge
   * - R59
     - The interface gave no word on the portrait derivative and listed its
       ``ID`` only for eco2.
     - minor
     - The interface says that the portrait's ports, order by edge, budgets and
       registers are the block's, and lists its ``ID``.
     - the bench's ``ID`` check on eco2's copy and sign-off's equivalence and RTL
       proofs of the portrait netlist against it

For release 1.6 one review of eco3 (the change, its netlist delta and mapping onto
the portrait's spares, and the masks it keeps), by a reviewer who had no part in them
and worked from the requirements, the plan and the interface, gave five cases. It
read the mapping and route of the first eco3 layout in the project's folder; the
route's Via4, Metal5 and top metal statements were identical to the portrait's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R60
     - The crossing entry for bit 23 named ``u_ring.record_held_holding`` and
       ``u_ring.record_held_copy``, but the mapping keeps the spare flops' names,
       so the entry matched nothing in the final netlist and the real core to ring
       path from ``spare_058_flop`` to ``spare_061_flop`` stood unlisted.
     - major
     - The entry names the two spare flops, and a comment gives their RTL names.
     - sign-off ``crossings`` on eco3's layout (the first run failed with exactly
       these two items)
   * - R61
     - The 150 um bound was taken to the mean position of a spare's cells, so a spare
       could lie 263 to 288 um from a cell that it drives (``spare_035_flop`` to
       ``spare_051_nand2b``, 288 um).
     - minor
     - eco3's mapping chooses each spare by its farthest load as well, moves single
       spares while that shortens the loads beyond 150 um, and reports each spare's
       farthest load. The cones span about 1,000 um from the record stream's
       registers to the ring registers by function, so some loads stay beyond
       150 um, listed in ``tb/pending``.
     - the mapping report (load column), sign-off ``slack`` and ``electrical`` on
       eco3's layout
   * - R62
     - The plan stated the islands of the three registers, the power basis (two
       flops already clocked) and the decode net as routed anew, where the mapping
       gave other islands, all three flops were clocked, and the decode net is cut
       back.
     - minor
     - The plan marks the islands as estimates, corrects the power basis, and gives
       the mapping's result next to the estimates.
     - run record 18 (estimates against the layout)
   * - R63
     - The interface's row for a status transfer against a core reset said bits 0
       to 18 read 0 until the new period's first transfer, leaving out bit 23.
     - minor
     - The row names bits 0 to 18 and 23.
     - the bench's core reset section on eco3's copy (bit 23 cleared by the core
       reset)
   * - R64
     - eco3's configuration named the fault patch before it was committed, so a
       clean checkout could not run the fault.
     - minor
     - The fault patch is committed with the configuration.
     - sign-off ``faults`` in the release run and in CI (``make eco3-function``)

For release 1.7 two faults of the ring's handshakes and two checks weaker than the
rules were found on release 1.6 (R65 to R68), each with a failing case. One review of
the mend by a reviewer who had no part in it gave two more (R69, R70). R70 is mended in
release 1.8, whose reset crossing check also found R71, and on eco3's layout in
release 1.9, R72.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R65
     - A core reset of one core cycle during a snapshot transfer, with the next
       frame's ``cap_tuser`` waiting: the ring half, on the ring reset alone, never
       saw the request fall and answered it after the reset, and the core took that
       answer for the next frame, whose set was loaded 7.1 ns before its acceptance
       (a ``REF_BASE`` write missed it).
     - major
     - The ring half of the snapshot handshake takes ``core_running``, the ring's view
       of either reset, as the status handshake's ring half does.
     - run ``core_reset`` with ``+snapshot_cut`` (32 reset positions, 64 trials);
       fault ``snapshot_answer_after_core_reset``
   * - R66
     - A ring reset held over a frame end: the core's status request stayed up with
       its holding register loaded before the reset, and the first read after bit 21
       fell gave the count from 33 ``ring_clk`` cycles before.
     - major
     - The core drops its status request while it sees the ring in reset, so the
       holding register loads again before the ring half leaves reset.
     - run ``core_reset`` with ``+status_reload`` (four reset timings, 52 reads);
       fault ``status_request_through_ring_reset``
   * - R67
     - The clock rule's spacing was never measured: a signal wire 0.21 or 0.11 um
       from a trunk passed. The metal-only router held the trunks without their
       rule, and release 1.6's eco3 had four wires 0.216 to 0.326 um from trunks.
     - major
     - The check measures each trunk shape against other nets' shapes on its layer,
       and the router keeps the trunks grown by the rule's extra spacing.
     - ``make rules-bad-input`` in CI; the manufacturability check on every level
   * - R68
     - The reset crossing from ``u_ring_reset.second_stage`` named no destination, so
       it accepted any functional crossing from that register.
     - minor
     - The entry names ``u_ring.u_ring_running_sync.first_stage``.
     - sign-off ``crossings`` on every level
   * - R69
     - With the mend, the first ``cap_tuser`` acceptance in the first ring cycle after
       a ring reset alone waits for ``core_running``, two ring edges later: the load
       came 4.81 ``ring_clk`` cycles after the acceptance at 133 MHz and 4.83 at 160
       MHz, against the interface's 4.
     - minor
     - The interface gives 5 cycles for the first acceptance after a core or ring
       reset. The rule of writing 8 cycles after an acceptance still holds.
     - the review's sweep (186 trials at each clock, scratch bench); no bench run
       measures the latency
   * - R70
     - With R65's mend, ``snapshot_load`` came from registers that ``core_running``
       resets at once, and fed the enable of the holding registers' clock gate and
       the input of ``snapshot_loaded``, which only the ring reset clears. A core
       reset that falls tens of picoseconds before a load edge could set
       ``snapshot_loaded`` without clocking the holding registers, or clock them in
       part. With ``HOLD`` set before the first load since a ring reset, later frames
       then ran with a set from before the ring reset.
     - major
     - The requests cross through synchronizers on the ring reset, their inputs
       gated by ``core_running``. Each load is decided from the synchronized request
       and ``snapshot_request_seen`` (``status_request_seen``), both on the ring
       reset, so the clock gate and ``snapshot_loaded`` see one decision. The
       acknowledges keep the ``core_running`` reset and go only to the core, which
       keeps R65's mend.
     - the project's reset crossing check, on every synthesized netlist in the flow
       and every routed one at sign-off; on release 1.7's synthesized netlist it
       lists ``snapshot_loaded`` and ``u_snapshot_gate``, and its drawn bad input
       fails in CI (``make reset-crossings-bad-input``). R65 stays covered by the
       ``+snapshot_cut`` run and fault ``snapshot_answer_after_core_reset``. A
       zero-delay run gives both destinations one value, so the fault is shown by
       the timed netlist run at each level's sign-off
       (``tests/netlist/snapshot_hold_timed.sh``): on release 1.7's block the
       gate took its clock 0.8 ns before the flag, so only the harmless order
       occurred and the run passed, and with the gate's clock 1.1 ns later frame B
       ran with a set from before the ring reset. The mended levels pass both
       ways.
   * - R71
     - Found by the reset crossing check on release 1.7's netlist: the node's
       output register took ``STATUS`` bits 0 to 18 from the status copy, which
       ``core_running`` cleared at once, so a read loaded at the edge where
       ``core_rst_n`` falls could give a mix of the count and 0, a case the
       interface allows. The same copy was in every release before.
     - minor
     - The copy is on the ring reset and cleared at ring edges while
       ``core_running`` seen through ``u_core_running_sync`` is low, and a read gives
       0 until both views show the core running; eco3's bit 23 follows it. The
       output word alone reads ``core_running`` directly, one register a bit, which
       the check allows by name.
     - the reset crossing check; the ``+status_reload`` run and fault
       ``status_request_through_ring_reset``; the bench's core reset sections
   * - R72
     - Found by the reset crossing check on eco3's first layout on the mended
       sources: bit 23's ring copy took data from its holding register, which the
       core reset cleared at once, so a core reset falling at a status load edge
       could load the copy in mid-change. The read masks the copy with
       ``core_running`` at once and the copy is cleared while the synchronized view
       is low, so no read could show it.
     - minor
     - Bit 23's holding register takes no reset, as ``status_holding`` takes none,
       and loads on the same ``status_start``; its spare flop's reset pin stays on
       its island's high tie (``eco/eco3.patch``).
     - the reset crossing check on eco3's routed netlist at sign-off, which failed
       on that first layout (``spare_058_flop`` from ``spare_055_flop``); the core
       reset section and ``+status_reload`` run on eco3's copy

Lesser points were settled in the specification: error responses on the fabric, the
first ring cycle after a reset, ``core_rst_n`` as the AXI ARESETn, cursor shape writes
in mid-frame, short and long macroblocks, the frame end after an early ``cap_tuser``,
reference pixels under the previous frame's cursor (not masked), vector cost only
between groups, padding of ``a221oi_1``, the slew of a clock gate driving eight padded
flip-flops, and the starting utilization measured on the real netlist.
