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

The first run of this arrangement at a 300 um strip left the strip's
logic in the west half, outside the regions, because the regions held the
named registers alone: global routing overflowed by 2,575 tracks on Metal3
and Metal5 at x = 1,100 to 1,300 um. Gates in the regions took it to 1,190,
and the ring's gates beside its registers to one track. A placement density
of 0.35 and 44 um gaps (die 8.196 mm2) closed it, and with TopMetal1 kept
whole in global routing the last runs route with no overflow.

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

4 Partition outline
===================

The partition was 1,289.28 x 1,258.74 um, 64.0% used when routed. It is now
1,312.08 x 1,277.64 um (1.676 mm2), with its height a whole number of rows
and its width of sites, and the routed partition fills 61.6% of it (``make
area-shares``, section 5 of runs/signoff_make.rst). Its
global route left one to six tracks over the derated capacity beside the
SRAM column in every variant of the pin arrangement until the column moved
120 um west, the placement density fell to 0.62 and Metal4 kept all its
tracks, with which it routes with no overflow.

5 Not checked
=============

The strip height was not swept below 300 um, and the arrangement of the
middle region was tried at 800 and 1,100 um width only.
