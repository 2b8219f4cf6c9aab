Global routing overflow at the east SRAMs
=========================================

The first global route overflowed by 538 (385 on Metal2). The congestion map showed
it in the 10 um die margin east of the east banks, which stood flush with the core
edge. Bank 1's write data and the east half of the current rows had to pass there,
with 24 tracks of capacity and 42 in use per edge.

Attempts, judged at global route:

=======================================================================  ========
change                                                                   overflow
=======================================================================  ========
east SRAMs flush with the core edge                                      538
a placement region keeping other cells out of the SAD channel            31,302
SRAM pin registers in rows at the pins, 20 um channel east of SRAMs      136
and routability-driven placement, Metal3 adjustment 0.4                  16
density 0.55 in place of 0.6                                             255
Metal2 adjustment 0.6                                                    86
=======================================================================  ========

The region was undone because it pushed every other cell out of the channel. We kept
the pin registers in rows, the 20 um east channel, routability-driven placement,
adjustments of 0.65, 0.4 and 0.15 and a density of 0.6. The remaining overflow (8 at
four positions) is over the adjusted capacity only, every edge still has free tracks,
and detailed routing finished in about a minute with no markers.

The congestion picture of the final global route is ``pictures/grt_routes.png``, and
the placement density of the SAD channel is ``pictures/place_density.png`` (review
R3, R12).
