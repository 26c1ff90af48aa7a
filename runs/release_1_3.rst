.. ============================================================================
.. release_1_3.rst
.. Release procedure and sign-off of release 1.3
.. ============================================================================

=====================================
Release 1.3
=====================================

1 Procedure
===========

Release 1.3 is commit 7b75282, release 1.2 with the metal-only change of
the channel partition (Release 1.3 metal-only change, in
runs/eco_release_1_3.rst). It was made by the release procedure of the
README (building and testing):

1. The figures of the two new configurations, ``snare_channel_eco`` and
   ``snare_top_eco``, were recorded by ``signoff run ... --record`` on the
   working build of the same sources, and ``runs/signoff.csv`` was
   committed with them as 7b75282. Release 1.2's rows stayed as they were.
2. Commit 7b75282 was cloned into an empty folder, with ``build/`` empty,
   and ``make signoff`` ran there without ``--record``.
3. ``signoff run signoff/snare_channel_eco.toml --release`` and then
   ``signoff run signoff/snare_top_eco.toml --release`` followed on the
   same build.
4. ``make handoff``, ``make handoff-check pin-order-check`` and the same
   checks on the changed design closed the procedure on the same build.

The locked limits stood beside the clone, so that sign-off's lock check
compared every configuration with them. The commits after 7b75282 add
make targets that build no result of the release (``handoff-check-eco``,
``eco-picture``, ``eco-guard-survivor-17``) and records only.

2 Sign-off from the clean checkout
==================================

``make signoff`` on the clean checkout of 7b75282 took 76 min and ended
with 29 of its 30 parts passed. The part that failed is the top with the
changed partition, whose run gave SIGNOFF OPEN: the command refuses the
``[frozen]`` check of that configuration, because its start, release
1.2's top DEF, equals the final layout (Release 1.3 metal-only change,
section 5). Every other check of that run passed. The closing lines were::

    Sign-off of 7b75282
    PASS  snare_channel-views       120 s
    PASS  snare_top-final           124 s
    PASS  snare_channel-signoff     966 s  SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  snare_top-signoff         712 s  SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  test-modes                  8 s
    PASS  scan-shift-top              9 s
    PASS  shift-capture               3 s
    PASS  snare_channel-check         3 s
    PASS  snare_top-check             3 s
    PASS  flat-timing               181 s
    PASS  flat-exceptions            66 s
    PASS  area-shares                 3 s
    PASS  shift-ir                   97 s
    PASS  spare-cells                 6 s
    PASS  sram-outputs               11 s
    PASS  eco-stages                114 s
    PASS  snare_channel_eco-signoff   1060 s  SIGNOFF PASS snare_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  snare_top_eco-signoff     642 s  SIGNOFF OPEN snare_top_eco (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    PASS  eco-compare                 6 s
    PASS  eco-top-unchanged           1 s
    PASS  eco-guard                   3 s
    PASS  eco-guard-release-1-2       4 s
    PASS  eco-test-modes              8 s
    PASS  eco-scan-shift-top          9 s
    PASS  eco-shift-capture           5 s
    PASS  eco-flat-timing           191 s
    PASS  eco-shift-ir              113 s
    PASS  eco-area-shares             4 s
    PASS  eco-sram-outputs           11 s
    PASS  eco-spare-cells             4 s
    29 passed, 1 failed

The record check passed in all four runs (release 1.2's 18 and 19
figures and the change's), and the lock check in all four. The clean
build's changed partition DEF and top DEF are byte for byte those of the
working build that recorded the figures.

The table below gives the main figures of the four runs.

=================== ============ ============ ================ ================
Figure              Partition    Top          Partition, 1.3   Top, 1.3
=================== ============ ============ ================ ================
Verdict             PASS         PASS         PASS             OPEN (frozen)
Setup slack         +0.516 ns    +0.393 ns    +0.516 ns        +0.393 ns
Hold slack          +0.093 ns    +0.038 ns    +0.093 ns        +0.038 ns
Power at the peak   32.53 mW     155.01 mW    32.53 mW         155.01 mW
Drop VDD, VSS       0.097%,      0.311%,      0.097%,          0.311%,
                    0.118%       0.312%       0.118%           0.312%
frozen              .            .            0 changes, 11    refused
                                              nets rerouted
equiv registers     5,715        1,893        5,715            1,893
Mutants, control    29/30, 20/20 28/30, 20/20 29/30, 20/20     27/30, 20/20
Coverage lines,     99.2%, 98.9% 99.2%, 98.9% 99.2%, 98.9%     99.2%, 98.9%
branches
=================== ============ ============ ================ ================

The top with the changed partition keeps survivors 8 and 24 of release
1.2's top and adds survivor 17, the arm decode without its guard, which
the top's bench cannot reach and the partition's command-guard bench
kills (Surviving mutants, section 11).

3 Release runs
==============

``signoff run signoff/snare_channel_eco.toml --release`` gave SIGNOFF PASS
in 16 min 9 s, with the release bars::

    SIGNOFF PASS snare_channel_eco: 31 passed; not applicable: rebuilt, levels, faults

It left out the kit's extra DRC rules, as the command does for a release
of over 10,000 cells; the ``make signoff`` run of the same configuration
ran them and passed. ``signoff run signoff/snare_top_eco.toml --release``
then took 14 min 42 s and failed on the refused ``[frozen]`` check alone,
since a release allows no open row::

    SIGNOFF FAIL snare_top_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

Its levels check found the changed partition's release run PASS, and its
figures equal those of ``make signoff``.

4 Hand-off
==========

``make handoff`` on the same build took 14 min 0 s. It wrote release
1.2's views under ``build/handoff/`` and the changed design's under
``build/handoff_eco/``, each with the database, DEF, GDS, LEF, netlist,
Liberty and SPEF of the three corners, plain SDC of the three modes and
the pin order, for the partition and for the top. The reports of both
passed::

    ir report: PASS, 0 of 10 rows over their limit
    hold report: 18 sessions, 0 with hold violated
    hit-loop/snare_top/func/slow: 0 failed

The table below gives the changed design's reports against release 1.2's,
from the same run.

============================== ================== ==================
Report                         Release 1.2        Release 1.3
============================== ================== ==================
Shift drop added, VDD          16.12 mV (1.343%)  16.12 mV (1.343%)
Shift drop added, VSS          16.27 mV (1.356%)  16.27 mV (1.356%)
Flat hold, fast corner         +0.029 ns          +0.029 ns
Hold sessions violated         0 of 18            0 of 18
============================== ================== ==================

``make handoff-check pin-order-check`` gave ``hand-off load check: 0 of 18
sessions failed`` and ``pins/snare_channel: 0 failed`` for release 1.2's
views. The same targets on the changed design's folder, which ``make
handoff-check-eco`` runs since 7f58403 and which ran in the release build
as that target's make command, gave the same two lines.
