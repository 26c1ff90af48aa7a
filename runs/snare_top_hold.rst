.. ============================================================================
.. snare_top_hold.rst
.. Hold repair of the top and its cell share
.. ============================================================================

=====================================
Top level: hold repair and cell share
=====================================

1 Cause
=======

The top's hold cells took 2.12% of its cell area (509 cells) on the layout
of commit 00d6943. The repair on the extracted routes had found one end
2 ps under its 0.05 ns margin and inserted 229 hold cells, padding every
end that met the margin narrowly. The other 280 came from the repair after
the clock tree.

2 Changes and results
=====================

The repair on the routed top now mends only the ends under its margin
(``-hold_missed_only``), and the repair after the tree only the ends that
miss. The hold cells fell to 271 (second row below). The later clock-tree
changes (runs/flat_timing.rst, section 7) moved the top's registers to the
partitions' registers, and sign-off's hold in capture at the fast corner
then missed at the registers behind the chip's inputs: the relays' west
registers (in0 to in3) and the fetch arbiter's return registers. Their
budgets count from the mean clock arrival, and sign-off read their hold up
to 0.06 ns worse than the flow's extraction. Those registers now keep
0.07 ns more hold margin in both repairs, which costs a delay cell at most
of them. The table gives the runs, each taken to a routed layout.

=================================================== ========= ============ ============
Run                                                 Hold      Sign-off     Share
                                                    cells     hold (ns)
=================================================== ========= ============ ============
Layout of 00d6943                                   509       +0.011       2.12%
Only ends under the margin                          271       +0.000 (1)   not measured
Clock-tree changes, strip 440 um                    360       +0.016       1.82%
Same, straps at 37.8 um                             376       +0.000       1.78%
Same, SRAM data outputs held to 50 fF               402       -0.009       1.79%
0.1 ns more at every relay's west registers         289       +0.019       2.18%
0.07 ns more there and at the fetch return          369       +0.035       2.24%
registers (final)
No hold repair after the tree, 0.1 ns at the relays 283       not run      2.22%
=================================================== ========= ============ ============

(1) Setup failed on that layout by 0.047 ns on the hit path into the
merger, which the later changes closed.

A budget that had the partitions hold their stream outputs 0.2 ns past
the clock was tried as well. It moved the partition's placement, gave two
tracks of overflow there and no fewer hold cells at the top, and was taken
back.

3 Open
======

The final layout meets hold at sign-off and in flat timing in every mode
and corner, and its hold cells take 2.24% of the cell area against 2%. The
item stands in signoff/pending.
