.. ============================================================================
.. snare_top_clock_levels.rst
.. Core clock balance between the top and the partitions
.. ============================================================================

=======================================
Top level: clock balance of the levels
=======================================

1 Method
========

The partitions' insertion delay is read from the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of their Liberty views, as the mean of the
two at a clock slew of 0.1 ns: 1.308 ns at the slow corner and 0.621 ns at
the fast one for the final views. After the tree, ``level_balance.tcl``
compares the mean arrival at the top's core-clock registers with each
partition's clk pin plus that delay, at the slow corner, and puts delay
cells right behind the clock mux of the early side until the two lie
within 0.1 ns. The ring root is delayed with the core root, so both top
trees stay on phase 0 together. ``clock_report.tcl`` writes the arrivals
after the tree and again on the extracted routes.

2 Two false starts
==================

The first tree with the partition's views read the insertion delay as the
largest entry of the ``max_clock_tree_path`` table, 2.10 ns, which belongs
to an input slew of 2.5 ns, and delayed the top's roots by two cells too
many::

    [INFO FLW-1002] round 0: top 2.760 ns, partitions 3.328 3.353 3.340 3.318 ns
    [INFO FLW-1003] 2 delay cells put behind the clock roots, partition insertion 2.09636 ns

With the delay read at 0.1 ns of slew, the tree builder balanced the
levels by itself, within 0.03 ns in functional mode. It did so with a chain
of 16 buffers ahead of the muxes' functional inputs, which capture and
shift do not pass. Sign-off then found the top's registers 0.7 ns later
than channel 3's in capture, and hold missed by up to 0.116 ns on the
partitions' outputs (see the routing record). The tree is now built
without the insertion delay (``-no_insertion_delay``), and the balance
sits behind the muxes::

    [INFO FLW-1002] round 0: top 2.007 ns, partitions 2.815 2.764 2.847 2.621 ns
    [INFO FLW-1002] round 3: top 2.808 ns, partitions 2.815 2.764 2.847 2.828 ns
    [INFO FLW-1003] 8 delay cells put behind the clock roots, partition insertion 1.308 ns

Small steps use ``sg13g2_buf_8``, because the last cell drives the
partition's clk pin. A ``buf_2`` there left 0.29 ns of slew at the pin,
which lengthens every arc of the partition's view.

3 Result on the routed top
==========================

The table below gives the arrivals on the extracted routes of the final
run. A partition's registers are taken as its clk pin plus the insertion
delay of its view, so these figures are estimates until flat timing of
both netlists confirms them.

====================================== ============= =============
Sinks                                  Slow (ns)     Fast (ns)
====================================== ============= =============
Top registers behind the roots, mean   2.714         1.158
Top registers behind the roots, range  2.660-2.775   1.134-1.177
Top west registers of channel 0, mean  2.689         1.147
``u_channel0`` input registers         2.728         1.214
``u_channel1`` to ``u_channel3``       2.672-2.713   1.186-1.216
Capture controller registers           0.645-0.670   0.270-0.281
====================================== ============= =============

The levels differ by at most 0.06 ns (slow) and 0.07 ns (fast), against
the 0.3 ns allowed. The west registers of channel 0 lead its input
registers by 0.04 ns at slow and 0.07 ns at fast. The top's own spread
behind the roots is 0.12 ns. The six registers of the capture controller
take core_clk ahead of the roots and come 2 ns earlier. They time only
each other, the capture gate's enable and the scan-enable synchronizer,
but they count in a flat skew over every core-clock sink.

4 Not checked
=============

Flat timing across both levels, with the partition's own spread, was not
run, so the flat skew of 0.8 ns is not measured. Hold from the top's west
registers into ``u_channel0`` is met in all three modes by sign-off's
timing against the partition's views only.
