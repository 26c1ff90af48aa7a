.. ============================================================================
.. snare_channel_sram_clock.rst
.. SRAM clock advance after the clock tree
.. ============================================================================

==================================
Channel partition: SRAM clock feed
==================================

1 Design
========

The SRAM clock pins are advanced against the registers to relieve the
512x64 read path and the SRAM input hold, within the 0.5 ns that the
architecture allows. The tree builder ignores clock latency set on pins,
so the four ``A_CLK`` pins leave the clock net before the tree is built
(``sram_clock_detach.tcl``) and are fed afterwards from a tap of the
finished tree (``sram_clock_attach.tcl``). The aim is 0.35 ns ahead of the
registers' mean arrival at the slow corner, and taps that would give more
than 0.45 ns are passed over, because the advance counts within the 0.8 ns
skew limit across the levels. Advances below are midway between early and
late arrival, as the port budgets count the mean.

2 Runs
======

The first tree hung each SRAM on a buffer beside its pin, from the tap that
best met an aim of 0.40 ns with no upper limit. The L0 pair landed on a
leaf net that fed a clock gate, 0.53 ns ahead, over the limit.

Once the channels held no logic (Channel partition: SRAM channel overflow,
section 3), no tap lay near the SRAM pins. The best taps were trunk nets up
to 1,128 um away, and the long wire on the pin's buffer input loaded the
trunk: the registers' late arrival at the slow corner spread from 1.593 to
1.789 ns, against 1.506 to 1.598 ns from the tree builder. A buffer beside
the tap now drives the long wire and a second one beside the pin drives the
SRAM. With the feed's delay only estimated, the advance fell to 0.24 to
0.27 ns and global-route setup to +0.166 ns. The final script measures the
arrival at each pin after the feed is built, corrects its estimate by the
miss, moves the tap's buffer to the tap chosen again, and keeps the best of
at most three taps.

3 Result
========

The table below gives the clock arrival of the final tree after repair
(late arrival, ns).

====== ========= ===== ===== ===== =====
Corner Sinks     Count Min   Max   Mean
====== ========= ===== ===== ===== =====
slow   registers 5,586 1.534 1.703 1.590
slow   SRAM      4     1.231 1.238 1.235
fast   registers 5,586 0.705 0.842 0.741
fast   SRAM      4     0.574 0.638 0.605
====== ========= ===== ===== ===== =====

The advance of each SRAM clock pin is given below (ns). Three feeds met the
aim with their first tap, and ``u_tree.g_l0[0]`` with its third.

=================================== ===== =====
Pin                                 Slow  Fast
=================================== ===== =====
``u_tree.g_l0[0].u_sram.u_macro``   0.338 0.098
``u_tree.g_l0[1].u_sram.u_macro``   0.342 0.102
``u_tree.g_l1[0].u_sram.u_macro``   0.336 0.158
``u_tree.g_l1[1].u_sram.u_macro``   0.337 0.159
=================================== ===== =====

The runs compare as follows.

=========================== ============= ============= ============= =============
Figure                      Pin buffer,   Pin buffer,   Two buffers,  Two buffers,
                            aim 0.40      far taps      estimated     measured
=========================== ============= ============= ============= =============
Advance, slow (ns)          0.36 to 0.53  0.33 to 0.50  0.24 to 0.27  0.34
Register spread, slow (ns)  0.16          0.20          0.10          0.17
Setup WNS after tree (ns)   +0.904        +0.528        +0.231        +0.325
Hold cells after tree       85 (0.14%)    175 (0.25%)   171 (0.23%)   74 (0.10%)
=========================== ============= ============= ============= =============

The first two columns give the advance by late arrival, as the report then
counted it, which reads about 5% more than the midway figure. The last
column carries the setup margin of 0.3 ns. The clock checks of the tree
report about 1.1 ns of setup skew at the slow corner, which pairs the clock
gates' pins, reached early on purpose, with the latest registers. Between
registers the spread is 0.17 ns. On the routed layout the worst clock-pin
slew is 0.160 ns at the slow corner, 0.107 ns at the typical corner and
0.072 ns at the fast corner.

4 Not checked
=============

The advance is measured on placement estimates after the tree, and not
again on the extracted layout. Clock skew across the levels is for the top
to judge with these views.
