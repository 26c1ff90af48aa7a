.. ============================================================================
.. flat_timing.rst
.. Flat hold, setup and clock skew across both levels
.. ============================================================================

=====================================
Flat timing across the two levels
=====================================

1 Method
========

``make flat-timing`` times the top's final netlist with the partition's
final netlist linked under ``u_channel0`` to ``u_channel3``, in OpenSTA. Both
levels are extracted from their final DEF by OpenROAD with the flow's RC
rules (``scripts/extract_rc.tcl``), with the capacitance 12% up for the max
RC corner and 12% down for the min RC corner, and every copy reads the
partition's parasitics with ``read_spef -path``. Each mode (``func``,
``shift``, ``capture``) is read from its mode file and the ports file, with
their 5% derates, at the slow corner with max RC and at the fast corner
with min RC, one session each. Setup binds at the slow corner and hold at
both. The functional sessions also measure the core clock over every
core-clock sink (flops, latches and SRAM clock pins of all levels) and the
west inputs of channel 0, the case of review finding R6.

The timer keeps the brackets of escaped Verilog names with a backslash, so
the shift constraints' ``g_phase_gate?0?`` patterns match nothing as
written. The script retries a ``get_pins`` pattern that matches nothing
with each ``?`` taking two characters. Of about 350,000 nets, 8 drivers are
left without parasitics (antenna diodes, which the Verilog netlists leave
out).

2 Hold and setup
================

The table below gives the first run on the routed databases of both
levels, in ns.

======== ======= ============ ============= =========== ============
Mode     Corner  Setup WNS    Setup TNS     Hold WNS    Hold TNS
======== ======= ============ ============= =========== ============
func     slow    -0.030       -0.058        0.268       0
func     fast    1.945        0             0.056       0
shift    slow    -5.576       -47,530       0.253       0
shift    fast    -0.732       -223          0.056       0
capture  slow    -2.586       -3,593        0.232       0
capture  fast    1.712        0             -0.001      -0.002
======== ======= ============ ============= =========== ============

Hold is met in the functional and shift modes at both corners. Setup in
shift misses at the fast corner too (-0.732 ns), on the same scan-enable
paths as at the slow corner. The
tightest functional hold at the fast corner is the release of channel 2's
reset synchronizer (0.231 ns on the partition's own registers), and the
tightest in shift are the SRAM data inputs of the 512x64 macros::

    u_channel0/u_tree.g_l0[0].u_sram.u_macro/A_DIN[29]    4.743    5.025    0.282 (MET)
    u_channel1/u_tree.g_l0[0].u_sram.u_macro/A_DIN[29]    8.939    9.221    0.282 (MET)

Capture misses hold by 1 ps on the stream relays of channel 2 at the fast
corner::

    g_channel[2].u_relay.west_seg_start$_DFF_PP0_/D       1.166    1.165   -0.001 (VIOLATED)

3 Setup misses
==============

The functional miss is a path from channel 3's hit watermark through the
top's hit merger (``u_hit_merger.merge_data[43]``, -0.030 ns). Each level
meets its own budget, and the path shows only when both are timed
together.

The shift and capture misses end at the scan-enable pins (``SCE``) of
every partition flop. In shift the flip-flops' scan enable is launched on
the falling ``scan_clk`` edge and reaches channel 2 about 12.5 ns later,
against the next phase edge::

    u_channel2/u_stream.beat_min[0]$_DFF_P_/SCE           12.578   18.155   -5.576 (VIOLATED)

In capture the same net misses the one-period bound that the capture
constraints put on the ``scan_clk`` to ``core_clk`` crossing by 2.586 ns.
The scan enable changes only at the start and end of a shift, and the
test controller holds it one ``scan_clk`` period beyond phase 3's last
edge. The constraints do not say so yet, so these paths are timed as
single-cycle paths. The scan-enable tree also takes about 10 ns to reach
every flop. Either the constraints must state the intended cycles with a
written reason, or the tree must be made faster.

4 Core clock
============

The table below gives the core-clock arrivals in the functional mode, in
ns. The sinks are every flop, latch and SRAM clock pin on ``core_clk``.

================================ ============= =============
Figure                           Slow          Fast
================================ ============= =============
Skew over every sink             2.025 FAIL    0.829 FAIL
Skew behind the five clock roots 1.447         0.605
Partition mean                   2.300         0.932
Top mean                         2.111         0.901
Levels apart (limit 0.3)         0.189 PASS    0.030 PASS
West inputs of u_channel0, hold  0.432 PASS    0.180 PASS
================================ ============= =============

The earliest sinks are the capture controller's own flops
(``u_test_ctrl.u_enable_sync``, ``capture_count``), which take
``core_clk`` ahead of the roots at 0.48 ns (slow). Channel 2's registers
arrive 0.13 ns later than the other copies' at the slow corner. The limit
of 0.8 ns is missed at both corners over every sink, and at the slow
corner also behind the roots. The top's 66 west registers of channel 0
lead the partition's input registers by 0.145 ns (slow), and hold on
those paths is met with 0.43 ns.

5 Not checked
=============

Setup at the fast corner is given for reference only. The flat figures rest on the project's own extraction, which is
not sign-off's, and the SRAM timing is the kit's Liberty. Flat timing of
the ring and shift clocks' skew was not measured.

6 Run of the first routed layout
================================

After the scan-enable change, the capture balance and the last repairs
(commit 48e3893 and later, layout of 10:08), ``make flat-timing`` gave the
figures below, in ns.

=========================== ============= ============= =============
Figure                      func          shift         capture
=========================== ============= ============= =============
Setup WNS, slow             -0.068 FAIL   passes        -0.058 FAIL
Hold WNS, slow              0.250         passes        0.233
Hold WNS, fast              0.055         passes        0.026
=========================== ============= ============= =============

Both setup misses lie on the hit path from a partition into the merger;
the top's own sign-off, which reads the partition through its views, gives
+0.009 ns there. Core-clock skew over every sink is 1.951 ns at the slow
corner (1.396 ns behind the roots) and the levels lie 0.103 ns apart. The
partitions' mean arrival is 2.233 ns and the top's 2.129 ns. Hold at
channel 0's west inputs is 0.455 ns (slow) and 0.160 ns (fast). The misses
stand in signoff/pending.

7 Latest run
============

The layout of commit 14ba071 changed the clock structure of the top. The
level balance now aims the top's registers at the partitions' registers
(the view's max_clock_tree_path, 1.40 ns at the slow corner) less 0.1 ns,
in strong buffers rather than delay cells, so that the levels stay
together at the fast corner too. The lockup latches of each hop and the
capture controller's flops, which had taken their clock 1.2 to 1.9 ns
ahead of every other sink, get delay cells behind a strong buffer that
bring them to their partition's and the top's registers. ``make
flat-timing`` then gave the figures below, in ns.

=========================== ============= ============= =============
Figure                      func          shift         capture
=========================== ============= ============= =============
Setup WNS, slow             0.346         1.099         0.352
Hold WNS, slow              0.209         0.134         0.208
Hold WNS, fast              0.018         0.018         0.018
=========================== ============= ============= =============

Every figure passes. The table below gives the core clock over every
sink in the functional mode, in ns.

================================ ============== ==============
Figure                           Slow           Fast
================================ ============== ==============
Skew over every sink (0.8)       0.683 PASS     0.255 PASS
Partition means                  2.291 to 2.419
Top mean                         2.336
Levels apart (0.3)               0.023 PASS     -0.041 PASS
West inputs of u_channel0, hold  0.476 PASS     0.199 PASS
================================ ============== ==============

The earliest sinks are now the partitions' SRAM clock pins (1.874 ns), which
the partition advances on purpose (R13), and the latest are partition
registers (2.557 ns). The hit path into the merger, which missed by
0.068 ns before, gains from the top's repair aiming at 0.45 ns of setup
margin and from the strip no longer routing round congestion.

8 Final layout
==============

``make flat-timing`` ran as a part of ``make signoff`` on the layouts that
it built from nothing at commit 21153f4 (runs/signoff_make.rst), with the
partition's hit pins at the die's middle, the strip of 300 um and the
top's hold repaired one corner a session. Every session passed. The
figures are below, in ns.

=========================== ============= ============= =============
Figure                      func          shift         capture
=========================== ============= ============= =============
Setup WNS, slow             0.147         0.957         0.163
Hold WNS, slow              0.207         0.207         0.207
Hold WNS, fast              0.030         0.030         0.023
=========================== ============= ============= =============

The worst setup path in func is the data half of the hit loop: from the
hit register of ``u_channel3`` through its ``hit_valid`` pin and the
merger's compare into ``u_hit_merger.merge_data[47]``, +0.147 ns. The
launching register takes its clock at 2.425 ns, 0.11 ns after its
partition's mean, and the merger's register at 2.192 ns; an
``a221oi_1`` of the winner's select takes 1.05 ns of it. The loop through
``hit_ready`` keeps 1.62 to 1.98 ns at the top's sign-off corner (design
specification, section 6.5). The next paths in func are
``merge_data[13]`` (+0.182) and ``merge_data[20]`` (+0.217).

The core clock over every sink in the functional mode, in ns:

================================ ============== ==============
Figure                           Slow           Fast
================================ ============== ==============
Skew over every sink (0.8)       0.601 PASS     0.238 PASS
Partition means                  2.298 to 2.380 0.947 to 0.973
Top mean                         2.284          0.982
Levels apart (0.3)               0.048 PASS     -0.022 PASS
West inputs of u_channel0, hold  0.610 PASS     0.234 PASS
================================ ============== ==============

The earliest sinks are the partitions' L1 SRAM clock pins (1.861 ns),
which the partition advances on purpose, and the latest are partition
registers (2.462 ns). The latency from ``core_clk`` at the die's edge to
the registers is thus about 2.3 ns at the slow corner and 1.0 ns at the
fast one. Four drivers of the flat netlist are left without parasitics.

9 Release 1.1
=============

``make flat-timing`` ran as a part of ``make signoff`` on the layouts that
it built from nothing at commit 50edf2c (runs/release_1_1.rst), with the
spare cells at both levels and the top's repairs at sign-off's RC corners.
Every session passed. The figures are below, in ns.

=========================== ============= ============= =============
Figure                      func          shift         capture
=========================== ============= ============= =============
Setup WNS, slow             0.511         0.952         0.463
Hold WNS, slow              0.213         0.213         0.213
Hold WNS, fast              0.015         0.015         0.015
=========================== ============= ============= =============

The worst setup path in func is now a scan hop, from ``u_channel1``'s
``scan_out[2]`` into the lockup latch ``g_hop[1].g_chain[2]`` (+0.511), which
the functional budgets of the partitions' scan pins time at 40% of the
period; the next are the partitions' ``u_tree.l0_data[47]`` registers
(+0.532). The merger's ``merge_data`` paths, +0.147 ns in release 1.0, no
longer appear among them (runs/snare_top_rc_corners.rst). The worst hold
path at the fast corner is the hit buffer's SRAM input
``u_sram_high.u_macro/A_DIN[10]`` (+0.015), in every mode.

The core clock over every sink in the functional mode, in ns:

================================ ============== ==============
Figure                           Slow           Fast
================================ ============== ==============
Skew over every sink (0.8)       0.563 PASS     0.282 PASS
Partition means                  2.183 to 2.250 0.926 to 0.951
Top mean                         2.160          0.956
Levels apart (0.3)               0.057 PASS     -0.018 PASS
West inputs of u_channel0, hold  0.569 PASS     0.231 PASS
================================ ============== ==============

The latency from ``core_clk`` at the die's edge to the registers is about
2.2 ns at the slow corner and 0.95 ns at the fast one.

10 False paths to partition pins
================================

The top's shift constraints end the false path from phase 0 into each of
partitions 1 to 3 at the copy's functional input pins (``-to``). Flat,
those are hierarchical pins, and ``scripts/flat_timing.tcl`` reads the
exception as one through them, which would also except paths that run on
through the copy. ``make flat-exceptions`` lists, for each mode at the slow
corner, the setup endpoints that each such exception reaches, once in a
flat session of ``flat_timing.tcl`` and once in a session of the top with
the partition's views, as ``make phase-exceptions`` reads the top. Both
sessions keep these false paths unset, so that their endpoints stay timed,
and set every other constraint. A flat endpoint inside the copy whose pins
an exception names stands behind those pins, which the top excepts. Any
other flat endpoint is excepted flat only. The lists are written under
``build/handoff/reports/flat_exceptions/`` and the summary to the log. The
run fails when a session gives no list, when the two sessions read
different exceptions, or when an exception reaches no endpoint.

On the layouts of commit ef5685c, ``make flat-exceptions`` took 72 s with
four sessions at a time. It ran again as a part of the recording run of
release 1.2, on the layouts that run built from nothing on a clean
checkout of commit a2e8565 (93 s, runs/release_1_2.rst), and gave the same
counts and the same lines below. The table gives the counts of each mode.

========= ============ ============= ============= ============= =========
Mode      False paths  To partition  Top           Flat          Flat only
          read         pins          endpoints     endpoints
========= ============ ============= ============= ============= =========
func      3            0             0             0             0
shift     8            3             555           5,370         0
capture   2            0             0             0             0
========= ============ ============= ============= ============= =========

In shift mode each exception names the 185 functional input pins of one
copy, and each of them is an endpoint at the top. Flat, each reaches the D
pins of 1,790 registers of its own copy: 1,396 in the leaf scanners, 110
in the control, 107 in the hit collector, 66 in the stream, 35 in the
fetch mux, 32 in the builder and the 44 registers that take the
configuration inputs. None lies
outside the copy, so reading the exception through the pins excepts no
endpoint that the top's own timing keeps::

    INFO  flat-exceptions/shift: exception 1 on u_channel1: 185 pins named, top 185 endpoints, flat 1790 (1790 behind the pins, 0 beyond the copy)
    PASS  flat-exceptions/shift: top 555 endpoints, flat 5370, flat only 0, undecided 0, build/handoff/reports/flat_exceptions/shift_summary.txt

The functional and capture modes hold no false path to partition pins.
``make flat-timing`` gave the same verdict lines as in section 9 with the
report's hooks in ``flat_timing.tcl`` (every session passed, shift setup
+0.952 ns).

The failing case names a mode (``scan``) without a constraint file, which
stops both sessions and the summary, and then hands the summary a flat
list cut short::

    FAIL  flat/scan/slow cannot run: constraints/snare_top_scan.sdc is missing
    FAIL  flat-exceptions/scan: cannot read build/handoff/reports/flat_exceptions_bad/flat_scan.rpt
    FAIL  flat-exceptions/shift: build/handoff/reports/flat_exceptions_bad/flat_shift.rpt lacks its closing line

That a partition view's check at a pin stands for exactly the flat
register paths behind it follows from how the views are written, and was
not checked path by path. The flow's merged constraints, which hold the
same exceptions, were not listed, because flat timing does not read them.

11 Release 1.2
==============

``make flat-timing`` ran as a part of the recording run of release 1.2,
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
a2e8565 (runs/release_1_2.rst), with the spare groups placed before global
placement at both levels. Every session passed. The figures are below, in
ns.

=========================== ============= ============= =============
Figure                      func          shift         capture
=========================== ============= ============= =============
Setup WNS, slow             0.294         1.090         0.293
Hold WNS, slow              0.243         0.166         0.243
Hold WNS, fast              0.029         0.029         0.029
=========================== ============= ============= =============

The worst setup path in func and capture runs from the east input
``hit_ready`` to ``u_command.u_control.chan_cmd_op[6]`` (+0.294), through a
drive-1 NAND2 that drives about 500 um of wire in the strip
(runs/snare_top_rc_corners.rst, section 3). In shift it is the test
controller's divider into ``phase_enable`` (+1.090).

The core clock over every sink in the functional mode, in ns:

================================ ============== ==============
Figure                           Slow           Fast
================================ ============== ==============
Skew over every sink (0.8)       0.549 PASS     0.224 PASS
Partition means                  2.154 to 2.246 0.907 to 0.947
Top mean                         2.082          0.918
Levels apart (0.3)               0.117 PASS     0.007 PASS
West inputs of u_channel0, hold  0.501 PASS     0.195 PASS
================================ ============== ==============

The levels stand 0.117 ns apart at the slow corner against 0.057 ns in
release 1.1: the top's mean latency fell from 2.160 to 2.082 ns, while the
partitions' stayed within 0.03 ns. The cause was not traced.
