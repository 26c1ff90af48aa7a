.. ============================================================================
.. snare_channel_route.rst
.. Routed channel partition, its views and slack
.. ============================================================================

==================================
Channel partition: routed database
==================================

1 Flow
======

The partition runs from synthesis to GDS and its hand-off views as make
targets (``snare_channel-synth`` to ``snare_channel-views``), each restarting
from the saved database of the stage before. The stages and their wall time
on 4 threads, from an empty build folder, are given below.

=============== ======== ===================================================
Stage           Time (s) Content
=============== ======== ===================================================
synth           5.1      Synthesis, netlist into the database
floorplan       5.5      Outline, pins, scan flops, SRAM column, grid
place           14.2     Placement, scan stitching, placed DEF and timing
cts             13.6     Clock tree, SRAM clock feed, repair
grt             4.6      Global routing, repair, antenna diodes
route           6.8      Detailed routing, fillers
finish          16.5     Extraction, final timing, GDS, picture
views           9.5      LEF and one Liberty view a corner
=============== ======== ===================================================

Synthesis to detailed routing takes about 50 s.

2 Runs
======

Scan stitching now leaves the two flops of ``u_reset_sync`` plain and off
the chains, so no chain starts or ends on a synchronizer stage. The chains
hold 698 flops each.

The first routed layout read +0.113 ns of setup slack extracted against
+0.348 ns on the global routes. A setup margin of 0.3 ns for repair at the
tree and at global routing raised it to +0.514 ns. Sign-off then read
+0.255 ns and failed the electrical check, because ``scan_in[6]`` and
``scan_in[7]`` reached their first scan flop with no buffer. The netlist
leaves the scan inputs open, so the flow had buffered none of them, and
hold repair had only happened to put buffers on the other six. Scan
stitching now puts its own buffer on each scan input.

The worst paths at sign-off ran through inverters and buffers of the
smallest size driving 100 to 170 fF, with edges of 0.9 to 1.3 ns, which
read far worse extracted than on the estimates that repair works from. The
flow's own constraints now hold every net to 0.6 ns of slew from the tree
on (``REPAIR_MAX_SLEW``). That cost 15,500 um2 of cells (2.6%).

3 Result
========

The final figures of the flow and of sign-off (``--only slack,electrical``)
are given below.

================================= ================ ================
Figure                            Flow, extracted  Sign-off
================================= ================ ================
Setup WNS, slow (ns)              +0.442           +0.356
Hold WNS, fast (ns)               +0.095           +0.091
Hold WNS, slow (ns)               +0.221           +0.231
Router violations                 0                (not run)
Antenna violations                0                (not run)
Standard cells                    35,997           
Standard-cell area (um2)          624,489          
Utilization, cells and SRAMs      63.2%            
Hold buffers                      0.39% of cells   
Slew, capacitance, fanout         (flow's limits)  28 of 28 pass
================================= ================ ================

Sign-off gave SIGNOFF PARTIAL, with slack (57 items) and electrical (28
items) passed. Its worst items are listed below.

.. code-block:: text

   setup/func/slow_1p08V_125C  0.35613 ns, u_tree.g_l0[1].u_sram.u_macro/A_DOUT[39]
                               to u_tree.l0_data[103]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.0911 ns, u_tree.g_l2[2].word_q[6]$_DFFE_PP_/Q
                               to u_tree.l1_data[4]$_DFF_P_/SCD
   slew/func/slow_1p08V_125C   worst u_tree.g_l1[0].u_sram.u_macro/A_DIN[39]
                               0.2769 ns (at most 0.5952)

The worst setup path is now the 512x64 read, as expected once the read-data
registers sit at the mouths of the L0 channel.

4 Views
=======

The views are written from the routed database and its extraction into
``build/snare_channel/views``, each corner's Liberty in a session of its own
from constraints without their driving cells. The table below gives the
worst clock-pin slew that each session reported, and the first entry of the
clock-to-output table of ``out_valid`` in each view.

======== ========================== =============== ==============
Corner   File                       Clock-pin slew  Clock to
                                    (ns)            ``out_valid``
======== ========================== =============== ==============
fast     ``snare_channel_fast.lib`` 0.072           0.90 ns
typical  ``snare_channel_typ.lib``  0.107           1.34 ns
slow     ``snare_channel_slow.lib`` 0.160           2.11 ns
======== ========================== =============== ==============

The abstract is ``snare_channel.lef`` and the layout ``snare_channel.gds``.

5 Not checked
=============

Sign-off ran slack and electrical only. DRC, LVS, antennas by the kit's
deck, the power grid and IR drop, clocks and port skew were not run. The
typical corner is judged in the views' sessions alone.
