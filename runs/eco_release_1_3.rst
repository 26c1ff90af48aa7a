.. ============================================================================
.. eco_release_1_3.rst
.. Release 1.3 metal-only change of the channel partition
.. ============================================================================

==============================================
Release 1.3 metal-only change
==============================================

1 Change
========

From release 1.3 the channel partition ignores an arm and a release while
a search runs (SEARCHING with ``stat_done`` low), as the Interface
Specification, section 9, now states. The RTL change is the patch
``eco/snare_channel_ctrl.patch`` (RTL changes after the freeze, section 4).
Release 1.2's RTL, scripts and databases stay as they are: make applies the
patch to a copy, synthesizes the copy for equivalence only, and builds the
change in metal on release 1.2's routed partition, which it rebuilds first.

Every command decode of the channel control reads the buffered
``cmd_valid`` input, and nothing else reads it. The change therefore gates
that one net while a search runs and the command is not an abort::

    cmd_valid_gated = cmd_valid & (not_running | (cmd_op == 2))

A search is already refused outside READY and an abort is only taken in
SEARCHING, so the gate changes nothing but the arm and the release.
``not_running`` is an existing net of the control, the OR of ``stat_done``
and the decode of any state other than SEARCHING. The stage
``flow/snare_channel/eco.tcl`` finds each net by query (the input buffers
of the ``cmd_valid`` and ``cmd_op`` ports, and the OR2 that ``stat_done``'s
register feeds, whose other input must come from the three state
registers), and stops when any of them is not found as expected.

2 Spares and nets
=================

The stage takes the spare group with the five kinds free and the shortest
sum of distances to the pins that the change joins, which is group 3 at
the partition's south edge, 80 um above the command decode. The table
below gives the spares used (``eco_record.txt`` of the stage).

=================== ================== =============== =================================
Spare               Cell               Center (um)     Function
=================== ================== =============== =================================
spare_3_inverter_0  ``sg13g2_inv_1``   749.52, 130.41  ``cmd_op_0_n = ~cmd_op[0]``
spare_3_inverter_1  ``sg13g2_inv_1``   751.44, 130.41  ``cmd_valid_n = ~cmd_valid``
spare_3_aoi         ``sg13g2_a21oi_1`` 765.36, 130.41  ``command_blocked = ~((cmd_op[1] & cmd_op_0_n) | not_running)``
spare_3_nor         ``sg13g2_nor2_1``  762.72, 130.41  ``command_allowed = ~(cmd_valid_n | command_blocked)``
spare_3_driver      ``sg13g2_buf_4``   756.96, 130.41  ``cmd_valid_gated = command_allowed``
=================== ================== =============== =================================

The NOR2's rising edge reaches about 210 um (Design specification,
section 6.6), so it drives only the group's drive-4 buffer, 5.7 um away,
and the buffer drives the decode's two loads over 127 um. The inverters
drive 11 and 18 um within the group, the AOI 2.3 um.

Eleven nets change, as ``make eco-compare`` lists them. Six keep their
names and change their pins, and five are new. No other net's wiring
changed, and no cell was added, removed, moved or resized.

======================= ====== ========= ========= ============================================
Net                     Change Before um After um  Pins after the change
======================= ====== ========= ========= ============================================
``net5743`` (cmd_valid) pins   5.6       118.6     input buffer, spare_3_inverter_1/A
``net5741`` (cmd_op[0]) pins   32.1      133.5     input buffer, four decode gates,
                                                   spare_3_inverter_0/A
``net5742`` (cmd_op[1]) pins   55.4      157.8     input buffer, three decode gates,
                                                   spare_3_aoi/A1
``_16183_`` (not        pins   44.9      302.5     ``_40307_``/X, two control gates,
running)                                           spare_3_aoi/B1
``spare_3_low_0``       pins   20.3      15.6      tie-low, spare buffer and NAND2 left
``spare_3_low_1``       pins   25.2      27.4      tie-low, spare OAI and MUX left
``eco_cmd_op_0_n``      new    .         18.4      inverter_0/Y, aoi/A2
``eco_cmd_valid_n``     new    .         11.4      inverter_1/Y, nor/A
``eco_command_blocked`` new    .         2.3       aoi/Y, nor/B
``eco_command_allowed`` new    .         5.7       nor/Y, driver/A
``eco_cmd_valid_gated`` new    .         126.8     driver/X, the decode's AND3 and inverter
======================= ====== ========= ========= ============================================

At the slow corner with max RC extraction, a timing session on the changed
netlist reads at most 0.317 ns of slew on every pin that these nets reach,
against the 0.6 ns aim. The largest is on ``not_running``, whose OR2 now
drives 302 um.

The picture below, drawn by ``make eco-picture`` from the changed DEF,
shows the partition's south edge from x = 680 to 800 um and y = 20 to
170 um, with the changed nets highlighted: the command decode at the lower
left, spare group 3 at the top, and ``not_running`` leaving to the east.

.. image:: snare_channel_eco.png
   :width: 400

3 Layers
========

The stage destroys the wires of the eleven nets and routes them again,
globally and then in detail, with every other wire in place. The router
ended with no violation. The table below gives the shapes of those nets
that changed on each layer (``make eco-compare``). The change costs the
masks of Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2 and their
vias, every base layer and every fill cell are unchanged, as the
``[frozen]`` table of the sign-off configuration requires.

======== ======= =====
Layer    Removed Added
======== ======= =====
Metal1   2       7
Metal2   50      69
Metal3   21      39
Metal4   2       12
Metal5   0       5
Via1     2       7
Via2     18      25
Via3     3       13
Via4     0       2
======== ======= =====

4 Views
=======

The changed partition's views are written as release 1.2's are, one
session a corner. Its LEF is identical to release 1.2's, byte for byte, so
the top's floorplan, pins and wiring need no change. Its Liberty views
differ in the arcs of the command inputs, whose setup and hold now run
through the gate, and elsewhere in the sixth digit of table indices from
the new extraction. The mean insertion delay of the flip-flops is
unchanged at every corner (1.147, 0.744 and 0.499 ns at slow, typical and
fast).

5 Sign-off
==========

Both levels have a configuration of their own with the locked limits of
release 1.2. The partition's (``signoff/snare_channel_eco.toml``) takes the
patched RTL as its design, the patched RTL's synthesized netlist as
``files.synth``, so that equivalence proves the changed layout equal to the
new RTL, and release 1.2's routed partition as the start of its
``[frozen]`` table, which keeps base layers, pins, pin order, outline and
clock tree. Its goals allow no cell added, removed, moved or resized and at
most the eleven nets above rerouted.

The top's (``signoff/snare_top_eco.toml``) signs off release 1.2's top
database, with the changed partition's views and a GDS merged again with
the changed partition (``make snare_top-eco``). Its ``[frozen]`` table
keeps the netlist, placement, base layers, pins, pin order, outline, clock
tree and every wire and via of the top. The top's stages are not rebuilt.

The runs below were made on this build folder before the release run, with
``--record`` (runs/signoff.csv). The release figures are in
runs/release_1_3.rst.

============================ ================== ==================
Figure                       Partition          Top
============================ ================== ==================
Verdict                      SIGNOFF PASS, 30   29 passed, frozen
                             passed             refused
Setup slack                  +0.516 ns          +0.393 ns
Hold slack                   +0.093 ns          +0.038 ns
frozen                       5 of 5, 0 changes  refused by the
                                                command
Cells added, removed,        0, 0, 0, 0         not measured
moved, resized
nets_rerouted                11 (at most 11)    not measured
equiv                        5,715 of 5,715     1,893 of 1,893
                             registers          registers
levels                       .                  the partition's
                                                run says PASS
Mutants                      29 of 30, 20 of 20 27 of 30, 20 of 20
Coverage, lines, branches    99.2%, 98.9%       99.2%, 98.9%
Functional drop VDD, VSS     0.097%, 0.118%     0.311%, 0.312%
============================ ================== ==================

The command stops the top's ``[frozen]`` check with "frozen.start is the
final layout itself": the top's final DEF with the changed partition is
byte for byte release 1.2's, which is the start, so nothing is left to
compare. The check stays open in ``signoff/pending`` as a fault of the
command, and the top's configuration gives SIGNOFF OPEN, not PASS. The
top's stage runs the flow's final report and GDS merge again, from release
1.2's filled top and against the changed partition's views, and
``make eco-top-unchanged`` stands in: it finds the DEF and netlist that
this writes equal to release 1.2's, and it fails on a copy with one cell
moved (``make eco-top-unchanged-bad``). The top's goals on changed cells
and nets are left out, because only the refused check measures them.

6 Checks of the project
=======================

The project's own checks run on the changed design through the make
targets of section 7, with every input taken from the changed partition,
its views and the top merged with it. The figures below are those of the
same build folder. Flat timing, the scan shift through every chain, the
shift-to-capture run and the shift-load drop are equal to release 1.2's,
because the change touches no path that binds them.

=============================== ============================== ==============================
Check                           Changed design                 Release 1.2 (README)
=============================== ============================== ==============================
Flat setup func, shift, capture +0.294, +1.090, +0.293 ns      +0.294, +1.090, +0.293 ns
Flat hold                       +0.029 ns                      +0.029 ns
Core clock skew                 0.549 ns                       0.549 ns
Shift drop of the top VDD, VSS  1.219%, 1.200%                 1.219%, 1.200%
Scan shift                      8 chains of 715 and 12 at the  pass
                                top pass
Shift to capture                25 windows pass                pass
Spare cells                     5 used off their tie nets,     .
                                9 kinds within their aims
=============================== ============================== ==============================

7 Make targets
==============

============================== =============================================================
Target                         What it does
============================== =============================================================
``eco-rtl``                    Writes the patched RTL to the build folder
``eco-synth``                  Synthesizes the patched partition for equivalence
``snare_channel-eco``          The metal-only change on release 1.2's routed partition
``snare_channel-eco-views``    The changed partition's views, one session a corner
``snare_top-eco``              Release 1.2's top, final report and GDS merge again with the changed partition
``snare_top-eco-views``        The top's views with the changed partition's
``eco-compare``                Cells, nets and shapes by layer against release 1.2
``eco-top-unchanged``          The top's DEF and netlist against release 1.2's
``eco-guard``                  The command-guard bench on the patched RTL and routed netlist
``eco-guard-release-1-2``      The same bench, which must fail on release 1.2's
``eco-test-modes`` and others  The project's checks on the changed design
``handoff-eco``                The changed design's hand-off views and reports
============================== =============================================================

8 Not done
==========

- The change was not tried against a hold or setup repair: none was needed,
  so no spare beyond the five was used.
- Survivor 8 stays undecided on the patched RTL (Surviving mutants,
  section 10).
- The top's ``[frozen]`` check was refused by the command (section 5), so
  the top with the changed partition gives SIGNOFF OPEN.
- The Liberty differences of section 4 were read, not compared arc by arc
  against a limit.
