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
strong buffers behind the muxes bring the top's flops 0.1 ns ahead of the
partition's registers at the slow corner: a partition's registers are at
its ``clk`` pin plus its mean insertion delay of 1.13 ns (slow) and 0.49 ns
(fast), which the views stage measures. The latency at the registers from
``core_clk`` at the die's edge is about 2.2 ns at the slow corner and
0.95 ns at the fast one (runs/flat_timing.rst, section 9). The skew over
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
8 to 11       the top's ring-clock flops, a lockup     463         0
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
new leaf. The flip-flop of the top's group at the north ports, 1.48 mm from
the nearest leaf, is the exception: it joins the clock only through a chain
of new buffers, so a change that needs a flip-flop takes one of the strip's
groups, whose flip-flops stand at most 179 um from a leaf. The change must
then pass the timing and electrical checks of sign-off, as any other change
does.

11 Metal-only change
====================

Release 1.4 changes the channel partition in metal only, on release 1.2's
spare cells, and replaces release 1.3, which made the same change on more
masks. Release 1.4.1 releases the same change again, from the same RTL,
with its records made again and its checks tightened. The partition
ignores an arm and a release while a search runs (SEARCHING with
``stat_done`` low), as the Interface Specification, section 9, states.
The top already sends neither command to a searching channel before
``stat_done``, so the top's behaviour and every other outcome at the
ports are unchanged.

Six spares of group 3, at (749, 129) in the partition, gate the buffered
``cmd_valid``: the ``sg13g2_o21ai_1``, one ``sg13g2_inv_1``, the
``sg13g2_nor2_1``, the ``sg13g2_nand2_1``, the ``sg13g2_a21oi_1`` and the
drive-4 buffer, which takes over the decode's wire. Fourteen nets change:
eight existing ones (the buffered ``cmd_valid`` and ``cmd_op`` bits,
``stat_done``, the control's idle decode and three tie nets of the group)
keep their wiring and gain or lose branches, and six are new. No cell is
added, removed, moved or resized (Release 1.4 metal-only change, sections
3 and 4).

The change costs four masks: Via1, Metal2, Via2 and Metal3. Metal1's
mask is unchanged. The change adds six Metal1 shapes, via enclosures that
lie inside existing pin metal, so the Metal1 XOR area is 0. ``make
eco-compare`` compares the partition's GDS with release 1.2's layer by
layer and accepts a Metal1 difference only at XOR area 0, ``eco/masks.txt``
lists the four layers, and the splice rejects any Metal1 shape other than
a via enclosure inside existing pin metal. Metal4, Metal5, TopMetal1,
TopMetal2, Via3, Via4, TopVia1 and TopVia2 are unchanged in the partition,
as the ``[frozen]`` table of its sign-off configuration checks. In the
release 1.4 build the comparison found Via1, Metal2, Via2 and Metal3
changed, six added Metal1 shapes at an XOR area of 0, and every other
layer equal (Release 1.4 metal-only change, section 5).

The top's own layout is release 1.2's. The ``[frozen]`` table of its
sign-off configuration starts from release 1.2's final netlist, so it
covers the netlist only: ports, netlist, clock tree and logic, with no
cell added, removed or resized. The layout is covered by ``make
eco-compare``, which compares the top's merged GDS with release 1.2's
layer by layer and fails on any difference outside the four partition
instances or on a layer that the mask list does not name.

The start of the change, release 1.2's routed partition and top and their
GDS files, is checked against the values recorded as rebuilt from 9451f4b
(Release 1.2, section 7). The changed database keeps every cell and net
that release 1.2's database keeps from optimization, the spares and their
tie nets among them, so a later change can start from it (``make
eco-kept``).

The integrator replaces the partition's GDS, DEF, database, netlist,
SPEF and Liberty views, and the top's merged GDS and Liberty views, with
those of ``make handoff`` under ``build/handoff_eco``. The partition's LEF
is identical to release 1.2's, and the top's own DEF, netlist, SPEF and
constraints are release 1.2's.

The table below gives the sign-off figures of the change in the release
1.4 build against those of releases 1.2 and 1.3 (Release 1.4, sections 2
and 4, and Release 1.3, section 2).

============================== =================== =================== ===================
Figure                         Release 1.2         Release 1.3         Release 1.4
============================== =================== =================== ===================
Partition setup, hold          +0.516, +0.093 ns   +0.516, +0.093 ns   +0.516, +0.093 ns
Top setup, hold                +0.393, +0.038 ns   +0.393, +0.038 ns   +0.393, +0.038 ns
Flat setup, func               +0.294 ns           +0.294 ns           +0.294 ns
Flat hold                      +0.029 ns           +0.029 ns           +0.029 ns
Partition functional drop      0.097%, 0.118%      0.097%, 0.118%      0.097%, 0.118%
VDD, VSS
Top functional drop VDD, VSS   0.311%, 0.312%      0.311%, 0.312%      0.311%, 0.312%
Shift drop added, VDD, VSS     16.12, 16.27 mV     16.12, 16.27 mV     16.12, 16.27 mV
Masks                          .                   nine, up to Metal5  four: Via1, Metal2,
                                                   and Via4            Via2, Metal3
============================== =================== =================== ===================

12 Open items
=============

The items below stay open at hand-off, and the README's status lists them
too. ``signoff/pending`` is not this list: it holds the rows that the
sign-off command and the flow gate read, and one row of the project's own
for the global-route overflow below.

- The top's DRC ran the kit's main rules only, as a release does above
  10,000 cells; the partition's ran the extra rules as well. Density was
  not checked at either level: the GDS carries no metal fill.
- The partition's input ``fetch_ret_tag[2]`` is read by nothing, because
  four reads per scanner keep that bit at 0. The top drives it.
- The partition's global route ends with 2 tracks of overflow against
  the derated capacity, on one Metal2 and one Metal3 edge at the corners
  of its lower L1 SRAM, and the repairs' reroutes leave 3 tracks on three
  edges, all with free tracks. Detailed routing ends with no violation
  (runs/spare_cells.rst, section 3).
- The copies' ``stat_length`` outputs, 19 pins each, are left open at the
  top, as are the outputs of the spare cells.
- The tightest flat path in hold is +0.029 ns at the fast corner in
  every mode, as ``make flat-timing`` read it in the release 1.2 recording
  run (runs/flat_timing.rst, section 11).
- Up to release 1.2 the partition accepts an arm or a release on
  ``cmd_*`` while it is searching and before ``stat_done``. The builder
  then starts the new record while the walkers still read, and an L0 write
  can meet a tree read in one cycle, which the tree's own assertion
  reports. Release 1.2's partition must therefore be driven only as the
  top drives it, with such commands once every enabled channel has
  finished. Releases 1.3 and 1.4 ignore them (section 11).
- After release 1.4, group 3's only NAND2 is taken, and 86 cells around
  it lie up to 337 um from the next free NAND2, beyond its own aim of
  290 um. A later change there takes a NAND2 through its group's drive-4
  buffer.
- Survivor 8 of the top's mutants is neither killed nor proved
  equal: the equivalence check gave no answer under the top's command
  order on release 1.2's RTL, nor on the patched RTL of releases 1.3 and
  1.4 without it, with up to two hours a direction (runs/mutants.rst,
  sections 6.2, 10 and 13).
