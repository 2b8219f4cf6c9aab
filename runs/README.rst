Runs
====

One row for each run that decided something, newest last. Slack is in ns (setup WNS
and TNS at the slow corner, hold at the fast corner), area is the core area. A record
of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - record
     - RTL
     - stage reached
     - positions
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - core mm2
   * - 01_first_placement
     - adc3ae5 + sad, input, ring units
     - global placement
     - 8
     - 43,471
     - 0 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - about 2.7
   * - 02_positions (4 to 8)
     - 40744b6
     - detailed route
     - 4 to 8
     - 36,112 to 45,576
     - +0.517 to +1.075
     - 0
     - +0.027 to +0.083
     - 8 to 16
     - 0
     - 2.451 at 4
   * - 03_sram_clock_pins
     - 40744b6
     - clock tree
     - 8
     - 44,645
     - estimate
     - estimate
     - estimate
     - not run
     - not run
     - about 2.7
   * - 04_congestion
     - 40744b6
     - global route
     - 8
     - about 44,600
     - estimate
     - estimate
     - estimate
     - 538 to 16
     - not run
     - about 2.7
   * - 05_manufacturability
     - 40744b6
     - detailed route
     - 8
     - about 44,600
     - +0.931
     - 0
     - -0.083 (slow)
     - 16
     - 0
     - about 2.7
   * - 06_hold_margins
     - 40744b6, flow 51f84bf
     - GDS and views
     - 4
     - 36,112
     - +0.565
     - 0
     - +0.027
     - 8
     - 0
     - 2.451
   * - 07_mutants
     - caad3a6
     - function checks only
     - 4
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 08_first_signoff
     - 40744b6, flow 51f84bf
     - whole sign-off
     - 4
     - 36,103
     - +0.630
     - 0
     - +0.041
     - 8
     - 0
     - 2.451
   * - 09_second_layout_pass (second run)
     - 5453e47, flow e4d2829
     - sign-off, decks not run
     - 4
     - 35,988
     - +0.692
     - 0
     - -0.021
     - not read
     - not run
     - 2.451
   * - 09_second_layout_pass (third run)
     - 5453e47, flow 9be6015
     - SIGNOFF PASS (no extra DRC rules)
     - 4
     - 36,568
     - +0.693
     - 0
     - +0.0007
     - not read
     - 0
     - 2.451
   * - 10_final_signoff
     - 5453e47, flow 9be6015
     - SIGNOFF PASS, every deck rule
     - 4
     - 36,568
     - +0.693
     - 0
     - +0.0007
     - not read
     - 0
     - 2.451
   * - 11_second_review (first layout pass)
     - a656729, flow 1317ff0
     - detailed route, stopped on one clock antenna
     - 4
     - not read
     - +0.256 (global route)
     - 0
     - +0.100 (global route)
     - 3 tracks
     - not run
     - 2.451
   * - 11_second_review (partial sign-off, no DRC)
     - 4f1d9c0
     - sign-off FAIL: 16 bench runs, at most 12
     - 4
     - 37,690
     - +0.255
     - 0
     - +0.081
     - not read
     - not run
     - 2.451
   * - 11_second_review
     - 9b06d20 (RTL e409e85, a656729)
     - make signoff, SIGNOFF PASS, every deck rule
     - 4
     - 37,690
     - +0.255
     - 0
     - +0.081
     - not read
     - 0
     - 2.451
   * - 12_closure (frozen netlist, reset synchronizers at their pins)
     - 9b06d20 RTL, flow b3f9093
     - detailed route (trial)
     - 4
     - 37,686 (flow count)
     - +0.923 (flow)
     - 0
     - +0.127 (flow)
     - 4 gcells
     - 0 (router)
     - 2.451
   * - 12_closure (first layout of the new RTL, sign-off without DRC)
     - 6535473, flow b3f9093
     - sign-off FAIL: electrical, port_buffers at fab_rdata[32]
     - 4
     - 37,520
     - +1.023
     - 0
     - +0.082
     - 2 gcells
     - not run
     - 2.451
   * - 12_closure (port nets held, sign-off without DRC)
     - 6535473, flow eede569
     - sign-off PARTIAL, every check run passed
     - 4
     - 37,457
     - +1.023
     - 0
     - +0.084
     - 2 gcells
     - not run
     - 2.451
   * - 12_closure (release run)
     - 1bb1758
     - make signoff --release, SIGNOFF PASS, every deck rule
     - 4
     - 37,457
     - +1.023
     - 0
     - +0.084
     - 2 gcells
     - 0
     - 2.451
   * - 13_release_1_1 (trial t9, partial sign-off with the record)
     - 6535473, flow d052a34
     - sign-off PARTIAL, every check run passed, hold +0.0005 ns
     - 4
     - 34,952
     - +0.822
     - 0
     - +0.001
     - not recorded
     - not run
     - 2.451
   * - 13_release_1_1 (trial t12, clusters 200 um, partial sign-off)
     - 6535473, flow 469c932 with 200 um clusters
     - sign-off PARTIAL, every check run passed; power 50.48 mW over release 1.0's
     - 4
     - 34,707
     - +0.972
     - 0
     - +0.073
     - not recorded
     - not run
     - 2.451
   * - 13_release_1_1 (trial t13, slower leaf slew aim, power and own checks)
     - 6535473, flow 469c932 with 200 um clusters and load ratio 0.8
     - power 49.17 mW; manufacturability FAIL, 4 clock-rule departures; dropped
     - 4
     - 34,916
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - 2.451
   * - 13_release_1_1 (release 1.1 layout, partial sign-off with the record)
     - 6535473, flow 469c932
     - sign-off PARTIAL, every check run passed
     - 4
     - 35,041
     - +0.809
     - 0
     - +0.049
     - 6 gcells
     - not run
     - 2.451
   * - 13_release_1_1 (release run)
     - aac248a
     - make signoff --release, SIGNOFF PASS, every deck rule
     - 4
     - 35,041
     - +0.809
     - 0
     - +0.049
     - 6 gcells
     - 0
     - 2.451
   * - 13_release_1_1 (make signoff with --release --record, local)
     - 6535473, flow 2efeec0
     - SIGNOFF ERROR before any check: a release run may not write the record
     - 4
     - 34,952
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 13_release_1_1 (whole run with --record, local)
     - 6535473, flow 2efeec0
     - stopped after 30 minutes in the kit's extra DRC rules, which only a
       non-release run executes; every other check had passed; the record was
       written by partial runs instead
     - 4
     - 34,952
     - --
     - --
     - --
     - --
     - not finished
     - 2.451
   * - 14_eco1 (run 1, ECO layout, partial sign-off)
     - aac248a + eco1 patch, ECO bcea4b2
     - ECO final database; sign-off ``electrical`` fails: new logic on the input
       port net ``ring_in_data[1]``
     - 4
     - 35,267
     - +0.693
     - 0
     - met
     - --
     - --
     - 2.451
   * - 14_eco1 (run 2, partial sign-off)
     - aac248a + eco1 patch
     - sign-off ``equiv`` fails on 38 registers and ``gatesim`` on the workload:
       matches that differ only when the SAD is zero
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 14_eco1 (run 6, release bars)
     - aac248a + eco1 patch, ECO 2d68d65
     - every check passes but ``goals``: ``nets_rerouted`` 1,090 over 713
     - 4
     - 35,362
     - +0.49 (flow)
     - --
     - +0.082 (flow)
     - --
     - 0
     - 2.451
   * - 14_eco1 (run 7, mending points)
     - aac248a + eco1 patch
     - the proof before repair fails on ``u_ring.ring_out_data[1]``
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 14_eco1 (run 10, release layout, partial sign-offs with the record)
     - aac248a + eco1 patch, ECO 911682f
     - every check but ``drc`` and ``faults`` passes (the non-release run's extra
       DRC rules were stopped); figures recorded
     - 4
     - 35,352
     - +0.799
     - 0
     - +0.049
     - --
     - --
     - 2.451
   * - 14_eco1 (release run)
     - 1dc3d14 (release 1.1's RTL + eco1 patch)
     - make signoff --release from a clean checkout: SIGNOFF PASS for
       ``hoarfrost_me`` and ``hoarfrost_me_eco1``, every deck rule, own checks
       pass; 44 min 50 s
     - 4
     - 35,352
     - +0.799
     - 0
     - +0.049
     - --
     - 0
     - 2.451
   * - 15_s160 (first synthesis)
     - db61899 (eco1 copy, grade constraints)
     - synthesis failed: the grade's SDC could not source the shared functional
       mode from the folder above, so nothing was timed; synthesis now opens the
       constraints folder
     - 4
     - 29,088 (synthesis)
     - not timed
     - --
     - --
     - --
     - --
     - --
   * - 15_s160 (t3, first try)
     - the uncommitted state that became a58cbba, before its flip-flop filter
     - placement stopped: the pattern ``u_banks.address*`` also matched tie cells
       named after the registers, which have no D pin; only flip-flops are moved now
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 15_s160 (first layout)
     - 67b7139 (eco1 copy, no grade settings), rebuilt after the review
     - final database, partial sign-off (slack, electrical, clocks, power pass)
     - 4
     - 35,641
     - +0.389
     - 0
     - +0.061
     - 29 at global route, 0 routed
     - 0 (router)
     - 2.451
   * - 15_s160 (t2)
     - f3b4537's pin register setting without the placement hold
     - global route
     - 4
     - 35,046 (global route)
     - +0.030 (global route)
     - 0
     - +0.079 (global route)
     - 2
     - --
     - 2.451
   * - 15_s160 (t3)
     - a58cbba (address registers by their drivers)
     - final database; sign-off ``frozen`` fails (378 pins moved)
     - 4
     - 35,147
     - +0.403 (flow report)
     - 0
     - +0.091 (flow report)
     - 2 at global route
     - 0 (router)
     - 2.451
   * - 15_s160 (grade, record)
     - f3b4537 (t3 with release 1.2's pins)
     - final database, partial sign-off with ``--record``: 19 checks pass, and
       design, gatesim, equiv, rtl, structure, crossings, lvs pass
     - 4
     - 35,100
     - +0.366
     - 0
     - +0.075
     - 0 routed
     - 0 (router)
     - 2.451
   * - 15_s160 (release run)
     - d5ea0ec (release 1.2's RTL + eco1 patch, grade settings)
     - make signoff --release from a clean checkout: SIGNOFF PASS for
       ``hoarfrost_me``, ``hoarfrost_me_eco1`` and ``hoarfrost_me_s160``, release
       DEFs equal, own checks pass; 66 min 29 s
     - 4
     - 35,100
     - +0.366
     - 0
     - +0.075
     - --
     - 0
     - 2.451
   * - 16_spares_eco2 (spares, first layout)
     - eco1's layout + 94 islands, spare flops' clocks tied
     - spares final database; partial sign-off (frozen, equiv, rtl): frozen
       fails, clock_tree counts 94 spare flops as added
     - 4
     - --
     - --
     - --
     - --
     - --
     - 0 (router)
     - 2.451
   * - 16_spares_eco2 (spares, 94 islands on leaves)
     - eco1's layout + 94 islands, spare flops on their nearest leaves
     - full sign-off: every check passes but record; power 50.46 mW, 1,316 cells
       added, 462 nets rerouted, 890 cells beyond 150 um (review R47)
     - 4
     - 36,668 placed
     - --
     - --
     - --
     - --
     - 0
     - 2.451
   * - 16_spares_eco2 (spares, record before the leaf reach)
     - d198d5a to 6647844 (126 islands, every spare flop on a leaf)
     - partial sign-off with ``--record``: clocks fails, slew 150.64 ps at
       ``spare_095_flop/CLK``; power 50.592 mW
     - 4
     - 37,116 placed
     - +0.794
     - 0
     - +0.049
     - --
     - 0 (router)
     - 2.451
   * - 16_spares_eco2 (eco2, first route)
     - eco2 delta on the spares layout, mapping and router within Metal1 to Metal4
     - route stage stops: the four extended nets on Metal5 laid again within
       Metal4 (``_00934_: the router moved or cut the old wiring``)
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 16_spares_eco2 (spares, record)
     - 82ab9db (spare flops on leaves within 40 um)
     - partial sign-off with ``--record``, 21 checks pass; own clock report and
       manufacturability pass
     - 4
     - 37,116 placed
     - +0.793
     - 0
     - +0.049
     - --
     - 0 (router)
     - 2.451
   * - 16_spares_eco2 (eco2, record)
     - 82ab9db (eco2 patch, mapping within Metal1 to Metal4, router to Metal5)
     - partial sign-off with ``--record``, 21 checks pass, frozen 11 of 11;
       own clock report, manufacturability and scan shift pass
     - 4
     - 37,116 placed
     - +0.793
     - 0
     - +0.049
     - --
     - 0 (router)
     - 2.451
   * - 16_spares_eco2 (eco2, full run with record)
     - 6647844 (eco2's layout before the spare flops' 40 um reach)
     - full sign-off with ``--record``, stopped after 40 minutes in the kit's
       extra DRC rules, which run on one core; rtl and lvs had passed
     - 4
     - 37,116 placed
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 16_spares_eco2 (CI on 5381a03)
     - 5381a03 (eco2 patch with a reworded RTL comment)
     - CI fails: the fault patch no longer applies to eco2's copy; the release run
       of 5381a03 was stopped, and 82ab9db regenerated the fault patch, which the
       faults check catches again
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - 16_spares_eco2 (release run of 82ab9db)
     - 82ab9db
     - make signoff from a clean checkout; ended with the session before it reached
       the spares layout; its verdicts were not recorded
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 16_spares_eco2 (release run)
     - 9a9e356 (release 1.2's RTL + eco1 and eco2 patches)
     - make signoff --release from a clean checkout: SIGNOFF PASS for
       ``hoarfrost_me``, ``hoarfrost_me_eco1``, ``hoarfrost_me_s160``,
       ``hoarfrost_me_spares`` and ``hoarfrost_me_eco2``, release DEFs equal, own
       checks pass; 115 min 17 s
     - 4
     - 37,116 placed
     - +0.793
     - 0
     - +0.049
     - --
     - 0
     - 2.451
   * - 16_spares_eco2 (extra DRC rules)
     - 9a9e356 (the release run's five final layouts)
     - partial sign-off without the release bar, drc with the kit's extra rules
       (862 rules): 0 markers on the spares layout, eco2, release 1.1's level,
       eco1 and the grade; lvs, gatesim pass on the spares layout and eco2,
       crossings and antenna on eco2
     - 4
     - 37,116 placed
     - --
     - --
     - --
     - --
     - 0
     - 2.451
   * - 17_portrait (exploratory)
     - eco2's copy, scripts before 561041b
     - floorplan to detail route of the first portrait floorplans: vote SRAMs
       halfway up the east edge (268 overflowing gcell edges), then in the
       southeast corner with the record pins between them (91 tracks on 72 edges,
       routed with 0 violations); 102 spare islands with 39 cells beyond 150 um
     - 4
     - 36,775 placed
     - +0.561
     - 0
     - +0.087
     - 268, then 91
     - 0
     - 2.446
   * - 17_portrait (561041b)
     - eco2's copy (e6002ed builds the same layout)
     - detail route and sign-off with --record: SIGNOFF PASS, 31 checks; 97 spare
       islands, 146.5 um largest distance; own checks pass
     - 4
     - 36,284 placed
     - +1.128
     - 0
     - +0.054
     - 2
     - 0
     - 2.446
   * - 17_portrait (CI on 8bdfdaa)
     - 8bdfdaa
     - .ci/run on a clean clone with an empty HOME, with the portrait derivative's
       flow through placement and the early sign-off: passed in 751 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 17_portrait (release run)
     - e6002ed (eco2's copy for the portrait)
     - make signoff --release from a clean checkout: SIGNOFF PASS for
       ``hoarfrost_me``, ``hoarfrost_me_eco1``, ``hoarfrost_me_s160``,
       ``hoarfrost_me_spares``, ``hoarfrost_me_eco2`` and
       ``hoarfrost_me_portrait``, five release DEFs equal, own checks pass;
       127 min; the row gives the portrait
     - 4
     - 36,284 placed
     - +1.128
     - 0
     - +0.054
     - 2
     - 0
     - 2.446
   * - 17_portrait (failed set-up runs)
     - a098a8c to e6002ed
     - a portrait sign-off before its record row existed failed only the record
       check (``runs/signoff.csv`` had no row), so the record run followed; a
       record run with ``--release`` was refused by sign-off; a CI clone run with
       the environment emptied failed at synthesis without the kit's paths, and
       one ran into a folder left by a stopped run; none touched the design
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 17_portrait (extra DRC rules)
     - d7a5c94 (the portrait's final DEF of release 1.5)
     - sign-off drc without the release bar, so the kit's extra rules run: 862
       KLayout rules, 0 markers, 1,579 s on the portrait's GDS built in the
       project's folder
     - 4
     - 36,284 placed
     - --
     - --
     - --
     - --
     - 0
     - 2.446
   * - 18_portrait_eco3 (failed mappings and routes)
     - 294c939 to 6a22010
     - the mapping stopped on ``a21oi_1`` near the ring registers (before the
       alternative networks), then on the ``ID`` decode net's Metal5 (before
       cut-back of such nets); routes left one Metal4 minimum-area fault and
       then stopped on a dropped Metal3 patch of ``_05934_``
     - 4
     - --
     - --
     - --
     - --
     - --
     - 1, then --
     - 2.446
   * - 18_portrait_eco3 (first sign-off)
     - 6a22010 (the centroid mapping)
     - make eco3-signoff in the project's folder: 30 checks passed, crossings
       failed (the entry named the RTL registers, R60) and record (no row yet)
     - 4
     - 36,284 placed
     - +1.128
     - 0
     - +0.054
     - --
     - 0
     - 2.446
   * - 18_portrait_eco3 (d01ef0b)
     - eco3's copy
     - the mapping by loads; make eco3-signoff: 31 checks passed, record failed
       (no row yet); own checks pass; then sign-off with --record: SIGNOFF PASS,
       31 checks, with the kit's 862 extra DRC rules (0 markers, 1,879 s); a
       drc run apart gave the same in 1,681 s; 73 nets rerouted
     - 4
     - 36,284 placed
     - +1.128
     - 0
     - +0.054
     - --
     - 0
     - 2.446
   * - 18_portrait_eco3 (CI on f3e8f8f)
     - f3e8f8f
     - .ci/run on a clean clone with an empty HOME, with eco3's cases check and
       function run (lock, design, bench, coverage, mutants, faults): passed in
       912 s while other runs shared the machine
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 18_portrait_eco3 (stopped release run)
     - 650a5e6
     - make signoff from a clean checkout, stopped by hand during eco1 because a
       tb/pending row and the documents gave distances not computed (900 and
       270 um); release 1.1's level had passed
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 18_portrait_eco3 (release run)
     - 8366944 (eco3's copy)
     - make signoff --release from a clean checkout: SIGNOFF PASS for
       ``hoarfrost_me``, ``hoarfrost_me_eco1``, ``hoarfrost_me_s160``,
       ``hoarfrost_me_spares``, ``hoarfrost_me_eco2``, ``hoarfrost_me_portrait``
       and ``hoarfrost_me_portrait_eco3``, six release DEFs equal, own checks
       pass, the mapping's stop seen; 115 min; the row gives eco3
     - 4
     - 36,284 placed
     - +1.128
     - 0
     - +0.054
     - --
     - 0
     - 2.446
   * - 18_portrait_eco3 (CI on d74cef7)
     - d74cef7
     - .ci/run on a clean clone with an empty HOME, after the release records:
       passed in 889 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 18_portrait_eco3 (tidy a2ce816)
     - a2ce816
     - eco/map_spares.py tidied; eco2's and eco3's mapping outputs byte-identical,
       route and final not redone, six release DEFs and eco3's final DEF keep
       their hashes, the mapping's stop reads the same
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 18_portrait_eco3 (CI on 82a3ea9)
     - 82a3ea9
     - .ci/run on a clean clone with an empty HOME, after the tidy: passed in
       878 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.446
   * - 19_release_1_7 (project build)
     - 0a4a956 + eco1, eco2, eco3
     - every level to GDS on the mended copies; eco1's edit proof failed until its
       delta held rare conditions, the spares stage stopped on a tie under an SRAM
       halo, the grade's trunks departed until the clock rule mend, eco2's frozen
       layers failed on a new Metal5 net until new wiring kept below Metal5, eco3's
       power build failed until the bench joined by a flag; then every check but drc,
       lvs, gatesim, coverage, mutants and faults passed with --record on all seven
       levels
     - 4
     - 34,577
     - +0.988
     - 0
     - +0.080
     - 7
     - 0
     - 2.451
   * - 19_release_1_7 (release run of b724d9e)
     - b724d9e
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars on all
       seven levels, the six earlier DEFs equal to signoff/release_defs.sha256, but
       eco3-map-stop failed on eco3's old gate name; 5,421 s, exit 2
     - 4
     - 34,577
     - +0.988
     - 0
     - +0.080
     - 7
     - 0
     - 2.451
   * - 19_release_1_7 (release run of fc255b2)
     - fc255b2
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars on all
       seven levels, every own check and eco3-map-stop passing, all seven final DEFs
       byte-identical to the project build's; 4,567 s, exit 0
     - 4
     - 34,577
     - +0.988
     - 0
     - +0.080
     - 7
     - 0
     - 2.451
   * - 19_release_1_7 (CI on fc255b2)
     - fc255b2
     - .ci/run on a clean clone with an empty HOME: passed in 822 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 19_release_1_7 (release run of c7f2d11, replaced machine)
     - c7f2d11
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars on all
       seven levels, the same seven final DEFs; 10,381 s, exit 0
     - 4
     - 34,577
     - +0.988
     - 0
     - +0.080
     - 7
     - 0
     - 2.451
   * - 19_release_1_7 (CI on c7f2d11, replaced machine)
     - c7f2d11
     - .ci/run on a clean clone with an empty HOME: passed, but in 1,253 s, over 20 minutes
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 19_release_1_7 (CI on 06a0aa3, checks beside the flows)
     - 06a0aa3
     - .ci/run on a clean clone with an empty HOME: passed in 940 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 20_release_1_8 (project build)
     - 6ce5208 to 7b98227
     - every level to GDS on the mended copies; eco1's frozen exceptions renamed, the
       spares layout's parasitics failed until the splice wrote each path after one
       that reaches its start, eco2's mapping and trimmed stub mended, eco2's frozen
       layers still fail on one new Via4, eco3's mapping stops; with --record the
       other five levels passed
     - 4
     - 34,702
     - +0.880
     - 0
     - +0.063
     - 21
     - 0
     - 2.451
   * - 20_release_1_8 (release run of a420103)
     - a420103
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars on the
       block, eco1, s160, the spares layout and the portrait, eco2 failing its frozen
       layers, eco3 not built (mapping stop), the six DEFs equal to
       signoff/release_defs.sha256; 3,830 s, exit 2
     - 4
     - 34,702
     - +0.880
     - 0
     - +0.063
     - 21
     - 0
     - 2.451
   * - 20_release_1_8 (CI on a420103)
     - a420103
     - .ci/run on a clean clone with an empty HOME: passed in 573 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 21_release_1_9 (eco2 route tries)
     - f95affc, earlier forms
     - eco2's route on the patched DEF of release 1.8: a Via4 block along the old
       Metal5 wire's box came within cut spacing of other nets' cuts, a line along its
       middle made the router move the wire's jog, Metal4-only routing re-joined the
       net with a 110 um loop, die-wide lines missed the supply via arrays and the
       adjacent-cut reach; kept: FIXED old wiring and blocks on every track clear of
       every cut by 0.316 um
     - 4
     - 36,494
     - --
     - --
     - --
     - --
     - failed: 4, 337 and 1 counted markers, or the old wiring moved
     - 2.451
   * - 21_release_1_9 (eco3 at 170 um, before R72)
     - 58c7fd1
     - eco3 mapped within 170 um and routed; sign-off stopped on the flag pair
       --release --record, and the reset crossing check failed on spare_058_flop
       taking data from spare_055_flop (R72)
     - 4
     - 36,439
     - --
     - --
     - --
     - 1
     - --
     - 2.446
   * - 21_release_1_9 (project build)
     - f95affc to 90304e5
     - eco2 and eco3 on the mended sources: the router blocks every new via into a
       closed layer and holds extended nets' old wiring, eco3 maps within 180 um with
       row-based bounds and a22oi networks, eco3's holding register loses its reset
       (R72, found by the reset crossing check); with --record eco2 and eco3 passed,
       the extra DRC rules included; the figures are eco3's
     - 4
     - 36,439
     - +0.889
     - 0
     - +0.051
     - 1
     - 0
     - 2.446
   * - 21_release_1_9 (release run of 1ddad76)
     - 1ddad76
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars on all
       seven levels, eco3's mapping stop at 180 um, the six DEFs equal to
       signoff/release_defs.sha256 and eco3's to the project build's; 4,868 s, exit 0;
       the figures are eco3's
     - 4
     - 36,439
     - +0.889
     - 0
     - +0.051
     - 1
     - 0
     - 2.446
   * - 21_release_1_9 (CI on 74c7a21)
     - 74c7a21
     - .ci/run on a clean clone with an empty HOME: passed in 470 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
   * - 21_release_1_9 (CI on dda270e)
     - dda270e
     - .ci/run on a clean clone with an empty HOME: passed in 472 s
     - 4
     - --
     - --
     - --
     - --
     - --
     - --
     - 2.451
