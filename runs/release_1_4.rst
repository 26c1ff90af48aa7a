.. ============================================================================
.. release_1_4.rst
.. Release 1.4 build and sign-off
.. ============================================================================

=====================================
Release 1.4
=====================================

1 Procedure
===========

Release 1.4 is commit 41bc5d7, release 1.2 with the metal-only change of
the channel partition made again below Via3 (Release 1.4 metal-only
change, in runs/eco_release_1_4.rst). It was made by the release procedure
of the README (building and testing):

1. The two configurations of the change, ``snare_channel_eco`` and
   ``snare_top_eco``, were run whole on the working build of the same
   sources. Their record checks passed against the rows that
   ``runs/signoff.csv`` holds for them since release 1.3, so the file was
   not written again.
2. Commit 41bc5d7 was cloned into an empty folder, with ``build/`` empty,
   and ``make signoff`` ran there without ``--record``.
3. ``signoff run signoff/snare_channel_eco.toml --release`` and then
   ``signoff run signoff/snare_top_eco.toml --release`` followed on the
   same build.
4. ``make handoff``, ``make handoff-check pin-order-check`` and the same
   checks on the changed design closed the procedure on the same build.

The locked limits stood beside the clone, so that sign-off's lock check
compared every configuration with them.

2 Sign-off from the clean checkout
==================================

``make signoff`` ran from 01:37 to 02:52 on 2026-12-23 (75 min 18 s) and
passed all 32 of its parts::

    PASS  snare_channel-signoff    1123 s  SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  snare_top-signoff         608 s  SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  snare_channel_eco-signoff 994 s  SIGNOFF PASS snare_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  snare_top_eco-signoff     615 s  SIGNOFF PASS snare_top_eco: 32 passed; not applicable: rebuilt, faults
    32 passed, 0 failed

The stage's start check printed ``OK`` for the database, constraints, DEF
and netlist of release 1.2's routed partition, and the changed
partition's DEF is byte-identical to the one of the working build on
which the change's record was written. The table below gives the
sign-off figures of the four configurations.

============================ ============== ============== ================== ==================
Figure                       Partition 1.2  Top 1.2        Partition 1.4      Top 1.4
============================ ============== ============== ================== ==================
Verdict                      PASS, 30       PASS, 31       PASS, 31           PASS, 32
Setup slack                  +0.516 ns      +0.393 ns      +0.516 ns          +0.393 ns
Hold slack                   +0.093 ns      +0.038 ns      +0.093 ns          +0.038 ns
equiv, registers             5,715 of 5,715 1,893 of 1,893 5,715 of 5,715     1,893 of 1,893
frozen                       .              .              13 of 13, 0        4 of 4, 0 changes
                                                           changes
Cells added, removed,        .              .              0, 0, 0, 0         0, 0, not measured,
moved, resized                                                                0
nets_rerouted                .              .              14 (at most 14)    .
Mutants, all and control     29/30, 20/20   28/30, 20/20   29/30, 20/20       27/30, 20/20
Coverage, lines, branches    99.2%, 98.9%   99.2%, 98.9%   99.2%, 98.9%       99.2%, 98.9%
Functional drop VDD, VSS     0.097, 0.118%  0.311, 0.312%  0.097, 0.118%      0.311, 0.312%
Power at the peak window     32.53 mW       155.01 mW      32.53 mW           155.01 mW
============================ ============== ============== ================== ==================

The partition's ``[frozen]`` table passed its base layers, pins, pin
order, outline, clock tree and the eight layers from Metal4 and Via3 up.
The top's took release 1.2's final netlist as its start and passed ports,
netlist, clock tree and logic. The top with the changed partition lists
survivors 8, 17 and 24 (Surviving mutants, section 12).

The project's own checks on the changed design passed in the same run:

=========================== ===========================================================
Part                        Result
=========================== ===========================================================
``eco-compare``             5 of 34 GDS layers differ, every one named in
                            ``eco/masks.txt`` (Metal1, Via1, Metal2, Via2, Metal3)
``eco-top-unchanged``       the top's DEF and netlist equal release 1.2's
``eco-nets``                11 nets at most 0.445 ns against 0.6 ns, 3 tie nets
``eco-guard``               passes on the patched RTL and the routed netlist
``eco-guard-release-1-2``   fails on release 1.2's RTL and netlist, as it must
``eco-guard-survivor-17``   fails on the unguarded arm, 8 differences
``eco-flat-timing``         setup +0.294 ns (func), hold +0.029 ns
``eco-shift-ir``            top 1.219% VDD, 1.200% VSS at 1.25 times the shift load
``eco-spare-cells``         6 used off their tie nets, 9 kinds within their aims, the
                            NAND2 through a drive-4 buffer where its own was taken
=========================== ===========================================================

3 Release runs
==============

``signoff run signoff/snare_channel_eco.toml --release`` gave SIGNOFF PASS
in 17 min 48 s, with the release bars::

    SIGNOFF PASS snare_channel_eco: 31 passed; not applicable: rebuilt, levels, faults

It left out the kit's extra DRC rules, as the command does for a release
of over 10,000 cells. The ``make signoff`` run of the same configuration
ran them and passed. ``signoff run signoff/snare_top_eco.toml --release``
then gave SIGNOFF PASS in 11 min 31 s::

    SIGNOFF PASS snare_top_eco: 32 passed; not applicable: rebuilt, faults

Its ``[frozen]`` table, with release 1.2's final top netlist as the
start, passed, and its levels check found the changed partition's run
PASS. At a release, the partition's coverage and mutant figures are those
of the design's own bench (99.2% and 98.9%, 29 of 30 and 20 of 20), since
the command does not count the extra bench there.

4 Hand-off
==========

``make handoff`` on the same build took 13 min 22 s, side by side with the
release runs. It wrote release 1.2's views under ``build/handoff/`` and
the changed design's under ``build/handoff_eco/``, each with the database,
DEF, GDS, LEF, netlist, Liberty and SPEF of the three corners, plain SDC
of the three modes and the pin order, for the partition and for the top.
The reports of both passed::

    ir report: PASS, 0 of 10 rows over their limit
    hold report: 18 sessions, 0 with hold violated
    hit-loop/snare_top/func/slow: 0 failed

The table below gives the changed design's reports against release 1.2's,
from the same run, and release 1.3's from its own release build.

============================== ================== ================== ==================
Report                         Release 1.2        Release 1.3        Release 1.4
============================== ================== ================== ==================
Shift drop added, VDD          16.12 mV (1.343%)  16.12 mV (1.343%)  16.12 mV (1.343%)
Shift drop added, VSS          16.27 mV (1.356%)  16.27 mV (1.356%)  16.27 mV (1.356%)
Flat hold, fast corner         +0.029 ns          +0.029 ns          +0.029 ns
Hold sessions violated         0 of 18            0 of 18            0 of 18
============================== ================== ================== ==================

``make handoff-check pin-order-check`` gave ``hand-off load check: 0 of 18
sessions failed`` and ``pins/snare_channel: 0 failed`` for release 1.2's
views, and ``make handoff-check-eco`` gave the same two lines for the
changed design's.

5 Not checked
=============

The top's DRC ran the main rules only, and the release runs left the
extra rules out at both levels. Density was not checked, since the GDS
carries no metal fill. ``runs/signoff.csv`` was not written again for the
two configurations of the change, whose record checks passed within their
bars against release 1.3's rows. The bad cases of the change's checks
(``eco-wires-bad``, ``eco-compare-bad``, ``eco-nets-bad``,
``eco-spare-cells-bad``, ``eco-top-unchanged-bad``) ran on the working
build of the same sources on 2026-12-23, not in the release build, and each
failed as it must. ``make mutant-proofs``, ``make mutant-deep`` and
``make mutant-proofs-eco`` fail, as the README's status says.
