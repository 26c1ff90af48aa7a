.. ============================================================================
.. signoff_snare_top.rst
.. Whole sign-off run of the top level
.. ============================================================================

============================
Sign-off of the top level
============================

1 Run
=====

``signoff run signoff/snare_top.toml`` ran on the top built by ``make
snare_top-final`` from commit 00d6943 (capture balance and repair stage,
lockup-latch tie nets renamed), with the partition's views of commit
effda06, whose own whole run passed (runs/signoff_snare_channel.rst). The
top's configuration then gained the lockup latches under ``[[allow]]``.

2 Result
========

The summary lines of the run are given below, in the order the checks
finished.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 150 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  bench        17 of 17 items passed, 203 s
    FAIL  crossings    3 of 6 items passed, 219 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   28 of 28 items passed, 430 s
    PASS  slack        66 of 66 items passed, 432 s
    PASS  corners      15 of 15 items passed, 441 s
    PASS  macros       11 of 11 items passed, 530 s
    PASS  power        5 of 5 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 542 s
    FAIL  gatesim      12 of 24 items passed, 552 s
    PASS  clocks       18 of 18 items passed, 571 s
    PASS  constrained  26 of 26 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  sdc          31 of 31 items passed, 576 s
    FAIL  equiv        5 of 6 items passed, 942 s
    PASS  ir           2 of 2 items passed, 969 s
    FAIL  rtl          3 of 6 items passed, 971 s
    PASS  mutants      2 of 2 items passed, 1110 s
    PASS  lvs          11 of 11 items passed, 1129 s

3 Diagnosis and what followed
=============================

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
shifting, which the routed netlist's scan chains replace. Both stand in
signoff/pending.

The kit's DRC deck, with its extra rules, was still running on the merged
GDS of about 8.2 mm2 after 55 minutes, when this record was written, so the
run's ``drc``, ``levels`` and ``goals`` checks and its verdict are not
recorded here. LVS of the merged GDS passed.

4 Not checked here
==================

Flat timing across the levels, core-clock skew over every sink, the
hold-cell share, the shift-load drop and the scan chains are the project's
own scripts (runs/flat_timing.rst, runs/shift_ir.rst, runs/test_modes.rst).
