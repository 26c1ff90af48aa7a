.. ============================================================================
.. snare_channel_outline.rst
.. Partition outline sized to its routed area
.. ============================================================================

==========================================
Channel partition: outline and utilization
==========================================

1 Cause
=======

On the layout of commit 14ba071 the partition was 1,289.28 x 1,258.74 um
(1.623 mm2). It was sized from the first synthesis with scan flops, and the
clock tree, the repairs and the hold cells then added more than the 3% of
cell area that had been allowed for placement repair. The routed partition
held 637,085 um2 of cells and 401,183 um2 of SRAM, 64.0% of its area
against the target of 62%. The placement check read 62.1%.

2 Fix
=====

Commit c6fde80 sizes the outline from the routed area. At 62%, the
1,038,268 um2 of cells and SRAM need 1.675 mm2, and the outline is 1,312.08
x 1,277.64 um (1.676 mm2), its height a whole number of rows and its width
a whole number of sites. The same commit moved the control pins to the east
end for the strip's new arrangement (Top level: strip arranged by data
flow, outline, section 2).

With the new outline and the old pin order (experiment expA) global routing
ended with no overflow. With the new pin order (run channel_run, column
centred, placement density 0.68, Metal4 derated by 5%) the fetch and hit
logic at the east end crowded the SRAM column, and the repairs left 6
tracks over the derated capacity beside it. Twelve global-route variants
(experiments expB and expP1 to expP9, expP60 and expP120) moved the SRAM
column west, lowered the density and gave Metal2 or Metal4 more tracks. The
committed combination is the column 120 um west, a density of 0.62 and
Metal4 not derated (expP8). It is the only variant at the new pin order
whose global route ended with no overflow on any layer, as the congestion
report of the release build shows::

    [INFO GRT-0096] Final congestion report:
    Total          1132356        304679           26.91%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1008.0, 633.6) (1036.8, 662.4) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

The incremental routes of the repairs after it still leave a few tracks
over the derated capacity, all on edges with free tracks::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Detailed routing ends with no violation.

3 Variants
==========

The table gives the global-route variants at the new outline. The overflow
is counted in tracks over the derated capacity, once in the final
congestion report of the main route and once after the incremental routes
of the repairs. The setup figure is the flow's own at global route. The pin
order is the new one except in expA, and expP6 spread the control pins over
826 to 1,292 um.

============ ========= ======= ======= ======= ======== ======== ==========
Run          Column    Density Metal2  Metal4  Overflow Overflow Setup WNS
             west (um)         derate  derate  at end   after    (ns)
                                                        repairs
============ ========= ======= ======= ======= ======== ======== ==========
expA         0         0.68    55%     5%      0        0        +0.518
channel_run  0         0.68    55%     5%      3        6        +0.502
expB         0         0.68    50%     5%      1        2        +0.510
expP7        0         0.68    55%     0%      1        1        +0.427
expP9        0         0.68    50%     0%      1        1        +0.406
expP4        0         0.62    55%     5%      3        3        +0.539
expP2        40        0.68    55%     5%      5        3        +0.545
expP60       60        0.68    55%     5%      6        7        +0.332
expP6        60        0.68    55%     5%      1        3        +0.510
expP120      120       0.68    55%     5%      1        3        +0.402
expP3        120       0.68    55%     5%      2        3 (1)    +0.419
expP1        120       0.68    50%     5%      1        1        +0.439
expP5        120       0.62    55%     5%      1        4        +0.379
expP8        120       0.62    55%     0%      0        3        +0.533
============ ========= ======= ======= ======= ======== ======== ==========

(1) On two edges. The change that sets expP3 apart from expP120 is not
visible in its log.

The column offset is read from the SRAMs' placed boxes (x = 263.94 um when
centred), the density and the derating from the logs. Runs expA and
channel_run also went on to a routed layout.

4 Utilization checks
====================

Two checks hold the partition's utilization, both at a target of 62%
(``TARGET_UTILIZATION`` in ``flow/snare_channel/config.mk`` and
``CHANNEL_UTILIZATION`` in the Makefile). Commit fec29b6 described its
change as a partition utilization check at placement and a band of one
point. The table gives what each check now holds.

=========================== ================ ============== ===============
Check                       Reads            Holds          Release build
=========================== ================ ============== ===============
Floorplan check             placed cells     59% to 62%     60.1%, pass
(``check_floorplan.tcl``)   and SRAMs
Area shares                 routed cells     61% to 63%     61.6%, pass
(``make area-shares``)      and SRAMs
=========================== ================ ============== ===============

The floorplan check lets the placed utilization lie from 3 points under
the target up to the target, because the clock tree, the repairs and the
hold cells add 2 to 3 points after placement. That is a band of three
points, not one. The band of one point either way is the area-shares check
on the routed partition (``--below 1 --above 1``), which before fec29b6
allowed two points above (61 to 64%). The placement check had been held to
one point either way, and on the layout of c6fde80, before fec29b6, it
failed::

    FAIL  utilization 60.1% (cells 606855 um2, macros 401183 um2, partition 1676366 um2), target 62%

In the release build at commit 21153f4 it reads::

    PASS  utilization 60.1% (cells 606855 um2, macros 401183 um2, partition 1676366 um2), 62% less 3 to 62%

5 Results
=========

The table compares the layout of 14ba071 with the release build of
21153f4. Sign-off figures are the worst over modes and corners. Other
changes of c6fde80 (the stream and hit budgets, the pin order) act on the
timing too, so the slack is not the outline's alone.

=================================== ================= =================
Figure                              14ba071           21153f4
=================================== ================= =================
Outline (um)                        1,289.28 x        1,312.08 x
                                    1,258.74          1,277.64
Die area (mm2)                      1.623             1.676
Utilization at placement            62.1%             60.1%
Routed cell area (um2)              637,085           631,449
Utilization when routed             64.0%             61.6%
Overflow at end of global route     0                 0
Overflow after the repairs          0                 3
Tightest global-route area          107%              103%
Detailed-route violations           0                 0
Sign-off setup slack (ns)           +0.462            +0.539
Sign-off hold slack (ns)            +0.045            +0.080
=================================== ================= =================

The routed utilization is the cell and SRAM area over the outline, from the
areas in each sign-off report. The figures of 21153f4 agree with ``make
area-shares`` in that build (Sign-off from a clean checkout, and release
1.0, section 5).

6 Not checked
=============

The incremental global routes of the repairs were not taken to zero
overflow in any variant at the new pin order, and those tracks were not
traced in detailed routing beyond its count of no violations. The variants
were run to global routing only, except expA and channel_run, so their
detailed routes and sign-off timing were not seen.
