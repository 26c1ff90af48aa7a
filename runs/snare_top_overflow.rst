.. ============================================================================
.. snare_top_overflow.rst
.. Global-route overflow of the top removed
.. ============================================================================

=====================================
Top level: global-route overflow
=====================================

1 Cause
=======

The top's global route left 1,863 tracks over the derated capacity
(1,325 gcell edges, every one with free tracks), and detailed routing then
closed without violation. The congestion report put the horizontal
overflow in a band across the whole strip height at x = 1,000 to 1,400 um,
and the vertical overflow at x = 1,100 to 1,300 um and between the two
hit-buffer SRAMs (x = 2,100 um). The nets of the band are the command
block's configuration copies, which run to all four partitions, and the
stream relays. The strip's logic gathers there, where the partitions'
buses meet.

Per column of gcells, the band asked for about 1% more than the derated
Metal3 and Metal5 tracks, whose reserves (0.20 and 0.10) are meant for
pin access that the strip, at 14% cell utilization, hardly needs. Under
each TopMetal1 strap pair (6 um straps at a pitch of 75.6 um) the via
stacks down to the rails closed Metal2 and Metal4 over the whole strap
width, so the strip's vertical wires met a wall every 75.6 um, and at the
cluster that wall held the vertical overflow.

2 Fix
=====

The steps below were taken in order, each judged at global route and
taken through detailed routing.

=================================================== ========== =============
Change                                              Overflow   Note
                                                    (tracks)
=================================================== ========== =============
Before                                              1,863
Placement density 0.60 to 0.45, Metal3 reserve      633        cluster
0.20 to 0.10, Metal5 0.10 to 0.05                              spread
Placement density 0.35                              1,577      longer wires
                                                               across the
                                                               strip; back
Metal2 0.35, Metal3 0.05, Metal4 0.10, Metal5 0,    55         vertical, at
SRAM gap 20 to 40 um                                           strap walls
Same, strip 440 um                                  15         strap walls
Same, strip 400 um, via stacks of four cut          0, 1, 7    three runs,
columns at most                                                clock tree
                                                               changed
Same, Metal2 0.25, Metal4 0.05, strip 400 um        10, 15     two runs
Same, strip 440 um                                  0          four runs
=================================================== ========== =============

The via stacks from the rails to TopMetal1 now hold at most four columns
of cuts, so Metal2 and Metal4 keep about two thirds of their tracks under
each strap. At a strip height of 400 um the result still moved between 0
and 15 tracks as the clock tree, the hold repair and the scan chains
changed the placement, so the strip was raised to 440 um. Four runs at
440 um, with the clock-tree and repair changes of the same session, each
ended global routing with no overflow. The die grows from 8.19 to
8.30 mm2.

3 Drop under the shift load
===========================

The narrower stacks put more resistance between the rails and the
straps. ``make shift-ir`` gave the drops below at 1.25 times the shift
load, against 1.25% for the top, each on a layout of the strip at 440 um.

================================================ ========== ========== ==========
Rail via stacks, TopMetal1 pitch                 VDD        VSS        Overflow
================================================ ========== ========== ==========
As wide as the strap, 75.6 um                    1.113%     1.215%     15 to 27
Four cut columns, 75.6 um                        1.411%     1.514%     0
Eight cut columns, 75.6 um                       1.227%     1.258%     0
Single cuts split on every second track          12.98%     11.00%     0
Four cut columns, 37.8 um                        1.137%     1.131%     0
================================================ ========== ========== ==========

The split cuts left most rails unjoined and were dropped at once. The
strip's TopMetal1 straps now stand at 37.8 um with stacks of four cut
columns, which keeps both the routing and the drop within their limits.

4 Not checked
=============

Current density in the narrower stacks is judged by sign-off's grid and
IR checks only (runs/signoff_snare_top.rst).
