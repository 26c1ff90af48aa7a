.. ============================================================================
.. release_1_1.rst
.. Release procedure and sign-off of release 1.1
.. ============================================================================

=====================================
Release 1.1
=====================================

1 Procedure
===========

Release 1.1 is commit 50edf2c. It was made by the release procedure of the
README (building and testing):

1. On a clean checkout of commit 70021e0, ``make signoff
   SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at both levels and passed
   every check of the project's own (12 of 12, 36 min 30 s). Its rewritten
   ``runs/signoff.csv`` was committed as 777bc7a. The commits between
   70021e0 and 777bc7a change the tools of the mutant proofs, records and
   documents only.
2. A clean checkout of 777bc7a gave, without ``--record``, SIGNOFF PASS at
   both levels with the record check and 12 of 12 project checks (35 min
   54 s), and both release runs gave SIGNOFF PASS. ``make handoff`` then
   stopped while writing the top's plain SDC of the shift mode, because
   the phase exception into the partitions' functional inputs named
   ``fetch_ret_tag[2]``, which nothing reads and which is therefore no
   endpoint, and the SDC writer fails on the timer's warning::

       [WARNING STA-1551] constraints/snare_top_shift.sdc line 140, 'u_channel1/fetch_ret_tag[2]' is not a valid endpoint.

   So 777bc7a is not the release.
3. Commit 50edf2c leaves that pin out of the exception, in the shift and
   the flow constraints, and changes nothing else. The top rebuilt with it
   gave a routed DEF equal byte for byte to that of 777bc7a, and sign-off's
   exception check gave the same figures (30 exceptions, 11,578 excepted
   endpoints). The figures recorded at 70021e0 were therefore not recorded
   again.
4. Commit 50edf2c was cloned into an empty folder, with ``build/`` a link
   to an empty folder, and ``make signoff`` ran there without
   ``--record``, so that sign-off's record check compared the run with the
   committed figures. ``signoff run signoff/snare_channel.toml --release``
   and ``signoff run signoff/snare_top.toml --release`` followed on the
   same build, then ``make handoff`` and ``make handoff-check
   pin-order-check``.

2 Sign-off from the clean checkout
==================================

``make signoff`` on the clean checkout of 50edf2c took 40 min 33 s and
closed with the lines below:

::

    Sign-off of 50edf2c
    PASS  snare_channel-views       108 s  build/signoff_parts/snare_channel-views.log
    PASS  snare_top-final           123 s  build/signoff_parts/snare_top-final.log
    PASS  snare_channel-signoff    1073 s  SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  snare_top-signoff         734 s  SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  test-modes                  6 s  build/signoff_parts/test-modes.log
    PASS  scan-shift-top              9 s  build/signoff_parts/scan-shift-top.log
    PASS  shift-capture               3 s  build/signoff_parts/shift-capture.log
    PASS  snare_channel-check         2 s  build/signoff_parts/snare_channel-check.log
    PASS  snare_top-check             2 s  build/signoff_parts/snare_top-check.log
    PASS  flat-timing               216 s  build/signoff_parts/flat-timing.log
    PASS  area-shares                 2 s  build/signoff_parts/area-shares.log
    PASS  shift-ir                  154 s  build/signoff_parts/shift-ir.log
    12 passed, 0 failed

The run of 777bc7a closed with the same verdicts and figures.
Both levels passed the record check against the committed figures
(partition 18 of 18 items, top 19 of 19), so the clean run repeated the
recorded run. The partition's run included the kit's extra DRC rules (862
rules) and the top's the main rules (590 rules). Density was not checked.

The table gives the main figures of the two sign-off runs.

============================== ================ ================
Figure                         snare_channel    snare_top
============================== ================ ================
Setup slack, every mode        +0.532 ns        +0.458 ns
Hold slack, every mode, corner +0.078 ns        +0.027 ns
Power at the peak window       32.80 mW         156.73 mW
Static drop, VDD / VSS         0.082% / 0.091%  0.304% / 0.299%
Cell area                      639,986 um2      208,460 um2
Die                            1.676 mm2        8.196 mm2
Synthesized cells              29,856           6,145
Coverage, lines / branches     99.2% / 98.9%    99.2% / 98.9%
Mutants, main / control        29 of 30 / 20    29 of 30 / 20
                               of 20            of 20
============================== ================ ================

The project's checks gave these figures: flat setup +0.511 (func), +0.952
(shift) and +0.463 ns (capture), flat hold +0.015 ns, core clock skew
0.563 ns with the levels 0.057 ns apart (runs/flat_timing.rst, section 9);
partition utilization 62.1%, hold cells 0.17% (partition) and 0.53% (top)
(runs/snare_top_hold.rst, section 6); shift drop at 1.25 times the load
0.112%/0.173% (partition) and 1.202%/1.172% (top) (runs/shift_ir.rst,
section 8); eight partition chains of 714 to 715 flops and four top chains
of 463.

3 Release runs
==============

``signoff run --release`` ran at both levels on the same build after
``make signoff``, the partition first, since the top's level check reads
its run. It applies the release bars: nothing may be open, and the figures
are compared with the committed ``runs/signoff.csv``.

::

    snare_channel (23 min 38 s)
    PASS  drc          3 of 3 items passed, 858 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1018 s
            note: survivor 0 (all): rtl/snare_leaf_scanner.sv:547: '!event_valid' stuck at 1 in 'assign idle = ...', in the logic of u_scanners.g_walker[0].u_scanner.idle
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    snare_top (15 min 53 s)
    PASS  mutants      2 of 2 items passed, 875 s
            note: survivor 8 (all): rtl/snare_tree.sv:46: u_channel3.u_tree.rd_level[1] stuck at 0 in 'rd_level == LEVEL_L0', in the logic of u_channel3.u_tree.l0_read (Yosys's $logic_not, pin A, bit 1 of 2)
            note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 950 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, with the figures of section 2. The
release runs leave out the kit's extra DRC rules at both levels, as the
command does for a release of over 10,000 cells; the partition's extra
rules passed in the run of section 2.

4 Hand-off
==========

``make handoff`` took 9 min 22 s and wrote every view of both levels
(database, DEF, GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC
per mode, pin order) and the IR, hold and hit-loop reports, all passing.
``make handoff-check pin-order-check`` then closed with::

    hand-off load check: 0 of 18 sessions failed
    pins/snare_channel: 0 failed

The reports are in runs/handoff_reports.rst, section 6: the two levels'
shift drops added give 15.77 mV (VDD) and 16.14 mV (VSS) against 24 mV, no
hold session is violated, and the hit loop keeps 1.66 to 2.28 ns of
slack.

5 Changes since release 1.0
===========================

The changes below separate release 1.1 from release 1.0. Each has its own
record.

- Spare cells: 18 groups in the partition and 4 along the strip
  (runs/spare_cells.rst).
- The top's repairs on its routes extract at sign-off's RC corners, which
  took the top's setup slack at sign-off from +0.131 to +0.458 ns
  (runs/snare_top_rc_corners.rst).
- Ring and scan inputs keep 40% of the core period in capture, and the
  shift mode's phase exceptions run through the partitions' functional
  pins (runs/snare_top_test_constraints.rst).
- Survivors 24 and 101 are killed by new checks, survivor 0 is proved equal
  to the RTL, and survivor 8 stays undecided (runs/mutants.rst, sections 6
  to 8).
- The design settings of synthesis moved out of the tools' make include,
  and the comments on the hold sessions, the strap pitch and the capture
  phase gates were corrected.

6 Not checked
=============

Density was not checked at either level, since the GDS carries no metal
fill. The top's DRC ran the main rules only. No metal-only change was tried
on the spare cells. The partition's global route ends with 2 tracks of
overflow against the derated capacity, with free tracks on both edges, and
its detailed routing with no violation.
