.. ============================================================================
.. spare_cells.rst
.. Spare cells at both levels
.. ============================================================================

==========================
Spare cells at both levels
==========================

1 Cause and fix
===============

Release 1.1 placed its spare groups after global placement and let the
detailed placer squeeze them into the placed logic. A grid point on a macro
was dropped, so the top's four groups stood at x = 238 to 1563 um on a
strip that runs to about 2,700 um, and none was near the hit buffer, the
memory and hit ports or the output registers at its east end. Five of the
18 cells of a group were tie cells, so the usable spares were 234 in the
partition (0.78% of 29,856) and 52 at the top (0.85% of 6,145). Every
spare was a drive-1 cell, and the spare flip-flops and their tie net were
not kept from optimization.

The groups are now placed and fixed before global placement
(``flow/common/spare_cells.tcl``, as the hook ahead of the first global
placement), so that the logic is placed around them. A point on a macro, a
hard blockage or another group moves to the nearest free place on two
whole rows, taken by Manhattan distance. A group holds ten cells that a
change can use, among them a drive-4 buffer for a long net, and five tie
cells. The top takes extra points at the east ports and at the north
ports, where the gap between the partition columns now leaves 40 um free
of its placement blockage, against 30 um before, for the ports' repeaters
and the group. The flip-flops,
their tie cell and net are marked do-not-touch as soon as the clock tree is
built (``flow/common/spare_flops.tcl``). The reach of a spare is derived in
the design specification, section 6.6, and the places are listed in the
integration notes, section 10.

The placement script writes a record of every spare cell with its master,
place, orientation and tie pins (``spare_cells.txt`` beside the flow's
results). ``make spare-cells`` compares the routed DEF of each level with
that record and fails on any difference. ``make spare-cells-bad`` edits a
copy of the partition's routed DEF, moving one spare by a site, changing
the master of another and taking an input of a third off its tie net, and
passes only when the check reports all three::

    FAIL  spare-cells/spare_cells_bad: spare_0_nand at FIXED (111360 128520) N, placed FIXED (110880 128520) R0
    FAIL  spare-cells/spare_cells_bad: spare_1_inverter_0 is sg13g2_inv_2, placed as sg13g2_inv_1
    FAIL  spare-cells/spare_cells_bad: spare_2_nor/A on None, placed on spare_2_low_0
    FAIL  spare-cells/spare_cells_bad: 3 spare cells not as placed

2 Results
=========

The table compares release 1.1 (the layouts of commit ef5685c) with the
release 1.2 layouts (``make spare-cells`` and ``make area-shares``; the
figures are those of the release build, runs/release_1_2.rst). Distances
are Manhattan, from the middle of each logic cell to the middle of its
nearest group.

===================================== ============== ==============
Figure                                Release 1.1    Release 1.2
===================================== ============== ==============
Partition groups                      18             30
Partition spares, no tie cells        234 (0.78%)    300 (1.00%)
Partition largest distance            521 um         234 um
Partition cells beyond 450 um         73             0
Top groups                            4              8
Top spares, no tie cells              52 (0.85%)     80 (1.30%)
Top largest distance in the strip     1,284 um       450.2 um
Top strip cells beyond 450 um         1,530          1
Top largest distance, north ports     not measured   44 um
===================================== ============== ==============

The partition's six points on the SRAM column moved into the L0 channel,
whose logic (the SRAM pins' ties and buffers and the clock leaves there)
had stood up to 521 um from a group, and three more moved below the L1
macros. At the top, the two points on the hit-buffer SRAMs moved to their
upper side, the east group stands at the output ports, and the north group
among the 84 repeaters of the north ports, which had stood 1.65 to 1.69 mm
from the nearest group in a layout of the flow without it. The one cell
past 450 um is a hit-data register under the hit-buffer SRAMs, at
450.2 um, within the 475 um to which an inverter keeps the repairs' slew
(design specification, section 6.6).

The spare flip-flops of the partition stand at most 163 um from the
nearest leaf buffer of the core clock tree, and those of the top's strip
groups at most 179 um. The north group's flip-flop stands 1.48 mm from the
nearest leaf, since no flop of the core clock stands near the north ports.
Every leaf buffer drives at most the fanout limit of eight loads, and the
input net of the nearest one carries seven loads at most, so a spare
flip-flop joins the clock through its group's buffer as a new leaf on that
net (integration notes, section 10), except at the north group, which
needs a chain of new buffers.

3 Hold cells and global-route overflow
======================================

``make area-shares`` now follows each chain of hold cells to the pins it
feeds. In the partition the hold cells end at the following pins.

=================== ============== ==============
Pins fed            Release 1.1    New layouts
=================== ============== ==============
Output ports        88             9
Flip-flop SCD       17             9
SRAM A_DIN          8              10
Other               14             3
Hold cells          140 (0.17%)    38 (0.05%)
=================== ============== ==============

The repair pads every endpoint whose hold slack lies under its margin of
0.10 ns. Most of release 1.1's hold cells stood at output ports. A run of
the new flow before the read-data registers were fixed (section 6.3 of the
design specification) put 204 hold cells in, 142 of them at output ports,
and the run after it 38, 9 at output ports. The count thus follows where
the placer puts each port register against its pin, which moves with any
change of placement. It stays far under the limit of 2%.

The partition's global route still ends with 2 tracks over the derated
capacity, on a Metal2 edge just west of the lower L1 SRAM's halo
(x = 129.6 to 136.8 um, y = 612 to 619 um) and on an edge just under its
halo's east end (x = 921.6 to 928.8 um, y = 604.8 to 612 um), both with
free tracks, and detailed routing ends with no violation. The SRAM column
blocks Metal1 to Metal4 under its 784 um width, so every wire between the
logic beside the column and the logic below it turns at these two corners.
A trial in a scratch build that kept a 32 um square free of cells at each
corner raised the overflow to 9 tracks on 9 edges at and beside the same
corners, so the cells there were not what filled the edges. It was taken
back. The overflow stays a listed miss.

4 Not checked
=============

No metal-only change was tried on the spare cells. The reach in the design
specification comes from the library's tables at one input slew and a
lumped wire load, and no spare was timed on a routed net.
