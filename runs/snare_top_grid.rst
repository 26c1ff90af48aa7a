.. ============================================================================
.. snare_top_grid.rst
.. Top supply mesh joined to the strip
.. ============================================================================

===============================
Top supply mesh and the strip
===============================

1 Cause
=======

The first shift-load analysis of the top dropped 481 mV on VDD and 149 mV
on VSS at 1.25 times the load, with the whole strip at about the same
voltage. The strip's rows were well fed from their own TopMetal1 straps
(about 1,950 via stacks a net from Metal1), so the drop did not sit in the
rows. The strip's mesh was an island. Its TopMetal1 straps stop about 5 um
short of the partitions' outline, no TopMetal2 strap spanned a partition
edge, and the single TopMetal1 strap in the centre gap was broken at the
strip. VDD reached the strip through one TopVia2 cut, where the gap strap's
end touched the strip's northmost TopMetal2 strap::

    TopMetal1 ( 1339820 1757070 ) ( 1339820 3020850 )
    via6_7_2200_3170_1_1_1960_1960 at ( 1339820 1758655 )

The outermost VDD strap also lay 1.5 um over the north partitions' pins,
so the north row was fed mostly through the south taps.

2 Fix
=====

The TopMetal2 straps are now 20 um wide, and their pitch is derived from
the partitions' edges. It is 64.04 um, so that a VSS strap spans the south
row's edge and a VDD strap the north row's, 7.5 pitches apart. Each of
these straps holds vias to the strip's straps on one side and to the
partitions' pins on the other. The top's TopMetal1 straps are 6 um wide in
VDD and VSS pairs 4 um apart. One pair runs the full height of the centre
gap, through the strip. TopMetal2 stays at 62% density, under the kit's 70%.

3 Results
=========

The table below compares the run before and after the change, with the
partition's views unchanged.

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Shift drop VDD, 1.25x (mV)     480.7      54.7
Shift drop VSS, 1.25x (mV)     149.5      55.7
Partition pins VDD (mV)        24 to 51   25 to 33
Global-route overflow (tracks) 798        1,584
Route setup WNS (ns)           0.191      0.276
Route hold WNS (ns)            0.074      0.073
Router DRC                     0          0
============================== ========== ==========

The top still fails its share of 12 mV. The partitions' pins now lie 25 to
33 mV down and the strip about 20 mV below them. The remaining drop is the
path from the six edge taps to the middle of the die. The top may not draw
TopMetal1 over a partition, because the partition's abstract obstructs
the whole layer there. Current from the taps must then run north to south
on the partitions' own TopMetal1 straps (2.2 um at 75.6 um a net, about
0.72 ohm a square), and that alone gives about 34 mV for 145 mA a die half
over 1,300 um. The grid of Section 5 of the specification places the top's
TopMetal1 between the partitions' straps. That needs an abstract that
obstructs TopMetal1 only at the partition's straps. With 20 um top straps
a net there, the estimate falls to about 3 mV.

Overflow doubled. It grew mainly on Metal2 (70 to 395) and Metal3, under
the 6 um via stacks of the strip's TopMetal1 pairs. Detailed routing still
closed without violations.

4 Not checked
=============

The functional peak of the top was not analysed, because no workload
activity exists for the top. The flow's final report, at its own default
activity (32.5 mW, slow corner, 1.0 times), gives 8.4 mV on VDD and 8.7 mV
on VSS, against 42.5 and 20.6 mV before. The shift constraints of the top
changed between the two shift runs (278.3 mW before, 276.5 mW after).
Current density, the grid check of sign-off and TopMetal1 density were not
run.

5 TopMetal1 straps over the partitions
======================================

The partition's abstract now obstructs TopMetal1 only at its own 34
supply straps. Metal1 to Metal5 are still obstructed whole, so the top
routes no signal across a partition below TopMetal1. The views step writes
the bloated abstract and an exact one and merges their obstructions by
layer. Only the views step was rerun on the signed-off partition, and its
GDS, netlist, database and all three timing views kept their checksums.
The abstract alone changed.

The top's keep-out on TopMetal1 over the partitions is gone. Each
partition gets a grid of its own with one 20 um TopMetal1 strap midway in
every gap between its straps, VDD after a VSS strap and VSS after a VDD
strap. The pitch (75.60 um) and the first gap's centre are read from the
partition's supply pins, and the straps are placed per instance because
the west and east columns lie in different phases of that pitch. This
leaves 7.8 um between a top strap and a partition strap. Over an instance
the stripe offset places a strap's centre line, which the first attempt
missed (2,822 shorts to the partition's pins)::

    [INFO FLW-0957] u_channel0 TopMetal1 straps 20.00 um wide at a pitch of 75.60 um, first centre at 70.42 um
    [INFO FLW-0957] u_channel1 TopMetal1 straps 20.00 um wide at a pitch of 75.60 um, first centre at 1399.54 um

The width follows from the current of a die half at 1.25 times the shift
load (145 mA) drawn evenly over about 1,300 um of TopMetal1 at
0.021 ohm a square. A share of 3 mV for this run needs
0.021 x 0.145 x 1300 / (2 x 0.003) = 660 um of strap a net across a row
of two partitions, or 19.4 um for each of the 17 gaps of a partition, so
20 um. With the partitions' own 2.2 um straps this gives about 2.6 mV.

The table below compares the run of Section 3 with this one.

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Shift drop VDD, 1.25x (mV)     54.7       13.3
Shift drop VSS, 1.25x (mV)     55.7       14.0
Partition pins (mV)            25 to 33   3.6 to 6.2
Strip cells (mV)               to 54.7    8.4 to 14.0
Global-route overflow (tracks) 1,584      1,279
Route setup WNS (ns)           0.276      0.201
Route hold WNS (ns)            0.073      0.076
Router DRC                     0          0
TopMetal1 density, max (%)     not run    61.0
TopMetal2 density, max (%)     62         64.0
============================== ========== ==========

The density figures are the largest of the kit's 200 um windows at a step
of 100 um, with the partitions' pins included. Both stay under the kit's
70%. No TopMetal1 signal of the top was routed over a partition. The
analysis reports::

    INFO  ir/snare_top shift power 276.70 mW (4 partitions at 50.53 mW each), analysed at 1.25 times
    FAIL  ir/snare_top VDD shift drop 13.31 mV (1.109%) at 1.25 times the load over 262685 nodes, limit 1.0%
    FAIL  ir/snare_top VSS shift drop 14.02 mV (1.168%) at 1.25 times the load over 262683 nodes, limit 1.0%

The top still misses its 12 mV share by 1.3 mV on VDD and 2.0 mV on VSS.
The drop now sits in the strip, whose cells lie 8.4 mV and more below the
supply while the partitions' pins are within 6.2 mV. The strip is fed on
VDD from the north row only, through the one TopMetal2 strap that spans
that row's edge, and on VSS from the south row alone. The south row's
VDD straps end at the last VDD TopMetal2 strap over the partition, and
the centre-gap pair is the only other link. The worst cells are in the
upper strip near x = 1,150 um (VDD) and 1,050 um (VSS). The timing and
overflow changes also include the top's constraint changes in the work
tree, which this run did not separate.

6 Not checked
=============

The strip's feed from the far row was not changed. Extending the
partitions' straps across the strip would short the east column's straps
to the strip's own pairs, which lie in another phase. Minimum density of
TopMetal1 (12.2% in the sparsest window before fill, against 25%), current
density, the grid check of sign-off and the functional peak of the top
were not run. The top in the repository's build was not rebuilt against
the new abstract.
