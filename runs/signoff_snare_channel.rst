.. ============================================================================
.. signoff_snare_channel.rst
.. Whole sign-off run of the channel partition
.. ============================================================================

=====================================
Sign-off of the channel partition
=====================================

1 Run
=====

``signoff run signoff/snare_channel.toml --record`` ran on the partition built
by ``make snare_channel-views`` from commit effda06 (RTL as of 3af10fc, SRAM
clock feed with the fanout guard). It checked the testbench on RTL and on the
synthesized and routed netlists, coverage and mutants, equivalence with the
RTL, crossings, timing in func, shift and capture at the slow, typical and
fast corners with extracted parasitics, slew, capacitance and fanout, the
grid and static drop at the workload's peak window, DRC and LVS. Its
figures are in runs/signoff.csv.

2 Result
========

The run gave SIGNOFF PASS. Its summary lines are given below.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  bench        14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  macros       11 of 11 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  crossings    5 of 5 items passed, 82 s
    PASS  electrical   28 of 28 items passed, 83 s
    PASS  corners      15 of 15 items passed, 85 s
    PASS  slack        57 of 57 items passed, 87 s
    PASS  rtl          6 of 6 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  constrained  26 of 26 items passed, 189 s
    PASS  clocks       15 of 15 items passed, 189 s
    PASS  sdc          29 of 29 items passed, 203 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  lvs          11 of 11 items passed, 608 s
    PASS  gatesim      22 of 22 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  power        3 of 3 items passed, 1011 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1148 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_node_words_per_kcycle=981 bench_peak_from_ns=2.0738e+06 bench_peak_to_ns=2.2593e+06 synth_cells=29883 die_area_um2=1.6229e+06 core_area_um2=1.5843e+06 cell_area_um2=6.3011e+05 wire_leng
    SIGNOFF PASS snare_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

3 Before
========

The two runs before it failed. The first (RTL at d9ca103) failed the bench
build, because the partition's configuration did not name the top's
hit-buffer SRAM, and failed equivalence for want of the inserted scan ports.
After those entries the second run failed only ``gatesim`` (the bench judged
outputs before a random start state had been reset) and ``mutants`` (25 of
30). The third failed only ``electrical``: three SRAM clock feeds had been
hung on one leaf buffer, which then drove ten pins against the kit's 8. The
feed now passes over taps that already drive eight.

4 Not checked here
==================

Flat timing across the levels, clock skew across partitions and top, the
shift-load drop and the hold-cell share are the project's own scripts
(runs/flat_timing.rst, runs/shift_ir.rst).
