.. ============================================================================
.. rtl_changes.rst
.. RTL changes after the freeze, with their reasons
.. ============================================================================

==============================
RTL changes after the freeze
==============================

RTL freeze stands at commit 48e3893. Each later change is listed below
with the report that called for it.

1 Tree check from a random start
================================

The top's whole sign-off run (runs/signoff_snare_top.rst) failed gate-level
simulation on the routed netlist from the third random start of every
bench run::

    [4000] %Error: snare_tree.sv:174: Assertion failed in snare_tb.dut.u_u_channel0.u_tree: 'assert' failed.

A random start holds random requests in the partition's pipeline, and the
partition's synchronized reset may read high at the first clock edge. The
read/write check in ``snare_tree`` was disabled only while the reset was
low or unknown, so it judged state that no reset had set. The check now
starts at the first clock edge that sees the reset low. The register that
records this feeds only the assertion, and synthesis removes it: the
partition's synthesized netlist is the same as before, line for line.

``signoff run signoff/snare_top.toml --only gatesim`` on the same routed
top then gave 23 of 24 runs passing. The one left is the test-mode run,
which stands in signoff/pending.

2 Tree check in test mode
=========================

The test-mode bench run, rewritten to shift through the scan chains of the
routed top, failed on the same tree check in every start: with the top's
chains in place, the partitions' command inputs carry chain data while
shifting, so the partition receives arbitrary commands. The check is now
also off while ``test_mode`` is high, which the partition already takes
as a port. The synthesized netlist is again unchanged. The routed top then
passed the test-mode run from all four starts (Verilator, sign-off's
options, on the routed top with the partitions' RTL).

3 Command-order check at the top
================================

The equivalence proof of survivor 8 (Surviving mutants, section 6.2)
assumes that no arm or release reaches a searching channel before it shows
``stat_done``, as the top's control is written to ensure. Nothing checked
that assumption. The top now asserts it on the command pins of each copy
of the partition, clocked by that copy's clock. The check starts at the
first edge that sees the core reset and is off in test mode, as the tree's
is. The register that records the reset feeds only the assertion, and
synthesis removes it: the top synthesized from the changed RTL gives a
netlist equal, line for line, to that of the release layout. The bench's
runs pass with it in the simulator and in sign-off's Verilator build, and
``make command-order-bad``, which sends an arm in place of the abort to the
searching channels, fails on it (Surviving mutants, section 9.3).

4 Command guard in the partition (release 1.3)
==============================================

Interface Specification, section 9, left the partition open to an arm or a
release that reaches it during a search: the arm restarts the builder,
which then writes the tree that the walkers still read, and the release
returns the channel to READY while its search still runs.
Only the top's command order kept such a command away, and survivor 8 of
the partition's mutants (Surviving mutants, section 6.2) could be proved
only under that order. From release 1.3 the channel control ignores both
commands while a search runs (SEARCHING with ``stat_done`` low).

The change is the patch ``eco/snare_channel_ctrl.patch``, applied by make
to a copy, so that release 1.2's RTL and databases are still built from
the same sources. It adds ``running`` (SEARCHING with ``stat_done`` low)
to the decode of the arm and to the release's condition in SEARCHING. It
is built in metal only on release 1.2's spare cells (Release 1.3 metal-only
change, in runs/eco_release_1_3.rst).

From release 1.5 the patch is part of ``rtl/snare_channel_ctrl.sv`` and
both levels are laid out from the RTL (section 5).

5 Commands meet the same beat on every channel (release 1.5)
=============================================================

Interface Specification, section 4.2, asks that every channel an arm
enables enters ARMED at once, so that all channels capture the same
segment. The relay register of channels 1 and 3 stands before the
partition (design specification, section 3.1), so those partitions take
each beat one cycle after partitions 0 and 2, but the search control
drove the commands of all four partitions at one edge. An arm that met a
segment start in that cycle put channels 1 and 3 into BUILDING on that
segment and left channels 0 and 2 ARMED for the next one. Bench test
``arm_skew`` gives one segment start to all four streams at each distance
from -8 to +8 cycles from the acceptance of the last end-of-search word of
an aborted search, and reads ``CH_STATE``. On release 1.4.1's RTL it read
``1 2 1 2`` at -3 and failed.

The control now registers its channel commands as before and passes those
of channels 1 and 3 through one more register (``late_valid`` and
``late_op``), selected by ``RELAY_BEFORE`` in the package, which also sets
the side of each channel's relay register. Each odd partition then takes
every command, of every kind, one cycle after the even ones, as it takes
every beat. ``arm_skew`` reads ``1 1 1 1`` up to -3 and ``2 2 2 2`` from
-2, the design's whole bench list passes, and 300 further runs of ten
tests at seeds 11 to 40 passed on this RTL. The top's command-order
assertion reads the registered commands at the partitions' pins, and
``make command-order-bad`` still fails on it.

The change adds six flip-flops to the top (the valid bit and both command
bits of channels 1 and 3) and changes no partition logic. The partition's
RTL now holds release 1.3's command guard (section 4).
