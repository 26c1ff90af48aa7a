.. ============================================================================
.. signoff_snare_top.rst
.. Whole sign-off runs of the top level
.. ============================================================================

============================
Sign-off of the top level
============================

1 Latest run
============

The whole run of ``make signoff`` on a clean checkout of commit 50edf2c,
release 1.1, gave SIGNOFF PASS with the record check against the committed
figures: setup +0.458 ns, hold +0.027 ns in every mode and corner,
156.7 mW at the peak window, DRC with the kit's main rules, mutants 29 of
30 and 20 of 20 in control, die 8.196 mm2 against the goal of 8.2 mm2. Its
lines and the release run of the same build are in runs/release_1_1.rst.
Release 1.0's run, at commit 21153f4 (setup +0.131 ns), is in
runs/signoff_make.rst. The sections below record an earlier run.

2 Earlier run
==============

``signoff run signoff/snare_top.toml --record`` ran on the top built by
``make snare_top-final`` from commit 14ba071, with the partition's views
of the same commit, whose own whole run passed
(runs/signoff_snare_channel.rst), and with the RTL and testbench of commit
08ca422, whose layout is the same. It checked the testbench on RTL and on
the synthesized and routed netlists (the partitions simulated from their
RTL), coverage and mutants, equivalence with ``scan_en`` and ``test_mode``
low, crossings, timing in func, shift and capture at the slow, typical and
fast corners with the partition's Liberty views, slew, capacitance and
fanout, clock-pin slew and port skew, the grid and static drop from the six
TopMetal2 taps of each rail at the workload's peak window, DRC and LVS of
the merged GDS with the partitions as checked black boxes, and the levels
and goals. Its figures are in runs/signoff.csv.

DRC ran the kit's main rules only (``[decks] extra_rules = false``, as a
release does above 10,000 cells). An earlier run on the layout of commit
00d6943 ran the extra rules as well: every deck but the latch-up rules
ended without a marker, and the latch-up deck, on one core, had not ended
after three hours when it was stopped. That run's back-end rules also
found 32 markers of ``topmetal2_pin_Offgrid`` at the supply taps, whose
x positions were sixths of the die width off the 5 nm grid. The taps are
now placed on the grid (``flow/snare_top/taps.tcl``).

3 Result
========

The run gave SIGNOFF PASS, with setup slack +0.404 ns and hold slack
+0.035 ns over every mode and corner, and 154.2 mW at the peak window.
Mutants were caught 28 of 30, and 20 of 20 in control (runs/mutants.rst).
A run of the same layout with the testbench before commit 08ca422 gave the
same verdict and figures, with mutants caught 27 of 30.
Its summary lines are given below, in the order the checks finished.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  crossings    15 of 15 items passed, 137 s
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  electrical   28 of 28 items passed, 178 s
    PASS  slack        66 of 66 items passed, 179 s
    PASS  corners      15 of 15 items passed, 182 s
    PASS  macros       11 of 11 items passed, 215 s
    PASS  clocks       18 of 18 items passed, 299 s
    PASS  constrained  26 of 26 items passed, 299 s
    PASS  exceptions   3 of 3 items passed, 300 s
    PASS  sdc          31 of 31 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 309 s
    PASS  routing      6 of 6 items passed, 311 s
    PASS  power        5 of 5 items passed, 336 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 799 s
    PASS  lvs          11 of 11 items passed, 800 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_node_words_per_kcycle=981 bench_peak_from_ns=2.0738e+06 bench_peak_to_ns=2.2593e+06 synth_cells=6145 die_area_um2=8.2996e+06 core_area_um2=7.9477e+06 cell_area_um2=2.0621e+05 wire_length_um=2.7196e+06 power_mw=154.16 period_ns=7.8125 setup_slack_ns=0.40427 hold_slack_ns=0.034515 timed_endpoints=18255 exceptions=29 excepted_endpoints=10339 max_delays_ns=39.062 multicycles=3
    SIGNOFF PASS snare_top: 30 passed; not applicable: frozen, rebuilt, faults, record

4 Runs before it
================

A run on the layout of commit c508e80 failed only ``crossings``: the
placement had moved the end of chain 8 onto ``u_command.u_cdc.ring_request``,
which launches a handshake, so the synchronizer's source reached
``scan_out[8]``, and the chain-end entry named flops that no longer ended a
chain. The stitching now keeps such flops off the chain ends, and the
entry names the command block, whose ring-clock flops end the chains.

The first whole run, on the layout of commit 00d6943, is summarized below
with what followed it.

``crossings`` failed because the top's configuration listed no crossing.
Entries were added for the two resets (test modes first, where test_mode
holds them inactive), the command, status and reset-clear handshakes as
synchronizers, the held configuration copy and status word as qualified
data, the scan enable into the OCC's synchronizer, and the scan-chain ends
at ``scan_out``. ``signoff run --only crossings`` then passed 15 of 15.

``equiv`` and ``rtl`` failed on 1,855 registers because the comparison held
only ``scan_en`` low. The top's flops take their scan enable from the test
control, which ``test_mode`` opens, and the resets are ORed with it, so the
comparison must hold ``test_mode`` low too. With both held, ``signoff run
--only equiv,rtl`` passed 6 of 6 each.

``gatesim`` passed every run on the synthesized netlist and failed on the
routed one in two ways. From the third random start, the tree's read/write
assertion fires at the first clock edge, before the partition's reset has
acted, because a random start has no reset edge: the assertion lacks a
guard for that start. The test-mode run follows the stream path while
shifting, which the routed netlist's scan chains replace. Both were
closed later: the check now starts at the first reset edge and is off in
test mode (runs/rtl_changes.rst), and the test-mode run shifts through the
chains where the netlist has them.

The kit's DRC deck, with its extra rules, was still running on the merged
GDS of about 8.2 mm2 after 55 minutes, when this record was written, so the
run's ``drc``, ``levels`` and ``goals`` checks and its verdict were not
recorded. LVS of the merged GDS passed.

5 Not checked here
==================

Flat timing across the levels, core-clock skew over every sink, the
hold-cell share, the shift-load drop and the scan chains are the project's
own scripts (runs/flat_timing.rst, runs/shift_ir.rst, runs/test_modes.rst).
The kit's extra DRC rules were not run on the final top (section 1).
