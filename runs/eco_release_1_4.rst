.. ============================================================================
.. eco_release_1_4.rst
.. Release 1.4 metal-only change of the channel partition
.. ============================================================================

==============================================
Release 1.4 metal-only change
==============================================

1 Change
========

Release 1.4 makes release 1.3's change again so that it can go to masks.
The channel partition ignores an arm and a release while a search runs
(SEARCHING with ``stat_done`` low), as the Interface Specification,
section 9, states. The RTL change is the patch ``eco/snare_channel_ctrl.patch``
of release 1.3, unchanged (RTL changes after the freeze, section 4).
Release 1.2's RTL, tests and scripts stay as they are, and release 1.3's
sources stay at its commit, 7b75282.

Every command decode of the channel control reads the buffered
``cmd_valid`` input, so the change gates that one net while a search runs
and the command is not an abort::

    cmd_valid_gated = cmd_valid & (stat_done | idle | (cmd_op == 2))

``idle`` is the control's decode of any state other than SEARCHING. Release
1.3 took ``stat_done | idle`` from the OR2 ``_40307_``, which stands beside
its loads 250 um east of the decode. Both of its inputs are driven beside
the decode, by ``stat_done``'s register and a repair buffer of the decode,
so release 1.4 takes them there and gates them in the spare group. No
spare's drive-1 output then runs farther than 12 um.

2 Start
=======

The stage starts from release 1.2's routed database as make rebuilds it,
and first checks it against the SHA-256 values recorded from a clean build
of 9451f4b (Release 1.2, section 7, and ``eco/release_1_2.sha256``): the
database, constraints, DEF and netlist must match, or the stage stops. The
``[frozen]`` table of the sign-off configuration takes the same DEF as its
start. ``make eco-wires-bad`` shows the check failing on a copy of the
start with one byte of the DEF changed.

3 Spares and nets
=================

The figures of this record come from the working build of the sources of
41bc5d7, on 2026-12-23. The release build of the same commit wrote a
changed DEF byte-identical to it, and its checks printed the same figures
(runs/release_1_4.rst, section 2).

The stage finds every net by query, as release 1.3's did, and takes the
group with the six kinds free and the shortest sum of distances to the
pins that the change joins, which is group 3 at the south edge. The table
below gives the spares used (``eco_record.txt`` of the stage).

=================== ================== =============== =========================================
Spare               Cell               Center (um)     Function
=================== ================== =============== =========================================
spare_3_oai         ``sg13g2_o21ai_1`` 768.24, 130.41  ``idle_command_n = ~((stat_done | idle) & cmd_valid)``
spare_3_inverter_1  ``sg13g2_inv_1``   751.44, 130.41  ``cmd_op_1_n = ~cmd_op[1]``
spare_3_nor         ``sg13g2_nor2_1``  762.72, 130.41  ``abort = ~(cmd_op[0] | cmd_op_1_n)``
spare_3_nand        ``sg13g2_nand2_1`` 760.32, 130.41  ``abort_command_n = ~(abort & cmd_valid)``
spare_3_aoi         ``sg13g2_a21oi_1`` 765.36, 130.41  ``command_allowed = ~(idle_command_n & abort_command_n)``, B1 held low
spare_3_driver      ``sg13g2_buf_4``   756.96, 130.41  ``cmd_valid_gated = command_allowed``
=================== ================== =============== =========================================

The decode keeps its wire on the buffered ``cmd_valid`` net (``net5743``),
whose driver changes: the group's drive-4 buffer takes it over, and the
input buffer drives a new net to the gate. The inverter_0 of the group
and the MUX2's output stand under wires of the tie and of another net,
where the router found no access, so inverter_1 and the gates above are
used. The MUX2's data inputs move from the tie net that runs over the
OAI's inputs to the tie net of its own select, so that the first can be
cut back to the AOI. The MUX2 stays free.

Fourteen nets change (``make eco-compare``): eight existing nets change
their pins and six are new. No other net's wiring changed, and no cell was
added, removed, moved or resized. The table gives each net's routed length
before and after, and what happened to its wire.

======================= ====== ========= ========= ============================================
Net                     Change Before um After um  Wiring
======================= ====== ========= ========= ============================================
``net5743`` (cmd_valid) pins   5.6       126.4     kept, input buffer's via cut, branch from the
                                                   drive-4 buffer
``net5741`` (cmd_op[0]) pins   32.1      148.7     kept, branch to the NOR2
``net5742`` (cmd_op[1]) pins   55.4      156.4     kept, branch to the inverter
``net6055`` (stat_done) pins   272.5     366.9     kept, branch to the OAI
``net12815`` (idle)     pins   461.9     534.6     kept, branch to the OAI
``spare_3_low_0``       pins   20.3      10.3      cut back to the buffer and inverter_0
``spare_3_low_1``       pins   25.2      17.0      cut back to the AOI's B1
``spare_3_low_2``       pins   20.9      24.1      kept, branch to the MUX2's data inputs
``eco_cmd_valid``       new    .         141.7     input buffer to the OAI and NAND2
``eco_cmd_op_1_n``      new    .         12.4      inverter to the NOR2
``eco_abort``           new    .         2.8       NOR2 to the NAND2
``eco_abort_command_n`` new    .         6.2       NAND2 to the AOI
``eco_idle_command_n``  new    .         4.2       OAI to the AOI
``eco_command_allowed`` new    .         9.1       AOI to the drive-4 buffer
======================= ====== ========= ========= ============================================

4 Wiring
========

The connections are made in the database, and the wiring in DEF
(``scripts/eco_wires.py``). A pin that leaves a net loses the wire
elements on its shapes, and then every element that the cut leaves as a
dead end, back to the first branch or staying pin. Dead ends that the net
had before, such as stubs for minimum area, stay. A net that gains a pin
keeps its wire, and the nearest Metal2 or Metal3 segment of it becomes the
target of a new branch. A scratch design holds every net within 60 um of
the change as special wiring, which the router keeps as it is, with the
new nets and the branches as the only nets to route, on Metal2 and Metal3.
Their wiring is spliced into the DEF, the segment that a branch joined is
trimmed where it led only to a leaving pin, and every touched net must
connect all of its pins. The router's check of the whole changed layout
then found no violation. Its report, ``6_0_eco_drc.rpt``, lists none, and
the session's log counts none (section 10).

Release 1.3's stage destroyed the whole wire of every touched net and
routed it again with the flow's layers, so nets of at most 302 um gained
Metal4 and Metal5 shapes. Release 1.4 removes 2 Via1, 8 Via2, 20 Metal2
and 6 Metal3 shapes and adds 8 Via1, 41 Via2, 104 Metal2 and 26 Metal3
shapes, counted in DEF entries.

5 Masks
=======

``make eco-compare`` compares release 1.2's partition GDS with the changed
one on every GDS layer and datatype, flattened, by the XOR of the merged
shapes, the shape count and the text objects. It fails when a layer
differs that ``eco/masks.txt`` does not name. The table below gives the
layers that differ. The other 29 layers, every pin and text layer among
them, are equal.

=========== ============ ============ ========= ==================================
Layer       Shapes 1.2   Shapes 1.4   XOR um2   Note
=========== ============ ============ ========= ==================================
Metal1 8/0  4,493,542    4,493,548    0.000     six via enclosures inside pin metal
Via1 19/0   1,740,045    1,740,051    0.298
Metal2 10/0 2,222,345    2,222,435    94.308
Via2 29/0   875,495      875,528      1.769
Metal3 30/0 947,765      947,818      46.925
=========== ============ ============ ========= ==================================

The change therefore costs four masks: Via1, Metal2, Via2 and Metal3.
Metal1's mask is unchanged. The six Metal1 shapes that the change adds are
via enclosures that lie inside existing pin metal, so the Metal1 XOR area
is 0. In this build ``eco/masks.txt`` still named Metal1 beside the four
layers, because its shape count differs. From release 1.4.1 the list
names the four layers only, the comparison accepts a Metal1 difference
only at XOR area 0, and the splice rejects any Metal1 shape other than a
via enclosure inside existing pin metal. Metal4, Metal5, TopMetal1,
TopMetal2, Via3, Via4, TopVia1 and TopVia2 are unchanged, and the
``[frozen]`` table's ``layers`` proves them at sign-off. ``make
eco-compare-bad`` shows the comparison failing on a copy with one Metal4
shape added, on two top cells and on a bad mask list.

6 Electrical state
==================

``make eco-nets`` times every touched net at the slow corner on a max-RC
extraction of the changed partition with its functional constraints, and
holds each to the 0.6 ns slew aim of the spare cells. The table gives its
figures. The tie nets are listed and not judged.

======================= ================================ ====== ======== ========= ======= =======
Net                     Driver                           Loads  Total fF Routed um Far um  Slew ns
======================= ================================ ====== ======== ========= ======= =======
``net5743``             spare_3_driver (buf_4)           2      23.5     126.4     127.6   0.063
``eco_cmd_valid``       input5743 (buf_1)                2      28.0     141.7     133.9   0.185
``net6055``             stat_done register (sdfrbpq_1)   4      69.2     366.9     224.6   0.445
``net12815``            load_slew12814 (buf_2)           3      79.6     534.6     446.6   0.261
``net5742``             input5742 (buf_1)                4      36.4     156.4     91.1    0.238
``net5741``             input5741 (buf_1)                5      38.1     148.7     134.0   0.249
``eco_cmd_op_1_n``      spare_3_inverter_1 (inv_1)       1      5.8      12.4      11.3    0.078
``eco_abort``           spare_3_nor (nor2_1)             1      3.6      2.8       2.4     0.091
``eco_abort_command_n`` spare_3_nand (nand2_1)           1      4.6      6.2       5.0     0.077
``eco_idle_command_n``  spare_3_oai (o21ai_1)            1      3.9      4.2       2.9     0.145
``eco_command_allowed`` spare_3_aoi (a21oi_1)            1      5.6      9.1       8.4     0.111
======================= ================================ ====== ======== ========= ======= =======

Every spare drives within its group except the drive-4 buffer, which
drives the decode over 126 um. The worst slew is on ``stat_done``'s
register, whose far load is release 1.2's OR2 ``_40307_`` at 225 um, as
before the change. Release 1.3's ``not_running`` net, driven by that
drive-1 OR2 over 302 um to the AOI, read 0.317 ns in the same check. It
is no longer touched. ``make eco-nets-bad`` shows the check failing on a
net given 2 pF, a net that the layout lacks, a net without parasitics and
a record without nets.

7 Spare cells after the change
==============================

``make eco-spare-cells`` finds the six spares off their tie nets, with the
AOI's B1 held low as the record names it, and the MUX2's inputs on a
tie-low net. The change took group 3's only NAND2 and its drive-4 buffer.
From release 1.4.1 the aims are derived with the heaviest input pin that
the design uses (design specification, section 6.6), so the NAND2 and the
other two-input gates serve a far cell through a drive-4 buffer at every
place, held to the buffer's aim of 850 um. After the change the farthest
cell lies 336.5 um from a free drive-4 buffer whose group still holds the
kind, and every kind held to its own aim stays within it (inverter 236.1
of 250 um, buffer 233.9 of 250 um, MUX2 236.4 of 240 um, flip-flop 232.7
of 250 um). The check reports, without holding it to a limit, that 2,071
cells are now served from another group and that their input drivers lie
up to 732.1 um from the serving NAND2, farther than many of those drivers
reach. ``signoff/pending`` lists this under
``spares.snare_channel_eco.nand_reach``. ``make eco-spare-cells-bad``
shows the check failing when the record's held and retied lines are left
out.

8 Views
=======

The changed partition's views are written as release 1.2's are, one
session a corner, so the fast view carries the fast corner's delays. Its
LEF is identical to release 1.2's.

9 Sign-off
==========

The partition's configuration (``signoff/snare_channel_eco.toml``) takes
the patched RTL as its design and its synthesized netlist as
``files.synth``. Its ``[frozen]`` table keeps base layers, pins, pin order,
outline and clock tree, and names Metal4, Metal5, TopMetal1, TopMetal2,
Via3, Via4, TopVia1 and TopVia2 under ``layers``. Its goals allow no cell
added, removed, moved or resized, and at most the fourteen nets above
rerouted. The command-guard bench is an ``[[extra_bench]]`` of it. The
command runs an extra bench for coverage and mutants, but not at a release
(its mutant and coverage figures at a release are the design's own
bench's), and its gate simulation ran the design's own bench alone (22
runs).

The top's configuration (``signoff/snare_top_eco.toml``) takes release
1.2's final top netlist as the start of its ``[frozen]`` table, with
ports, netlist, clock tree and logic kept, and goals of no cell added,
removed or resized. The command accepts that table. Release 1.3's table
took release 1.2's top DEF as its start, and the command refused it with
"frozen.start is the final layout itself", because the top's DEF with the
changed partition equals it. ``make eco-top-unchanged`` still holds the
top's layout to release 1.2's, and fails on a copy with one cell moved.
The top's equivalence compares its netlist with release 1.2's top
synthesis, with the partition as a macro.

The partition's mutant draw holds no mutant of the arm's guard, so top
survivor 17 (the arm decode without its guard) is not among the
partition's mutants. ``make eco-guard-survivor-17``, which ``make
signoff`` runs, applies it to a copy of the patched control, and the
command-guard bench fails on it at every point. At the top it cannot be
reached, because the top never sends an arm to a searching channel.

In the release build both configurations gave SIGNOFF PASS in ``make
signoff`` and in ``signoff run --release`` (runs/release_1_4.rst,
sections 2 and 3).

10 Checks of release 1.4.1
==========================

Release 1.4.1 builds the same change. Its stage gave the same DEF and
netlist as release 1.4's build, byte for byte, and a GDS with the same
digest without dates. The checks below ran on the working build of
2026-12-23, after the base layouts had been rebuilt, and ``make signoff``
runs each of them and its bad case again on the release build
(runs/release_1_4_1.rst).

Start. The stage checks release 1.2's routed partition (database,
constraints, DEF and netlist by SHA-256, GDS by its digest without dates)
and the top's change stage checks release 1.2's top in the same way,
against the values of a clean build of 9451f4b (runs/release_1_2.rst,
section 7). ``make eco-wires-bad`` fails a start with one DEF byte changed
and a GDS with one coordinate moved by one unit.

Masks. ``eco/masks.txt`` lists Via1, Metal2, Via2 and Metal3. The splice
rejects a Metal1 shape that is not a via enclosure, or an enclosure that
does not lie inside the pin metal of the net's own pins, in the routed
branches and in what a cut removes. ``make eco-compare`` accepts a Metal1
difference only at an XOR area of 0, and gave:

.. code-block:: text

   masks: Metal2.drawing (10/0) Via1.drawing (19/0) Via2.drawing (29/0) Metal3.drawing (30/0)
   shapes differ at XOR area 0: Metal1.drawing (8/0)
   PASS  gds-compare: whole layout: 4 of 34 layers differ, every one named in eco/masks.txt, 1 more at XOR area 0

The top's merged GDS is compared with release 1.2's as well. The four
placements of the partition must be the same, every shape outside them
must be the same on every layer, and the partition's cell inside the
merged GDS is held to the mask list:

.. code-block:: text

   PASS  gds-compare: the 4 placements of snare_channel are the same
   PASS  gds-compare: outside the placements of snare_channel: 0 of 40 layers differ
   PASS  gds-compare: inside snare_channel: 4 of 40 layers differ, every one named in eco/masks.txt, 1 more at XOR area 0

``make eco-compare-bad`` fails a Metal1 box added outside the pins, a
Metal4 shape drawn twice (one more shape at an XOR area of 0), and a top
with one partition placement moved by 1 um, a TopMetal1 box of its own
and a Metal5 box inside the partition's cell, besides the earlier cases.
``make eco-wires-bad`` fails a branch wire drawn on Metal1 and a Via1
moved 4 um off the pins.

Rule check. The router checks the whole spliced layout. Its report is
empty when the layout is clean, so the verdict is taken from the count
line of the session's log, which must stand exactly once and read 0, with
no violation listed in the report:

.. code-block:: text

   count line: [INFO DRT-0199]   Number of violations = 0.
   report: build/snare_channel/reports/ihp-sg13g2/snare_channel/eco/6_0_eco_drc.rpt, 0 violations listed
   PASS  route-check: 0 violations counted and listed

The scratch design holds only the nets within 60 um of the change, and
the splice's connection check reads each touched net's own shapes, so the
router's check of the whole layout is what finds a short to a net farther
away. ``make eco-wires-bad`` adds to ``eco_abort`` a Metal2 wire of net
``_00001_`` at x = 1,274.4 um, far outside the scratch region, and the
check stops on it with 2 violations (a short and a dead end). A log
without its count line fails as well.

Kept cells and nets. The changed database is read back from the spliced
DEF, which carries no keep flag. The stage lists the 698 cells and nets
that release 1.2's database keeps from optimization, the spares, their
tie cells and tie nets and the SRAM read-data nets among them, and keeps
them again. ``make eco-kept`` reads both databases and finds all 698 kept
in the change. ``make eco-kept-bad`` fails on the changed layout read from
its DEF, which keeps none.
