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
pattern through every chain of the placed partition, alone and as four
copies threaded by the top's lockup latches. Every check runs in the
simulator in four states and has a bad input that it must reject.

2 Checks
========

The make targets are given below. Each passes in under ten seconds on four
threads. ``TEST_WORK`` (``build/tests`` by default) holds the logs, the
netlists written for the scan check and the bad copies.

================== ===================================== ===============================================
Target             Testbench or script                   What is checked
================== ===================================== ===============================================
``test-ctrl``      ``tests/test_ctrl/test_ctrl_tb.sv``   Divider start, shift edge counts, capture
                                                         pulses, flip-flop scan enable, functional roots
``reset-check``    ``tests/reset/reset_top_tb.sv``,      Control outputs low at reset assertion and
                   ``tests/reset/reset_channel_tb.sv``   known on every edge after release
``scan-shift``     ``scripts/scan_chains.py``,           Chain lengths, cover and balance from the
                   ``tests/scan/scan_shift_tb.sv``,      netlist, then a pattern through every chain
                   ``tests/scan/scan_shift_top_tb.sv``
``scan-shift-top`` as above, with the top's netlist      All 12 chains of the placed top
``test-modes``     .                                     The first three together
``test-modes-bad`` .                                     The bad cases of section 5 together
================== ===================================== ===============================================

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

The placed DEF of the partition is written out as a Verilog netlist
(``scripts/def_netlist.tcl``). ``scripts/scan_chains.py`` walks each chain
back from ``scan_out[k]`` through scan flops, buffers, lockup latches and
partitions to ``scan_in[k]``. It fails on an open or foreign link, a flop on
two chains, a scan flop on no chain, an odd number of inverters, or a spread
of lengths above 5%. The lengths go to the simulator as plusargs.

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
partition's length.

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
