.. ============================================================================
.. snare_channel_views.rst
.. Partition timing views with the test arcs
.. ============================================================================

==============================================
Partition: timing views with the test arcs
==============================================

1 Cause
=======

The partition's Liberty views were written from its functional
constraints, with ``test_mode`` and ``scan_en`` held low by case analysis.
The views of commit 14ba071 therefore carried no arc at ``scan_en`` or
``test_mode``, and the top's sign-off in shift and capture, and every
hand-off view, timed nothing from the top's scan-enable tree into the
partitions. The fast view was also written from the flow's one extraction,
at nominal capacitance.

2 Fix
=====

The views stage (``flow/snare_channel/views.tcl``) reads the partition's
functional clock and port budgets without the case analysis of the test
modes, so one set of views carries every arc that any mode uses. Each
corner reads its own extraction of the routed partition by OpenROAD with
the kit's rules and the LEF's cut resistances: min RC for the fast view,
max RC for the slow one and nominal for the typical one. A missing
extraction stops the stage. Each corner's view is written in a session of
its own, with that corner alone loaded, because with several corners
loaded the fast view takes the slow corner's clock-to-output and hides
hold misses at the top. The top's sign-off reads the same views in
func, shift and capture. Beside each view the stage writes the mean
clock insertion delay of the partition's flops, which the top's level
balance aims at.

3 Arcs of the views
===================

The table gives the timing checks and arcs of the slow view, by pin group,
as read from the view that ``make signoff`` wrote at commit 21153f4
(runs/signoff_make.rst); the fast and typical views carry the same pins.
The mean insertion delays written beside them are 1.187 ns (slow),
0.759 ns (typical) and 0.500 ns (fast).

================================================= =========================
Pins                                              Arcs
================================================= =========================
``in_*``, ``fetch_req_ready``, ``fetch_ret_*``,   setup and hold to ``clk``
``hit_ready``, ``cfg_*``, ``cmd_*``
``scan_in[*]``                                    setup and hold to ``clk``
``scan_en``, ``test_mode``                        setup and hold to ``clk``
                                                  (none before)
``rst_n``                                         setup (recovery) to ``clk``
``out_*``, ``fetch_req_*``, ``hit_*`` outputs,    ``clk`` to output
``stat_*``, ``scan_out[*]``
``clk``                                           insertion delay (earliest
                                                  and latest clock pin),
                                                  pulse width, period
================================================= =========================

4 Not checked
=============

The views are not compared with flat timing pin by pin. Flat timing of
the final layout (runs/flat_timing.rst, section 8) times the same paths
through the partitions' netlists.
