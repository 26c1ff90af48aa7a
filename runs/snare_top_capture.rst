.. ============================================================================
.. snare_top_capture.rst
.. Capture clock balance and repair of the routed top
.. ============================================================================

=========================================
Top level: capture timing
=========================================

1 Cause
=======

The routed top passed sign-off slack in func and shift but missed capture
at two corners::

    fail setup/capture/slow_1p08V_125C: -0.0896 ns, u_fetch_arbiter.skid_valid/Q to u_channel1/fetch_req_ready; 2 endpoints
    fail hold/capture/fast_1p32V_m40C: -0.0159 ns, u_channel2/out_data[30] to g_channel[2].u_relay.relay_data[30]/D; 25 endpoints

In capture the six clock muxes pass their test inputs, which take core_clk
through the capture gate and the four OR gates. The OR gate of phase 0
feeds three muxes (core, ring and channel 0), so the tree builder put a
tree of four inverters behind it. The OR gates of channels 1 to 3 drive
their muxes directly. The flow's constraints hold the capture gate low,
so the level balance never saw this difference. The table below gives the
arrivals at the muxes' inputs on sign-off's parasitics of the committed
layout.

================================ ============ ============
Pin                              Slow (ns)    Fast (ns)
================================ ============ ============
Functional input, every mux      0.501        0.221
Test input, core and channel 0   1.290        0.545
Test input, channels 1 to 3      0.854-0.867  0.364-0.368
================================ ============ ============

Channels 1 to 3 were therefore clocked about 0.43 ns (slow) earlier in
capture than in func, relative to the top's registers. That alone cost
the failing setup from the top into ``u_channel1`` and the failing hold
from ``u_channel2`` into its relay registers.

2 Fix
=====

``level_balance.tcl`` now balances the muxes' test inputs as well, after
the functional levels. It frees the capture gate and holds test_mode
high for the measurement only, and puts delay cells behind the OR gates
of the early roots until all four lie within 0.05 ns at the slow corner.
The functional inputs are not touched, so func keeps its balance. Six
``sg13g2_dlygate4sd1_1`` cells were placed, two behind each OR gate of
channels 1 to 3::

    [INFO FLW-1004] test round 0: test inputs 1.183 0.860 0.860 0.862 ns
    [INFO FLW-1004] test round 2: test inputs 1.243 1.249 1.249 1.250 ns
    [INFO FLW-1005] 6 delay cells put behind the OR gates

The rebuilt layout lost the port buffer of ``mem_req_ready``, because
repair had already turned it into an inverter at placement, and only
buffers were kept. ``port_buffers.tcl`` now keeps inverters too (740 port
cells against 737).

The balance closed capture, but the same run missed func setup by
0.0002 ns and capture setup by 0.011 ns on one hit-merger path
(``u_channel3/hit_index[4]`` to ``u_hit_merger.merge_data[22]``). The
flow's extraction reads that path 0.28 ns better than sign-off does. A
new stage ``snare_top-eco`` (``tools/capture_repair.tcl``; named
``snare_top-repair`` since release 1.3) runs after
routing and before the final report. It loads the capture constraints on
the filled database, removes the fillers, repairs on extracted routes
with a setup margin of 0.35 ns and a hold margin of 0.01 ns at the missing
ends only, routes the changed nets again and places the fillers back. It
sized 11 cells up and added 4 buffers, with no hold cell. The router
ended with no violation.

3 Results
=========

The table below gives sign-off's worst slack (``--only slack,electrical``)
for the committed layout, for the balanced layout and for the balanced
layout after the repair stage.

============================== ========= ========= =========
Check                          Before    Balanced  Repaired
============================== ========= ========= =========
Setup, func, slow (ns)         +0.060    -0.0002   +0.019
Hold, func, fast (ns)          +0.054    +0.061    +0.061
Setup, shift, slow (ns)        +1.153    +1.104    +1.104
Hold, shift, fast (ns)         +0.028    +0.041    +0.041
Setup, capture, slow (ns)      -0.090    -0.011    +0.009
Hold, capture, slow (ns)       +0.102    +0.142    +0.142
Setup, capture, fast (ns)      +1.862    +1.843    +1.843
Hold, capture, fast (ns)       -0.016    +0.011    +0.011
Electrical                     pass      pass      pass
============================== ========= ========= =========

Every slack and electrical item passes after the repair stage. The
margins are thin: capture setup ends on a hit-merger path into
``merge_data[22]``, and capture hold on the west input ``in1_data[63]``::

    setup/capture/slow_1p08V_125C 0.008562 ns, u_channel1/hit_watermark[11] to u_hit_merger.merge_data[22]$_DFFE_PP_/D
    hold/capture/fast_1p32V_m40C 0.010864 ns, in1_data[63] to g_channel[1].u_relay.west_data[63]$_DFF_P_/D

The hold cells come to 2.12% of the cell area (509 cells, 4,293 of
202,952 um2) by ``area_shares.py``, against 2.25% for the committed
layout and a limit of 2%. The repair stage added none.

4 Not checked
=============

The first balanced run, before the port inverters were kept, passed
slack everywhere but failed electrical on the ``mem_req_ready`` port and
on ``u_hit_merger.u_buffer.u_sram_low.u_macro/A_DOUT[23]`` (66.5 fF
against 64 fF). The second failure did not recur, so the SRAM outputs'
load remains a matter of the run. DRC, LVS, antennas, IR drop and the
clock checks of sign-off were not run on the new layout. The hold-cell
share is still over its limit.
