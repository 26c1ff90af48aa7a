.. ============================================================================
.. signoff_make.rst
.. Sign-off of both levels from a clean checkout, and release 1.0
.. ============================================================================

=====================================================
Sign-off from a clean checkout, and release 1.0
=====================================================

1 Run
=====

Commit 21153f4 was cloned into an empty folder, with ``build/`` a link to
an empty folder, and these ran there one after another:

::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    make handoff-check pin-order-check
    signoff run signoff/snare_channel.toml --release
    signoff run signoff/snare_top.toml --release

``make signoff`` removes both levels' build folders, builds the partition
from RTL to its views and the top from RTL to GDS against them, runs the
sign-off command whole on the partition and then on the top, and then
every check of the project's own. ``make handoff`` collects the hand-off
views and writes the IR, hold and hit-loop reports (runs/handoff_reports.rst).
The two release runs then read the same build folder.

``make signoff`` took 41 min 40 s on this machine and closed with the
lines below (its folder name ends in ``-dirty`` because ``--record``
rewrites ``runs/signoff.csv`` during the run):

::

    Sign-off of 21153f4-dirty
    PASS  snare_channel-views       125 s  build/signoff_parts/snare_channel-views.log
    PASS  snare_top-final           144 s  build/signoff_parts/snare_top-final.log
    PASS  snare_channel-signoff    1170 s  SIGNOFF PASS snare_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  snare_top-signoff         777 s  SIGNOFF PASS snare_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  test-modes                  5 s  build/signoff_parts/test-modes.log
    PASS  scan-shift-top              8 s  build/signoff_parts/scan-shift-top.log
    PASS  shift-capture               3 s  build/signoff_parts/shift-capture.log
    PASS  snare_channel-check         1 s  build/signoff_parts/snare_channel-check.log
    PASS  snare_top-check             2 s  build/signoff_parts/snare_top-check.log
    PASS  flat-timing               168 s  build/signoff_parts/flat-timing.log
    PASS  area-shares                 1 s  build/signoff_parts/area-shares.log
    PASS  shift-ir                   95 s  build/signoff_parts/shift-ir.log
    12 passed, 0 failed

The same command at commit ceed30b, whose layouts are the same (the later
commit changed a comment of the partition's constraints and the report
scripts), gave the same verdicts and the same figures in
``runs/signoff.csv``, flat timing and shift drop.

2 Sign-off of the partition
===========================

The run checked the testbench on RTL and on the synthesized and routed
netlists, coverage and mutants, equivalence with the RTL, crossings, timing
in func, shift and capture at the slow, typical and fast corners with
extracted parasitics, slew, capacitance and fanout, the grid and static
drop at the workload's peak window, DRC with the kit's main and extra
rules, LVS and the die-area goal. Its summary lines, in the order the checks
finished, with the notes it printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    7 of 7 items passed, 31 s
            note: unread inputs that are listed: 1
    PASS  grid         7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  crossings    5 of 5 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 82 s
            note: compared only with scan_en = 0
    PASS  bench        14 of 14 items passed, 89 s
    PASS  macros       11 of 11 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  electrical   28 of 28 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  corners      15 of 15 items passed, 140 s
    PASS  slack        57 of 57 items passed, 141 s
    PASS  constrained  26 of 26 items passed, 241 s
    PASS  clocks       15 of 15 items passed, 241 s
    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  sdc          29 of 29 items passed, 257 s
    PASS  routing      6 of 6 items passed, 341 s
    PASS  rtl          6 of 6 items passed, 343 s
    PASS  lvs          11 of 11 items passed, 481 s
    PASS  gatesim      22 of 22 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 809 s
            note: survivor 0 (all): rtl/snare_leaf_scanner.sv:547: '!event_valid' stuck at 1 ...
            note: survivor 101 (control): rtl/snare_walkers.sv:169: '~abort' stuck at 1 ...
    PASS  power        3 of 3 items passed, 950 s
    PASS  ir           2 of 2 items passed, 987 s
    PASS  drc          3 of 3 items passed, 1165 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS snare_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The unread input is ``fetch_ret_tag[2]`` (design specification and
``signoff/pending``).

3 Sign-off of the top
=====================

The run checked the same as the partition's, with the partition's Liberty
views in the top's timing and the partition's run as its level check. DRC
ran the kit's main rules only: ``decks.extra_rules`` is false, as at a
release of over 10,000 cells. Its summary lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 7 s
            note: latches that are listed: 28
    PASS  placement    3 of 3 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 26 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  crossings    14 of 14 items passed, 27 s
            note: listed with a reason, and not verified: other/core_rst_n, other/u_test_ctrl.shift_on, other/u_test_ctrl.shift_on#2
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   28 of 28 items passed, 102 s
    PASS  slack        66 of 66 items passed, 103 s
            note: timed by the project's Liberty views as given, not flat: snare_channel
    PASS  bench        17 of 17 items passed, 103 s
    PASS  corners      15 of 15 items passed, 106 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  clocks       21 of 21 items passed, 175 s
    PASS  constrained  26 of 26 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 176 s
            note: not proved here, and so in need of the project's proof or assertion: ...
            constraints/snare_top_shift.sdc:113, :114, :153, :154
    PASS  sdc          31 of 31 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  routing      6 of 6 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 259 s
    PASS  power        5 of 5 items passed, 414 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  lvs          11 of 11 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 704 s
    PASS  drc          3 of 3 items passed, 773 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS snare_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The four exceptions the command cannot prove are the multicycles of
``scan_en`` (lines 113 and 114) and of the scan-enable flops
``u_test_ctrl.shift_on*`` to the shift phases (lines 153 and 154). The
test-control unit bench asserts both (``enable_taken_in_state_00`` and
``enable_leads_shift``), in ``make test-modes``, and ``make
test-ctrl-bad`` fails each assertion on a broken copy (runs/test_modes.rst,
section 10). The three crossing entries listed with reasons are the core
reset's release and the scan enable's two launch flops.

4 Figures
=========

The figures below are items of the two runs' reports
(``build/signoff/<level>/report.json``); ``runs/signoff.csv`` holds the
recorded ones.

=================================== ======================== ========================
Figure                              Partition                Top
=================================== ======================== ========================
Setup slack, slow, every mode       +0.539 ns                +0.131 ns
Hold slack, every mode and corner   +0.080 ns                +0.029 ns
Worst setup path                    L0 SRAM read data into   ``u_channel3/hit_valid``
                                    ``u_tree.l0_data[24]``   into ``merge_data[47]``
Worst hold path                     ``scan_in[6]`` (fast)    ``in1_data[39]`` into the
                                                             relay (capture, fast)
Power, peak window, typical         32.75 mW                 155.7 mW
Static drop at the load, VDD/VSS    0.074% / 0.077%          0.300% / 0.305%
Lines, branches covered             99.2%, 98.9%             99.2%, 98.9%
Mutants caught, main and control    29 of 30, 19 of 20       28 of 30, 20 of 20
Cells, synthesized                  29,856                   6,145
Cell area, routed                   631,450 um2              199,400 um2
Die                                 1.676 mm2 (goal 1.69)    8.196 mm2 (goal 8.2)
Node words per thousand cycles      981                      981 (goal 900)
=================================== ======================== ========================

5 Project checks
================

The project's own checks, from ``build/signoff_parts/``:

- ``area-shares``: partition utilization 61.6% (cells 631,449 um2, SRAMs
  401,183 um2, outline 1,676,366 um2), band 61 to 63%; hold cells 0.03%
  of the partition's cell area (20 cells) and 0.74% of the top's (165
  cells, 1,471 of 199,403 um2), limit 2%.
- ``flat-timing``: setup +0.147 (func), +0.957 (shift), +0.163 ns
  (capture) at the slow corner; hold +0.030, +0.030 and +0.023 ns at the
  fast corner; core-clock skew 0.601 ns over 24,344 sinks, levels
  0.048 ns apart (runs/flat_timing.rst, section 8).
- ``shift-ir``: 0.158% / 0.157% in the partition and 1.153% / 1.166% at
  the top (VDD / VSS) at 1.25 times the shift load (runs/shift_ir.rst,
  section 7).
- ``test-modes``, ``scan-shift-top``, ``shift-capture``: the test-control
  unit bench over 1,600 shift windows, the reset checks of both levels,
  scan shift through the 8 partition chains (714 to 715 flops) and the 12
  top chains (2,856 to 2,860 stages through the partitions, 463 in the
  top), 3,072 bits compared, and the capture pulses at six roots.
- ``snare_channel-check``, ``snare_top-check``: the floorplan rules of
  both levels, every item passed.

6 Release 1.0
=============

``signoff run --release`` ran at both levels on the same build after
``make handoff``, the partition first, since the top's level check reads
its run. It applies the release bars: nothing may be open, and the figures
are compared with ``runs/signoff.csv`` as ``make signoff`` recorded them.

::

    snare_channel (15 min 47 s)
    PASS  drc          3 of 3 items passed, 625 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    snare_top (11 min 47 s)
    PASS  drc          3 of 3 items passed, 688 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other check passed at both levels as in sections 2 and 3, with the
same figures: setup +0.539 and +0.131 ns, hold +0.080 and +0.029 ns,
32.75 and 155.72 mW. The release runs leave out the kit's extra DRC rules
at both levels, as the command does for a release of over 10,000 cells;
the partition's extra rules passed in the run of section 2.

Release 1.0 is therefore commit 21153f4: both levels signed off, every
check of the project's own passed, and the hand-off views and reports of
runs/handoff_reports.rst built from the same checkout.

The record check of these release runs compared their figures with the
``runs/signoff.csv`` that ``--record`` had rewritten in the checkout's work
tree. Commit 21153f4 itself still holds the earlier figures (partition die
1.623 mm2, setup +0.462 ns), and the recorded ones landed only in commit
73f6106. The release runs of 1.0 were thus made on 21153f4 with the
records of 73f6106, and a clean checkout of 21153f4 cannot repeat its own
verdict. Later releases record first, commit the figures and then run the
release procedure on a clean checkout of that commit (README, building and
testing).

7 Pictures
==========

The pictures in runs/ come from this build. ``snare_top_place_small.png``
is the placed top drawn by ``make pictures`` (``flow/common/picture_scaled.tcl``,
3 um a pixel, supply nets left out): the relay registers 300 um in from the
west edge, the arbiter, merger and command block at the die's middle
between the four partitions' control pins, and the hit buffer's SRAMs at
the east end. ``snare_channel_place.png`` and ``snare_channel_route.png``
are the partition's placement and final layout, the flow's ``3_place.png``
and ``6_final.png`` drawn by ``flow/common/picture.tcl``.
