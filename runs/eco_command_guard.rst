.. ============================================================================
.. eco_command_guard.rst
.. Command guard of the channel partition in release 1.3
.. ============================================================================

==========================================
Command guard of the channel partition
==========================================

1 Change under test
===================

In release 1.2 the channel partition ``snare_channel`` takes an arm
(``cmd_op`` 0) in any state and a release (``cmd_op`` 3) in SEARCHING,
whether or not ``stat_done`` is high. Either command reaching a searching
channel before ``stat_done`` would let the builder write the tree while
the walkers still read it (Interface Specification, section 9).
The top never sends one, but nothing in the partition prevents it. Release
1.3 changes ``snare_channel_ctrl`` so that both commands are ignored while
a search runs, that is in SEARCHING with ``stat_done`` low. All other
outcomes are meant to stay as they were. The change is held as a patch,
and ``make eco-rtl`` writes the patched copy to the build folder.

The testbench ``tests/eco/command_guard_tb.sv`` instantiates
``snare_channel`` alone and reads only its ports, so the same file runs on
the RTL and on the routed netlist. Its targets are in
``tests/eco/eco_bench.mk``.

2 Testbench
===========

2.1 Record and memory
---------------------

Every run resets the partition, arms it and streams a record of 40
segments (2,560 beats) through ``in_*``, with ``in_seg_start`` on beat 0
and on the beat that closes the record. The bench then sends one search
and serves the partition's reads from the same samples, at word
``cfg_base + beat``. The tree itself stays inside the partition, so only
leaf segments are read from the bench. Events are placed in segments 1,
3, 5 and 6 of L0 words 0, 2 and 4, so that the walks skip L0 words 1 and
3. The event of segment 5 completes in segment 6, across a segment
boundary.

The search is run with the settings below, which are the same in every
run. Cycle n of a search ends with the nth rising edge after the one that
takes the search command. A command sent in cycle n is taken at that
edge, and an output read in cycle n is the value that the edge before it
left.

=============================== ===============================================
Setting                         Value
=============================== ===============================================
``cfg_low``, ``cfg_high``       0x40, 0xC0
``cfg_kinds``                   0xF (all four kinds)
``cfg_base``                    0x012340
``fetch_req_ready``             Low in cycles n with n mod 5 = 4
``hit_ready``                   Low in cycles n with n mod 7 = 2 or 3, or
                                n mod 23 = 11
Read latency                    3 + (5k mod 6) cycles for read k, counted
                                from 0. One read returns a cycle, the oldest
                                of those due.
``in_*`` during the search      One beat every cycle, ``in_seg_start`` in
                                cycle 7 and every 40 cycles after it
=============================== ===============================================

The beats streamed during the search carry segment starts, which a
guarded channel ignores. A channel that took the arm would start building
a new record on them while its walkers still read the tree. That was not
observed here, because the bench ends a run as soon as the state has left
SEARCHING.

The walkers' slot frame runs freely from reset, so every run begins with
a reset and a fresh build. The search command then lands at the same
cycle after reset in every run, and a run without a command in it repeats
the clean run cycle for cycle.

2.2 Points of injection
-----------------------

The clean run is made first and serves as the reference. Each point below
is then run twice, once with the arm first and once with the release
first. The two commands are sent in consecutive cycles, one cycle each.
Every point is found from the partition's ports, so the bench needs no
internal name of the netlist. The cycles are those of the runs in
section 3.

======= =============================== ============= ===========================================
Point   Where                           Cycles        Found from
======= =============================== ============= ===========================================
\(a)    First cycle of the search       1 and 2       The cycle after the search command, where
                                                      ``stat_state`` first reads SEARCHING
\(b)    During the walks                13 and 14     The first cycle in which
                                                      ``stat_node_words`` reads half the clean
                                                      run's count (2 of 4), so that node words
                                                      are still read after it. The walks end
                                                      at cycle 20 (``stat_walk_cycles``).
\(c)    During a leaf fetch             1996 and 1997 The two cycles after the
                                                      ``fetch_req_valid`` and
                                                      ``fetch_req_ready`` handshake of the 678th
                                                      read, half of the clean run's 1,357. The bench
                                                      checks that this read's return is still
                                                      outstanding in both cycles.
\(d)    Before ``stat_done`` rises      3979 and 3980 The clean run's ``stat_done`` reads high
                                                      from cycle 3981, so the second command is
                                                      taken at the edge where it rises.
======= =============================== ============= ===========================================

2.3 Checks
----------

Each injected run must end exactly as the clean run. The table below gives
what is compared and what else the bench checks. A failure is reported
with ``$error``, and the log then ends without ``BENCH PASS``.

=================================== ===================================================
Check                               Pass condition
=================================== ===================================================
State during the search             ``stat_state`` reads SEARCHING in every cycle until
                                    ``stat_done`` is high
End of the search                   ``stat_done`` first high in the same cycle as in
                                    the clean run. It is waited for up to 1,000
                                    cycles past that cycle.
Hits                                Same number and order, with equal ``hit_index``,
                                    ``hit_arm_index``, ``hit_kind``, ``hit_value`` and
                                    ``hit_watermark``
Statistics at ``stat_done``         Equal ``stat_node_words``, ``stat_leaves``,
                                    ``stat_hits``, ``stat_walk_cycles``,
                                    ``stat_search_cycles``, ``stat_state`` and
                                    ``stat_length``
Release at ``stat_done``            Sent in the first cycle with ``stat_done`` high,
                                    ``stat_state`` reads READY after it
Arm at ``stat_done``                Closes the second clean run, ``stat_state`` reads
                                    ARMED after it
After ``stat_done``                 ``hit_valid`` and ``fetch_req_valid`` low for 8
                                    cycles
Reads                               Inside the record, no tag reused while outstanding,
                                    no unknown bits
Abort                               Sent at the point of (c), ``stat_done`` rises with
                                    no read outstanding, no read taken more than one
                                    cycle after the abort, the hits delivered are the
                                    first ones of the clean run, walk cycles fewer than
                                    search cycles and search cycles fewer than in the
                                    clean run, release then taken
Clean run                           At least 8 hits, 2 node words and 8 reads, and
                                    ``stat_hits`` equal to the hits received
=================================== ===================================================

The expected failure on release 1.2 is recognized by the bench's own
report of a guard point that "differs from the clean run". A run that
exits non-zero without such a report, for example after a crash or at
the bench's time-out at 4 ms of simulated time, does not count as the
expected failure.

3 Results
=========

3.1 Release 1.3
---------------

The bench was first run on the working tree of commit c66abe8, with
``tests/eco/eco_bench.mk`` given to make as a second makefile. That tree
held the release 1.3 patch and an earlier draft of the change on four
spares of group 3 (two ``sg13g2_inv_1``, the ``sg13g2_a21oi_1`` and the
``sg13g2_nor2_1``), in which the NOR2 drove the decode itself and ten nets
changed. Its routed netlist was written at 20:16:58 on 2026-12-22 (SHA-1
549e32e571e6dbd8bc574fbd4d53db4ba62b157a), and
``make -f Makefile -f tests/eco/eco_bench.mk eco-guard`` passed on the
patched RTL and on that netlist in 5.3 s.

The change that landed in release 1.3 uses five spares of group 3: the
two ``sg13g2_inv_1``, the ``sg13g2_a21oi_1``, the ``sg13g2_nor2_1`` and
the drive-4 buffer ``sg13g2_buf_4``. The NOR2 drives only the buffer, the
buffer drives the decode, and eleven nets change (Release 1.3 metal-only
change, section 2). Its routed netlist has SHA-1
9b391671250da85cf6613014f4f2827237cdebd1. On the clean checkout of
7b75282, ``make signoff`` ran ``eco-guard`` on the patched RTL and on that
netlist, and the part passed in 3 s (Release 1.3, section 2). Both runs
printed the lines below, which are also those of the four-spare draft::

    PASS  clean run: stat_done at cycle 3981, 21 hits, 4 node words, 12 leaves, 1357 reads, walk 20 and search 3980 cycles
    PASS  release at stat_done taken: stat_state 3
    PASS  clean repeat: same hits and statistics, arm at stat_done taken, stat_state 1
    PASS  guard (a) first cycle: arm, release at cycles 1 and 2 of the search (first cycle in SEARCHING) ignored, 21 hits and statistics as in the clean run
    PASS  guard (a) first cycle: release, arm at cycles 1 and 2 of the search (first cycle in SEARCHING) ignored, 21 hits and statistics as in the clean run
    PASS  guard (b) node reads: arm, release at cycles 13 and 14 of the search (2 of 4 node words read) ignored, 21 hits and statistics as in the clean run
    PASS  guard (b) node reads: release, arm at cycles 13 and 14 of the search (2 of 4 node words read) ignored, 21 hits and statistics as in the clean run
    PASS  guard (c) leaf fetch: arm, release at cycles 1996 and 1997 of the search (read 678 of 1357 outstanding) ignored, 21 hits and statistics as in the clean run
    PASS  guard (c) leaf fetch: release, arm at cycles 1996 and 1997 of the search (read 678 of 1357 outstanding) ignored, 21 hits and statistics as in the clean run
    PASS  guard (d) before stat_done: arm, release at cycles 3979 and 3980 of the search (stat_done high from cycle 3981) ignored, 21 hits and statistics as in the clean run
    PASS  guard (d) before stat_done: release, arm at cycles 3979 and 3980 of the search (stat_done high from cycle 3981) ignored, 21 hits and statistics as in the clean run
    PASS  abort at cycle 1996 of the search: stat_done at cycle 2007, 13 of 21 hits, walk 20 and search 2006 cycles
    PASS  rtl_1_3: exit 0, BENCH PASS
    ...
    PASS  routed_1_3: exit 0, BENCH PASS

The 21 hits of the clean run cover all four event kinds. Three of them
complete in the segment after their arming sample (index 3082 armed at
3071, 11274 at 11263 and 19466 at 19455).

3.2 Release 1.2
---------------

``make -f Makefile -f tests/eco/eco_bench.mk eco-guard-release-1-2``
passed in 4.5 s, because both runs failed as expected. The RTL and the
routed netlist printed the same lines. At every point the first command
moved the channel out of SEARCHING in the next cycle, to ARMED after an
arm and to READY after a release. The first report, the last point and
the two verdicts were::

    ERROR: tests/eco/command_guard_tb.sv:237: guard (a) first cycle: stat_state 1 at cycle 2 of the search (clean run: 4 until stat_done) differs from the clean run
    FAIL  guard (d) before stat_done: release, arm from cycle 3979 of the search (stat_done high from cycle 3981), checks that differ from the clean run: 1
    BENCH FAIL: 8 errors
    PASS  rtl_1_2: fails as expected, exit 1, 8 differences reported
    PASS  routed_1_2: fails as expected, exit 1, 8 differences reported

The table below compares the two releases. The clean runs, the commands
at ``stat_done`` and the abort pass on both.

=============================== ==================== ====================
Run                             Release 1.2          Release 1.3
                                (RTL and routed)     (RTL and routed)
=============================== ==================== ====================
Clean run and its repeat        Pass                 Pass
Release and arm at stat_done    Pass                 Pass
\(a) first cycle, both orders   Fail, left SEARCHING Pass
\(b) node reads, both orders    Fail, left SEARCHING Pass
\(c) leaf fetch, both orders    Fail, left SEARCHING Pass
\(d) before stat_done, both     Fail, left SEARCHING Pass
Abort at cycle 1996             Pass                 Pass
Exit, last line                 1, BENCH FAIL        0, BENCH PASS
=============================== ==================== ====================

In a trial by hand on the RTL, the patched file was changed to guard
only the state and still pass the arm to the builder. The bench failed
on it at every point with ``stat_length 0``, and at the points (a) to (c)
also with fewer hits (0, 0 and 13 of 21). That file is not kept.

3.3 Verdicts on bad inputs
--------------------------

Both verdicts were run on the input that they must reject, and the
expected-pass netlist run was given a missing file. Each of the
commands below behaved as required.

=========================================== ==============================================
Command (``make -f Makefile -f ...``)       Outcome
=========================================== ==============================================
``eco-guard-bad``                           Passed. The pass verdict rejected release
                                            1.2's RTL (``FAIL  bad_rtl_1_2: exit 1``).
``eco-guard-release-1-2-bad``               Passed. The expected-failure verdict rejected
                                            the patched RTL (``FAIL  bad_rtl_1_3: exit 0
                                            without a reported difference``).
``eco-guard-netlist``, file missing         Failed with ``CHANNEL_ECO_ROUTED`` set to a
                                            missing file, printing ``FAIL  routed_1_3:
                                            routed netlist ... is missing``, and make
                                            exited 2.
=========================================== ==============================================

3.4 Verilator
-------------

The bench was built on the patched RTL with Verilator 5.046
(``verilator --binary --timing -j 4 -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD``)
in 54.4 s and ran in 0.16 s. It printed the same lines as the simulator's
run in section 3.1, ending with ``BENCH PASS``, and exited 0. The two
waivers are for the RTL files, which carry no timescale and use the port
name ``abort``. Without them the build stops on 21 such warnings, none of
them in the bench. Built the same way on release 1.2's RTL, the bench
stopped at its first ``$error`` (point (a)) and exited 1. This trial is
not part of make.

3.5 Release 1.4.1
-----------------

Release 1.4.1 keeps release 1.3's RTL patch and makes release 1.4's
change on six spares of group 3 below Via3 (Release 1.4 metal-only
change). On the clean checkout of the release commit, c12b63f, ``make
signoff SIGNOFF_ARGS=--record`` ran the three parts below on 2026-12-23
(Release 1.4.1, section 2). The routed netlist of the changed partition
that ``eco-guard`` read has SHA-1
49c7f65f6b9fa9985596282da5007377db2bd1f0. The part passed in 6 s, and the
netlist run printed the same twelve check lines as the RTL run and as
release 1.3's runs in section 3.1, ending with::

    PASS  abort at cycle 1996 of the search: stat_done at cycle 2007, 13 of 21 hits, walk 20 and search 2006 cycles
    PASS  routed_changed: exit 0, BENCH PASS

``eco-guard-release-1-2`` passed in 5 s because both of its runs failed
as expected, at all eight guard points, and ``eco-guard-survivor-17``
passed in 2 s because the bench failed on the unguarded arm at the same
eight points::

    PASS  rtl_1_2: fails as expected, exit 1, 8 differences reported
    PASS  routed_1_2: fails as expected, exit 1, 8 differences reported
    PASS  survivor_17: fails as expected, exit 1, 8 differences reported

3.6 Release 1.5
---------------

From release 1.5 the guard is part of the partition's RTL, and both levels
are laid out again from it, so the bench runs on the RTL and on the
partition's own routed netlist. Its targets are ``command-guard``,
``command-guard-survivor-17`` and ``command-guard-bad`` in the Makefile,
and ``tests/eco/eco_bench.mk`` with the ``eco-guard`` targets runs only at
c12b63f. On the clean checkout of the release commit, f96754a, ``make
signoff SIGNOFF_ARGS=--record`` ran the three parts on 2026-12-23
(Release 1.5, section 2). The routed netlist has SHA-1
47aeaf02c4f09d6358f7a541597344d27455b2f1. Both runs of ``command-guard`` printed
the same twelve check lines as release 1.3's runs in section 3.1, ending
with::

    PASS  rtl: exit 0, BENCH PASS
    PASS  routed: exit 0, BENCH PASS

``command-guard-survivor-17`` applies ``tests/cases/arm_unguarded.patch``
to the control, and the bench failed at all eight guard points::

    PASS  survivor_17: fails as expected, exit 1, 8 differences reported

In ``command-guard-bad`` the pass verdict rejected that copy and the
failure verdict rejected the RTL. Release 1.2's RTL and netlist are no
longer built, so the bench was not run on them in release 1.5.

4 Limits
========

The bench uses one record and one configuration. Other outcomes of the
commands (an arm in ARMED, BUILDING or READY, a release outside
SEARCHING, a search outside READY) are not exercised, apart from the arm
in IDLE that starts every build, and are left to the equivalence of the
change with its RTL. The netlist runs use the kit's cell models without
timing. The Makefile includes ``tests/eco/eco_bench.mk``, so its targets
run without naming it, and ``make signoff`` runs ``eco-guard``,
``eco-guard-release-1-2`` and ``eco-guard-survivor-17``. The commands of
sections 3.1 and 3.2 name it with ``-f`` because they ran on c66abe8,
whose Makefile did not yet include it.
