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
450.2 um. Section 4 holds it against the reach of each kind of spare.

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

3.1 Partition
-------------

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
and the run after it 38, 9 at output ports. Those two runs were not traced
to their endpoints. The 38 cells of the release 1.2 build were traced in
its stage logs and routed DEF. The clock-tree stage and the global-route
stage each run a hold repair, and detailed routing adds no cell::

    4_1_cts.log:  [INFO RSZ-0046] Found 16 endpoints with hold violations.
    4_1_cts.log:  [INFO RSZ-0032] Inserted 14 hold buffers.
    5_1_grt.log:  [INFO RSZ-0046] Found 21 endpoints with hold violations.
    5_1_grt.log:  [INFO RSZ-0032] Inserted 22 hold buffers.

The last two of the 38 are the buffers behind the ports ``scan_in[2]`` and
``scan_in[7]``, which the global-route stage's repair resized into delay
cells and ``make area-shares`` counts with the hold cells. The table below
gives the endpoints of the 14 cells of the clock-tree stage (``hold14455``
to ``hold14468`` in the routed DEF).

===================================== ===== =============================================
Endpoints                             Cells Cause
===================================== ===== =============================================
Output ports ``hit_watermark``        8     clock-to-Q and one output buffer, early clock
SCD of ``u_ctrl.stat_walk_cycles``    2     first flop of a chain behind its scan input
SCD of ``u_tree.g_l2[6].word_q[118]`` 1     shift from ``u_builder.pair_max[26]``
D of ``u_reset_sync.stages[1]``       1     synchronizer stages back to back
``A_DIN[5]`` of both L1 macros        2     the macros' input hold time
===================================== ===== =============================================

The repair found 16 endpoints and resized two cells besides the 14
buffers. The log names neither, so the two endpoints that the resizing
mended are not known. The watermark bits are 3 to 7, 9, 12 and 20, and the
``stat_walk_cycles`` bits 7 and 19. The watermark registers take their
clock about 0.07 ns before the mean arrival from which the ports' minimum
budget of 0 ns counts, and their path to the pin is a clock-to-Q and an
output buffer, so the bits lie close to the margin. A bit without a cell
reads as below in the routed stage's report (``6_final_timing.rpt``), with
+0.099 to +0.103 ns on the five tightest::

    0.452    0.452   clock network delay (propagated)
    0.140    0.592 v u_scanners.u_hit_collector.hit_watermark[15]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.064    0.656 v output5973/X (sg13g2_buf_1)
    0.521    0.521   clock network delay (propagated)
    0.099   slack (MET)

The global-route stage times the design with the global routes'
parasitics. It puts 11 of its 22 cells on SRAM data inputs (bits 0, 1, 5,
6, 11 and 21 of the L1 macros, bit 7 of L0 macro 0), 7 on scan inputs
(SCD), one on the port ``hit_watermark[18]`` and three in front of two
repair buffers. Which of these moved under the margin between the stages
was not traced. The count follows where the placer puts each register
against its pin and clock, which moves with any change of placement, and
stays far under the limit of 2%.

3.2 Top
-------

The top's hold cells rose from 134 (0.53%) in release 1.1 to 165 (0.60%)
in release 1.2. The 134 is the ``make area-shares`` part of the clean
``make signoff`` run of release 1.1 at commit 50edf2c (runs/release_1_1.rst
and runs/snare_top_hold.rst, section 6). That build was made again from
50edf2c in a scratch folder with ``make snare_top`` (4 threads), and
``scripts/area_shares.py`` of this tree read the rebuilt DEFs as recorded::

    PASS  snare_top hold cells 0.53% of standard-cell area (134 cells, 1107 of 208460 um2), limit 2%
    PASS  snare_channel hold cells 0.17% of standard-cell area (140 cells, 1080 of 639986 um2), limit 2%

Almost every top cell comes from the capture-mode hold repair at the fast
corner on the routed top (``hold_capture.log``), which pads each endpoint
under 0.04 ns and runs two rounds. The table below gives the cells of each
repair.

================================ ============== ==============
Repair                           Release 1.1    Release 1.2
================================ ============== ==============
Clock-tree stage                 6              2
Capture hold, round 1            122            153
Capture hold, round 2            4              9
Cells resized into delay cells   2              1
All                              134            165
================================ ============== ==============

The rounds of the capture repair began as below (release 1.1, then release
1.2)::

    [INFO RSZ-0046] Found 116 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.063 |  -0.136 | u_command.u_cdc.u_core_status_ack.first$_DFF_PP0_/D
    [INFO RSZ-0046] Found 149 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.003 |  -0.007 | g_channel\[2\].u_relay.west_data\[51\]$_DFF_P_/D

Each cell was followed in the two routed DEFs to the pins it feeds. The
table below groups them.

================================= =========== ===========
Endpoints                         Release 1.1 Release 1.2
================================= =========== ===========
West input registers              85          150
Ring-to-core crossings            31          0
Hit-buffer SRAM ``A_DIN``         14          12
Memory return registers           2           2
Merger data into the hit buffer   2           1
================================= =========== ===========

The west input registers are ``g_channel[k].u_relay.west_data``, 29, 16,
23 and 17 of channels 0 to 3 in release 1.1 and 42, 33, 43 and 32 in
release 1.2. The ring-to-core crossings are the core side's first stages
``u_command.u_cdc.u_core_*.first``, the registers
``u_command.u_control.cfg_*`` and gates in front of them, all fed from
registers of ``u_command.u_ring`` and ``u_command.u_cdc``, which run on
the core clock's capture pulses in capture mode. The memory return
registers are ``u_fetch_arbiter.fetch_ret_data``, and the hit-buffer cells
pad 7 data inputs in both releases.

The west input registers account for the rise. Their endpoints lie in a
band about the repair's margin, so a few picoseconds move many of them
across it. To find what moved, the layouts before the capture repair
(``5_4_capture``) of both builds were timed again in the open timer, with
the repair session's own SPEF and constraints at the fast corner. The
table below gives the means over each channel's 64 registers, in ns.

=================================== ============ ============
Figure                              Release 1.1  Release 1.2
=================================== ============ ============
Port to register, data path         0.120-0.130  0.105-0.117
Register clock after the reference  0.140-0.147  0.130-0.138
Slack without hold cells            0.037-0.056  0.033-0.044
Input buffer's load (fF)            58.5         48.5
=================================== ============ ============

The data path from each west port is 0.012 to 0.017 ns shorter in release
1.2, while the registers' clock came only 0.002 to 0.013 ns earlier
against the reference, so the slack fell by 0.004 to 0.014 ns. The route
from each port's buffer to its register is as long in both (384 and 387 um
on average, the registers 300 um in from the west edge), but carries less
capacitance. The project's own extraction at the min RC corner
(``scripts/extract_rc.tcl``) gives these nets 10.4 fF of coupling and 29.4
fF to ground on average in release 1.2, against 25.9 and 23.2 fF in
release 1.1. What left fewer wires beside them was not traced. Timed with
that extraction, the ring-to-core endpoints read their capture clock 0.34
ns after the ring side's launch in release 1.1 (worst slack -0.056 ns) and
0.21 ns after it in release 1.2 (worst +0.048 ns), so that group needs no
cell in release 1.2.

The open timer's slacks are not the repair's own. On the release 1.1
layout it puts 114 west input registers under the margin, where the repair
padded 85, and on release 1.2 153 against 150, so the comparison rests on
the means and the shifts, not on the counts. The 22 commits between the
two releases were not bisected, so no single change is named as the cause.

3.3 Global-route overflow
-------------------------

The partition's global route ends with 2 tracks over the derated
capacity, one on a Metal2 edge and one on a Metal3 edge, and the repairs'
incremental routes that follow leave 3 tracks on three edges. Every edge
has free tracks, and detailed routing ends with no violation. The layer
table and the counts are those of ``5_1_grt.log``::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2          136938         48903           35.71%             0 /  1 /  1
    Metal3          261598         78408           29.97%             1 /  0 /  1
    Metal4          337889         87476           25.89%             0 /  0 /  0
    Metal5          395931         85528           21.60%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          1132356        300315           26.52%             1 /  1 /  2
    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

The last three lines follow the incremental routes after the design
repair, the timing repair and the power recovery of the global-route
stage. The report that ``flow/snare_channel/global_route_report.tcl``
writes (``5_1_grt_timing.rpt``) holds slack and cell counts only and gives
no overflow. The edges come from the router's congestion reports beside
it, ``congestion.rpt`` for the main route and
``congestion_post_recover_power.rpt`` for the last incremental one. They
name no layer (``on Layer -``), so a layer is given only where the layer
table above decides it. The main route's two edges read, without their
lists of nets::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (921.6000, 604.8000) - (928.8000, 612.0000) on Layer -
    violation type: Vertical congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (129.6000, 612.0000) - (136.8000, 619.2000) on Layer -

The table below gives every edge of both reports.

============ ========== ============================== ========== =======
Route        Direction  Edge (um)                      Capacity,  Layer
                                                       usage
============ ========== ============================== ========== =======
Main         vertical   x 129.6 to 136.8, y 612.0 to   14, 15     Metal2
                        619.2
Main         horizontal x 921.6 to 928.8, y 604.8 to   23, 24     Metal3
                        612.0
After repair horizontal x 921.6 to 928.8, y 597.6 to   23, 24     .
                        604.8
After repair vertical   x 136.8 to 144.0, y 612.0 to   21, 20     .
                        619.2
After repair vertical   x 950.4 to 957.6, y 669.6 to   21, 20     .
                        676.8
============ ========== ============================== ========== =======

The two edges of the main route lie just west of the lower L1 SRAM's halo
and just under its halo's east end. Two of the three after the repairs
stand one gcell from them, and the third about 30 um east and 60 um north
of the east corner. The last two rows report usage under the capacity
with one track of congestion, as the router writes them. The SRAM column
blocks Metal1 to Metal4 under its 784 um width, so every wire between the
logic beside the column and the logic below it turns at these two corners.
A trial in a scratch build that kept a 32 um square free of cells at each
corner raised the overflow to 9 tracks on 9 edges at and beside the same
corners, so the cells there were not what filled the edges. It was taken
back. The overflow stays a listed miss, under the key
``route.snare_channel.global_route.overflow`` in ``signoff/pending``. That
key starts with neither ``flow.`` nor a sign-off name, so the flow gate
and the sign-off command both pass over it. A row keyed
``flow.snare_channel.<check>`` would fail the gate, as an unknown check or
as a row that covers nothing.

4 Reach per kind
================

The reach table of release 1.2 gave about 300 um for a gate and 475 um
for an inverter, from the NAND2's falling output and a lumped wire. It
left out the weakest arcs. The rising outputs of NOR2, A21OI and O21AI
reach 0.6 ns of slew at 37 to 46 fF, so they drive 169 to 210 um of wire
and one load pin, less than the partition's largest distance to a group
(234 um). The one check against them was a single reach of 450 um to the
middle of a group. The 0.6 ns comes from the partition's repairs
(``REPAIR_MAX_SLEW = 0.60``), while the top's repairs keep only the
library's limit of 2.51 ns.

``scripts/spare_reach.py`` now reads the slow corner's Liberty and takes,
for each kind, the worst output transition over every input pin (Q for
the flip-flop) as the wire grows. The wire is priced at the higher
resistance and capacitance of Metal2 and Metal3 in the platform's
``setRC.tcl`` (Metal2 2.535 ohm/um, Metal3 0.1828 fF/um), with the
capacitance 12% up for the slow RC corner. The load is input A of
``sg13g2_nand2_1`` at 2.77 fF and the input slew 0.17 ns. The wire's step
slew (ln 4 times its Elmore delay) is added root-sum-square to the
library's output slew at the whole load. ``make spare-reach`` printed::

    INFO  spare-reach: wire on Metal2 and Metal3 at 2.535 ohm/um and 0.2048 fF/um (0.1828 x 1.12), load pin sg13g2_nand2_1/A of 2.77 fF
    Kind       Cell             Worst arc         Reach um  Load fF  Driver ns  Far ns  Bound
    inverter   sg13g2_inv_1     A->Y rise              446     94.1      0.595   0.600  slew
    buffer     sg13g2_buf_1     A->X rise              442     93.3      0.595   0.600  slew
    driver     sg13g2_buf_4     A->X rise             1122    232.5      0.380   0.600  slew
    nand       sg13g2_nand2_1   A->Y fall              300     64.2      0.599   0.600  slew
    nor        sg13g2_nor2_1    B->Y rise              210     45.7      0.600   0.600  slew
    aoi        sg13g2_a21oi_1   A2->Y rise             203     44.4      0.600   0.600  slew
    oai        sg13g2_o21ai_1   A1->Y rise             169     37.3      0.600   0.600  slew
    mux        sg13g2_mux2_1    A0->X rise             439     92.7      0.595   0.600  slew
    flop       sg13g2_dfrbp_1   CLK->Q rise            444     93.6      0.595   0.600  slew
    PASS  spare-reach: 18 aims of 2 levels within the derived reach

The estimate was compared once with the static timer (OpenSTA 3.1.0 with
the same library), outside the make targets. Each kind drove input A of
a NAND2 through a SPEF of 20 RC sections at the same per-um figures, with
0.17 ns on every input. The table below gives the worse edge at the far
end.

=========== ========== ============ ============ ========== ============
Kind        Reach      Estimate     Timer        Aim        Timer at aim
=========== ========== ============ ============ ========== ============
inverter    446 um     0.600 ns     0.603 ns     440 um     0.595 ns
buffer      442 um     0.600 ns     0.602 ns     440 um     0.600 ns
driver      1,122 um   0.600 ns     0.678 ns     1,000 um   0.563 ns
nand        300 um     0.600 ns     0.607 ns     290 um     0.585 ns
nor         210 um     0.600 ns     0.600 ns     .          .
aoi         203 um     0.600 ns     0.594 ns     .          .
oai         169 um     0.600 ns     0.594 ns     .          .
mux         439 um     0.600 ns     0.600 ns     430 um     0.588 ns
flop        444 um     0.600 ns     0.603 ns     440 um     0.598 ns
=========== ========== ============ ============ ========== ============

The drive-1 kinds agree within 1%. On the drive-4 buffer's long wire the
timer reads worse and reaches 0.6 ns at about 1,040 um, so its aim was
set to 1,000 um. The other aims are round lengths at which both read at
most 0.6 ns. NOR2, A21OI and O21AI, and at the top also NAND2 and MUX2,
reach less than their level's group spacing (216 by 253 um in the
partition, 445 um along the top's strip). They are held to the buffer's
aim, through the buffer of their own group (design specification,
section 6.6).

``make spare-cells`` now takes the distance of every logic cell to the
nearest usable spare of each kind, or to the buffer of a group whose
spare and buffer are both free, and fails beyond the kind's aim. On the
release 1.2 build it printed these lines, among others::

    PASS  spare-cells/snare_channel: 450 of 450 spare cells with master and place as placed, 450 with tie pins as placed and 0 used off their tie nets, 9 kinds within their aims
    INFO  spare-cells/snare_top: inverter  16 usable                     worst  440.2 um, aim  440 um (u_hit_merger.u_buffer.hit_data[16]$_DFFE_PP__1584 at 2247.8 1343.8)
    FAIL  spare-cells/snare_top: buffer: 1 of 10408 cells beyond the aim of 440 um, worst u_hit_merger.u_buffer.hit_data[16]$_DFFE_PP__1584 at 444.2 um
    FAIL  spare-cells/snare_top: flop: 1 of 10408 cells beyond the aim of 440 um, worst u_hit_merger.u_buffer.hit_data[16]$_DFFE_PP__1584 at 443.5 um
    FAIL  spare-cells/snare_top: inverter: 1 of 10408 cells beyond the aim of 440 um, worst u_hit_merger.u_buffer.hit_data[16]$_DFFE_PP__1584 at 440.2 um
    FAIL  spare-cells/snare_top: 3 of 9 kinds beyond their aims

The table below gives the worst distance of each kind at each level.

=========== ============== ============== ==============
Kind        Aim            Partition      Top
=========== ============== ============== ==============
inverter    440 um         236.1 um       440.2 um
buffer      440 um         233.9 um       444.2 um
flop        440 um         232.7 um       443.5 um
mux         430 um, top    236.4 um       447.6 um
            1,000 um
nand        290 um, top    232.5 um       447.6 um
            1,000 um
driver      1,000 um       232.3 um       447.6 um
nor, aoi,   1,000 um       232.3 um       447.6 um
oai
=========== ============== ============== ==============

The partition passes for every kind. The top fails for the inverter,
the buffer and the flip-flop, at the one hit-data register under the
hit-buffer SRAMs that also stood farthest from a group. Release 1.2's
base layers are fixed, so the failure stands and is listed. The register
lies 447.6 um from the nearest drive-4 buffer, well within that buffer's
aim. The check is one of the parts of ``make signoff``, which will
therefore report it failed on this build. ``make signoff`` was not run
here.

A change can name the spares it takes (``--used``, or the
``spare_check_used`` macro with a label, the DEF, the record and the
list). Every recorded tie pin of a named spare must then lie on a net that
is no tie net, and the spare leaves the distances. ``make spare-cells-bad``
now also names the drivers and NAND gates of groups 1 to 29 of the
released partition, all still tied, and passes only when the check
reports the tied pins and the kinds left beyond their aims::

    FAIL  spare-cells/spare_cells_used_bad: spare_10_nand/A used but still on spare_10_low_0
    FAIL  spare-cells/spare_cells_used_bad: nand: 33069 of 35995 cells beyond the aim of 290 um, worst u_scanners.g_walker[3].u_scanner.slot_data[193]$_DFFE_PP_ at 2281.0 um
    FAIL  spare-cells/spare_cells_used_bad: nor through the driver: 16707 of 35995 cells beyond the aim of 1000 um, worst u_scanners.g_walker[3].u_scanner.slot_data[193]$_DFFE_PP_ at 2284.4 um

``make spare-reach-bad``, which ``make spare-cells-bad`` runs first, reads
a missing Liberty, a cell that the library lacks (``sg13g2_nor2_7``) and
an aim of 300 um for the NOR2, and passes only when each fails.

The passing path was run once, outside the make targets, on the routed
DEF of the release 1.3 change in the build folder
(``results/.../snare_channel/eco/6_final.def``), with the partition's
record and aims and the four spares that the change takes named::

    python3 scripts/spare_cells.py --label eco_used --def .../eco/6_final.def --record .../base/spare_cells.txt \
        --lef .../sg13g2_stdcell.lef --aims <partition aims> \
        --used spare_3_inverter_0 spare_3_inverter_1 spare_3_aoi spare_3_nor
    PASS  spare-cells/eco_used: 450 of 450 spare cells with master and place as placed, 446 with tie pins as placed and 4 used off their tie nets, 9 kinds within their aims

Without them the same DEF fails on the seven inputs that the change
moved. With group 3's inverters, AOI and NOR taken, the worst distance
grows to 335.8 um for the inverter and 336.5 um for the NOR2 and A21OI
through the buffer, all within their aims.

5 Not checked
=============

No make target runs the check on the release 1.3 DEF yet. The reach
holds one input slew (0.17 ns) and the platform's per-um resistance,
which is about five times what the technology LEF's sheet resistance
gives for Metal2, so the wire's share is pessimistic. No spare was timed
on a routed net, and the check does not measure the wires of a spare
that a change has taken.
