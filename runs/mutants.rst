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
top       control 20 of 20   70%          none; mutant 99 set aside by rule
========= ======= ========== ============ ===================================

Survivor 7 of the partition is now caught by the walker order check, as
section 4 foresaw. The four survivors left are those of section 3, with
their reasons there; the partition's draw also had two mutants and the
top's one that sign-off proved equivalent.
