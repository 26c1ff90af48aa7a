.. ============================================================================
.. spare_cells.rst
.. Spare cells at both levels
.. ============================================================================

==========================
Spare cells at both levels
==========================

1 Cause and fix
===============

Release 1.0 held no spare cells, so no logic change could have been made in
the metal layers after tape-out. Both levels now place groups of spare
cells after global placement (``flow/common/spare_cells.tcl``), each group
with two inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, a
MUX2 and two reset flip-flops, four tie-low cells and a spare tie-high
cell. The count and the mix are derived in the design specification,
section 6.6, and the places are listed in the integration notes, section
10.

The groups stand on a regular grid of points over the placement area: 6 by
4 over the partition's core and 6 along the middle of the top's strip. A
point whose group would fall on a macro, within 10 um of it, or on a
placement blockage gets no group. The first attempt shifted such a group
along its row to the nearest free place, which stacked two groups beside
the SRAM column at x = 100 um and two more east of it, so it was changed to
leave the point out. A first top run with 4 points along the strip had one
point on the hit-buffer SRAMs and kept 3 groups (0.9%), so the top takes 6
points, of which 4 are free.

Every input is tied low. The gates, their tie cells and their tie nets are
marked do-not-touch. The flip-flops are not, since a kept flip-flop stops
the tree builder, and their data, clock and reset pins share a tie cell of
their own, so they stay off the clock tree.

2 Results
=========

The routed DEF of each level holds every cell that the script placed (from
the layouts of commit a932619):

========= ====== ============ ======== ============ ===================
Level     Groups Spare cells  Tie nets Cell area    Share of synthesized
                                       (um2)        cells
========= ====== ============ ======== ============ ===================
Partition 18     324          72       4,180        1.1% of 29,856
Top       4      72           16       929          1.2% of 6,145
========= ====== ============ ======== ============ ===================

The table compares the partition with release 1.0. Utilization comes from
the floorplan check at placement and from ``make area-shares`` on the
routed partition, the flow gate from ``make snare_channel-gate`` and the
slack from ``signoff run --only slack,electrical``.

================================ ============== ==============
Figure                           Release 1.0    a932619
================================ ============== ==============
Placed utilization (59 to 62%)   60.1%          60.4%
Routed utilization (61 to 63%)   61.6%          62.1%
Setup, sign-off                  +0.539 ns      +0.532 ns
Hold, sign-off                   +0.080 ns      +0.078 ns
Hold cells                       20, 0.03%      140, 0.17%
================================ ============== ==============

The first partition run with spares failed sign-off's electrical group on
one SRAM output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tree.g_l1[0].u_sram.u_macro/A_DOUT[28] 67.28 fF (at most 64)

The net had been priced under the limit on the estimates. The partition's
repair after the tree now holds the SRAM data outputs to 50 fF, as the
top's flow already did, and the electrical group then passed (28 of 28
items).

Both levels' flow gates pass with no unconstrained endpoint, since the
timer carries the tie cells' constants, and the equivalence check of each
routed netlist with the RTL passes with the spare cells in it. Die areas
are unchanged: 1.676 mm2 for the partition and 8.196 mm2 for the top.

3 Not checked
=============

No metal-only change was tried on the spare cells. The hold cells of the
partition rose from 20 to 140 with the new placement. They stay far under
the limit of 2%, and their cause was not traced.
