.. ============================================================================
.. release_1_4_1.rst
.. Release 1.4.1 build and sign-off
.. ============================================================================

=====================================
Release 1.4.1
=====================================

1 Procedure
===========

Release 1.4.1 is commit c12b63f. It releases release 1.4's metal-only
change of the channel partition again, from the same RTL and layout, with
the hand-off documents final at the release commit and the change's
checks tightened (Release 1.4 metal-only change, section 10, in
runs/eco_release_1_4.rst). It was made by the release procedure of the
README (building and testing), on 2026-12-23:

1. Every view, script, configuration and hand-off document was committed
   final in c12b63f.
2. Commit c12b63f was cloned into an empty folder, with ``build/`` empty,
   and ``make signoff SIGNOFF_ARGS=--record`` ran there.
3. ``signoff run signoff/<name>.toml --release`` followed on the same
   build for ``snare_channel``, ``snare_top``, ``snare_channel_eco`` and
   ``snare_top_eco``, one at a time, in that order.
4. ``make handoff`` and then ``make handoff-check pin-order-check
   handoff-check-eco`` ran on the same build.

The locked limits and testbench stood beside the clone, so that sign-off's
lock check compared every configuration with them. This record and the
figures that the runs gave follow in a later commit, which changes no
view, script or configuration.

A first clone of c12b63f had started the same procedure earlier that day,
and the machine was shut down during its ``make signoff``. Nothing of that
run is used here.

2 Sign-off from the clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from 05:30 to 09:16 on
2026-12-23 (225 min 49 s) and passed all 39 of its parts. From 05:35 to
06:02 two equivalence checks of 4 threads each, a trial of survivor 8 that
was stopped without a result, shared the machine, and the load average
reached 24 on 15 cores. The sign-off runs took two to three times as long
as release 1.4's (3,122 s against 1,123 s for the partition), the later
ones on a machine without other work too. The closing table of the run
reads as follows. ``git describe`` gives ``c12b63f-dirty`` because
``--record`` had written ``runs/signoff.csv`` by then, and ``git status``
in the clone showed that file alone changed::

    Sign-off of c12b63f-dirty
    PASS  snare_channel-views       213 s  build/signoff_parts/snare_channel-views.log
    PASS  snare_top-final           520 s  build/signoff_parts/snare_top-final.log
    PASS  snare_channel-signoff    3122 s  SIGNOFF PASS snare_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  snare_top-signoff        1484 s  SIGNOFF PASS snare_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  test-modes                 10 s  build/signoff_parts/test-modes.log
    PASS  scan-shift-top             15 s  build/signoff_parts/scan-shift-top.log
    PASS  shift-capture               6 s  build/signoff_parts/shift-capture.log
    PASS  snare_channel-check         4 s  build/signoff_parts/snare_channel-check.log
    PASS  snare_top-check             4 s  build/signoff_parts/snare_top-check.log
    PASS  flat-timing               354 s  build/signoff_parts/flat-timing.log
    PASS  flat-exceptions           138 s  build/signoff_parts/flat-exceptions.log
    PASS  area-shares                 7 s  build/signoff_parts/area-shares.log
    PASS  shift-ir                  168 s  build/signoff_parts/shift-ir.log
    PASS  spare-cells                15 s  build/signoff_parts/spare-cells.log
    PASS  sram-outputs               19 s  build/signoff_parts/sram-outputs.log
    PASS  eco-stages                349 s  build/signoff_parts/eco-stages.log
    PASS  snare_channel_eco-signoff   2753 s  SIGNOFF PASS snare_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  snare_top_eco-signoff    1581 s  SIGNOFF PASS snare_top_eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  eco-compare               853 s  build/signoff_parts/eco-compare.log
    PASS  eco-top-unchanged           1 s  build/signoff_parts/eco-top-unchanged.log
    PASS  eco-nets                   43 s  build/signoff_parts/eco-nets.log
    PASS  eco-kept                    7 s  build/signoff_parts/eco-kept.log
    PASS  eco-guard                   6 s  build/signoff_parts/eco-guard.log
    PASS  eco-guard-release-1-2       5 s  build/signoff_parts/eco-guard-release-1-2.log
    PASS  eco-guard-survivor-17       2 s  build/signoff_parts/eco-guard-survivor-17.log
    PASS  eco-test-modes             16 s  build/signoff_parts/eco-test-modes.log
    PASS  eco-scan-shift-top         16 s  build/signoff_parts/eco-scan-shift-top.log
    PASS  eco-shift-capture           9 s  build/signoff_parts/eco-shift-capture.log
    PASS  eco-flat-timing           338 s  build/signoff_parts/eco-flat-timing.log
    PASS  eco-shift-ir              176 s  build/signoff_parts/eco-shift-ir.log
    PASS  eco-area-shares             9 s  build/signoff_parts/eco-area-shares.log
    PASS  eco-sram-outputs           22 s  build/signoff_parts/eco-sram-outputs.log
    PASS  eco-spare-cells            19 s  build/signoff_parts/eco-spare-cells.log
    PASS  eco-wires-bad              46 s  build/signoff_parts/eco-wires-bad.log
    PASS  eco-compare-bad          1129 s  build/signoff_parts/eco-compare-bad.log
    PASS  eco-nets-bad               55 s  build/signoff_parts/eco-nets-bad.log
    PASS  eco-kept-bad               11 s  build/signoff_parts/eco-kept-bad.log
    PASS  eco-spare-cells-bad        19 s  build/signoff_parts/eco-spare-cells-bad.log
    PASS  eco-top-unchanged-bad       2 s  build/signoff_parts/eco-top-unchanged-bad.log
    39 passed, 0 failed

The stage's start check printed ``OK`` for the database, constraints, DEF
and netlist of release 1.2's routed partition and for its GDS digest, and
the top's change stage printed ``OK`` for every file of release 1.2's top
and its GDS digest (runs/release_1_2.rst, section 7). The table below
gives the changed partition's files in this build.

=========================== ==================================================================
File                        Hash
=========================== ==================================================================
``eco/6_final.def``         SHA-256 7320b3d6fedf16a4be542c3bfcb3c1901250a687858ece07c976cbb641bfe2f6
``eco/6_final.v``           SHA-256 c021b3f0d7969b406220a1a872752d39871181a2e5f017e134b61a92cf20038b,
                            SHA-1 49c7f65f6b9fa9985596282da5007377db2bd1f0
``eco/6_final.gds``         digest without dates
                            519c0169455dd4bb16767c3f2768e63b93426c7e647ac83d5e2e1b8311c101fc
=========================== ==================================================================

The project's own checks of the change printed the lines below in the
same run (their part logs under ``build/signoff_parts/``). The rule check
of the whole spliced layout is quoted from the stage's log, with its
count line::

    count line: [INFO DRT-0199]   Number of violations = 0.
    report: build/snare_channel/reports/ihp-sg13g2/snare_channel/eco/6_0_eco_drc.rpt, 0 violations listed
    PASS  route-check: 0 violations counted and listed
    masks: Metal2.drawing (10/0) Via1.drawing (19/0) Via2.drawing (29/0) Metal3.drawing (30/0)
    shapes differ at XOR area 0: Metal1.drawing (8/0)
    PASS  gds-compare: whole layout: 4 of 34 layers differ, every one named in eco/masks.txt, 1 more at XOR area 0
    PASS  gds-compare: the 4 placements of snare_channel are the same
    PASS  gds-compare: outside the placements of snare_channel: 0 of 40 layers differ
    PASS  gds-compare: inside snare_channel: 4 of 40 layers differ, every one named in eco/masks.txt, 1 more at XOR area 0
    PASS  top-unchanged: 6_final.def equals release 1.2's
    PASS  top-unchanged: 6_final.v equals release 1.2's
    PASS  eco-nets/snare_channel: 11 nets at most 0.445 ns (net6055 at _40307_/B), aim 0.6 ns, 3 tie nets
    PASS  eco-kept: all 698 kept cells and nets of release 1.2 are kept, 698 in the change
    PASS  routed_changed: exit 0, BENCH PASS
    PASS  routed_1_2: fails as expected, exit 1, 8 differences reported
    PASS  survivor_17: fails as expected, exit 1, 8 differences reported
    PASS  flat/func/slow setup WNS   0.294 ns  TNS     0.000 ns, limit 0
    PASS  flat/func/fast hold  WNS   0.029 ns  TNS     0.000 ns, limit 0
    PASS  ir/snare_top VDD shift drop 14.63 mV (1.219%) at 1.25 times the load over 199781 nodes, limit 1.25% (share 1.0% at 1.0 times)
    PASS  ir/snare_top VSS shift drop 14.40 mV (1.200%) at 1.25 times the load over 199779 nodes, limit 1.25% (share 1.0% at 1.0 times)
    PASS  spare-cells/snare_channel_eco: 450 of 450 spare cells with master and place as placed, 444 with tie pins as placed and 6 used off their tie nets, 9 kinds within their aims
    PASS  eco-wires-bad: the start check, the splice and the rule check fail on each bad case

Each bad case failed as it must. ``eco-compare-bad`` failed on a Metal4
difference, a Metal1 box outside the pins, a Metal4 shape drawn twice, a
moved placement of the partition at the top, a TopMetal1 box of the top's
own and a Metal5 box inside the partition's cell. ``eco-nets-bad`` failed
on a slow net, a net missing from the DEF and the netlist, an unannotated
net and an empty net list. ``eco-kept-bad`` failed on the changed layout
read from its DEF (698 of 698 not kept), ``eco-spare-cells-bad`` on a
MUX2 tied to the wrong net and an AOI input left on its tie net, and
``eco-top-unchanged-bad`` on a top DEF with one cell moved.

The table below gives the figures of the four configurations from the
``report.json`` of their release runs (section 4). The ``make signoff``
runs gave the same slack, equivalence, frozen, goal, mutant, coverage,
drop and power items, and the figures that ``--record`` wrote.

============================ ============== ============== ================== ==================
Figure                       Partition 1.2  Top 1.2        Partition 1.4.1    Top 1.4.1
============================ ============== ============== ================== ==================
Verdict at the release       PASS, 30       PASS, 31       PASS, 31           PASS, 32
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
netlist, clock tree and logic; it covers the netlist only, and the GDS
comparison above covers the top's layout. The top with the changed
partition lists survivors 8, 17 and 24 (Surviving mutants, section 12).

3 Records
=========

``--record`` wrote the figures of all four configurations to
``runs/signoff.csv``, and this commit carries that file from the clone.
Against the committed file it changed four rows, all of the change
configurations, which held release 1.3's figures until then:

============================== ============== ==============
Row                            Release 1.3    Release 1.4.1
============================== ============== ==============
snare_channel_eco power_mw     32.5309        32.5306
snare_channel_eco setup_slack  0.515926       0.515904
snare_channel_eco wire_length  2.18243e+06    2.18237e+06
snare_top_eco power_mw         155.013        155.012
============================== ============== ==============

The rows of ``snare_channel`` and ``snare_top`` were written with the
values that they held. The release runs of section 4 compared their
figures with these rows, and each run's record check passed.

4 Release runs
==============

``signoff run signoff/<name>.toml --release`` ran on the same build from
09:16 to 11:19, one configuration at a time. Each gave SIGNOFF PASS with
the release bars, and each run's record check passed against the rows of
section 3::

    SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS snare_channel_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS snare_top_eco: 32 passed; not applicable: rebuilt, faults

================== ========== =========
Configuration      Seconds    Verdict
================== ========== =========
snare_channel      2,176      PASS
snare_top          1,558      PASS
snare_channel_eco  2,146      PASS
snare_top_eco      1,483      PASS
================== ========== =========

The partition runs left out the kit's extra DRC rules, as the command
does for a release of over 10,000 cells; the ``make signoff`` runs of both
partition configurations ran them and passed. The top's levels check
found the partition's run PASS in both top runs. At a release, the
changed partition's coverage and mutant figures are those of the design's
own bench, since the command does not count the extra bench there.

5 Hand-off
==========

``make handoff`` was first started at 09:16, side by side with the release
runs, and stopped at its IR report with "cannot read
build/signoff/snare_channel/report.json", because the release run had
emptied the sign-off folder that the report reads. It was run again on
the same build after the four release runs, from 12:00, and passed in
1,065 s. It wrote release 1.2's views under ``build/handoff/`` and the
changed design's under ``build/handoff_eco/``, each with the database,
DEF, GDS, LEF, netlist, Liberty and SPEF of the three corners, plain SDC
of the three modes and the pin order, for the partition and for the top.
Its reports read the release runs' sign-off reports. The reports of both
designs printed::

    ir report: PASS, 0 of 10 rows over their limit
    hold report: 18 sessions, 0 with hold violated
    hit-loop/snare_top/func/slow: 0 failed

``make handoff-check pin-order-check handoff-check-eco`` then passed in
211 s and printed, for each design::

    hand-off load check: 0 of 18 sessions failed
    pins/snare_channel: 0 failed

The reports' ``commit`` file reads ``c12b63f-dirty``, since the clone's
``runs/signoff.csv`` held the recorded rows that this commit carries.

6 Not checked
=============

The top's DRC ran the main rules only, in ``make signoff`` and at the
release, and the release runs left the extra rules out at the partition
too, as the command does for a release of over 10,000 cells. The ``make
signoff`` runs of both partition configurations ran them and passed.
Density was not checked, since the GDS carries no metal fill. ``make
mutant-proofs``, ``make mutant-deep`` and ``make mutant-proofs-eco`` were
not run on this build, and fail, as the README's status says. The
command's gate simulation ran the design's own bench only, and its draw of
mutants held no mutant of the arm's guard, which the ``eco-guard`` parts
cover.
