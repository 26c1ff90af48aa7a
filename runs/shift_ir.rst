.. ============================================================================
.. shift_ir.rst
.. Static drop of both levels under the shift load
.. ============================================================================

===================================
Static drop under the shift load
===================================

1 Load and method
=================

The shift load is every scan chain toggling half its flops on each shift
edge at 50 MHz. ``scripts/shift_ir.tcl`` gives every register output and
every input 0.5 transitions per 20 ns against the level's shift clock
(``shift_clk`` in the partition, ``shift_ph0`` at the top) and lets the
power tool carry the activity through the logic, at the typical corner
and with the parasitics of the max RC corner. Each instance is then
charged 1.25 times its power, and OpenROAD's ``analyze_power_grid`` solves
each rail from the level's own supply pins: the 17 TopMetal1 straps of the
partition, and the six TopMetal2 taps of each rail at the top. At the top
each partition is a block drawing the power of the partition's own run.
``make shift-ir`` runs both levels, and ``make shift-ir-bad`` shows the
check failing on ``tests/cases/shift_ir_bad.tcl``.

The levels' shares of the 24 mV limit are those of the functional peak,
0.6% for the partition and 1.0% for the top. They are applied here to the
drop at 1.25 times the load, which is the stricter reading.

2 Results
=========

The table below gives the first run on the routed databases of both
levels.

============== ============ ============== ============== ======= =======
Level          Shift power  VDD drop       VSS drop       Limit   Verdict
               (1.0x, mW)   (1.25x)        (1.25x)
============== ============ ============== ============== ======= =======
snare_channel  50.7         1.52 mV 0.13%  1.52 mV 0.13%  0.6%    PASS
snare_top      279.1        481 mV 40.1%   149 mV 12.4%   1.0%    FAIL
============== ============ ============== ============== ======= =======

The partition's shift power splits as below (typical corner, 1.0 times)::

    Sequential             2.38e-02   2.51e-03   4.14e-06   2.63e-02  52.0%
    Combinational          3.62e-03   9.65e-03   3.47e-06   1.33e-02  26.2%
    Clock                  8.60e-04   2.12e-03   2.31e-07   2.98e-03   5.9%
    Macro                  8.09e-03   0.00e+00   8.91e-07   8.10e-03  16.0%
    Total                  3.64e-02   1.43e-02   8.74e-06   5.07e-02 100.0%

The shift load is the larger of the two loads in the partition. The
sign-off run of the partition gave 32.1 mW and a drop of 1.23 mV (0.103%)
on VSS and 1.22 mV on VDD at the functional peak, at 1.0 times, on the
database before the last partition run. No sign-off report of the top
exists yet, so its functional-peak drop is not known.

3 Top level
===========

The top fails by far, and the drop sits in the strip, not at the
partitions. The solver reports::

    Net              : VDD
    Total power      : 3.49e-01 W
    Worstcase voltage: 7.19e-01 V
    Average voltage  : 7.88e-01 V
    Worstcase IR drop: 4.81e-01 V

The supply pins of the four partitions stay between 1.149 and 1.176 V on
VDD and at 36 mV on VSS, while the cells of the strip lie between 0.719
and 0.859 V. The strip's own 95 mW at 1.25 times thus meets about 5 ohm
between the taps and its rows, so the rows of the strip are fed through
long rails rather than through straps from the TopMetal2 mesh above them.
The top's grid needs straps and vias from the mesh down to the strip's
rows. The partitions' pins also lie 24 to 51 mV below the supply, above the
top's share, through the six taps alone. Note that the solver sees each
partition only through its abstract, so current cannot spread along the
partitions' own TopMetal1 straps, which makes the top's figure somewhat
pessimistic.

4 Not checked
=============

The drop was not analysed flat. The partition figure assumes its pins at
the ideal supply, as the level's share does. Glitches, the clock tree's
share of the activity during the shift-to-capture change, and current
density were not checked.

5 Latest run
============

After the top's grid was joined to the die and laid between the
partitions' own straps (runs/snare_top_grid.rst), ``make shift-ir`` gave
the drops below at 1.25 times the shift load. Each level's share of the
2% limit holds at 1.0 times the load, so at 1.25 times it is the share
scaled alike.

============== ======== ======== ================
Level          VDD      VSS      Limit at 1.25x
============== ======== ======== ================
snare_channel  0.122%   0.130%   0.75%
snare_top      1.173%   1.217%   1.25%
============== ======== ======== ================

Added, the two levels drop 16.2 mV at 1.25 times the shift load, against
24 mV.

6 Run of the layout without overflow
====================================

The strip's straps were moved to a pitch of 37.8 um with rail via stacks
of four cut columns (runs/snare_top_overflow.rst), and the partition was
routed again with lighter layer reserves. ``make shift-ir`` on the layouts
of commit 14ba071 gave the drops below at 1.25 times the shift load.

============== ======== ======== ================
Level          VDD      VSS      Limit at 1.25x
============== ======== ======== ================
snare_channel  0.148%   0.122%   0.75%
snare_top      1.125%   1.132%   1.25%
============== ======== ======== ================

Added, the two levels drop 15.4 mV at 1.25 times the shift load, against
24 mV.

7 Final layout
==============

``make shift-ir`` ran as a part of ``make signoff`` at commit 21153f4
(runs/signoff_make.rst), on the top of 300 um strip with TopMetal1 straps
at 30.24 um in the strip and no cells between the hit buffer's SRAMs. The
shift load is 51.03 mW a partition and 276.20 mW for the top with its four
partitions. The drops at 1.25 times that load are below.

============== ======== ======== ================ ==========================
Level          VDD      VSS      Limit at 1.25x   Worst place
============== ======== ======== ================ ==========================
snare_channel  0.158%   0.157%   0.75%            ``_26822_`` (VDD),
                                                  a filler (VSS)
snare_top      1.153%   1.166%   1.25%            port buffers at the east
                                                  edge, x = 2,666 to 2,675 um
============== ======== ======== ================ ==========================

Added, the two levels drop 15.73 mV (VDD) and 15.88 mV (VSS) at 1.25
times the shift load, against 24 mV (``make reports``,
runs/handoff_reports.rst, section 2). The top's worst places are the
input buffers of the east ports in the strip, farthest from the taps on
the north and south edges.

8 Release 1.1
=============

``make shift-ir`` ran as a part of ``make signoff`` at commit 50edf2c
(runs/release_1_1.rst), on the layouts with spare cells. The shift load is
51.12 mW a partition and 283.08 mW for the top with its four partitions.
The drops at 1.25 times that load are below.

============== ======== ======== ================ ==========================
Level          VDD      VSS      Limit at 1.25x   Worst place
============== ======== ======== ================ ==========================
snare_channel  0.112%   0.173%   0.75%            a filler (VDD), a clock
                                                  buffer (VSS)
snare_top      1.202%   1.172%   1.25%            input and port buffers at
                                                  the east edge, x = 2,672
                                                  to 2,673 um
============== ======== ======== ================ ==========================

The top's drop rose from 1.153% to 1.202% (VDD) with the repairs at the RC
corners, which added cells in the strip, and stays under the top's share.
