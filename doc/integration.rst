.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

=================
Integration notes
=================

1 Block
=======

Snare-PDS is delivered as the top level ``snare_top``, 2,728.64 x 3,003.76 um
(8.196 mm2), with the channel partition ``snare_channel`` (1,312.08 x
1,277.64 um) placed four times inside it. ``make handoff`` collects the views
of both levels under ``build/handoff/<level>/``: the routed database and
DEF, the GDS (the top's merged with the partitions'), the LEF abstract,
Liberty for the slow, typical and fast corners, the netlist, SPEF for the
max, nominal and min RC corners, plain SDC for the func, shift and capture
modes, and the pin order (``<level>_pins.csv``). ``make handoff-check``
loads every view with each corner and mode in a clean timing session, and
``make pin-order-check`` holds the partition's pin order to the top's four
copies. ``make handoff`` follows ``make signoff``, because it also writes
the IR, hold and hit-loop reports (``make reports``) under
``build/handoff/reports/``, and the IR report reads the sign-off runs'
functional peak. Release 1.0 is commit 21153f4; its runs are recorded in
runs/signoff_make.rst and its reports in runs/handoff_reports.rst.

2 Placement
===========

2.1 Partitions and strip
------------------------

The table below gives the four copies. The partition is drawn as channel 0,
with every pin on its south edge: the sample buses at its west end and the
control pins at its east end, the hit pins eastmost. The mirrored copies
turn that edge to face the strip and that end to face the die's middle.

=========== ============== =========== ==================== =================
Instance    Place          Orientation Pin edge             Control pins
=========== ============== =========== ==================== =================
u_channel0  north-west     R0          south, on the strip  east end
u_channel1  north-east     MY          south, on the strip  west end
u_channel2  south-west     MX          north, on the strip  east end
u_channel3  south-east     R180        north, on the strip  west end
=========== ============== =========== ==================== =================

The strip between the rows is 300 um high. The channels between the two
columns and between each row and the strip are 44 um wide, and the die keeps
a margin of 30.24 um for the supply taps. The vertical channels carry hard
placement blockages except 30 um under the north ports. The partitions carry
a 2 um border free of the top's cells, and the hit buffer's two SRAMs
(RM_IHPSG13_1P_256x32, at the strip's east end) an 8 um halo and a blockage
between them. The partition routes signals on Metal2 to Metal5 only and
blocks them whole; the top routes up to TopMetal1 and uses TopMetal2 for
supply only.

2.2 Ports
---------

The west ports (``in*``) and the east ports (``out*``, ``mem_*``,
``hit_*``) lie within the strip's height on Metal3 and Metal5. The north
ports (clocks, resets, ring, test and scan) lie over the vertical channel
between channels 0 and 1 on Metal2 and Metal4. The order along each edge is
in ``snare_top_pins.csv``.

3 Clocks
========

The five clock roots (one per channel, the top's core root and the ring
root) are clock muxes under the north channel, each selecting ``core_clk``
(the ring root ``ring_clk``) in functional mode and the test clock in the
test modes. The top's tree is built without its own insertion balance, and
strong buffers behind the muxes bring the top's flops 0.13 ns ahead of the
partition's registers at the slow corner: a partition's registers are at
its ``clk`` pin plus its mean insertion delay of 1.17 ns (slow) and 0.51 ns
(fast), which the views stage measures. The latency at the registers from
``core_clk`` at the die's edge is about 2.2 ns at the slow corner and
0.95 ns at the fast one (runs/release_1_5.rst, section 2). The skew over
every core-clock sink is held to 0.8 ns flat and the levels to 0.3 ns
apart.

4 Streams
=========

Each channel's samples pass from the west ports to the east ports in exactly
five core cycles: the top's input register, the partition's input and output
registers, one relay register in the strip and the top's output register.
The input registers of all four channels stand 300 um inside the west edge;
the output registers at the east edge. Channels 1 and 3 take their samples
across the strip to the east end of the die, and channels 0 and 2 return
theirs across it, each leg split by the relay register.

5 Ring and scan
===============

The ring enters at ``ring_in_*`` and leaves at ``ring_out_*``, two
``ring_clk`` cycles later. Twelve scan chains run from ``scan_in`` to
``scan_out``, as the table below gives.

============= ======================================== =========== ==========
Chains        Order                                    Length      Phase
============= ======================================== =========== ==========
0 to 7        channel 0, 1, 2, 3, a lockup latch       2,856 to    0 to 3
              between partitions                       2,860
8 to 11       the top's ring-clock flops, a lockup     464 to 465  0
              latch, its core-clock flops, ending on
              ``u_command.u_control.search_number``
============= ======================================== =========== ==========

The shift phases are 20 ns each, phase k rising 5*k ns after phase 0, and
``scan_ph0`` carries phase 0 to the tester.

6 Test-mode sequence
====================

1. Raise ``test_mode`` and run ``scan_clk`` (5 ns period). Both resets are
   held inactive. The divider starts on the third ``scan_clk`` rising edge.
2. After one full period of ``scan_ph0``, raise ``scan_en`` within 8 ns of
   a rising edge of ``scan_ph0``. ``scan_en`` is taken once a shift period,
   on the falling ``scan_clk`` edge 17.5 ns after that rise.
3. Shift: ``scan_in`` is applied from 0 to 8 ns after a rising edge of
   ``scan_ph0``. Chains 8 to 11 give ``scan_out`` valid 8 ns after that
   rise, to be taken at the next one; chains 0 to 7 give it 22 ns after it,
   to be taken at the following fall.
4. Lower ``scan_en`` the same way. The controller then sends exactly two
   ``core_clk`` pulses to every root, the first at least four core cycles
   after the flip-flops' scan enable falls.
5. Raise ``scan_en`` again to shift the response out.

7 Resets
========

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-flop synchronizers, one in each domain, and the partition has
its own. A core reset alone returns every channel to IDLE, discards the
records and stops a search; the ring keeps its registers and reports a
command dropped. A ring reset alone returns the ring registers to their reset
values and keeps the channels. The interface specification, section 2.3,
gives the full behaviour.

8 Supply
========

Each rail is fed at six taps on TopMetal2, three on the north edge and three
on the south edge, at a sixth, a half and five sixths of the die's width. The
partitions bring their supply pins up on TopMetal1, and the top's TopMetal2
straps join them. The static IR drop is shared as 0.75% for the partition and
1.25% for the top at 1.25 times the larger of the functional-peak and shift
loads, 2% (24 mV) per rail in all. The figures of the release are in
runs/handoff_reports.rst.

9 Port budgets
==============

The budgets count from the mean clock arrival at the registers, except where
the table says the pin. The table below gives each port group's budget in
each mode, in ns or in percent of the clock's period.

=============== =============== ======================== ========================= =======================
Ports           Direction       Func                     Shift                     Capture
=============== =============== ======================== ========================= =======================
``in*``         in              max 3.1, min 0.0         max 3.1, min 0.0, phase 0 as func
``out*``        out             max 3.5, min 0.0         max 3.5, min 0.0, phase 0 as func
``mem_*``       in and out      max 3.5, min 0.0         as func, phase 0          as func
``hit_*``       in and out      max 3.5, min 0.0         as func, phase 0          as func
``ring_in_*``   in              40% of ``ring_clk``      40% of phase 0            40% of ``core_clk``
``ring_out_*``  out             40% of ``ring_clk``      40% of phase 0            40% of ``core_clk``
``scan_in``,    in              40% of ``core_clk``      8 ns after ``scan_ph0``   40% of ``core_clk``
``scan_en``                                              rises, at the pin
``scan_out``    out             40% of ``core_clk``      see section 6, at the pin 40% of ``core_clk``
``*_rst_n``     in              release within 7.8125 ns as func                   as func
                                of the pin, no hold
=============== =============== ======================== ========================= =======================

``test_mode`` is static: it is held by case analysis in each mode at
sign-off, and the layout times it from ``core_clk`` to the test clock's
muxes within 5 ns. The ring ports' 40% is 16 ns of ``ring_clk`` in func and
8 ns of phase 0 in shift, and the ring and scan ports' 40% of ``core_clk``
in func and capture is 3.125 ns. The
hand-off SDC of each mode (``build/handoff/<level>/<level>_<mode>.sdc``)
gives every budget as a number.

10 Spare cells
==============

Each level holds groups of spare cells for metal-only changes, placed and
fixed before the logic (design specification, section 6.6). A group holds
ten cells that a change can use: two inverters, a buffer and a drive-4
buffer for a long net, a NAND2, a NOR2, an AOI21, an OAI21, a MUX2 and a
reset flip-flop (``sg13g2_dfrbp_1``). Five tie cells stand beside them:
three tie-low cells for the gates' inputs, one for the flip-flop and a
spare tie-high cell. The cells of group n are named ``spare_<n>_<cell>``
(``inverter_0``, ``buffer``, ``driver``, ``nand``, ``nor``, ``aoi``,
``oai``, ``mux``, ``flop``). The gates' inputs are tied low through
``spare_<n>_tie_<k>`` on nets ``spare_<n>_low_<k>``, and the flip-flop's
data, clock and reset pins through ``spare_<n>_tie_flop`` on
``spare_<n>_low_flop``, so a flip-flop that is taken into use is held in
reset until its reset pin is connected. Every spare cell, tie cell and tie
net is marked do-not-touch in the databases, the flip-flops from the clock
tree stage on.

The table below gives the lower left corner of each group, which
``make spare-cells`` finds unchanged in the routed DEF of each level.

========= ====== =============================================================
Level     Groups Places (x, y in um)
========= ====== =============================================================
Partition 30     (100, 129), (317, 129), (533, 129), (749, 129), (965, 129),
                 (1181, 129), (100, 382), (317, 382), (533, 382), (749, 382),
                 (965, 382), (1181, 382), (100, 635), (317, 597), (533, 597),
                 (749, 597), (965, 635), (1181, 635), (100, 888), (317, 1028),
                 (530, 1021), (749, 1028), (965, 888), (1181, 888),
                 (100, 1142), (317, 1055), (530, 1062), (749, 1055),
                 (965, 1142), (1181, 1142)
Top       8      (237, 1497), (682, 1497), (1127, 1497), (1571, 1497),
                 (2016, 1569), (2460, 1569), (2663, 1497), (1349, 2960)
========= ====== =============================================================

A spare flip-flop joins the core clock as a leaf of its own. Every leaf
buffer of the tree already drives eight loads, the fanout limit, so the
flip-flop is not added to the nearest leaf. The group's buffer (``sg13g2_buf_1``) is
connected instead to the input net of the nearest leaf buffer, and its
output to the flip-flop's ``CLK``. The new leaf then stands at the depth
of its neighbours, and its insertion delay differs from theirs by the wire
and the buffer's size only. ``make spare-cells`` reports, for every spare
flip-flop, the nearest leaf buffer and the loads on that buffer's input
net, which are seven at most on both levels, so each such net can take the
new leaf. The flip-flop of the top's group at the north ports, 1.49 mm from
the nearest leaf, is the exception: it joins the clock only through a chain
of new buffers, so a change that needs a flip-flop takes one of the strip's
groups, whose flip-flops stand at most 179 um from a leaf. The change must
then pass the timing and electrical checks of sign-off, as any other change
does.

11 Changes against release 1.4.1
================================

Release 1.5 lays out both levels again from the RTL, so every view and
every mask of both levels changes. Two changes of the RTL stand behind it:

- The top's search control registers each channel command for all four
  partitions at one edge, and the commands of channels 1 and 3 pass one
  more register, as their beats pass the relay register before the
  partition (design specification, sections 3.1 and 3.2). Every command
  then meets the same beat on every channel, and all channels that an arm
  enables capture the same segment, with a search running or not
  (Interface Specification, section 4.2). Up to release 1.4.1 channels 1
  and 3 took a segment start one cycle later than channels 0 and 2, so an
  arm that met a segment start in that cycle split the channels between
  two segments.
- The partition ignores an arm and a release while a search runs, as
  releases 1.3 to 1.4.1 did through their metal-only change, now in its
  RTL (Interface Specification, section 9). The partition's behaviour at
  its ports is that of release 1.4.1.

The partition's outline, pins and pin order are those of releases 1.2 to
1.4.1, and its abstract's pins are unchanged. Every spare cell of both
levels is free again. The metal-only change of releases 1.3 to 1.4.1 and
its checks stay in the repository outside the build (README, releases).

12 Open items
=============

The items below stay open at hand-off, and the README's status lists them
too. ``signoff/pending`` is not this list: it holds the rows that the
sign-off command and the flow gate read, and two rows of the project's
own for the global-route overflow below.

- The top's DRC ran the kit's main rules only, as a release does above
  10,000 cells; the partition's ran the extra rules as well. Density was
  not checked at either level: the GDS carries no metal fill.
- The partition's input ``fetch_ret_tag[2]`` is read by nothing, because
  four reads per scanner keep that bit at 0. The top drives it.
- The partition's global route ends with 6 tracks of overflow against
  the derated capacity, on Metal2, Metal3 and Metal5 edges at the lower
  corners of its lower L1 SRAM, and the repairs' reroutes leave 7 tracks
  on seven edges, all with free tracks. The top's ends with 2 tracks, on
  a Metal3 edge at the north edge of partition 2 and a Metal4 edge in the
  strip west of the gap between the partition columns, both with free
  tracks. Detailed routing ends with no violation at both levels
  (runs/release_1_5.rst, section 3).
- The copies' ``stat_length`` outputs, 19 pins each, are left open at the
  top, as are the outputs of the spare cells.
- The tightest flat path in hold is +0.029 ns at the fast corner in
  every mode, as ``make flat-timing`` read it in the release 1.5 recording
  run (runs/release_1_5.rst, section 2).
- The spares' tie nets are routed as signal nets, so freeing one input
  reroutes its whole tie net, on Metal3 and Via2 among others. The rule of
  a stub of its own for each tie (design specification, section 6.6) is
  not yet in the flow.
- A spare gate that serves a far cell needs its inputs from that cell's
  existing drivers, whose reach to the spare is not checked (design
  specification, section 6.6).
- Survivor 8 of the top's mutants is neither killed nor proved
  equal: the equivalence check gave no answer under the top's command
  order on release 1.2's RTL, nor on the partition with its command guard
  without that order, with up to two hours a direction (runs/mutants.rst,
  sections 6.2, 10 and 13). Neither proof was run again on release 1.5's
  RTL.
