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

4 Cause of the gap and repair at the specification's uncertainty
================================================================

The repair hooks had raised the hold uncertainty of the registers behind
the chip's inputs to 0.12 ns and kept a margin of 0.05 ns, because sign-off
read their hold up to 0.06 ns worse than the flow. One path, from
``in0_data[44]`` to ``g_channel[0].u_relay.west_data[44]``, was timed in
the flow's session and at sign-off and compared part by part. Three causes
were found:

- Cut resistance. The platform's RC settings give each via cut 2 ohm,
  a tenth of the technology LEF's 20 ohm (22 ohm a contact, 4 and 2.2 ohm
  on the top vias), and the flow's extraction reads the database's value.
  Sign-off extracts with the LEF's values. The register's clock arrived
  1.259 ns in the flow and 1.314 ns at sign-off; with the LEF's values set
  in the flow's session the path read -0.0102 ns against sign-off's
  -0.0105 ns.
- Both corners in one session. The driving cell of every input and the
  reference pin of the port budgets then come from the slow corner, and
  the flow read the fast corner's hold at the inputs up to 0.09 ns better
  than a session of the fast corner alone.
- The constraints were read at load time, before any parasitics, so the
  reference pin, the flop nearest the mean clock arrival, was chosen on
  an unextracted tree.

The repairs on extracted routes now set the LEF's cut resistances first
(``flow/common/cut_resistance.tcl``), repair setup only with both corners,
and repair hold last, in sessions of one corner each (the capture
constraints and the merged constraints at the fast corner, the merged
ones at the slow corner), with the constraints read again once the routes
are extracted. The hold uncertainty is the specification's 0.05 ns
everywhere. The repair keeps a margin of 0.04 ns for the capacitance that
sign-off's fast corner takes 12% below the flow's extraction and for the
credit of common clock paths that flat timing takes differently at the hit
buffer's SRAM inputs. The repair after the clock tree no longer mends
hold.

The registers behind the west ports still took a delay cell each: they lie
at the far end of the clock tree, 0.17 ns after the mean clock arrival that
their budgets count from. The tree's skew bound went from 0.15 to 0.08 ns,
and the input registers moved 300 um in from the west edge, so that the
wire from the port buffer gives that hold.

========================================================= ========= ========
Run                                                       Hold      Share
                                                          cells
========================================================= ========= ========
14ba071: 0.12 ns at the input registers, both corners     369       2.24%
One corner a session, reference read after extraction     282       1.93%
Skew bound 0.08 ns, input registers 300 um from the west  165       0.74%
ports (final)
========================================================= ========= ========

The final row comes from ``make area-shares`` in ``make signoff`` at
commit 21153f4 (runs/signoff_make.rst): 165 cells, 1,471 of 199,403 um2
of the top's standard-cell area, against the limit of 2%. The partition's
share there is 0.03% (20 cells, 181 of 631,449 um2). Sign-off's hold slack
in every mode and corner is +0.029 ns at the top and +0.080 ns in the
partition, and flat hold at the fast corner +0.023 ns in capture and
+0.030 ns in func and shift (runs/flat_timing.rst, section 8). The skew
bound's step alone was not recorded with a count of its own.
