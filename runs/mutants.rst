.. ============================================================================
.. mutants.rst
.. Surviving mutants and the tests that answer them
.. ============================================================================

=================================
Surviving mutants
=================================

1 Survivors
===========

The whole sign-off runs on the layouts of commit 14ba071 passed the
mutation bars at both levels (partition 27 of 30 and 19 of 20 in control,
top 27 of 30 and 20 of 20), and left the survivors below. Each was
reproduced on sign-off's own mutated netlist (``+signoff_mutant=N``) with
the bench built as sign-off builds it.

Sign-off draws two sets of mutants at each level: the main draw ``all``,
numbered from 0, and the control draw, numbered from 90. The table below
gives the draw of each survivor.

========= ======= ====== ======================================================= ===============
Level     Draw    Number Change                                                  Answer
========= ======= ====== ======================================================= ===============
top       all     6      walkers: case match ``LEVEL_L0`` stuck at 0 in          killed by a new
                         ``read_word`` (channel 2)                               check
partition all     3      qualify: child 2's own low flag inverted in walker      killed by a new
                         3's falling-edge term                                   check
partition all     0      leaf scanner: ``!event_valid`` dropped from ``idle``    no effect
top       all     8      tree: ``l0_read`` ignores ``rd_level[1]``               no effect at
                                                                                 the ports
top       all     24     SRAM 64x64 wrapper: read enable held during writes      test mode only
partition control 101    walkers: walker 2 decides in the abort cycle            not caught
partition all     7      fetch mux: round robin replaced by fixed priority       killed by the
                                                                                 check of
                                                                                 section 4
========= ======= ====== ======================================================= ===============

2 New checks
============

Two checks were added to the bench (commit 08ca422):

- The short-record search of run ``edges`` now uses every event kind and
  the first thresholds, with a rising edge at the start of the last L0
  word, so that every old child past the record's end would qualify if it
  were taken as present. Survivor 6 then fails ``edges`` with seeds 1 and
  2 (``eos0 ch2 ... leaves 25, expected ... leaves 22``).
- Run ``record_ends`` gains a falling-edge search of a 160-beat record
  whose segment 1 holds only high samples and falls into segment 2, the
  last one, which holds a further falling edge. The search is repeated,
  each round one ring cycle later, until the walker field of
  ``mem_req_tag`` shows that all four walkers have fetched the record,
  and fails after 16 rounds. Survivor 3 then misses a hit there.

With both checks all 12 bench runs pass on the RTL, and the 12 runs took
30.9 s in Verilator against 33.8 s before.

3 Survivors left
================

- Survivor 0: ``event_valid`` is set only when a slot that is already
  full is loaded, and slots are released in order, so ``slot_full`` is
  non-zero whenever ``event_valid`` is high. The term is redundant.
- Survivor 8: an L2 read also reads the L0 macros, but ``rd_data`` selects
  the L0 register only two cycles after an L0 read, when it holds that
  read's data. No output uses the extra read.
- Survivor 24: during build writes the macro model passes the write data
  to ``A_DOUT``. In functional mode that output is used only two cycles
  after an L1 read, which reloads it. It could show only through a scan
  capture, which the bench does not compare.
- Survivor 101: the abort clears the walker and claim state first, and the
  mutant adds at most one tree read to an aborted search's counts, which
  the interface bounds from above only. A test would need a cycle-exact
  reference for the abort, which the bench does not have.

These four stay as survivors. Survivor 7 changes only the order of walker
tags at ``mem_req_tag``, and section 4 gives the check that now answers it.

The bars pass with the survivors. The whole runs with the checks of
section 2 caught 28 of 30 in the main draw at each level, with survivors 0
and 7 in the partition's and 8 and 24 in the top's. In the control draws
they caught 19 of 20 in the partition, with survivor 101, and 20 of 20 in
the top, where sign-off set mutant 99 (``eos_second`` never reset) aside by
rule and drew another.

4 Walker order check
====================

The Interface Specification, Section 5.6, gives the walker order at the
memory port as round robin. Run ``workload`` now ends with a search of its
full records for negative runts only. Segment 4 of every L0 word qualifies
and no runt completes, so all four walkers of every channel keep fetching
and none waits on the hit merge. After 8,192 reads the bench holds
``mem_req_ready`` low for 64 cycles, long enough for every outstanding read
to return and be scanned, so every walker has a request pending at the
release. Of each channel's requests after the release, the first three may
have been selected before the hold. Each of the next two runs of four must
come from four different walkers, and every walker must have fetched before
the hold. An arm that enables no channel then aborts the search.

Survivor 7 was applied to a copy of the RTL with
``tests/cases/fetch_mux_fixed_priority.patch``, which holds the pointer of
``snare_fetch_mux`` at its reset value, as the mutant does:

::

    patch -s -o <copy>/snare_fetch_mux.sv rtl/snare_fetch_mux.sv \
        tests/cases/fetch_mux_fixed_priority.patch

The bench was built on that copy in Verilator, with the options of
sign-off's bench build, and in the simulator with the options of
``run_sim``, and run with ``+test=workload``. Both runs end in
``BENCH FAIL (12 errors)``. In Verilator walker 2 of every channel made no
request before the hold, and walker 0 took nearly every grant after it:

::

    ERROR 2401897.0 ns: walker order: only walkers 1011 of channel 0 fetched before the hold
    ERROR 2402748.6 ns: walker order: channel 0 requests 4 to 7 after the hold come from walkers 0 0 0 | 0 0 0 0 1 0 0 0
    CHECK walker order after a held port   FAIL walkers 0 0 0 | 0 0 0 0 1 0 0 0, 0 0 0 | 0 0 0 0 0 0 0 0, ...

The bench built as sign-off builds it on the partition's mutated netlist
gives the same 12 errors with ``+signoff_mutant=7`` and passes with no
mutant selected. On the unchanged RTL all 12 runs pass in both simulators,
and the check reads:

::

    CHECK walker order after a held port   PASS walkers 0 1 2 | 3 0 1 2 3 0 1 2, 0 1 2 | 3 0 1 2 3 0 1 2, ...

The table below gives run ``workload`` in Verilator on the unchanged RTL,
both runs back to back on the same machine. The core cycles are those of
the run's passthrough check.

============ =========== ========
Bench        Core cycles Run time
============ =========== ========
Before       298,784     4.03 s
With check   307,924     4.23 s
============ =========== ========

5 Sign-off with the walker order check
======================================

The whole sign-off runs of ``make signoff`` at commit 21153f4
(runs/signoff_make.rst) ran the bench with this check. The table below
gives their mutant figures.

========= ======= ========== ============ ===================================
Level     Draw    Caught     Bar          Survivors
========= ======= ========== ============ ===================================
partition all     29 of 30   85%          0
partition control 19 of 20   70%          101
top       all     28 of 30   85%          8, 24
top       control 20 of 20   70%          none (mutant 99 set aside by rule)
========= ======= ========== ============ ===================================

Survivor 7 of the partition is now caught by the walker order check, as
section 4 foresaw. The four survivors left are those of section 3, with
their reasons there; the partition's draw also had two mutants and the
top's one that sign-off proved equivalent.

6 Equivalence proofs of survivors 0 and 8
=========================================

Survivors 0 and 8 were written as patches and compared with the RTL by the
equivalence check, each at a level that holds it. The make include
``tools/mutant_proofs.mk`` holds the command lines, and the runs below were
made on the work tree at commit 66203c1, one proof at a time, with the
commands below.

::

    make -f Makefile -f tools/mutant_proofs.mk mutant-proof-<name> BUILD=<build>
    make -f Makefile -f tools/mutant_proofs.mk mutant-proofs BUILD=<build>
    make -f Makefile -f tools/mutant_proofs.mk mutant-proofs-bad BUILD=<build>
    make -f Makefile -f tools/mutant_proofs.mk mutant-trials BUILD=<build>

Each proof writes the reference of one side from its RTL, synthesizes the
other side, and compares the two from a reset of three clock cycles with
``rst_n`` low. The check's mode shows only that every run of the candidate
is a run of the reference, so each survivor is checked with the RTL as the
reference (forward) and with the mutant as the reference (reverse).
``mutant-proofs`` passes only when every proof ends with exit 0. Exit 2 is
no answer and fails it. ``mutant-proofs-bad`` passes when no bad case ends
with exit 0, and its table shows whether each was rejected with a
difference (exit 1) or without an answer (exit 2). The table below gives the patches in
``tests/cases``.

============================= ========================= ==========
Patch                         Mutant                    Role
============================= ========================= ==========
``scanner_idle_event.patch``  partition, all, 0         survivor
``tree_l0_read_level.patch``  top, all, 8               survivor
``scanner_class_load.patch``  partition, all, 23        bad case
``tree_root_child.patch``     partition, all, 4         bad case
============================= ========================= ==========

6.1 Survivor 0
--------------

The proof runs at the ports of ``snare_leaf_scanner``. Both directions end
equivalent, with exit 0, from a reset of three clock cycles, with the
registers free and glitches on clocks and resets not looked for. The
proof's closing lines are quoted in ``tools/mutant_proofs_log.rst``,
section 1.

The mutant changes ``idle`` in the same cycle, so the proof rests on a
relation between registers that the check found itself, namely that
``slot_full`` is not zero while ``event_valid`` is high. The proof holds
for every input sequence of the scanner after a reset. The rest of the
partition sees a scanner only at its ports, so it covers all four scanners
and the partition's ports. It does not cover a start without a reset, which
test mode gives by holding the synchronized reset off, nor glitches on
clocks and resets. A first trial on the whole partition, with the macros as
cells, ended with exit 2 after 838 s ("no relation between the registers
was found"), which is why the proof was moved to the scanner. The bad case,
mutant 23, ends with exit 1 and a difference at ``hit_arm_index[12]``.
Survivor 0 is proved redundant.

6.2 Survivor 8
--------------

The mutant reads the L0 macros during L2 reads, so a check that compares
the macros at their pins sees a difference. Both designs therefore take
``tests/mutant_proofs/snare_sram_512x64_cut.sv`` in place of the L0
wrapper. The array becomes a box whose write enable, address, data and mask
are compared, and whose read value is free in each cycle but the same in
both designs. The wrapper's output register takes that value on a read and
holds it through writes, as the kit's and the bench's macro models do. The
cut is sound, because with equal write pins both arrays hold the same
words, so two reads in one cycle at one address return one value, and the
proof holds for every value. A behavioural model of the 2 x 32,768 bits was
not tried.

On the bare partition (``mutant-trials``) the check ends with exit 1 after
14 s, at the write pin of the second L0 array in frame 38. The inputs of
that difference were replayed on the RTL in the simulator with the bench's
macro models. An arm reaches the channel in SEARCHING while its walkers
still read, the builder starts the new record, and an L0 write meets an L2
read in one cycle. The unmutated tree's own check (no read with a write in
one cycle) fails there, and the mutant also writes the other L0 macro of
that word. With such arms taken out, a second trial found a release in
SEARCHING before ``stat_done``, which leaves the walkers reading in READY,
followed by an arm.

The top's control sends an arm or a release to a searching channel only at
the end of a search, when every enabled channel shows ``stat_done``, and the
bench reaches the partition only through the top, so neither sequence can
kill survivor 8. ``tests/mutant_proofs/snare_channel_commanded.sv`` wraps
the partition and drops an arm or a release in SEARCHING before
``stat_done``, and the proof runs on that wrapper. It ended without an
answer (exit 2) when its budget ran out at 842 s, having found no relation
between the registers of the two designs (``tools/mutant_proofs_log.rst``,
section 2). A second run, with the registers that no reset sets chosen
after the reset and a budget of 1200 s, ended the same way at 1107 s.
The bad case on the same wrapper, mutant 4, which sign-off caught, also
ended with exit 2 after 1655 s. The check thus cannot decide this level
within these budgets, either way. Survivor 8 is neither proved nor killed,
and its reason stays that of section 3. The command rule of the wrapper was
read from the top's control and is not checked by any proof here.

6.3 Runs
--------

The table below gives the runs. The times are the wall time of the check
alone. The bad case of the scanner ran on 1 thread and all other runs on 4.
The last ``mutant-proofs`` run, with ``MUTANT_WALL_S=120``, took 234 s and
failed (make exit 2) on the two survivor 8 proofs.

====================================== ========= ========= ====== ==== ======
Proof                                  Level     Reference Budget Exit Time
====================================== ========= ========= ====== ==== ======
``scanner_idle_event``                 scanner   RTL       120 s  0    2 s
``scanner_idle_event_reverse``         scanner   mutant    120 s  0    2 s
``scanner_class_load`` (bad)           scanner   RTL       1800 s 1    5 s
``tree_l0_read_level_bare``            partition RTL       300 s  1    14 s
``tree_l0_read_level``                 wrapper   RTL       900 s  2    843 s
``tree_l0_read_level``, chosen start   wrapper   RTL       1200 s 2    1108 s
``tree_l0_read_level``                 wrapper   RTL       120 s  2    111 s
``tree_l0_read_level_reverse``         wrapper   mutant    120 s  2    111 s
``tree_root_child`` (bad)              wrapper   RTL       1800 s 2    1655 s
====================================== ========= ========= ====== ==== ======

``mutant-proofs-bad`` ran before its rule was set to pass on any exit but
0, and then failed on ``tree_root_child`` (exit 2) after 1,660 s in all.

``make mutant-proofs`` then ran once more with the default budget of
1,800 s, on the work tree of commit 0ccec77, and closed as follows:

::

    PASS  scanner_idle_event           exit 0        3 s
    PASS  scanner_idle_event_reverse   exit 0       11 s
    FAIL  tree_l0_read_level           exit 2     1683 s
    FAIL  tree_l0_read_level_reverse   exit 2     1685 s

The target fails, as it must while survivor 8 is undecided, and stays a
listed miss. No run was made at the top with the top's control in place
of the wrapper, and the reverse proof of survivor 8 had only 120 s.

7 Tests for survivors 24 and 101
================================

Survivors 24 and 101 are gaps in the testbench, and each now has a check
that kills it. Both mutants were written as patches
(``tests/cases/sram_read_during_write.patch``, which changes every 64x64
wrapper where the mutant changes one, and
``tests/cases/walker_decides_in_abort.patch``) and applied to a copy of
the RTL, on which the bench was built in Verilator with the options of
sign-off's bench build.

7.1 Survivor 101
----------------

In the RTL every walker's ``decide`` includes ``~abort`` and the abort
clears ``searching``, so the last node word of an aborted search is read at
the latest in the cycle before the abort. ``stat_done`` needs ``walk_done``,
which cannot rise before the cycle after the abort, so an aborted search
always reports fewer walk cycles than search cycles. The Interface
Specification, section 6.2, now states this, and ``compare_words`` fails
any aborted search whose walk cycles equal its search cycles. Run
``workload`` also aborts its walk-bound search 8 times, with the arm
written one ring-clock cycle later in each round (25 ring cycles are 128
core cycles), so that the abort meets successive walker slots. No leaf
qualifies in that record, so each channel finishes in the cycle after the
abort. On the RTL the check reads::

    CHECK walk aborted between reads       PASS 32 of 32 ends read just before the abort

With the patch, run ``workload`` ends in ``BENCH FAIL (12 errors)``. Rounds
0, 3 and 7 fail on all four channels::

    ERROR 2071449.4 ns: walk aborted 0: eos1 ch0 n2 search 212 walk 212, a node word read after the abort

7.2 Survivor 24
---------------

Release 1.2 removed this check and signs off with the kit's models again
(section 9.1); this section records the check as release 1.1 had it.

A check on the macro pins was first written as a ``bind`` in the bench,
which sign-off's design check refused as a bench that reaches inside the
design. The check now stands in the project's models of the three SRAMs
(``tb/models``), which report an error when a macro sees ``A_MEN``,
``A_WEN`` and ``A_REN`` high at one rising clock edge, and both sign-off
configurations name these models for the macros. Every wrapper drives
``A_REN`` as ``select & ~write``, so no state of the flops, random starts
and scan shifting included, can raise it (design specification, section
2.2). With the patch, 11 of the 12 runs stop at the model's error, for
example::

    [17307000] %Error: RM_IHPSG13_1P_64x64_c2_bm_bist.sv:55: Assertion failed in snare_tb.dut.u_channel0.u_tree.g_l1[0].u_sram.u_macro: snare_tb.dut.u_channel0.u_tree.g_l1[0].u_sram.u_macro: write with A_REN high

Run ``test_mode`` builds no record and passes.

7.3 Runs
--------

On the unchanged RTL all 12 runs end in ``BENCH PASS`` with the kit's macro
models and with the project's. Back to back on this machine, the 12 runs
took 21.9 s before the new checks and 22.1 s with them (``workload`` 4.35
and 4.46 s). Sign-off was run with ``--only design,bench,mutants,coverage``
on the work tree with the new bench, before commit 70021e0, at each level with
the kit's models and with the project's (the latter from copies of the
configurations with the model lines, which commit 70021e0 then added). The
table gives the caught counts.

========= ======= ============== ========== ===============================
Level     Draw    Macro models   Caught     Survivors
========= ======= ============== ========== ===============================
partition all     kit            29 of 30   0
partition control kit            20 of 20   none, 101 caught by ``workload``
top       all     kit            28 of 30   8, 24
top       control kit            20 of 20   none, 99 set aside by rule
partition all     project        29 of 30   0
partition control project        20 of 20   none
top       all     project        29 of 30   8, 24 caught by ``backpressure``
top       control project        20 of 20   none, 99 set aside by rule
========= ======= ============== ========== ===============================

Sign-off's gate-level simulation of the bench with the project's models
passed at both levels on the layouts of commit a932619 (``--only
design,bench,gatesim``: 22 of 22 items in the partition, 24 of 24 at the
top). The bench was not run in the simulator named in ``tools/`` with the
new checks.

8 Sign-off of release 1.1
=========================

The whole sign-off runs of ``make signoff`` on a clean checkout of commit
50edf2c (runs/release_1_1.rst) ran the bench with the checks of section 7 and
the project's SRAM models. The table below gives their mutant figures,
which the README repeats.

========= ======= ========== ============ ===================================
Level     Draw    Caught     Bar          Survivors
========= ======= ========== ============ ===================================
partition all     29 of 30   85%          0
partition control 20 of 20   70%          none
top       all     29 of 30   85%          8
top       control 20 of 20   70%          none; mutant 99 set aside by rule
========= ======= ========== ============ ===================================

Survivors 24 (top) and 101 (partition) are caught. Sign-off proved two
mutants of the partition's main draw and three of its control draw, and
one of the top's main draw, equivalent and drew others. The top's report
closes its mutant check with these lines::

    PASS  mutants      2 of 2 items passed, 632 s
            note: survivor 8 (all): rtl/snare_tree.sv:46: u_channel3.u_tree.rd_level[1] stuck at 0 in 'rd_level == LEVEL_L0', in the logic of u_channel3.u_tree.l0_read (Yosys's $logic_not, pin A, bit 1 of 2)
            note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

and the partition's with these::

    PASS  mutants      2 of 2 items passed, 688 s
            note: survivor 0 (all): rtl/snare_leaf_scanner.sv:547: '!event_valid' stuck at 1 in 'assign idle = !head_valid && !fetch_busy && !drain_valid && slot_pending == 4'd0 && slot_full == 4'd0 &&', in the logic of u_scanners.g_walker[0].u_scanner.idle

Survivor 0 is proved equal to the RTL at the leaf scanner's ports (section
6.1). Survivor 8 stays open: the equivalence check gave no answer under the
top's command order (section 6.2), and no test reaches it through the top.

9 Release 1.2
=============

9.1 Survivor 24 again
---------------------

The model check of section 7.2 restated the wrapper's ``select & ~write``
line, so it could catch only this one edit, and it called an error what
the macro's datasheet lists as a legal mode: a write with ``A_REN`` high
is the write-through mode, which passes the written word to ``A_DOUT``.
Both sign-off configurations now name the kit's SRAM models again, and the
check is gone from the project's models, which only the simulator's own
runs use. The design specification, section 2.2, now says that no
read-data path relies on what ``A_DOUT`` shows after a write, in place of
the sentence that every path relied on it holding.

Survivor 24 raises ``A_REN`` on the writes to the 64x64 macros, so that
``A_DOUT`` shows the written word. The L1 read-data register takes
``A_DOUT`` in every cycle, but the walkers form their flags from
``rd_data`` only two cycles after an L1 read, which has reloaded
``A_DOUT`` by then, and the tree is written only in BUILDING and read only
in SEARCHING. In functional mode the mutant therefore reaches no port. It
could show only through a scan capture after a write. Sign-off mutates the
RTL, whose scan ports are tied and whose chains the layout flow inserts, so
no capture can be compared at the ports of the mutated design, and the
bench has no test that could kill it. No equivalence proof was tried: it
would need a write-through model of the macro in place of the cut that
section 6.2 uses, and the relation it rests on spans the builder and the
walkers, the depth at which the check gave no answer for survivor 8.
Survivor 24 is listed as a survivor, with that reason.

9.2 Bad cases of the proofs
---------------------------

``mutant-proofs-bad`` and ``mutant-trials`` now pass a case only on exit 1
with the difference that the check names, which the table quotes from the
check's output. Exit 2, no answer, fails. ``tree_root_child``, which ended
with exit 2, therefore no longer serves as a bad case. A new bad case on
the wrapper of section 6.2, ``tree_l0_read_address.patch``, reads the L0
macros at the neighbouring address. It differs at the arrays' address pins
only once a search under the top's command order reads L0, so the check
has to build a record and start a search through the wrapper to find it.
The run of ``make mutant-proofs-bad`` on the work tree of commit b14625e
with this file set closed as follows (4 threads)::

    PASS  scanner_class_load           exit 1        2 s  difference for PO: hit_arm_index[12] (index 0)
    PASS  tree_l0_read_address         exit 1       20 s  difference for PO: u_channel.u_tree.g_l0[0].u_sram.u_array.addr[0] (index 0)

Its trace (``out/difference.vcd``) has 62 time steps from the reset. The
survivor-8 setup can thus find a difference that a read under the top's
command order makes. The new target ``mutant-deep`` keeps the cases whose
difference shows only through the walkers: ``tree_root_child`` and
``tree_l0_select_early.patch``, which selects the L0 read-data register
one cycle early. Both ended with exit 2 within
the 1,800 s budget at 4 threads: ``tree_root_child`` after 1,655 s and
``tree_l0_select_early`` after 1,688 s, the latter with "no trace: runs
made paired registers differ, but no port showed it", 1,552 registers of
the golden side still unknown. ``make mutant-deep`` therefore fails, since
exit 2 is not accepted; it is kept as the record that the check cannot yet
reach a difference that shows only through the walkers, which is also why
survivor 8 stays undecided.

9.3 Command-order check at the top
----------------------------------

The wrapper of section 6.2 assumes that no arm or release reaches a
channel that is searching before it shows ``stat_done``. The top now
asserts that on the command pins of each of its four partition copies
(``g_command_check[k].command_order`` in ``snare_top``), clocked by that
copy's clock, from the first edge that sees the core reset and with test
mode off (RTL changes, section 3). ``make bench`` ran all 12 bench runs in
the simulator with the assertion on the work tree of commit b14625e: all
12 passed, in 20 s. ``make command-order-bad`` patches the top's control
so that an abort is sent as an arm, and the bench run ``abort_segment``
(seed 5) then fails on the assertion of all four copies at the same
clock edge::

    FAIL  test=abort_segment,seed=5    exit 1
    Time: 28259910  Scope: snare_tb.dut.g_command_check[0].command_order
    Time: 28259910  Scope: snare_tb.dut.g_command_check[1].command_order
    Time: 28259910  Scope: snare_tb.dut.g_command_check[2].command_order
    Time: 28259910  Scope: snare_tb.dut.g_command_check[3].command_order

The assertion is part of the RTL that sign-off's bench runs, so every
bench run of sign-off checks the command order as well.

9.4 Sign-off of release 1.2
---------------------------

The whole sign-off of ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit a2e8565, with the kit's SRAM models in both
configurations, closed with SIGNOFF PASS at both levels. Its mutant
figures, from each level's ``report.json``:

========= ======= ============ =========================================
Level     Draw    Caught       Survivors
========= ======= ============ =========================================
Partition all     29 of 30     0 (proved equal, section 6.1)
Partition control 20 of 20     none
Top       all     28 of 30     8 (undecided, section 6.2), 24 (section 9.1)
Top       control 20 of 20     none; draw 99 set aside by sign-off's rule
========= ======= ============ =========================================

The partition's main draw counts 2 more as proved equivalent by sign-off,
the top's 1. Survivor 24 is the edit of section 9.1, drawn in
``u_channel2.u_tree.g_l1[1].u_sram``; it survives now that the kit's
models pass the written word in write-through, as that section reasons.
The sign-off runs of release 1.2 on a clean checkout of commit 9451f4b,
``make signoff`` and ``signoff run --release`` at each level, gave the
same counts and survivors (runs/release_1_2.rst, sections 2 and 3). The
README's counts follow these runs. Sections 1 to 8 record the earlier
runs as they were made.

10 Survivor 8 on release 1.3
============================

Release 1.3 changes the channel control so that the partition itself
ignores an arm (``cmd_op`` 0) and a release (``cmd_op`` 3) while a search
runs, that is in SEARCHING with ``stat_done`` low. These are the command
orders through which survivor 8 differed on the bare partition of release
1.2 (section 6.2), and which the command-order wrapper had to rule out.
Survivor 8 was therefore compared with the RTL on the patched partition
without the wrapper.

The new level of the proofs takes the partition's file list with the
patched control that ``make eco-rtl`` writes, and the L0 wrapper cut at its
read data as in section 6.2. Macros, boxes, held inputs, reset and budget
(1,800 s) are those of the partition level. Make stops if the file list
does not name the patched control, as it did (exit 2) with
``ECO_CHANNEL_RTL`` set to release 1.2's list or left empty on the command
line of ``make -n mutant-proof-tree_l0_read_level_eco``. The two targets
below run on this level, one proof at a time on 4 threads.

========================= ======================================== ============
Target                    Proofs                                   Passes on
========================= ======================================== ============
``mutant-proofs-eco``     survivor 8, forward and reverse          exit 0 each
``mutant-proofs-eco-bad`` L0 read at the neighbouring address      exit 1 with
                          (bad case of section 9.2)                a difference
========================= ======================================== ============

The commands below were run in this order on a work tree whose RTL, RTL
patch and proof files are those of commit 9c66a07, with this level added.
``make mutant-trials`` repeated the release 1.2 trial on the same machine
for comparison. Make exited with 0, 2 and 0.

::

    make mutant-proofs-eco-bad
    make mutant-proofs-eco
    make mutant-trials

Their tables read as follows.

::

    PASS  tree_l0_read_address_eco     exit 1       15 s  difference for PO: u_tree.g_l0[0].u_sram.u_array.addr[0] (index 0)

    FAIL  tree_l0_read_level_eco       exit 2     1654 s
    FAIL  tree_l0_read_level_eco_reverse exit 2     1675 s

    PASS  tree_l0_read_level_bare      exit 1       15 s  difference for PO: u_tree.g_l0[1].u_sram.u_array.write (index 0)

The table below compares survivor 8 on the bare partition of both
releases. Times are those of the check alone. ``make mutant-proofs-eco``
took 55 min 37 s in all.

======= ==================================== ========= ==== ====== ===============
Release Proof                                Reference Exit Time   Outcome
======= ==================================== ========= ==== ====== ===============
1.2     ``tree_l0_read_level_bare``          RTL       1    15 s   differs at the
                                                                   write pin of L0
                                                                   array 1
1.3     ``tree_l0_read_level_eco``           RTL       2    1654 s no answer
1.3     ``tree_l0_read_level_eco_reverse``   mutant    2    1675 s no answer
======= ==================================== ========= ==== ====== ===============

Both directions on release 1.3 ran out of budget. The check found no
relation between the registers of the two designs, and no run that makes a
compared point differ, although runs did make paired registers differ
(1,699 registers of the reference stayed unknown forward, 1,552 reverse).
No difference was found where release 1.2 showed one in 15 s, as the change
intends, and the bad case shows that the level still finds a difference
that a search makes. That is not a proof. The check behaves on the 1.3
partition as it did under the wrapper in release 1.2 (exit 2 after 1,683 s
and 1,685 s, section 6.3), which matches a partition that now keeps the
top's command order itself.

Survivor 8 is therefore neither proved equivalent nor killed on the
release 1.3 partition. It stays a survivor, with the reason of section 3,
and remains a weakness of the bench at release 1.3. ``make
mutant-proofs-eco`` fails, as ``make mutant-proofs`` does. Other work
shared the machine during the runs (load average 19.9 on 15 cores, read
during the reverse proof), so the budget bought less search than on an
idle machine. No run was made with a longer budget, with the registers that
no reset sets chosen after the reset, or at the top of release 1.3.

11 Survivor 17 of the top's release 1.3 draw
============================================

The release 1.3 run of ``make signoff`` on the top with the changed
partition caught 27 of 30 mutants, one fewer than release 1.2's top. The
new survivor, 17, drops the guard from the arm's decode in the patched
control::

    survivor 17 (all): build/eco/rtl/snare_channel_ctrl.sv:55: '~running' stuck at 1 in
    'cmd_valid & (cmd_op == OP_ARM) & ~running', in the logic of u_channel1.u_builder.arm

The top's bench never sends an arm to a searching channel, so nothing at
the top can see the guard. The partition's command-guard bench
(runs/eco_command_guard.rst) sends one at four points of a search, and
``make eco-guard-survivor-17`` runs it on a copy of the patched control
with this mutation (``tests/cases/eco_arm_unguarded.patch``). The bench
failed there at every point::

    PASS  survivor_17: fails as expected, exit 1, 8 differences reported

The sign-off command's mutant run reads only the top's bench, so it still
lists survivor 17; the partition's bench is not among its benches in
release 1.3.

12 Mutants of release 1.4
=========================

Release 1.4 keeps release 1.3's RTL patch, so both levels draw the same
mutants as in release 1.3. The partition's configuration now names the
command-guard bench as an ``[[extra_bench]]``. The command builds it beside
the design's own bench for the mutant run, and in the working build's run
before the release (2026-12-23) no mutant was first caught by it: the
partition caught 29 of 30 and 20 of 20, as before, with survivor 0 left.
The partition's draw holds two mutants of the patched control, neither of
them in the arm's guard. The command counts an extra bench for coverage
and mutants but not at a release, where the figures are the design's own
bench's (96.7% and 100%).

The top caught 27 of 30 and 20 of 20, with survivors 8, 17 and 24.
Survivor 17, the arm decode without its guard, cannot be reached at the
top, because the top's command order never sends an arm to a searching
channel, as its command-order assertion checks in every bench run. It is
listed there with that reason, as survivor 8 is. ``make signoff`` runs
``make eco-guard-survivor-17``, in which the partition's command-guard
bench fails on it at every point (section 11).

13 Survivor 8 with two hours a direction
========================================

Survivor 8 was compared again with the release 1.3 RTL, which release 1.4
keeps, in both directions, with a wall-time budget of two hours and 2
threads each (``make MUTANT_WALL_S=7200 THREADS=2
mutant-proof-tree_l0_read_level_eco`` and its reverse, run side by side on
2026-12-23). The machine was not idle. The change's stages, its sign-off
runs and the release build ran at the same time, and the load average,
read every five minutes, lay between 2.5 and 19.3 on 15 cores.

The table below gives the two runs. Each ended without an answer, before
its two-hour budget was spent, when the share of the budget that the
check sets aside for relating the registers of the two designs ran out.

============================== ====== ======== ============================
Proof                          Exit   Seconds  Outcome
============================== ====== ======== ============================
forward                        2      5,500    ended without an answer
reverse                        2      6,728    ended without an answer
============================== ====== ======== ============================

The check also reported that the reset leaves registers unset, and that
the registers might be related with an option that lets those registers
take any value after the reset. A trial with that option followed, with a
budget of 1,800 s and 2 threads, in both directions side by side while the
release build ran (the same targets with ``MUTANT_WALL_S=1800`` and
``ECO_PROOF_UNSET`` set to that option). Both ended without an answer too,
with exit 2 after 1,683 and 1,684 s, and neither related the registers of
the two designs. The option is not kept in the make file. The checker's
own lines of both runs are in Mutant proof log excerpts, section 4.

The two-hour runs ended at 5,500 and 6,728 s, before their budgets, on a
machine whose load reached 19.3 on 15 cores. They are not an undecided
proof on an idle machine, and no run with two hours a direction was made
on an idle machine. Survivor 8 stays neither proved nor killed, and ``make
mutant-proofs-eco`` still fails.

14 Mutants of release 1.5
=========================

Release 1.5's RTL holds the command guard and the top's aligned commands,
and the top's bench list holds ``arm_skew`` in place of the second seed of
``edges``. In the working build's sign-off runs before the release
(2026-12-23, the same layouts as the release build) the partition caught
29 of 30 and 20 of 20, with survivor 0 left (``'!event_valid' stuck at 1``
in the scanner's idle decode, section 6.1). The top caught 27 of 30 and 20
of 20, with survivors 8, 17 and 24 as in release 1.4's draw; the same
draw with the list of twelve runs, ``signoff run --only
design,bench,coverage,mutants``, gave the same figures and survivors, and
so did the release build's runs (Release 1.5, section 2)::

    survivor 8 (all): rtl/snare_tree.sv:46: u_channel3.u_tree.rd_level[1] stuck at 0 in
    'rd_level == LEVEL_L0', in the logic of u_channel3.u_tree.l0_read
    survivor 17 (all): rtl/snare_channel_ctrl.sv:55: '~running' stuck at 1 in
    'cmd_valid & (cmd_op == OP_ARM) & ~running', in the logic of u_channel1.u_builder.arm
    survivor 24 (all): rtl/snare_sram_64x64.sv:22: '~write' stuck at 1, in the logic of
    u_channel2.u_tree.g_l1[1].u_sram.rdata

Survivor 17 now lies in the RTL itself. ``make command-guard-survivor-17``
applies ``tests/cases/arm_unguarded.patch`` to the control and runs the
partition's command-guard bench on it, which fails at every point::

    PASS  survivor_17: fails as expected, exit 1, 8 differences reported

The proofs of survivor 8 on the bare partition (``make mutant-proofs``,
``tree_l0_read_level_bare`` and its reverse) now read the RTL with the
guard, as the proofs of the patched control of section 13 did. They were
not run on release 1.5's RTL, and ``make mutant-proofs`` is not known to
pass.
