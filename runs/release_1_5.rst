.. ============================================================================
.. release_1_5.rst
.. Release 1.5 build and sign-off
.. ============================================================================

=====================================
Release 1.5
=====================================

1 Procedure
===========

Release 1.5 is commit f96754a. It aligns the commands of channels 1 and 3
with their streams at the top, holds the partition's command guard in its
RTL and lays out both levels again from the RTL (runs/rtl_changes.rst,
section 5). It was made by the release procedure of the README (building
and testing), on 2026-12-23:

1. Every view, script, configuration and hand-off document was committed
   final in f96754a.
2. Commit f96754a was cloned into an empty folder, with ``build/`` empty,
   and ``make signoff SIGNOFF_ARGS=--record`` ran there.
3. ``signoff run signoff/<name>.toml --release`` followed on the same
   build for ``snare_channel`` and then ``snare_top``.
4. ``make handoff`` and then ``make handoff-check pin-order-check`` ran on
   the same build, after the release runs.

The locked limits and testbench stood beside the clone, so that sign-off's
lock check compared both configurations with them. This record and the
figures that the runs gave follow in a later commit, which changes no
view, script or configuration.

A later commit corrects two lines of the integration notes of f96754a,
which named one pending row of the project's own where there are two, and
gave the north spare flip-flop's distance to a clock leaf as 1.48 mm where
``make spare-cells`` reads 1,487.8 um in this build.

Before the release, the same commits' layouts were built and signed off in
the working tree. The routed DEF of each level there has the same SHA-1 as
in the release build (a027e5b7 for the partition, b8e21b01 for the top).

2 Sign-off from the clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran from 22:37 to 23:18 on
2026-12-23 (2,454 s) and passed all 18 of its parts. ``git describe``
gives ``f96754a-dirty`` because ``--record`` had written
``runs/signoff.csv`` by then::

    Sign-off of f96754a-dirty
    PASS  snare_channel-views       144 s  build/signoff_parts/snare_channel-views.log
    PASS  snare_top-final           152 s  build/signoff_parts/snare_top-final.log
    PASS  snare_channel-signoff    1062 s  SIGNOFF PASS snare_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  snare_top-signoff         689 s  SIGNOFF PASS snare_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  test-modes                  6 s  build/signoff_parts/test-modes.log
    PASS  scan-shift-top              8 s  build/signoff_parts/scan-shift-top.log
    PASS  shift-capture               3 s  build/signoff_parts/shift-capture.log
    PASS  snare_channel-check         3 s  build/signoff_parts/snare_channel-check.log
    PASS  snare_top-check             2 s  build/signoff_parts/snare_top-check.log
    PASS  flat-timing               177 s  build/signoff_parts/flat-timing.log
    PASS  flat-exceptions            72 s  build/signoff_parts/flat-exceptions.log
    PASS  area-shares                 4 s  build/signoff_parts/area-shares.log
    PASS  shift-ir                  105 s  build/signoff_parts/shift-ir.log
    PASS  spare-cells                 7 s  build/signoff_parts/spare-cells.log
    PASS  sram-outputs               12 s  build/signoff_parts/sram-outputs.log
    PASS  command-guard               4 s  build/signoff_parts/command-guard.log
    PASS  command-guard-survivor-17      1 s  build/signoff_parts/command-guard-survivor-17.log
    PASS  command-guard-bad           2 s  build/signoff_parts/command-guard-bad.log
    18 passed, 0 failed

The project's checks printed the lines below in the same run (their part
logs under ``build/signoff_parts/``)::

    PASS  flat/func/slow setup WNS   0.397 ns  TNS     0.000 ns, limit 0
    PASS  flat/func/slow core_clk skew 0.437 ns over 24350 sinks, limit 0.8 ns
    PASS  flat/func/slow core_clk level means: partitions 2.215 ns, top 2.081 ns, apart 0.134 ns, limit 0.3 ns
    PASS  flat/func/fast hold  WNS   0.029 ns  TNS     0.000 ns, limit 0
    PASS  flat/shift/slow setup WNS   1.127 ns  TNS     0.000 ns, limit 0
    PASS  flat/capture/slow setup WNS   0.331 ns  TNS     0.000 ns, limit 0
    PASS  ir/snare_channel VDD shift drop 1.77 mV (0.148%) at 1.25 times the load over 92620 nodes, limit 0.75% (share 0.6% at 1.0 times)
    PASS  ir/snare_channel VSS shift drop 1.99 mV (0.166%) at 1.25 times the load over 92616 nodes, limit 0.75% (share 0.6% at 1.0 times)
    PASS  ir/snare_top VDD shift drop 14.72 mV (1.226%) at 1.25 times the load over 201046 nodes, limit 1.25% (share 1.0% at 1.0 times)
    PASS  ir/snare_top VSS shift drop 13.40 mV (1.116%) at 1.25 times the load over 201044 nodes, limit 1.25% (share 1.0% at 1.0 times)
    PASS  snare_channel utilization 61.7% (cells 632583 um2, macros 401183 um2, partition 1676366 um2), target 62%, band 61 to 63%
    PASS  snare_channel hold cells 0.09% of standard-cell area (69 cells, 552 of 632583 um2), limit 2%
    PASS  snare_top hold cells 0.93% of standard-cell area (212 cells, 1891 of 202743 um2), limit 2%
    PASS  spare-cells/snare_channel: 450 of 450 spare cells with master and place as placed, 450 with tie pins as placed and 0 used off their tie nets, 9 kinds within their aims
    PASS  spare-cells/snare_top: 120 of 120 spare cells with master and place as placed, 120 with tie pins as placed and 0 used off their tie nets, 9 kinds within their aims
    PASS  rtl: exit 0, BENCH PASS
    PASS  routed: exit 0, BENCH PASS
    PASS  survivor_17: fails as expected, exit 1, 8 differences reported

In ``command-guard-bad`` the pass verdict rejected the unguarded copy
(exit 1) and the failure verdict rejected the RTL (exit 0 without a
difference), as both must. The flat sessions put the partitions' registers
at a mean of 2.215 ns and the top's at 2.081 ns at the slow corner, 0.953
and 0.922 ns at the fast one. The scan check counted 8 chains of 714 to
715 flops in the partition, and at the top 8 chains of 2,856 to 2,860
stages through the partitions and 4 of 464 to 465.

The table below gives the sign-off figures of both levels from the
``report.json`` of the release runs (section 4). The ``make signoff`` runs
gave the same items.

============================ ====================== ======================
Figure                       Partition              Top
============================ ====================== ======================
Setup slack                  +0.552 ns              +0.396 ns
Hold slack                   +0.049 ns              +0.041 ns
equiv, registers             5,715 of 5,715                1,899 of 1,899
Mutants, all and control     29/30, 20/20           27/30, 20/20
Coverage, lines, branches    99.0%, 98.6%           99.1%, 98.7%
Functional drop VDD, VSS     0.084%, 0.102%         0.303%, 0.286%
Power at the peak window     32.81 mW               155.7 mW
Cells synthesized            29,820                 6,195
============================ ====================== ======================

The partition's hold slack is +0.049 ns at the fast corner, from a
builder register to an L1 SRAM's data input, against +0.093 ns in release
1.2's layout. The top survivors are 8, 17 and 24, as in release 1.4's
draw (Surviving mutants, section 14).

3 Layout
========

Both levels were laid out from nothing in the clone (the flow parts took
144 and 152 s). The partition's outline, pins and pin order equal release
1.2's: the abstract's 506 pins have the same shapes, compared in the
working build against a build of c12b63f. The top's flow first failed its
gate on setup by 0.716 ns, from ``test_mode`` into the partitions'
``scan_en``, which the layout constraints timed in one core period while
the new partition's view gives ``scan_en`` a setup of 7.2 ns (5.7 ns in
release 1.2's). No sign-off mode times that way, since ``test_mode`` is
held by case analysis. The layout constraints now give it the flops' scan
enable's bound of four core periods, and the top routes with +0.635 ns of
setup and +0.067 ns of hold in the flow's own report.

Global routing ends with overflow at both levels, every edge with free
tracks, and detailed routing ends with no violation at both::

    snare_channel 5_1_grt.log
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    snare_top 5_1_grt.log
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The first line of each pair is where global routing ends, the second
after the repairs' reroutes. In the partition the edges lie at the lower
corners of the lower L1 SRAM, as in release 1.2's layout (2 and 3 tracks
there), on Metal2, Metal3 and Metal5. At the top, where release 1.2's
layout had none, one Metal3 edge lies at the north edge of partition 2
and one Metal4 edge in the strip west of the gap between the partition
columns. Both rows stand in ``signoff/pending``. No further layout run was
made to remove them.

4 Release runs
==============

``signoff run signoff/<name>.toml --release`` ran on the same build from
23:20 to 23:47, the partition first. Each gave SIGNOFF PASS with the
release bars, and each run's record check passed against the rows that
``--record`` had written::

    SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults

================== ========== =========
Configuration      Seconds    Verdict
================== ========== =========
snare_channel      966        PASS
snare_top          656        PASS
================== ========== =========

The partition's release run left out the kit's extra DRC rules, as the
command does for a release of over 10,000 cells; its ``make signoff`` run
ran them and passed. The top's levels check found the partition's run
PASS. The partition's coverage and mutant figures at the release are the
design's own bench's, since the command does not count the extra bench
there; they equal those of ``make signoff`` (29 of 30, 20 of 20, 99.0% and
98.6%).

5 Hand-off
==========

``make handoff`` ran on the same build after the two release runs, from
23:48, and passed in 419 s. It wrote both levels' views under
``build/handoff/``, each with the database, DEF, GDS, LEF, netlist,
Liberty and SPEF of the three corners, plain SDC of the three modes and
the pin order. Its reports read the release runs' sign-off reports and
printed::

    ir report: PASS, 0 of 10 rows over their limit
    hold report: 18 sessions, 0 with hold violated
    hit-loop/snare_top/func/slow: 0 failed

The IR report adds the larger drop of each level at 1.25 times the load,
both the shift load's, against 2% (24 mV)::

    Rail Level          Mode          Load (mW)  Drop (mV)  Drop (%)  Limit (%)  Limit (mV)  Verdict
    VDD  sum            shift+shift                  16.49     1.374      2.000       24.00  PASS
    VSS  sum            shift+shift                  15.38     1.282      2.000       24.00  PASS

``make handoff-check pin-order-check`` then passed in 67 s and printed::

    hand-off load check: 0 of 18 sessions failed
    pins/snare_channel: 0 failed

The reports' ``commit`` file reads ``f96754a-dirty``, since the clone's
``runs/signoff.csv`` held the recorded rows that this commit carries.

6 Records
=========

``--record`` wrote the figures of both configurations to
``runs/signoff.csv``, and this commit carries that file from the clone.
Against release 1.4.1's rows it changed the partition's cell area, hold
and setup slack, power, synthesized cells and wire length, and the top's
cell area, excepted endpoints, hold and setup slack, power, synthesized
cells and wire length. The rows of ``snare_channel_eco`` and
``snare_top_eco`` are those of release 1.4.1's build, whose configurations
now run only at c12b63f.

7 Not checked
=============

The top's DRC ran the main rules only, in ``make signoff`` and at the
release, and the partition's release run left the extra rules out too, as
the command does for a release of over 10,000 cells; the partition's
``make signoff`` run ran them and passed. Density was not checked, since
the GDS carries no metal fill. ``make mutant-proofs`` and ``make
mutant-deep`` were not run on this build. ``make ci`` was not run on this
build; it ran on a clean clone of the records commit. The metal-only
change's targets, which run at c12b63f, were not run. The command's gate
simulation ran the design's own bench only, and its draw of mutants held
no mutant of the arm's guard, which the ``command-guard`` parts cover.
