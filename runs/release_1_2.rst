.. ============================================================================
.. release_1_2.rst
.. Release procedure and sign-off of release 1.2
.. ============================================================================

=====================================
Release 1.2
=====================================

1 Procedure
===========

Release 1.2 is commit 9451f4b. It was made by the release procedure of the
README (building and testing):

1. On a clean checkout of commit a2e8565, ``make signoff
   SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at both levels and passed all
   15 parts that it runs (49 min 19 s). Its rewritten ``runs/signoff.csv``
   was committed as 9451f4b, with the placed top's picture redrawn from the
   same build. The commit between, f42582d, adds a slack report
   (``make port-slacks``) and changes records only.
2. Commit 9451f4b was cloned into an empty folder, with ``build/`` a link
   to an empty folder, and ``make signoff`` ran there without
   ``--record``, so that sign-off's record check compared the run with the
   committed figures.
3. ``signoff run signoff/snare_channel.toml --release`` and ``signoff run
   signoff/snare_top.toml --release`` followed on the same build, the
   partition first, since the top's level check reads its run.
4. ``make handoff`` and ``make handoff-check pin-order-check`` closed the
   procedure on the same build.

The locked limits stood beside the clone in both sign-off runs of steps 2
and 3, so that sign-off's lock check compared the configurations with
them; the recording run of step 1 had no copy beside it, and its lock
check did not apply.

2 Sign-off from the clean checkout
==================================

``make signoff`` on the clean checkout of 9451f4b took 40 min 0 s and
closed with the lines below:

::

    Sign-off of 9451f4b
    PASS  snare_channel-views       139 s  build/signoff_parts/snare_channel-views.log
    PASS  snare_top-final           132 s  build/signoff_parts/snare_top-final.log
    PASS  snare_channel-signoff    1088 s  SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  snare_top-signoff         654 s  SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  test-modes                  7 s  build/signoff_parts/test-modes.log
    PASS  scan-shift-top              8 s  build/signoff_parts/scan-shift-top.log
    PASS  shift-capture               3 s  build/signoff_parts/shift-capture.log
    PASS  snare_channel-check         3 s  build/signoff_parts/snare_channel-check.log
    PASS  snare_top-check             2 s  build/signoff_parts/snare_top-check.log
    PASS  flat-timing               180 s  build/signoff_parts/flat-timing.log
    PASS  flat-exceptions            70 s  build/signoff_parts/flat-exceptions.log
    PASS  area-shares                 3 s  build/signoff_parts/area-shares.log
    PASS  shift-ir                  101 s  build/signoff_parts/shift-ir.log
    PASS  spare-cells                 5 s  build/signoff_parts/spare-cells.log
    PASS  sram-outputs                4 s  build/signoff_parts/sram-outputs.log
    15 passed, 0 failed

Both levels passed the record check against the committed figures
(partition 18 of 18 items, top 19 of 19), so the clean run repeated the
recording run, and the lock check (2 of 2 items at each level). The
partition's run included the kit's extra DRC rules and the top's the main
rules (590 rules). Density was not checked.

The parts that ``make signoff`` runs are all that passed. ``make
mutant-proofs`` and ``make mutant-deep`` are not among them, and both
fail (runs/mutants.rst, sections 6 and 9.2).

The table gives the main figures of the two sign-off runs.

============================== ================ ================
Figure                         snare_channel    snare_top
============================== ================ ================
Setup slack, every mode        +0.516 ns        +0.393 ns
Hold slack, every mode, corner +0.093 ns        +0.038 ns
Power at the peak window       32.53 mW         155.01 mW
Static drop, VDD / VSS         0.097% / 0.118%  0.311% / 0.312%
Cell area                      630,595 um2      209,013 um2
Die                            1.676 mm2        8.196 mm2
Synthesized cells              29,856           6,145
Coverage, lines / branches     99.2% / 98.9%    99.2% / 98.9%
Mutants, main / control        29 of 30 / 20    28 of 30 / 20
                               of 20            of 20
============================== ================ ================

The partition's figures of power, drop and mutants are those of its
release run, which repeated the checks on the same build; its report of
step 2 was replaced by that run's. The top's are from its report of step
2.

The project's checks gave these figures: flat setup +0.294 (func), +1.090
(shift) and +0.293 ns (capture), flat hold +0.029 ns, core clock skew
0.549 ns with the levels 0.117 ns apart (runs/flat_timing.rst, section
11); partition utilization 61.5%, hold cells 0.05% (38, partition) and
0.60% (165, top); shift drop at 1.25 times the load 0.124%/0.156%
(partition) and 1.219%/1.200% (top); 30 spare groups of 10 spares and 5
tie cells in the partition (300 spares, 1.00% of 29,856 cells, every cell
within 233.9 um of a group) and 8 at the top (80, 1.30% of 6,145; one cell
at 450.2 um), each of the 450 and 120 spare and tie cells as placed in the
routed DEF (runs/spare_cells.rst); the L0 SRAMs' 128 data outputs each
drive their read-data register alone; eight partition chains of 714 to
715 flops and four top chains of 463.

3 Release runs
==============

``signoff run --release`` ran at both levels on the same build after
``make signoff``, the partition first. It applies the release bars:
nothing may be open, and the figures are compared with the committed
``runs/signoff.csv``.

::

    snare_channel (18 min 36 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 613 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 853 s
            note: survivor 0 (all): rtl/snare_leaf_scanner.sv:547: '!event_valid' stuck at 1 in 'assign idle = ...', in the logic of u_scanners.g_walker[0].u_scanner.idle
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snare_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    snare_top (12 min 30 s)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 738 s
            note: survivor 8 (all): rtl/snare_tree.sv:46: u_channel3.u_tree.rd_level[1] stuck at 0 in 'rd_level == LEVEL_L0', in the logic of u_channel3.u_tree.l0_read (Yosys's $logic_not, pin A, bit 1 of 2)
            note: survivor 24 (all): rtl/snare_sram_64x64.sv:22: '~write' stuck at 1, in the logic of u_channel2.u_tree.g_l1[1].u_sram.rdata
            note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  drc          3 of 3 items passed, 746 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS snare_top: 31 passed; not applicable: frozen, rebuilt, faults

Every other check passed at both levels, with the figures of section 2.
The mutant counts of the release runs are those of section 2: partition
29 of 30 (2 more proved equivalent) and 20 of 20 (3 more proved
equivalent), top 28 of 30 (1 more proved equivalent) and 20 of 20 (mutant
99 set aside by rule). The release runs leave out the kit's extra DRC
rules at both levels, as the command does for a release of over 10,000
cells; the partition's extra rules passed in the run of section 2.

4 Hand-off
==========

``make handoff`` took 7 min 55 s and wrote every view of both levels
(database, DEF, GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC
per mode, pin order) and the IR, hold and hit-loop reports, all passing.
``make handoff-check pin-order-check`` then closed with::

    hand-off load check: 0 of 18 sessions failed
    pins/snare_channel: 0 failed

The reports are in runs/handoff_reports.rst, section 7: the two levels'
shift drops added give 16.12 mV (VDD) and 16.27 mV (VSS) against 24 mV, no
hold session is violated (worst +0.029 ns), and the hit loop keeps 1.75 to
2.12 ns of slack.

5 Changes since release 1.1
===========================

The changes below separate release 1.2 from release 1.1. Each has its own
record.

- Spare cells: fixed at their grid points before global placement, a
  blocked point moved beside its obstacle, 30 groups in the partition and
  8 at the top (strip, east ports, north ports), each with a drive-4
  buffer, protected from removal and resizing after the clock tree, and
  checked in each level's routed DEF (runs/spare_cells.rst; design
  specification, section 6.6; integration notes, section 10).
- Sign-off uses the kit's SRAM models again; the project's model check is
  gone, and survivor 24 is listed with its reason (runs/mutants.rst,
  section 9.1).
- The mutant proofs accept a bad case only with a quoted difference, the
  survivor-8 setup has a bad case that it rejects, and the top asserts its
  command order on each copy's command pins (runs/mutants.rst, sections
  9.2 and 9.3; runs/rtl_changes.rst, section 3).
- ``make sram-outputs`` traces every SRAM data output in the routed
  netlists, and the RC corner factors are defined once, in the route
  stage's content key.
- Records quote the release build (runs/snare_top_rc_corners.rst,
  runs/snare_top_test_constraints.rst, runs/flat_timing.rst, section 10
  and 11).

6 Not checked
=============

Density was not checked at either level, since the GDS carries no metal
fill. The top's DRC ran the main rules only, and the release runs left the
extra rules out at both levels. No metal-only change was tried on the
spare cells. The partition's global route ends with 2 tracks of overflow
against the derated capacity, with free tracks on both edges, and its
detailed routing with no violation. ``make mutant-proofs`` and ``make
mutant-deep`` fail, as section 2 says.

7 Database as rebuilt from 9451f4b
==================================

A metal-only change starts from release 1.2's routed partition, so the
database that make rebuilds must be the one released. A clean clone of
commit 9451f4b was built with ``make snare_channel-finish`` on 2026-12-23
(1 min 31 s at 4 threads), and the table below gives the SHA-256 of its
routed partition. ``eco/release_1_2.sha256`` holds the same values, and the
change's stage checks its start against them and stops on a difference.

============== ==================================================================
File           SHA-256
============== ==================================================================
6_final.odb    37e02c55881293b0cbebec4a463115643aa1e079d9202fa60e45823caf757e4e
6_final.sdc    2a61fbb52263921664a57eb0a383755f2f87e92e45709b85840eff6e6678011c
6_final.def    0e9992488465da2363f84f41bdc5dd1919e162ae2f7da98c6157942e9f8a07d8
6_final.v      9c1801b90d7a482e7dffb8e01a24ad4c1204f3ed02d2f085e4f9275bf2a7ab9d
============== ==================================================================

The GDS writer stamps the time of writing into the library and structure
headers, so two builds of the same layout differ in those bytes alone
(2,184 bytes of 46.4 MB between this build and the working build).
``scripts/gds_digest.py`` hashes the stream with those dates cleared, and
gives 167c51dfda1e07f44ab504cfd522c974e3bc52c50b227f1fd4e85a0a80d16d5f for
this build, for the working build and for the clean release 1.3 build of
7b75282 (``eco/release_1_2_gds.digest``). The DEF, netlist, database and
constraints of those three builds are byte-identical.

The top with the changed partition starts from release 1.2's top in the
same way. In the same clone of 9451f4b, ``make snare_top-final`` (3 min
29 s at 4 threads, 2026-12-23) rebuilt the top, and the table below gives
the SHA-256 of the files that the top's change stage copies or reads.
``eco/release_1_2_top.sha256`` holds the same values, and the GDS digest
without dates, 54aa8ae1f34653854f905cf713602c0980d80ff6686d7fb0db336d4969e9ca74,
stands in ``eco/release_1_2_top_gds.digest``. The working build and the
clean build of release 1.4 (41bc5d7) give the same values. The top's
change stage and ``make eco-compare`` check the top against them, and the
partition's stage and ``make eco-compare`` check the partition's GDS
against ``eco/release_1_2_gds.digest``.

============== ==================================================================
File           SHA-256
============== ==================================================================
6_final.odb    1cfa46dc3b02bd856fcd71fe99a2e44ed82a50b81e1a157c4630604735a89f31
6_final.sdc    bc4536c4a86754299c682c3a6ff18348e849e37169d652e6d6ced80ea3a9baa7
6_final.def    77fd0f2af958a49a772f350d14f6cd6936ab65de86bf98a759be8ea61649824a
6_final.v      3d2dc69212989e3990153e582ca6a5ed59ef33fedea9aab6d7507b40d8a15ea5
6_1_fill.odb   5a7f3aed6ef8ed0cc4039dc0059313116da6eee4f2f01664d5451dfa800a52a4
6_1_fill.sdc   bc4536c4a86754299c682c3a6ff18348e849e37169d652e6d6ced80ea3a9baa7
============== ==================================================================
