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

The held outputs escape every repair, so placement alone keeps them within
the 50 fF to which the flow holds ``A_DOUT`` (the macro's Liberty allows
64 fF). The check therefore also reads each held net's wire capacitance
from the max-RC SPEF of the project's own extraction
(``build/checks/snare_channel/max.spef``), adds the Liberty capacitance of
the pins on the net, and takes the slew at the register pin from one
session of the open timer at the slow corner, with that SPEF and the
functional constraints. Section 6.3 of the design specification names no
slew limit for these outputs, and the SRAM's Liberty gives ``A_DOUT`` no
``max_transition`` of its own (the library default is 1.0 ns), so the
slew is held to the 0.6 ns to which the layout's repairs hold every signal
net. A held output fails over either limit, and also when the SPEF or the
timer has no parasitics for its net. The check cannot run, and fails, when
the SPEF, the netlist, a constraint file or a Liberty file is missing,
when the timer is not found, reports an error or takes over 600 s, and
when a line of its output is not understood. The per-bit figures go to the
same report, and the timer's script and log beside it.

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
name no file. The cut DEFs carry no parasitics, so these cases run without
a SPEF, and each says so::

    INFO  sram-outputs/snare_channel: load and slew of the held outputs not checked, no SPEF given

Three more cases check the routed partition with copies of its max-RC
SPEF, in each of which one held net is changed. The capacitance of bit 5
of macro 0 is raised to 80 fF, each resistor of bit 6 of macro 1 is set to
100 kOhm, as a broken via would leave it, and the parasitics of bit 9 of
macro 0 are left out. Each fails on its own line::

    FAIL  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: 1 of 64 held outputs over 50 fF of load at max RC: A_DOUT[5] 82.6 fF
    FAIL  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: 1 of 64 held outputs over 0.6 ns of slew at the register pin: A_DOUT[6] 0.859 ns
    FAIL  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: A_DOUT[9] net _00020_ cannot be judged: no parasitics in build/checks/sram_outputs_bad/unannotated.spef; the timer read no parasitics for it

5 Layout of commit 65d0288
==========================

Commit 65d0288 kept the 128 held nets from every repair from the
floorplan on, while the placer still placed their registers. That layout
failed sign-off's electrical check, and no record was made of it. The
partition was built again from that commit in a scratch worktree, with a
build folder of its own, by ``make snare_channel snare_channel-finish``
(4 threads), and the check was run from that worktree::

    signoff run signoff/snare_channel.toml --only electrical --out <scratch>/so65

It failed on capacitance in every mode at every corner, on outputs of
macro 1 alone, and passed slew, fanout and the port buffers::

    FAIL  electrical   19 of 28 items passed, 106 s
            fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_tree.g_l0[1].u_sram.u_macro/A_DOUT[28] 122.8 fF (at most 64), u_tree.g_l0[1].u_sram.u_macro/A_DOUT[26] 75.42 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_tree.g_l0[1].u_sram.u_macro/A_DOUT[28] 110.1 fF (at most 64), u_tree.g_l0[1].u_sram.u_macro/A_DOUT[26] 67.8 fF (at most 64)
            fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_tree.g_l0[1].u_sram.u_macro/A_DOUT[28] 97.47 fF (at most 64)
    SIGNOFF FAIL snare_channel (not signed off): 0 passed; failed: electrical; ...

The shift and capture modes read the same. The slow corner's report
(``timing/func/slow_1p08V_125C/max_capacitance.rpt``) lists the eight
pins::

    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[28]   64.000000  122.846016  -58.846016 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[26]   64.000000   75.423645  -11.423649 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[25]   64.000000   74.557449  -10.557452 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[21]   64.000000   72.402092   -8.402093 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[37]   64.000000   71.635124   -7.635128 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[38]   64.000000   71.293739   -7.293740 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[39]   64.000000   66.500610   -2.500611 (VIOLATED)
    u_tree.g_l0[1].u_sram.u_macro/A_DOUT[22]   64.000000   66.217216   -2.217214 (VIOLATED)

Once the nets were kept, nothing could buffer a long one, and the placer
had left the registers up to 477 um from their pins (219 um on average,
Manhattan from the middle of the ``A_DOUT`` pin to the middle of the D
pin, measured on the routed DEF in a scratch session of OpenROAD). Commit
4514c9b then placed and fixed each register beside its output before
global placement (design specification, section 6.3), and sign-off's
electrical check passed again. The extended ``sram-outputs`` of this tree,
run on the rebuilt layout of 65d0288 with the project's extraction of its
DEF, reads the same loads as sign-off on the eight pins (122.85 fF on
``A_DOUT[28]``) and fails on 23 nets over 50 fF. The table below compares
that layout with the release 1.2 build.

===================================== ============== ==============
Figure                                65d0288        Release 1.2
===================================== ============== ==============
Pin to register, mean (um)            218.7          19.2
Pin to register, largest (um)         477.0          21.6
Largest load at max RC (fF)           122.85         7.56
Held nets over 50 fF                  23 of 128      0
Largest slew at the register (ns)     0.321          0.055
Sign-off electrical                   FAIL           PASS
===================================== ============== ==============

The worktree was removed after the run. Its build folder was kept outside
the repository.

6 Release 1.2
=============

``make sram-outputs sram-outputs-bad`` on the release 1.2 build passed. The
part of ``make sram-outputs`` that judges the held outputs printed::

    PASS  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: 64 bits each drive u_tree.l0_data[0+n] D alone
    PASS  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: 64 bits each drive u_tree.l0_data[64+n] D alone
    PASS  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: load at most 7.56 fF on A_DOUT[29] (wire 4.93 fF at max RC), limit 50 fF
    PASS  sram-outputs/snare_channel u_tree.g_l0[0].u_sram.u_macro: slew at most 0.055 ns at u_tree.l0_data[29]$_DFF_P_ D (A_DOUT[29]), slow corner, limit 0.6 ns
    PASS  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: load at most 7.25 fF on A_DOUT[21] (wire 4.62 fF at max RC), limit 50 fF
    PASS  sram-outputs/snare_channel u_tree.g_l0[1].u_sram.u_macro: slew at most 0.055 ns at u_tree.l0_data[85]$_DFF_P_ D (A_DOUT[21]), slow corner, limit 0.6 ns
    sram-outputs/snare_channel: 0 failed, report build/checks/sram_outputs/snare_channel.rpt

The worst held net is ``A_DOUT[29]`` of macro 0 (net ``_00040_``), with
4.93 fF of wire and 7.56 fF of load against 50 fF, and 0.055 ns of slew at
its register against 0.6 ns. The timer's own report of that net reads
7.49 to 7.56 fF in all.

7 Not checked
=============

The check times the held outputs at the slow corner in the functional
mode only. The L1 and hit-buffer macros are listed and not held, and
their outputs' load and slew are left to sign-off's electrical check.
``sram-outputs`` is a part of ``make checks`` and of ``make signoff``
(``SIGNOFF_CHECKS`` in the Makefile). The extended check ran in the
``make signoff`` run on the clean checkout of release 1.3 (7b75282), where
``sram-outputs`` passed on release 1.2's layouts and ``eco-sram-outputs``
on the changed partition, each in 11 s, with the figures of section 6
(Release 1.3, section 2). The layout of 65d0288 was judged by the
electrical check alone, not by a whole sign-off run.
