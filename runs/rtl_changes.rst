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
