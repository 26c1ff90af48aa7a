.. ============================================================================
.. snare_channel_grt_channels.rst
.. Global-route overflow in the SRAM channels
.. ============================================================================

=========================================
Channel partition: SRAM channel overflow
=========================================

1 Cause
=======

The first global route of the partition overflowed by 2,907 tracks on 1,021
gcell edges, 30 of them with more wires than free tracks. Nearly all of it
was horizontal and lay in a band from y = 650 to 750 um, at x = 200 to 450 um
and 800 to 1,050 um. That band is the L1 channel between the two 64x64 SRAMs
(y = 669 to 718 um) and its two mouths at the ends of the SRAM column. The
L0 channel showed the same pattern on a smaller scale.

Every data pin of an SRAM pair (64 each of ``A_DIN``, ``A_BM`` and
``A_DOUT`` per macro) is spread over the whole 784 um edge, and Metal2 to
Metal4 are closed over the macros, so each of these wires leaves its
channel horizontally through one of the two mouths. The placer had also put
logic of its own into the channels. At the worst column of the L1 mouth the
routes asked for 244 tracks against 162.

2 Channels widened
==================

Both channels were first raised to 80 um, which the track count above
called for. The placer filled the extra rows with logic (848 logic cells,
311 tie cells and parts of the walkers, builder and L2 words in the L1
channel alone), and the overflow grew to 3,720 tracks on 1,023 edges. The
widening was taken back.

3 Fix
=====

Each channel now carries a soft placement blockage between the keep-outs of
its pair (``macros.tcl``), at the original heights of 64 um (L0) and 48 um
(L1). The placer keeps logic out, so the channel carries the pair's own
wires only. The read-data registers then sit at the mouths of the channels,
up to about 400 um from the pins, and the 512x64 read path pays for it in
wire. The SRAM clock advance covers that (Channel partition: SRAM clock
feed, section 3).

The table below compares the global routes. The last column is the final
flow, which also has the SRAM clock feed, a setup margin of 0.3 ns and a
repair slew limit, so its setup figure is not the channels' alone.

=============================== ============ ============ ============
Figure                          64/48 um     80/80 um     64/48 um,
                                                          soft blocks
=============================== ============ ============ ============
Overflow over adjusted capacity 2,907        3,720        30
Gcell edges over it             1,021        1,023        26
Edges with no free track        30           (not kept)   0
Setup WNS, slow (ns)            +0.774       +0.618       +0.382
Hold WNS, fast (ns)             +0.100       +0.102       +0.100
=============================== ============ ============ ============

The 30 tracks that remain exceed only the derated capacity (Metal2 0.65,
Metal3 0.50, Metal4 and Metal5 0.15), and every such edge keeps free
tracks. The tightest place is at the west edge of the core beside the L1
channel. Detailed routing ended with no violation.

4 Not checked
=============

The count of edges without a free track for the 80 um run was not kept.

5 Overflow removed
==================

On the layout signed off first, global routing left 83 tracks over the
derated capacity after its repairs. They lay at the L1 channel's east
mouth (x = 990 to 1,045 um, y = 600 to 720 um), mostly on Metal3. The channel's
wires leave its mouths horizontally, and the derating kept half of Metal3
for pin access that the mouths do not need. The runs below were each taken
to routed views, and the overflow is that left after the repairs at global
route.

=============================================== ========= ========= =========
Run                                             Overflow  Setup WNS Hold WNS
                                                (tracks)  slow (ns) slow (ns)
=============================================== ========= ========= =========
Metal3 0.50, Metal2 0.65 (before)               83        +0.364    +0.208
Metal3 0.35                                     7         +0.507    +0.229
Metal3 0.35, Metal2 0.50                        29        +0.427    +0.213
Metal3 0.35, Metal2 0.55, L1 channel 56 um      4         +0.540    +0.194
Same, Metal4 0.05                               0         +0.471    +0.172
=============================================== ========= ========= =========

With Metal3 at 0.35 the horizontal overflow went, and Metal2 vertical
overflow remained at the corners of the SRAM column. A Metal2 reserve of
0.50 changed the placement and brought the mouth's overflow back, so
Metal2 stays at 0.55. The L1 channel was widened from 48 to 56 um, which
the soft blockage keeps free of logic. The last four tracks ran down the
west side of the column, beside a TopMetal1 strap whose via stacks close
Metal2 and Metal4 there. Metal4 carries no pin access, so its reserve
went from 0.15 to 0.05, and global routing then ended with no overflow.
Detailed routing ended with no violation, and utilization stayed at 62.1%.

A region adjustment on Metal2 over the SRAM keep-outs and 60 congestion
iterations in place of 30 were tried as well. Neither changed the result,
and both were taken back.
