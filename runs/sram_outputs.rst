.. ============================================================================
.. sram_outputs.rst
.. What the SRAM data outputs drive after routing
.. ============================================================================

=======================================
SRAM data outputs of the routed layouts
=======================================

1 Check
=======

The 512x64 macro gives its read data about 6.8 ns after the clock at the
slow corner with the derate, so the design specification (section 6.3)
allows no logic between its outputs and the L0 read-data register
(``u_tree.l0_data``). ``make sram-outputs`` reads the routed DEF of each
level and follows every ``A_DOUT`` bit of every SRAM through buffers and
inverters to the cells that take it, and writes the paths to
``build/checks/sram_outputs/<level>.rpt``. Antenna diodes are left out.

A bit of ``u_tree.g_l0[0]`` or ``u_tree.g_l0[1]`` passes when its net
reaches one pin alone, the D pin of its own bit of ``u_tree.l0_data``
(bit n of macro 1 is register bit 64 + n), and that cell is a register in
the kit's Liberty. The L1 macros (64x64) feed the L2 word select on
purpose, and the top's hit-buffer macros (256x32) are not named by section
6.3, so both are listed and not held. The check fails when the DEF, a LEF
or the Liberty file is missing, when a line of the DEF's components or nets
is not understood, when no SRAM is found, and when an SRAM has no
``A_DOUT`` pin on any net.

2 Results
=========

``make sram-outputs`` on the layouts of commit ef5685c fails at the
partition, on both L0 macros, in 4 s::

    FAIL  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: 43 of 64 bits drive other than u_tree.l0_data[0+n] D alone, 21 straight into a register, 43 through buffers or inverters (first cells max_cap 3, rebuffer 40): A_DOUT[9] [10] [11] [12] [13] [14] [15] [16] ...
    FAIL  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: 37 of 64 bits drive other than u_tree.l0_data[64+n] D alone, 27 straight into a register, 37 through buffers or inverters (first cells rebuffer 37): A_DOUT[8] [9] [10] [11] [12] [13] [14] [15] ...
    sram-outputs/snare_channel: 2 failed, report build/checks/sram_outputs/snare_channel.rpt
    sram-outputs/snare_top: 0 failed, report build/checks/sram_outputs/snare_top.rpt

The table below gives what the 64 or 32 bits of each macro drive. No bit
of an L0 or hit-buffer macro reaches logic, and every buffered bit ends on
its own register bit.

============================ ========= ====== ======== ============= =========
Macro                        Level     Held   Straight Through       Into
                                              into a   buffers or    logic
                                              register inverters
============================ ========= ====== ======== ============= =========
``u_tree.g_l0[0]`` 512x64    partition yes    21       43            0
``u_tree.g_l0[1]`` 512x64    partition yes    27       37            0
``u_tree.g_l1[0]`` 64x64     partition no     0        0             64
``u_tree.g_l1[1]`` 64x64     partition no     0        0             64
``u_sram_high`` 256x32       top       no     8        24            0
``u_sram_low`` 256x32        top       no     10       22            0
============================ ========= ====== ======== ============= =========

The buffered bits of the L0 macros are listed below. Of the 80, 35 pass
one buffer and 45 two inverters. The buffers on bits 21, 32 and 49 of
macro 0 are named ``max_cap``, all others ``rebuffer``.

============== ==============================================================
Macro          Buffered ``A_DOUT`` bits
============== ==============================================================
``g_l0[0]``    9 to 29, 32 to 53
``g_l0[1]``    8 to 22, 24, 25, 27, 36, 38, 40 to 55, 57
============== ==============================================================

At the top, 29 of the 46 buffered bits of the hit buffer pass a
``max_cap`` buffer and 17 a ``rebuffer`` cell.

3 Where the cells come from
===========================

The cells on each output were listed from the database after each stage
of the flow, and each cell of the final layout is counted at the stage
where it first stands on its bit. From the clock-tree stage on, the same
cells stand on the same bits and only their sizes change. The table below
gives the steps that put them there.

============================== ===================== ============= ==============
Step                           Stage                 Partition L0  Top hit buffer
============================== ===================== ============= ==============
Timing-driven global placement ``3_3_place_gp``      9 rebuffer    0
Design-rule repair             ``3_4_place_resized`` 1 max_cap     29 max_cap
Design-rule repair, 50 fF      ``4_1_cts``           2 max_cap     0
Setup repair after the tree    ``4_1_cts``           68 rebuffer   11 rebuffer
Setup repair on the routes     ``5_2_route``         0             6 rebuffer
All                                                  80            46
============================== ===================== ============= ==============

In the partition, the two repairs after the tree run in
``flow/snare_channel/clock_tree_repair.tcl``, which first holds
``A_DOUT`` to 50 fF, and they put 70 of the 80 cells on the L0 outputs.
The setup repair works to a margin of 0.3 ns, and its worst endpoints are
the L0 read-data registers themselves (``u_tree.l0_data[24]`` at +0.221 ns
before it, ``u_tree.l0_data[75]`` at +0.495 ns after it). The cells from
global placement stand on bits 29 and 47 of macro 0 and 21, 24, 25, 27, 40,
55 and 57 of macro 1, the one from the placement's design-rule repair on
bit 32 of macro 0, and the two ``max_cap`` cells after the tree on bits 21
and 49 of macro 0.

At the top, the design-rule repair at placement meets the 50 fF limit of
the flow's constraints. The setup repair of the clock-tree stage
(``flow/snare_top/cts.tcl``) starts from the hit buffer's read register
(``read_word[28]`` at -0.289 ns), and the setup repair on the routes is the
route stage's own. The log lines of each step are quoted in
``tools/sram_outputs_log.rst``.

The flow was not changed. On the layouts of ef5685c, 80 of the 128 L0
outputs of the partition do not meet section 6.3, although every path
meets setup at sign-off (partition setup +0.532 ns in release 1.1,
runs/release_1_1.rst).

4 Failing cases
===============

``make sram-outputs-bad`` cuts small DEFs from the routed partition with
``tests/cases/sram_outputs_cases.py``: the two L0 macros, their 128
registers and each output net wired straight to its register. That mended
case passes, and each of the others fails on its own line::

    PASS  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: 64 bits each drive u_tree.l0_data[0+n] D alone
    PASS  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: 64 bits each drive u_tree.l0_data[64+n] D alone
    FAIL  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: 2 of 64 bits drive other than u_tree.l0_data[64+n] D alone, 64 straight into a register: A_DOUT[6] [7]
    FAIL  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: 1 of 64 bits drive other than u_tree.l0_data[0+n] D alone, 63 straight into a register, 1 into logic: A_DOUT[5]
    FAIL  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: no A_DOUT pin found on any net
    FAIL  sram-outputs/snare_channel cannot run: build/checks/sram_outputs_bad/unparsed.def:204: unparsed line in NETS: ROUTED Metal2 ( 0 0 ) ( 10 * )
    FAIL  sram-outputs/snare_channel cannot run: build/checks/sram_outputs_bad/missing.def is missing

The failing cases swap the registers of two bits, add a NAND2 on one net,
drop the outputs of one macro, put a stray routing line among the nets and
name no file.

5 Not checked
=============

The check reads connections only and times nothing. The L1 and hit-buffer
macros are listed and not held. ``sram-outputs`` is not part of ``make
checks`` or ``make signoff``, because it fails on these layouts.
