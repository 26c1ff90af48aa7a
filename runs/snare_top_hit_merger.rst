.. ============================================================================
.. snare_top_hit_merger.rst
.. Hit merger input stages and the routed top
.. ============================================================================

=========================================
Top level: hit merger input stages
=========================================

1 Cause
=======

Sign-off of the routed top missed functional setup on 11 endpoints, all in
the hit path. Seven ran from one partition's hit outputs through the merge
compare into another partition's ``hit_ready``, a combinational round trip
whose two partition arcs alone take about 4.8 ns::

    fail setup/func/slow_1p08V_125C: -0.17318 ns, u_channel1/hit_watermark[0] to u_channel3/hit_ready

The others ran from the hit buffer's SRAM outputs through the output mux
into ``hit_data``, against the rule of the Design Specification, Section
6.3, that no logic sits between a macro output and its register::

    -0.148640  u_hit_merger.u_buffer.u_sram_high.u_macro/A_DOUT[15] -> u_hit_merger.u_buffer.hit_data[47]

Capture missed by up to 0.81 ns on 51 endpoints from ``ring_in_valid``
through the frame decode into the configuration copy registers, which run
on the core_clk pulses in that mode. The divider paths on scan_clk met
(0.98 ns).

2 Fix
=====

Each channel now enters the merger through a two-entry input stage, and
``hit_ready`` is a register that is set while the stage has room after the
cycle. The merge compares the stage heads, or for an empty stage a key
register loaded every cycle with the channel's hit index or watermark. The
watermark only rises, so the key that is one cycle old can hold a hit back
but never lets one pass early. Order and end-of-search words are unchanged.

The hit buffer's SRAM outputs now go straight into a read register. A read
may start while a word is held only when the output register is empty, so
the buffer still delivers one word every two cycles once words wait in it.

For capture, ``ring_in_valid`` is held at 0 by case analysis, and the tester
protocol (Interface Specification, Section 8.2) now requires it low in test
mode. Registering the ring inputs was not chosen, because a frame's end is
only known from the gap cycle at the port, and both the read substitution
and the register writes take effect at the edge after the data byte
(Interface Specification, Sections 7.1 and 7.3).

Partition outputs whose farthest load lies over 900 um away get a
``sg13g2_buf_4`` beside the pin after global placement, so that the
partition's own port buffer drives a short stub only
(``partition_buffers.tcl``).

3 Results
=========

Every run of the testbench passes in the simulator (12 of 12). Synthesis
gives 7,969 cells and 2,414 registers (6,122 and 1,825 before) and meets
7.81 ns by 0.06 ns. Its worst path runs from a stage's read slot through
the head mux and the 22-bit compare into ``merge_data``.

The layout did not pass global routing. The table below gives both runs.

=============================== ============= ============= ===============
Figure                          Strip 400 um  Strip 440 um  Before (400 um)
=============================== ============= ============= ===============
Setup WNS after the tree (ns)   -0.397        -0.545        .
Hold cells after the tree (um2) 3,504         3,857         .
Cell area after the tree (um2)  235,431       242,634       .
Partition outputs buffered      234           261           0
Global route overflow           14,148        23,779        1,088
Result                          GRT-0116      GRT-0116      routed
=============================== ============= ============= ===============

The congestion lies in the middle of the strip (x 1,200 to 1,600 um), where
the input stages' registers were placed among the relay and configuration
wires::

    6135 violations; nets most often named: relay_data 9719,
    entry_arm_index 8489, entry_index 7634, mark 4608, copy_base 3422

The worst path after the tree runs from ``u_channel3/clk`` to
``scan_out[4]``, which had 0.01 ns of output slack before.

4 Second fix: the loop broken inside the partition
===================================================

The input stages were taken back, and the loop was broken where it starts:
the partition's hit collector now ends in a two-entry output buffer. Every
hit output and the watermark come from registers, and ``hit_ready`` only
selects the buffer's head. The partition's hit ports take 5.0 ns budgets
both ways, which leaves the top the wires and the compare. The SRAM read
register and the capture case analysis above were kept.

Three more misses followed, each closed at its cause:

* ``hit_ready`` from the port into the hit buffer's count, -0.103 ns in
  func: the count is now formed for both values of ``hit_ready``, which
  then only selects one.
* The ring's CONTROL decode into the 181 copy enables, -0.972 ns in capture
  (ring logic on core_clk): the copy now loads one ring edge later from a
  flop, when no frame can have written a register.
* A partition's ``hit_valid`` into the merge register, -0.005 ns: the
  collector drives ``hit_valid`` from a flop of its own instead of a decode
  of its count.

The table gives sign-off's slack and electrical checks on the routed top
(``signoff run signoff/snare_top.toml --only slack,electrical``).

=============================== =========== =========== =========== ==========
Figure                          Input       Partition   Count and   hit_valid
                                stages      buffer      copy        flop
=============================== =========== =========== =========== ==========
Func setup, slow (ns)           not routed  -0.103      -0.003      +0.050
Capture setup, slow (ns)        not routed  -0.126      -0.005      +0.050
Hold, worst mode and corner     .           +0.030      +0.022      +0.032
Electrical                      .           pass        pass        pass
Global route overflow           14,148      264         .           .
=============================== =========== =========== =========== ==========

5 Not checked
=============

The hold cells of the layout before these changes went to the west input
registers (281 cells) and to the relay registers behind channels 0 and 2
(132 cells), none to the SRAM inputs or between shift phases. Their share
is measured by the project's hold-buffer script.
