.. ============================================================================
.. signoff_snare_channel.rst
.. Whole sign-off run of the channel partition
.. ============================================================================

=====================================
Sign-off of the channel partition
=====================================

1 Latest run
============

The whole run of ``make signoff`` on a clean checkout of commit 50edf2c,
release 1.1, gave SIGNOFF PASS with the record check against the committed
figures: setup +0.532 ns, hold +0.078 ns, 32.80 mW at the peak window, DRC
with the kit's main and extra rules, mutants 29 of 30 and 20 of 20 in
control, die 1.676 mm2 against the goal of 1.69 mm2, with 18 groups of
spare cells. Its lines and the release run of the same build are in
runs/release_1_1.rst. Release 1.0's run, at commit 21153f4, is in
runs/signoff_make.rst. The sections below record an earlier run.

2 Earlier run
==============

``signoff run signoff/snare_channel.toml --record`` ran on the partition built
by ``make snare_channel-views`` from commit 0afab26 (layer reserves and the
56 um L1 channel, runs/snare_channel_grt_channels.rst; tree check from
runs/rtl_changes.rst, which leaves the netlist as it was), with the RTL and
testbench of commit 08ca422, whose layout is the same. It checked the
testbench on RTL and on the synthesized and routed netlists, coverage and
mutants, equivalence with the RTL, crossings, timing in func, shift and
capture at the slow, typical and fast corners with extracted parasitics,
slew, capacitance and fanout, the grid and static drop at the workload's
peak window, DRC with the kit's extra rules, and LVS. Its figures are in
runs/signoff.csv.

3 Result
========

The run gave SIGNOFF PASS, with setup slack +0.462 ns, hold slack
+0.045 ns and 32.6 mW at the peak window. Mutants were caught 28 of 30,
and 19 of 20 in control (runs/mutants.rst). Its summary lines are given
below, in the order the checks finished.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  crossings    5 of 5 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  macros       11 of 11 items passed, 99 s
    PASS  bench        14 of 14 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   28 of 28 items passed, 118 s
    PASS  corners      15 of 15 items passed, 120 s
    PASS  slack        57 of 57 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 343 s
    PASS  constrained  26 of 26 items passed, 343 s
    PASS  clocks       15 of 15 items passed, 343 s
    PASS  sdc          29 of 29 items passed, 367 s
    PASS  routing      6 of 6 items passed, 473 s
    PASS  lvs          11 of 11 items passed, 717 s
    PASS  gatesim      22 of 22 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1120 s
    PASS  power        3 of 3 items passed, 1201 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 1511 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_node_words_per_kcycle=981 bench_peak_from_ns=2.0738e+06 bench_peak_to_ns=2.2593e+06 synth_cells=29883 die_area_um2=1.6229e+06 core_area_um2=1.5843e+06 cell_area_um2=6.3708e+05 wire_length_um=2.1576e+06 power_mw=32.59 period_ns=7.8125 setup_slack_ns=0.46241 hold_slack_ns=0.045018 timed_endpoints=37414 exceptions=8 excepted_endpoints=12 max_delays_ns=27.812
    SIGNOFF PASS snare_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

A run of the same layout with the testbench before commit 08ca422 also
gave SIGNOFF PASS, with mutants caught 27 of 30. The run before those, on
the layout of commit effda06, also gave SIGNOFF PASS
(setup +0.325 ns, hold +0.067 ns). Its global route had left 83 tracks of
overflow, which the layout of this run removed.

4 Before
========

The first three runs failed. The first (RTL at d9ca103) failed the bench
build, because the partition's configuration did not name the top's
hit-buffer SRAM, and failed equivalence for want of the inserted scan ports.
After those entries the second run failed only ``gatesim`` (the bench judged
outputs before a random start state had been reset) and ``mutants`` (25 of
30). The third failed only ``electrical``: three SRAM clock feeds had been
hung on one leaf buffer, which then drove ten pins against the kit's 8. The
feed now passes over taps that already drive eight.

5 Not checked here
==================

Flat timing across the levels, clock skew across partitions and top, the
shift-load drop and the hold-cell share are the project's own scripts
(runs/flat_timing.rst, runs/shift_ir.rst).
