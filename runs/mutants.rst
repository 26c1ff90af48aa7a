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

========= ====== ======================================================= ===============
Level     Number Change                                                  Answer
========= ====== ======================================================= ===============
top       6      walkers: case match ``LEVEL_L0`` stuck at 0 in         killed by a new
                 ``read_word`` (channel 2)                               check
partition 3      qualify: child 2's own low flag inverted in walker      killed by a new
                 3's falling-edge term                                   check
partition 0      leaf scanner: ``!event_valid`` dropped from ``idle``    no effect
top       8      tree: ``l0_read`` ignores ``rd_level[1]``               no effect at
                                                                         the ports
top       24     SRAM 64x64 wrapper: read enable held during writes      test mode only
partition 101    walkers: walker 2 decides in the abort cycle            not caught
partition 7      fetch mux: round robin replaced by fixed priority       not caught
========= ====== ======================================================= ===============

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
- Survivor 7: hits, counts and their order stay the same, and only the
  order of walker tags at ``mem_req_tag`` changes. A check would need the
  scanners' pending requests, which the ports do not show. It is a
  weakness of the bench, listed here.

These five stay as survivors. The bars pass with them: the whole runs
with the new checks caught 28 of 30 at each level, and 19 of 20 and 20 of
20 in control (partition and top), with survivors 0, 7 and 101 in the
partition's draw and 8 and 24 in the top's.
