.. ============================================================================
.. snare_top_test_constraints.rst
.. Capture budgets and shift phase exceptions
.. ============================================================================

===============================================
Top level: capture budgets and phase exceptions
===============================================

1 Capture-mode port budgets
===========================

Release 1.0 gave ``ring_in_*`` and ``scan_in*`` an input delay of 1.0 ns in
capture mode, on the reasoning that the tester holds them through both
capture pulses, and the sign-off configuration carried matching entries of
1.0 ns. The specification gives ring and scan ports 40% of the clock that
times them, and the locked limits now hold every ring port to 40% in the
functional, shift and capture modes and the scan ports to 40% in the
functional and capture modes. Holding an input static is a rule of the test
protocol (Interface Specification, section 8.2), and does not shrink the
budget.

``constraints/snare_top_capture.sdc`` now gives both groups 3.125 ns, 40%
of the core period, and the looser entries are gone from
``signoff/snare_top.toml``. The comment over the phase gates' case analysis
in capture now gives its true reason: the register that opens the gates
loads ``scan_en``, which is low through capture, and the enable's fall
that closes the gates is timed in shift mode.

The worst paths from these inputs in capture mode were timed on each layout
with its own constraints, from sessions of the top with the max RC
extraction at the slow corner and the min RC one at the fast corner. For
release 1.2 the sessions are those of ``make port-slacks``, on the layout
that the recording run of release 1.2 built on a clean checkout of commit
a2e8565 (runs/release_1_2.rst).

================= ============= ============ ============ ============ ============
Ports             Corner        Check        Release 1.0  a932619      Release 1.2
                                             (1.0 ns)     (3.125 ns)   (3.125 ns)
================= ============= ============ ============ ============ ============
``ring_in_data*`` slow          setup        +4.449       +2.106       +2.440
``ring_in_data*`` fast          hold         +0.249       +0.227       +0.230
``scan_in*``      slow          setup        +3.382       +0.921       +1.124
``scan_in*``      fast          hold         +0.191       +0.241       +0.173
================= ============= ============ ============ ============ ============

Every path meets the full budget without a change to the layout, so no
repair was needed. ``ring_in_valid`` stays held low by case analysis in
capture, as the test protocol requires, because its frame decode is built
for ``ring_clk``. Sign-off's ``slack`` group on the layout of a932619
passed with the new limits (66 of 66 items), and so did the whole
recording run of release 1.2.

``make port-slacks`` writes these slacks and those of the partitions'
reset pins (section 2) under ``build/handoff/reports/port_slacks/``, and
fails when a group matches no port or keeps no timed path. Its failing
case, ``make port-slacks-bad``, names the group ``ring_in_dta*``::

    FAIL  port-slacks/snare_top/capture/slow: ring_in_data (ring_in_dta*) matches nothing

2 Shift phase exceptions
========================

The setup false paths between shift phases were written in release 1.0
from every pin of partitions 1 to 3 to the other phases, and from every
phase-0 flop into those partitions, while their reason speaks only of the
functional ways. They are now written through the partitions' functional
pins (``in_*``, ``out_*``, ``fetch_*``, ``hit_*``, ``cfg_*``, ``cmd_*``,
``stat_*``) in both ``snare_top_shift.sdc`` and ``snare_top_flow.sdc``:

::

    set_false_path -setup -through $functional_outputs -to [get_clocks $other_phases]
    set_false_path -setup -from [get_clocks shift_ph0] -to $functional_inputs

The clock, reset, test and scan pins keep their setup checks. ``make
phase-exceptions`` lists, in sessions of the top that read each mode's
constraints without these two lines, the setup endpoints that each form
reaches, and then reads the constraints whole and checks that no way of the
present form keeps a timed setup path. The table gives the endpoints of one
partition copy. Copies 2 and 3 read the same. The counts are those of
``make phase-exceptions`` on the release 1.2 layout; the layout of
a932619 gave the same counts.

========== ======== ======================== ========= ===== ========== =====
Mode       Form     Way                      Endpoints Top   Functional Test
                                                             pins       pins
========== ======== ======================== ========= ===== ========== =====
shift      earlier  out of the copy          405       399   6          0
shift      earlier  into the copy            185       0     185        0
shift      present  functional outputs       405       399   6          0
shift      present  functional inputs        185       0     185        0
flow       earlier  out of the copy          405       399   6          0
flow       earlier  into the copy            186       0     185        1
flow       present  functional outputs       405       399   6          0
flow       present  functional inputs        185       0     185        0
========== ======== ======================== ========= ===== ========== =====

In all, the earlier form covered 1,094 endpoints in shift mode and 1,097 in
the flow's merged constraints, and the present form covers 1,094 in each.
The three endpoints that the flow's constraints now time again are the
partitions' ``rst_n`` pins, launched by the top's reset synchronizer on
phase 0 and captured on each copy's phase. Their setup slack is +1.639,
+5.061 and +4.467 ns for copies 1 to 3 on the release 1.2 layout (``make
port-slacks``), against +1.535, +5.197 and +10.707 ns on the release 1.0
layout. In shift
mode the two forms cover the same endpoints, because ``test_mode`` holds
the reset pins constant there and the scan ways run through the lockup
latches, which neither form names. The whole constraints leave no timed
setup path on any way of the present form in either mode::

    PASS  phase-exceptions/snare_top/shift/whole: build/handoff/reports/phase_exceptions/shift_whole.rpt
    PASS  phase-exceptions/snare_top/flow/whole: build/handoff/reports/phase_exceptions/flow_whole.rpt

The second line was first written ``-through $functional_inputs -to
[get_clocks shift_ph$k]``. The timer applied it, but it lists no path for a
``-through`` on a pin that is itself an endpoint, and sign-off's check of
the exceptions failed on it in the whole run on commit a932619::

    fail paths: 1 of 30 exceptions match no path in any mode: set_false_path at constraints/snare_top_shift.sdc:139 from constraints/snare_top_shift.sdc:128

With ``-to`` the check passes (``signoff run --only exceptions``, 3 of 3
items). Flat timing reads a partition's pins as hierarchical pins, which
are no endpoints, so ``scripts/flat_timing.tcl`` reads a false path to
hierarchical pins as one through them. Without that, flat setup in shift
mode read -2.423 ns on the paths from phase 0 into the partitions, and with
it +0.952 ns.

The report's failing cases hand the first session the capture constraints,
which have no such lines, and the second the shift constraints without the
exceptions, which leaves 405 and 185 endpoints timed on every copy::

    FAIL  phase-exceptions/snare_top/shift/whole: u_channel1 functional outputs keeps 405 timed setup endpoints, such as g_channel[1].u_relay.out_data[0]$_DFF_P_/D

3 Not checked
=============

Every figure of this record for release 1.2 comes from the layout of its
recording run, and the figures in the columns of release 1.0 and of
a932619 from those layouts. The endpoints that flat timing excepts are
listed in runs/flat_timing.rst, section 10.
