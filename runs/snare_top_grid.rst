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
