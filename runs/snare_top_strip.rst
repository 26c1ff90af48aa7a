.. ============================================================================
.. snare_top_strip.rst
.. Strip arranged by data flow, outline to the goal
.. ============================================================================

===============================================
Top level: strip arranged by data flow, outline
===============================================

1 Cause
=======

On the layout of commit 14ba071 the strip was 440 um high and the die
8.30 mm2, against a goal of 8.2 mm2, because of the nets that run along the
strip. ``flow/snare_top/cut_report.tcl`` counts, on the placed database,
the nets with pins on both sides of a vertical cut, by the partition pin or
block they serve. At the die's middle the old layout gave 1,457 nets, of
which the command block's ring registers and configuration copies took 397,
the status pins 241, the hit ports and merger 219, the fetch ports and
arbiter 176 and the crossing streams 264. The fetch arbiter, the hit merger
and the command block's core side sat east of the middle, next to the hit
buffer, so channels 0 and 2 brought every fetch, hit, status and
configuration wire across it, and the cut halfway to the east column carried
1,102.

2 Fix
=====

The strip is now arranged by data flow (design review, case C1):

- The partition's control pins take its east end, with the hit and clock
  pins last, and the east column is mirrored (MY above, R180 below), so the
  control pins of all four copies meet at the die's middle. The sample
  buses take the outer ends.
- The arbiter, the merger and the command block's core side sit in a
  placement region 800 um wide at the middle, and the ring, test control and
  reset synchronizers in a region under the north gap. Synthesis leaves the
  gates without their block's name, so each gate joins the region of the
  named register, partition pin or port that its output reaches.
- The hit buffer and its SRAMs keep the east end.

The first run of this arrangement at a 300 um strip left the strip's logic
in the west half, outside the regions, because the regions held the named
registers alone: global routing overflowed by 2,575 tracks on Metal3 and
Metal5 at x = 1,100 to 1,300 um. Gates in the regions took it to 1,190, and
the ring's gates beside its registers to one track. A placement density of
0.35 and 44 um gaps (die 8.196 mm2) closed it (section 4).

3 Nets across the cuts
======================

The table gives the nets across each cut of the placed top. The cuts lie at
the middle of each column, halfway from there to the die's middle, and at
the middle.

=============================== ======= ========== ====== ========== =======
Layout                          West    West inner Middle East inner East
=============================== ======= ========== ====== ========== =======
14ba071, strip 440 um           468     816        1,457  1,102      658
Final, strip 300 um             299     1,262      1,458  941        540
=============================== ======= ========== ====== ========== =======

The final row comes from ``3_place_cuts.rpt`` of the top built by ``make
signoff`` (runs/signoff_make.rst). Its cuts lie at x = 686, 1,025, 1,364,
1,703 and 2,042 um. The middle region spans x = 964 to 1,764 um, so the two
inner cuts and the middle cut now run through the cluster of the strip's
logic itself, and count its own short nets: of the 1,458 at the middle,
356 belong to the hit ports, the merger and the hit buffer, 265 to the
command block, 230 to the status pins and 218 to the fetch ports and the
arbiter, most of them wires of a few hundred um inside the region. The
outer cuts, which lie outside the cluster, give the lengthwise demand of
the strip itself: 468 to 299 nets in the west half and 658 to 540 in the
east, now mostly the crossing streams (relay registers and the
partitions' ``in_*`` buses), the memory port and the hit stream.

4 Strip height, gaps and overflow
=================================

The runs at a 300 um strip with the regions holding their gates were taken
to global routing first with gaps of 40 um (die 2,724.64 x 2,995.76 um,
8.162 mm2). They left one track over the derated capacity after the
repairs, at a placement density of 0.45 (run top_run) and of 0.35
(experiment exp1). Larger middle and north regions (exp2) cleared that
track at 0.45, with 1,481 nets across the west inner cut and setup at
-1.695 ns at global route. They were not kept. Gaps of 44 um at 0.35 (exp5)
left no overflow, either at the end of the main route or after the repairs.
That is the floorplan of commit 8d037ac, with a die of 2,728.64 x 3,003.76
um (8.196 mm2 against the goal of 8.2 mm2). The floorplan check of the
release build measures the gaps as built::

    PASS  die 2728.64 x 3003.76 um, width over height 0.908, bound 0.85 to 1.18
    PASS  gap between u_channel0 and u_channel1 43.68 um, limit 50 um
    PASS  gap between u_channel0, u_channel2 and the strip 42.78 um each (rows 385.56 um apart, strip 300 um), limit 50 um

The table gives these runs with the layout of 14ba071 and the release
build of 21153f4. The overflow is counted in tracks over the derated
capacity, in the final congestion report of the main route and after the
incremental routes of the repairs. The cuts are those of the lengthwise cut
report on the placed top (west, west inner, middle, east inner, east), and
the setup figure is the flow's own at global route.

============ ====== ====== ======= ================= ======== ======== ============================= ==========
Run          Strip  Gaps   Density Middle, north     Overflow Overflow Nets across the cuts          Setup WNS
             (um)   (um)           regions (um2)     at end   after                                  (ns)
                                                              repairs
============ ====== ====== ======= ================= ======== ======== ============================= ==========
14ba071      440    40     0.45    (old layout)      0        0        468, 816, 1,457, 1,102, 658   (1)
top_run      300    40     0.45    209,200, 90,000   1        1        290, 1,210, 1,423, 940, 523   -1.177
exp1         300    40     0.35    209,200, 90,000   1        1        291, 1,227, 1,396, 937, 536   -0.806
exp2         300    40     0.45    303,400, 108,000  0        0        320, 1,481, 1,422, 998, 530   -1.695
exp3         300    40     0.35    303,400, 108,000  1        1        317, 1,409, 1,439, 992, 541   -1.586
exp5         300    44     0.35    215,248, 90,000   0        0        286, 1,253, 1,450, 951, 546   -0.428
21153f4      300    44     0.35    215,248, 90,000   0        0        299, 1,262, 1,458, 941, 540   -0.837
============ ====== ====== ======= ================= ======== ======== ============================= ==========

(1) The run of 14ba071 logged only the west, middle and east cuts and no
setup figure at global route. The two inner counts come from the cut report
kept from that layout (cuts at x = 674.9 to 2,004.2 um).

The setup figures at global route are those before the repairs on the
routed layout. The release build ends routing with +0.425 ns in the flow
and +0.131 ns at sign-off (Sign-off from a clean checkout, and release
1.0, section 4). Global routing of the release build reads::

    [INFO GRT-0096] Final congestion report:
    Total          1432902        322563           22.51%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1281.6, 1324.8) (1310.4, 1353.6) um: 119% of what detailed routing can fill; 1.1% of the die is above 100%.

TopMetal1 kept whole in global routing came after exp5, which had already
cleared the overflow with TopMetal1 derated by about 30%. Later runs of the
same floorplan left 0 to 2 tracks after the repairs as the placement moved
(2 in exp9 and exp12, 1 in exp10 and exp16, 0 in the others), and the
release build leaves none.

5 Partition outline
===================

The partition's outline grew from 1,289.28 x 1,258.74 um to 1,312.08 x
1,277.64 um (1.676 mm2) in the same round, and the die follows from it.
Its runs and its utilization checks are recorded in Channel partition:
outline and utilization.

6 Not checked
=============

The strip height was not swept below 300 um, and the middle region was
tried at two sizes only (the areas in the table above). The overflow
figures of the first runs in section 2 (2,575 tracks, then 1,190, then one
track) were not found among the logs of this round that were kept, so they
are not confirmed here. The cause that sets exp4 apart from exp1 is not
visible in its log, so that run is left out.
