.. ============================================================================
.. snare_top_grt_strip.rst
.. Global-route overflow in the strip and its height
.. ============================================================================

=====================================
Top level: strip overflow and height
=====================================

1 Cause
=======

The first global route of the top, on the strip of 300 um, overflowed by
184,455 tracks, with Metal3 at 99% of its capacity, and stopped with
GRT-0116. The router named the cut::

    [WARNING GRT-1285] 2685 nets must cross the edge of the area from (0.0, 1281.6)
    to (1670.4, 1670.4) um, but at these settings the router counts 1363 tracks across it

The partitions close Metal1 to Metal5 and the top keeps TopMetal1 off them,
so every bus that runs along the strip has only Metal3 and Metal5 inside
the strip and its two 40 um gaps. The streams of channels 0 and 2 and the
fetch, hit and status ports of all four channels cross the middle towards
the arbiter, the hit merger and the east pins. Three faults of the layout
added to that demand:

* the placer had put strip logic into the vertical gaps, a column 36 um
  wide (512% of capacity at 1,411, 1,253 um);
* the detailed placer had pushed the east port buffers out of the east
  regions to x = 1,476 um (see the placement record), so 66 nets a
  channel ran the strip twice;
* the common layer adjustments (Metal3 0.5, Metal5 0.15) are set for the
  partitions' dense rows.

2 Fixes
=======

The vertical gaps carry hard blockages, except 30 um under the north
ports for their buffers. The top has its own global-route adjustments
(Metal3 0.20, Metal5 0.10, ``flow/snare_top/fastroute.tcl``), because the
strip holds few cells. The regions are released after global placement.
With these the strip height was swept. The table below gives the global
routes.

=================================== ============ ============ ==============
Strip height, state                 Overflow     Wire (m)     Result
=================================== ============ ============ ==============
300 um, first run                   184,455      5.28         GRT-0116
300 um, gaps blocked, adjustments   119,529      5.13         GRT-0116
460 um, regions kept                18,044       4.49         GRT-0116
460 um, regions released            78           2.92         routed
300 um, regions released            30,770       3.54         GRT-0116
380 um, regions released            3,016        3.27         routed
400 um, regions released            1,088        3.05         routed
=================================== ============ ============ ==============

At 300 um the cut west of the middle still asked for 1,830 tracks against
1,664. The strip is now 400 um high (``STRIP_HEIGHT``), which adds 100 um
to the die height (2,679 x 3,058 um). At 380 um the global route also
closed, with nearly three times the overflow, so 400 um was kept. Detailed routing of the final run, whose global route
overflowed by 1,862 tracks on its adjusted capacity, ended with no
violation.

3 Not checked
=============

The strip height was not swept with the final partition views, and no
height between 400 and 460 um was tried.
