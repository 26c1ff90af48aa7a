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
registers (14ba071)
No hold repair after the tree, 0.1 ns at the relays 283       not run      2.22%
=================================================== ========= ============ ============

(1) Setup failed on that layout by 0.047 ns on the hit path into the
merger, which the later changes closed.

A budget that had the partitions hold their stream outputs 0.2 ns past
the clock was tried as well. It moved the partition's placement, gave two
tracks of overflow there and no fewer hold cells at the top, and was taken
back.

3 Cause of the gap and repair at the specification's uncertainty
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
One corner a session, reference read after extraction     282 (1)   1.93% (1)
Skew bound 0.08 ns, input registers 300 um from the west  165       0.74%
ports (final)
========================================================= ========= ========

(1) Not found in any log or report kept from the round, so the run that
gave it is not named.

The final row comes from ``make area-shares`` in ``make signoff`` at
commit 21153f4 (runs/signoff_make.rst): 165 cells, 1,471 of 199,403 um2
of the top's standard-cell area, against the limit of 2%. The partition's
share there is 0.03% (20 cells, 181 of 631,449 um2). Sign-off's hold slack
in every mode and corner is +0.029 ns at the top and +0.080 ns in the
partition, and flat hold at the fast corner +0.023 ns in capture and
+0.030 ns in func and shift (runs/flat_timing.rst, section 8). The flow's
own report of the same layout gives 1,457 um2 of hold cells, 14 um2 less
than ``make area-shares`` counts. The 2.24% of 14ba071 is the flow's
figure (4,625 of 206,208 um2).

4 Skew bound and input registers
================================

The steps after the one-corner sessions were run as experiments, each from
RTL to a routed top with the repairs of section 3. Runs exp11 and exp12
placed the top alike (the same counts across the strip's cuts), so the
step between them is the skew bound's alone. Runs exp18 and exp19 are
copies of the work tree before commit fec29b6 with the skew bound at
0.08 ns, the west input registers 300 um in and a setup margin of 0.3 ns,
and they differ only in the pitch of the strip's TopMetal1 straps. Their
hold sessions already left slew and capacitance alone, as commit 7db1197
does. The final layout adds two changes of fec29b6 to exp19: the setup
margin of 0.45 ns and the ring parts of the scan chains ending on no
crossing flop.

The input registers were placed at x = 31.2 to 157.9 um on the layout of
14ba071 and at x = 312.5 to 456.5 um in the release build (268 registers
of the relays' west ports, read from each placed DEF). Their hold then
comes from the wire, and on the final layout the fast corner's flat hold
at the west inputs of ``u_channel0`` reads +0.234 ns.

The table gives the runs. Setup and hold are the flow's own after the
repairs on the routed top, and the share is that of the top's
standard-cell area.

========= =================================== ======== ================== ========== ========
Run       Change                              Hold     Hold-cell area     Setup WNS  Hold WNS
                                              cells    (um2), share       (ns)       (ns)
========= =================================== ======== ================== ========== ========
exp11     One corner a session, skew bound    316 (2)  4,262 of 210,704   -0.218     +0.049
          0.15 ns                                      2.02% (2)
exp12     Skew bound 0.08 ns                  291 (2)  3,723 of 207,181   -0.231     +0.053
                                                       1.80% (2)
exp18     Input registers 300 um in,          123      1,007 of 197,813   +0.298     +0.044
          straps at 37.8 um                            0.51%
exp19     Straps at 30.24 um                  235      2,161 of 200,012   +0.334     +0.054
                                                       1.08%
fec29b6   Setup margin 0.45 ns, ring parts of 165      1,471 of 199,403   +0.425     +0.053
          the chains (final)                           0.74%
========= =================================== ======== ================== ========== ========

(2) The area-shares check was not run on these layouts. The count is that
of the hold buffers the repairs report inserting, and the area the flow's
own figure.

Run exp18 took the fewest hold cells, but the strip's straps at 37.8 um
let the shift drop reach 1.402% against 1.25%, and flat hold in capture at
the fast corner missed::

    FAIL  flat/capture/fast hold  WNS  -0.008 ns  TNS    -0.135 ns, limit 0
    FAIL  ir/snare_top VDD shift drop 16.83 mV (1.402%) at 1.25 times the load over 201805 nodes, limit 1.25% (share 1.0% at 1.0 times)

Run exp19 passed flat timing in every session and the shift drop. The
final layout took 165 hold cells against its 235. The project checks of
the final layout read as below, the figure that commit ceed30b quotes::

    PASS  snare_top hold cells 0.74% of standard-cell area (165 cells, 1471 of 199403 um2), limit 2%

The share passes the limit of 2%, and the row left ``signoff/pending`` in
ceed30b.

5 Not checked
=============

The run that gave 282 hold cells was not found. The places of the input
registers in exp11 and exp12 were not kept, and the area-shares check was
not run on those two layouts. Which of the two changes between exp19 and
the final layout took the hold cells from 235 to 165 was not traced.

6 Release 1.1
=============

In release 1.1 the fast-corner hold sessions extract with capacitance 12%
below nominal, as sign-off's fast corner reads it
(runs/snare_top_rc_corners.rst), and the top holds spare cells. ``make
area-shares`` in ``make signoff`` at commit 50edf2c (runs/release_1_1.rst)
gives::

    PASS  snare_top hold cells 0.53% of standard-cell area (134 cells, 1107 of 208460 um2), limit 2%
    PASS  snare_channel hold cells 0.17% of standard-cell area (140 cells, 1080 of 639986 um2), limit 2%

Sign-off's hold slack in every mode and corner is +0.027 ns at the top and
+0.078 ns in the partition, and flat hold at the fast corner +0.015 ns.
