.. ============================================================================
.. test_modes.rst
.. Test control, reset and scan shift checks
.. ============================================================================

==================
Test-mode checks
==================

1 Design
========

The test control follows "Test Control of a Clock-Gated Block" (Chapter 11,
Section 11.5). A Johnson divider on ``scan_clk`` gives four shift phases,
``scan_en`` is taken once per shift period, and an on-chip gate passes two
``core_clk`` pulses for capture. Three checks cover it. A unit testbench
runs ``snare_test_ctrl`` on its own. A reset testbench runs the top and the
partition from an unknown state through reset. A shift simulation drives a
pattern through every chain of the routed partition, alone and as four
copies threaded by the top's lockup latches, and then through all twelve
chains of the routed top. A shift-to-capture simulation of the routed top
counts the edges at its clock roots. Every check runs in the simulator in
four states and has a bad input that it must reject.

2 Checks
========

The make targets are given below. Each passes in under fifteen seconds on
four threads. ``TEST_WORK`` (``build/tests`` by default) holds the logs, the
generated files and the bad copies. The scan and capture targets read the
routed netlists (``6_final.v``) of the build, or the files that
``CHANNEL_ROUTED`` and ``TOP_ROUTED`` name.

=================== ======================================== ===============================================
Target              Testbench or script                      What is checked
=================== ======================================== ===============================================
``test-ctrl``       ``tests/test_ctrl/test_ctrl_tb.sv``      Divider start, shift edge counts, capture
                                                             pulses, flip-flop scan enable, functional roots
``reset-check``     ``tests/reset/reset_top_tb.sv``,         Control outputs low at reset assertion and
                    ``tests/reset/reset_channel_tb.sv``      known on every edge after release
``scan-shift``      ``scripts/scan_chains.py``,              Chain lengths, cover and balance from the
                    ``tests/scan/scan_shift_tb.sv``,         routed partition, then a pattern through
                    ``tests/scan/scan_shift_top_tb.sv``      every chain
``scan-shift-top``  as above, with the top's netlist         All 12 chains of the routed top
``shift-capture``   ``scripts/clock_probes.py``,             Edges at the clock roots of the routed top
                    ``tests/test_ctrl/shift_capture_tb.sv``  from shift into capture
``test-modes``      .                                        The first three together
``test-modes-bad``  .                                        The bad cases of section 5 together
=================== ======================================== ===============================================

``scan-shift-top`` and ``shift-capture`` have ``-bad`` targets of their own,
given in section 8.3.

2.1 Test control unit
---------------------

The testbench drives ``core_clk`` at 7.812 ns and ``scan_clk`` at 5 ns.
``core_clk`` starts at an odd picosecond, so no edge of it meets an edge of
``scan_clk``, and each rising edge of a clock root is assigned to the clock
that rose in the same instant. Six roots are logged: the four channel roots,
the top's core root and the ring root, which shifts on phase 0 with the top.

After power-up with ``test_mode`` low the roots must follow ``core_clk`` and
``ring_clk``, and ``scan_ph0`` and the flip-flops' scan enable must be 0.
``test_mode`` then rises at nine instants, 0.5 to 4.5 ns after a
``scan_clk`` edge. The divider must hold 00 through the first two
``scan_clk`` rising edges and read 01 after the third and 11 after the
fourth.

In shift, ``scan_en`` rises at every 0.5 ns of a 20 ns period after a rising
edge of ``scan_ph0``, and falls four periods later at every 0.5 ns again,
which gives 1,600 windows. In each window the checks are:

* every root gets the same number of edges from ``scan_clk``, at least three,
  and each of them with the scan enable high,
* every root gets exactly two edges from ``core_clk``, none while the scan
  enable is high, the first at least four ``core_clk`` periods after the
  scan enable falls,
* no root edge comes from neither clock,
* the scan enable falls at least one ``scan_clk`` period after the last edge
  of the phase 3 root.

2.2 Reset
---------

The top's RTL runs with its SRAM and cell models, every data input at 0,
``mem_req_ready`` and ``hit_ready`` high and ``scan_en`` low. Both resets are
asserted 0.2 ns after time zero, before the first clock edge, so every
register starts unknown. ``out0_valid`` to ``out3_valid``, ``mem_req_valid``,
``hit_valid`` and ``ring_out_valid`` must be 0 at once. The ring reset is
released after 200 ns and the core reset about 30 ns later, and each output is
then sampled at every rising edge of its clock (464 core and 91 ring edges).
``test_mode`` finally rises, and ``scan_ph0`` must stay known for 100
``scan_clk`` edges. The partition runs the same way, in RTL and as the
synthesized netlist with the kit's cell models, and checks ``out_valid``,
``fetch_req_valid``, ``hit_valid``, ``stat_state`` and ``stat_done`` on 399
edges after release.

2.3 Scan shift
--------------

``scripts/scan_chains.py`` walks each chain of the routed partition back
from ``scan_out[k]`` through scan flops, buffers, hold delay cells, lockup
latches and partitions to ``scan_in[k]``. It fails on an open or foreign
link, a flop on two chains, a scan flop on no chain, an odd number of
inverters, or a spread of lengths above 5%. At the top the spread is taken
separately over chains 0 to 7, which pass through the partitions, and over
chains 8 to 11. The lengths go to the simulator as plusargs.

The partition is simulated with ``test_mode``, ``scan_en`` and ``rst_n``
high and a 20 ns shift clock. The chains are first filled with ones, then a
256-bit pattern enters, whose bit 0 is 0 on every chain. Bit n must leave
before edge n + length of its chain, and the output before edge length - 1
must still be the fill. The top's RTL is then simulated with four copies of
the partition netlist in place of its RTL, ``scan_clk`` at 5 ns and the
test control running. Chains 0 to 7 then pass through all four partitions
and the three hops of lockup latches. ``scan_in`` is applied 4 ns after a
rising edge of ``scan_ph0`` and ``scan_out`` is read 8 ns after the rising
edge of phase 3, so each chain must show the pattern after four times the
partition's length. ``scan-shift-top`` runs the same testbench on the routed
top with four copies of the routed partition, and compares chains 8 to 11
8 ns after the rising edge of phase 0.

Both top runs start from power-up with every register unknown.
``test_mode`` is driven low at 0.5 ns and rises at 10.5 ns, and ``scan_en``
rises 4 ns after the second rising edge of ``scan_ph0``, one full period
after the divider starts.

2.4 Shift to capture
--------------------

``scripts/clock_probes.py`` finds the six clock roots in the routed top by
the names of their muxes (``u_test_ctrl.g_root[0..3].u_mux``,
``u_core_mux`` and ``u_ring_mux``) and takes the nets that they drive. It
also collects every net at a scan-enable pin, that is the ``SCE`` pin of
each scan flop and the ``scan_en`` pin of each partition, and writes both
sets as an include file of the testbench. The flops' scan enable counts as
high when every one of these nets is high, and as low when every one is low.

The clocks are those of the unit testbench (``core_clk`` 7.812 ns from an
odd picosecond, ``scan_clk`` 5 ns), so that each root edge is assigned to the
clock that rose in the same instant. The run starts from power-up with
``test_mode`` driven low at 0.5 ns. ``test_mode`` rises 1.3 ns after a
``scan_clk`` rising edge, and ``scan_ph0`` must first rise on the third
``scan_clk`` rising edge after it. One full period of ``scan_ph0`` later, 25
windows follow, with ``scan_en`` high for six periods of ``scan_ph0``. It
rises and falls at 0.5, 4.5, 8.5, 12.5 and 16.5 ns after a rising edge of
``scan_ph0``. The capture window runs from the fall of the flops' scan enable
for 240 ns. The checks are:

* ``scan_ph0`` is never unknown after ``test_mode`` is driven low,
* no root and no scan-enable net is unknown from the first window on,
* in shift, every root gets the same number of phase edges, at least four,
  each with the scan enable high, and no edge from ``core_clk``,
* in capture, every root gets exactly two edges from ``core_clk`` and none
  from the phases, the first at least 31.248 ns (four ``core_clk`` periods)
  after the scan enable falls,
* no root edge comes from neither clock.

3 Inputs
========

The netlists below were read from the partition's build at the time of the
run.

======================== ================== ==========================================
File                     Stage              SHA-1
======================== ================== ==========================================
``1_2_yosys.v``          Synthesis          15146544857d50a0e5782330e19b69e8504e4fb0
``3_place.def``          Placed, stitched   56806716f36eca4bcc5e940617bbc55f57c49257
======================== ================== ==========================================

4 Results
=========

Every check passed. The results are given below.

================== ================================================= ========
Target             Result                                            Time
================== ================================================= ========
``test-ctrl``      1,600 windows, equal edge counts, two capture     0.5 s
                   pulses per root
``reset-check``    Top RTL, partition RTL and partition netlist      0.7 s
                   known from reset on
``scan-shift``     8 chains of 698 flops, spread 0.00%, 2,048 bits   4.7 s
                   through the partition and 2,048 through the top
``scan-shift-top`` Not run, no placed top                            .
================== ================================================= ========

The chain report of the placed partition reads::

    snare_channel: 5584 scan flops, 5584 shift stages in 8 chains
    chain  length
        0     698
    ...
        7     698
    spread 0.00%
    scan_chains: PASS

and the testbenches end with::

    test_ctrl_tb: PASS, 1600 shift windows, 4 shift edges in the last
    reset_top_tb: PASS, 464 core and 91 ring cycles after reset
    reset_channel_tb: PASS, 399 cycles after reset
    scan_shift_tb: PASS, 8 chains, longest 698, 2048 bits compared
    scan_shift_top_tb: PASS, 8 chains, longest 2792, 2048 bits compared

5 Bad inputs
============

Each check was seen to fail on a bad input kept under ``tests/cases/``. The
``-bad`` targets pass only when the check fails. The table below gives the
cases.

=================== ================================================ ===============================================
Target              Bad input                                        Failure
=================== ================================================ ===============================================
``test-ctrl-bad``   ``test_ctrl_every_edge.patch``: ``scan_en``      2,000 errors, for example "root 1 got 5 shift
                    taken on every falling ``scan_clk`` edge         edges, root 0 got 4"
``reset-check-bad`` ``reset_out_valid.patch``: ``out_valid`` of the  "outputs in reset: hit_valid, mem_req_valid,
                    stream registers without reset                   out_valid = 00xxxx"
``reset-check-bad`` ``reset_tie_netlist.py``: reset of the netlist   "outputs in reset: ... = 0x00000"
                    flop that drives ``fetch_req_valid`` tied high
``scan-shift-bad``  ``scan_cut_link.py``: the 1000th scan input in   Trace: chain 4 cut at 256 flops, 442 flops on no
                    the placed netlist left open                     chain. Partition and top: 257 of 2,048 bits of
                                                                     chain 4 unknown
=================== ================================================ ===============================================

A copy of the top with transparent lockup latches (``GATE_N`` tied low) was
also run by hand and lost 1,036 of 2,048 bits, so the top shift depends on
the latches holding each hop.

6 Findings
==========

The gates of phases 2 and 3 load their enable only while their phase is
low. The divider holds 00 while ``test_mode`` is low, which keeps phases 2
and 3 high, so in four states the channel roots 2 and 3 are unknown from the
rise of ``test_mode`` until these phases first fall, at the third and
fourth ``scan_clk`` edges. In silicon those roots can give one stray edge on entry into
test mode, before any shift. The unit testbench therefore checks the roots
for unknown values only from the first shift window.

The read and write assertion of ``snare_tree`` fails on every clock edge
while ``rst_n`` is still unknown, because ``disable iff (!rst_n)`` does not
disable on an unknown value. The reset testbenches therefore assert both
resets before the first clock edge. ``disable iff (rst_n !== 1'b1)`` would
remove the failures.

A valid register without reset that takes its input from registers with
reset becomes 0 at the first clock edge inside the reset. Only the check at
the instant of assertion finds it, and both bad reset cases fail there alone.

7 Not covered
=============

The following is not checked by these runs:

* the placed top and its chains 8 to 11, because the top's DEF does not exist
  yet (``scan-shift-top`` is ready for it),
* any timing, because every netlist runs without its delays,
* capture on a netlist, the gate-level shift-to-capture simulation of R5,
* the partition's netlists after the clock tree and routing, and the reset
  check on the top with partition netlists,
* a reset of one domain alone, and any traffic after reset, because the
  inputs stay idle,
* ``ready`` outputs, of which neither the top nor the partition has any.

8 Routed netlists
=================

The scan checks were moved from the placed partition to the routed
netlists of both levels, and the shift-to-capture simulation was added.
``scan-shift``, ``scan-shift-top`` and ``shift-capture`` were run on the
netlists below, copied from the build at the time of the run.

==================================== ======== ==========================================
File                                 Stage    SHA-1
==================================== ======== ==========================================
``snare_channel/.../6_final.v``      Routed   12274e7db6feeb5282372e4eccf45721df37e564
``snare_top/.../6_final.v``          Routed   8e3cae2e271245a218e52a885d5890411f06bc7f
==================================== ======== ==========================================

8.1 Changes
-----------

The first trace of the routed partition stopped on chains 1, 2 and 3 at
hold delay cells that the router had placed on their first links::

    ERROR: chain 1: reached sg13g2_dlygate4sd1_1 hold16237 pin X from net15407

The tracer now passes through ``sg13g2_dlygate*`` cells as it does through
buffers. The first trace of the routed top then found every link but gave a
spread of 83.8%, because it compared chains 0 to 7, which run through four
partitions, with chains 8 to 11 of the top. Both sets are now balanced each
among their own, as the specification asks for eight chains per partition
and four at the top.

The top shift testbench raised ``scan_en`` together with ``test_mode``. It now
follows the tester protocol. It starts from power-up, lets the divider start
and waits one full period of ``scan_ph0`` before it raises ``scan_en``.

The table below gives the trace of the routed netlists before and after
these changes.

============================== ================================ =================
Trace                          Before                           After
============================== ================================ =================
Partition, 8 chains            3 chains stopped at delay cells  PASS, 0.14%
Top, 12 chains                 Spread 83.8%                     PASS, 0.14% and
                                                                0.43%
============================== ================================ =================

8.2 Results
-----------

Every check passed. The results are given below.

=================== ==================================================== ========
Target              Result                                               Time
=================== ==================================================== ========
``scan-shift``      8 chains of 714 and 715 flops (5,713 scan flops),    10.8 s
                    spread 0.14%, 2,048 bits through the partition and
                    2,048 through the RTL top with four partitions
``scan-shift-top``  Chains 0 to 7 of 2,856 and 2,860 stages, spread      5.4 s
                    0.14%, chains 8 to 11 of 463 and 465 flops, spread
                    0.43%, 1,856 scan flops of the top on a chain, 3,072
                    bits compared
``shift-capture``   25 windows at 6 roots, two ``core_clk`` edges and    4.4 s
                    no phase edge in each capture, first capture edge
                    31.941 ns after the scan enable falls at the closest
=================== ==================================================== ========

The chain report of the routed top reads::

    snare_top: 1856 scan flops, 24708 shift stages in 12 chains
    chain  length
        0    2856
    ...
        7    2860
        8     463
        9     465
       10     463
       11     465
    spread 0.14% through partitions
    spread 0.43% in the level
    scan_chains: PASS

and the testbenches end with::

    scan_shift_tb: PASS, 8 chains, longest 715, 2048 bits compared
    scan_shift_top_tb: PASS, 8 chains, longest 2860, 2048 bits compared
    scan_shift_top_tb: PASS, 12 chains, longest 2860, 3072 bits compared
    shift_capture_tb: PASS, 25 windows at 6 roots, 5 shift edges in the last,
        first capture 31.941 ns after the scan enable falls at the closest

The capture check found the six clock muxes by name and 324 scan-enable
nets, the leaves of the scan-enable tree at the top's flops and the four
partition pins. ``scan_ph0`` first rose on the third ``scan_clk`` edge after
``test_mode`` and was never unknown after power-up.

8.3 Bad inputs
--------------

Each new check was seen to fail on a bad copy of the routed top. The
``-bad`` targets pass only when the check fails, and each looks for the
expected message. The table below gives the cases.

======================== ============================================= ==================================================
Target                   Bad input                                     Failure
======================== ============================================= ==================================================
``scan-shift-bad``       ``scan_cut_link.py`` on the routed partition  Trace: chain 3 cut at 183 flops, 531 flops on no
                                                                       chain. Partition and RTL top: 257 of 2,048 bits
                                                                       wrong
``scan-shift-top-bad``   ``scan_cut_link.py`` on the routed top: the   Trace: chain 9 cut at 128 flops, 337 flops on no
                         1000th scan input left open                   chain. Shift: 257 of 3,072 bits of chain 9
                                                                       unknown
``shift-capture-bad``    ``clock_gate_tie.py``: enable of the capture  1,895 errors, for example "root g_root[0] got 30
                         gate tied high                                core edges in capture and 15 others"
``shift-capture-bad``    ``clock_gate_tie.py``: enable of the gate of  390 errors, for example "root g_root[2]: phase
                         phase 2 tied high                             edge at 147.500 ns with the scan enable low"
======================== ============================================= ==================================================

8.4 Notes
---------

The routed top gives each tie cell of its lockup latches the name of the
net that it drives (``scan_lockup_tie_0`` to ``scan_lockup_tie_3``). The
simulator warns that the name is used twice and runs the netlist as written.

Of the items in section 7, the chains 8 to 11, the shift-to-capture
simulation of R5 and the shift through the routed partition are now covered.
The following is still not checked:

* any timing, because both netlists run without their delays. The margin of
  31.941 ns is the one of the logic and holds no clock-tree or scan-enable
  tree delay, which the capture constraints bound instead,
* capture of data into the flops, because the functional inputs stay open,
* the reset check on the routed netlists.

9 Layouts of commit 14ba071
===========================

The top's reset synchronizers now stay off the chains, because the reset
ports clear their stages directly, also while shifting, and chain 10 then
read zeros past them in the bench's test-mode run. The top's chains hold
four flops fewer. Every test-mode check was run again on the routed
netlists below.

==================================== ======== ==========================================
File                                 Stage    SHA-1
==================================== ======== ==========================================
``snare_channel/.../6_final.v``      Routed   1f1447b0023bc99e31b46b9b848713a45e684975
``snare_top/.../6_final.v``          Routed   749ef41e8bd94e60138c5e02b90df2d170e657ef
==================================== ======== ==========================================

The results are given below. Every check passed.

=================== ====================================================
Target              Result
=================== ====================================================
``scan-shift``      8 chains of 714 and 715 flops (5,713 scan flops),
                    spread 0.14%, 2,048 bits compared
``scan-shift-top``  Chains 0 to 7 of 2,856 and 2,860 stages, chains 8
                    to 11 of 463 flops each (1,852 scan flops), spread
                    0.14% and 0.00%, 3,072 bits compared
``shift-capture``   25 windows at 6 roots, first capture edge 31.941 ns
                    after the scan enable falls at the closest
``reset-check``     Top 464 core and 91 ring cycles after reset, and the
                    partition 399 cycles, with no unknown control output
``test-ctrl``       1,600 shift windows
``walkers``         1,000 searches with five walkers (R9)
=================== ====================================================

Sign-off's gate-level simulation of the routed top passed all 24 runs,
the test-mode run among them, which now checks every chain of the netlist
it is given (runs/signoff_snare_top.rst).

10 Test-mode paths timed
========================

Three groups of test-mode paths were held by case analysis in every
sign-off mode and so never timed: the phase gates' enable from the
``phase_enable`` flop (falling ``scan_clk``), the sampling of ``scan_en``,
and the scan ports, which were timed against the mean clock arrival
although the tester sees only ``scan_ph0``. The changes below time each
of them, in the shift constraints and in the flow's constraints after the
clock tree.

- The divider's two bits are generated clocks (``shift_div0``,
  ``shift_div1``), and each phase is a combinational copy of its bit on
  its gate's output, inverted for phases 2 and 3. The clock-gating checks
  of the four gates then run. Sign-off's limits name the divider clocks
  in the top's configuration.
- ``scan_en`` is no longer held. Its path to ``shift_on`` and
  ``phase_enable`` keeps a multicycle of four ``scan_clk`` periods, and
  the test-control unit bench asserts that those flops change only on the
  falling ``scan_clk`` edge 17.5 ns after ``scan_ph0`` rises
  (``enable_taken_in_state_00``); ``make test-ctrl-bad`` fails it.
- ``scan_in``, ``scan_en`` and ``scan_out`` are timed at the pins against
  ``shift_ph0_out``, the clock on ``scan_ph0``. The partition chains end on
  phase 3 and are taken at the fall of ``scan_ph0``. ``scan_ph0`` left the
  divider ahead of the gates, OR gates, muxes and tree, so hold at
  ``scan_in`` missed by up to 0.27 ns; the level balance now puts buffers
  ahead of its port buffer until its edge stands with the chains' first
  flops.
- The flow's constraints give ``test_mode`` a budget from ``core_clk``
  and a bound of one ``scan_clk`` period into the divider's synchronizer,
  and the flow gate leaves out ``scan_ph0``, a forwarded clock's source.
  Its pending rows for ``scan_ph0``, the phase-gate enables and the
  ``test_mode`` synchronizer are gone.

Each top chain now shifts through its ring-clock flops first and ends on
a fixed core register, ``u_command.u_control.search_number[0]`` to
``[3]``, which neither takes nor launches a crossing. The crossing entry
of the chain ends is gone, and the scan enable's entry names its
destinations.

In ``make signoff`` at commit 21153f4 (runs/signoff_make.rst) the
test-mode checks passed on the routed netlists: the test-control unit
bench over 1,600 shift windows with both assertions, scan shift through
the 8 partition chains and the 12 top chains (3,072 bits compared), the
two capture pulses at six roots, and the top's sign-off in shift and
capture with the divider clocks, ``scan_en`` and the scan ports timed:
setup +0.957 ns in shift (``divider[1]`` to ``phase_enable``) and hold
+0.045 ns in shift at the fast corner.
