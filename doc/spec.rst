.. ============================================================================
.. spec.rst
.. Snare-PDS design specification
.. ============================================================================

==============================
Snare-PDS design specification
==============================

1 The design
============

Snare-PDS is the min/max decimation search engine of a four-channel
oscilloscope acquisition chip, built in IHP SG13G2 for a 128 MHz core clock.
Each channel brings eight 8-bit samples per core cycle (1.024 GS/s). The engine
passes every sample stream from the west edge to the east edge unchanged and
folds each captured record into a min/max summary tree. On command it searches
the record for rising and falling edges with hysteresis and for runts. It
fetches the candidate 512-sample segments back from the acquisition memory,
which is its east neighbour, and reports the exact sample index of every event
on a 64-bit hit stream in sample order.

The design has two levels. The channel partition ``snare_channel`` is hardened
once and placed four times (``u_channel0`` to ``u_channel3``). The top level
``snare_top`` holds the shared logic in a horizontal strip across the middle of
the die. What is observable at the ports and registers is given in the
Snare-PDS Interface Specification. This document gives the structure, the
clocking, the floorplan and the derivation of the main sizes and margins.

2 Channel partition
===================

2.1 Data flow
-------------

Each partition contains the units below, in the order the data meets them.

=================== ===================================================================
Unit                Function
=================== ===================================================================
Pass-through        Input and output registers of the west-east stream
Ingest              Minimum and maximum of each beat's eight samples
Level builder       Folds pairs into L0 (SRAM), L1 (SRAM), L2 and root (flip-flops)
Walkers             ``WALKERS`` tree walkers with a shared claim register
Leaf queues         Eight leaf segments per walker
Leaf scanners       One per walker: fetch, reorder, scan eight samples per cycle
Hit collector       Merges the walkers' hits by sample index with watermarks
Fetch mux           Round robin of the scanners' requests, returns steered by tag
Channel control     Record life cycle, record length and search counters
=================== ===================================================================

2.2 Summary tree
----------------

A node word is 128 bits and holds eight child min/max pairs. L0 words are split
over two RM_IHPSG13_1P_512x64 macros (children 0 to 3 and 4 to 7) and L1 words
over two RM_IHPSG13_1P_64x64 macros. The builder writes each completed pair
with a bit mask, so a word is never read and rewritten. L2 (eight words) and
the root are flip-flops behind clock gates that open only when a pair is
written. The tree is written only in BUILDING and read only in SEARCHING, so
the single-port macros never see a read and a write together.

Each SRAM wrapper raises ``A_REN`` only when the macro is selected and not
written, so a write leaves ``A_DOUT`` as it was. A write with ``A_REN`` high
is the macro's write-through mode, a legal one, which passes the written
word to ``A_DOUT``. No read-data path relies on either behaviour. The
read-data registers take ``A_DOUT`` in every cycle, and the walkers use a
word only two cycles after its read (Section 2.3), when that read has
reloaded ``A_DOUT``. What ``A_DOUT`` shows after a write therefore reaches
no output in functional mode and can show only in a scan capture.

Children past the record end are not cleared in the macros. The walkers treat
every child whose first sample lies at or past the record length as empty,
which gives the same result as an empty envelope (minimum 255, maximum 0) and
costs no clearing pass.

2.3 Walkers
-----------

Each walker descends the tree depth-first in sample order. The claim register
hands out the root's qualifying children, lowest first, so no subtree is walked
twice and the set of node words read depends only on the record and the search
configuration. One dependent node visit takes four cycles, and walker ``w``
issues only in slot ``w mod 4`` of a free-running four-cycle frame.

=========== ==================================================================
Cycle       Work
=========== ==================================================================
1           The shared tree address register drives the macro pins (or selects
            an L2 word)
2           Macro access, read data registered at the macro pins
3           Threshold compares of the word's eight children into the flag
            register, loaded for the walker that owns the slot
4           Qualify and select, next address registered
=========== ==================================================================

The compares run once in cycle 3 for every walker, so the word is not
copied into four fan-out registers and the select cycle holds only the
qualify terms, a priority encoder and the address mux. With four walkers the
two SRAM levels see at most one read per cycle between them. A fifth walker shares slot 0 with walker 0, and the two alternate when
both are ready, so at most one walker reads and claims in any cycle. Each
walker keeps, per level, the pending-child mask and the four threshold flags of
all eight children, together with the right-neighbour flags carried down from
the parent. A child visited after a sibling therefore still has its right
neighbour's flags.

2.4 Leaf scanners
-----------------

A qualifying leaf waits in its walker's eight-entry leaf queue, and the walker
waits on its scanner only when that queue is full. The scanner requests the
segment's 64 words, at most four outstanding, and consumes the returns in order
through a four-word reorder buffer. It scans eight samples per cycle with the
event state of the Interface Specification, Section 5.4, and continues into the
next segment while an event armed in its own segment is open. A request is
issued only when the buffer holds space for its return, so the memory port
never needs backpressure on returns.

2.5 Hit collection
------------------

Each scanner emits hits in increasing sample index. The collector presents the
lowest head among the walkers once every other walker's watermark (the lowest
index that it can still report) is higher. The channel passes its own
watermark to the top, which merges the four channels the same way.

3 Top level
===========

The strip between the partition rows contains the units below.

=================== ===================================================================
Unit                Function
=================== ===================================================================
Stream registers    West input registers, relay registers and east output registers
Fetch arbiter       Round robin of the four channels onto ``mem_req_*``, tag
                    {channel, walker, slot}, returns steered by tag
Hit merger          Four-way merge by sample index, ties in channel order, end-of-
                    search words, 256-word buffer in two RM_IHPSG13_1P_256x32
Register ring       Ring segment, registers, command and status crossings
Search control      Executes commands, holds the search configuration
Test control        Mode decoder, shift-phase divider, scan-enable retiming, OCC,
                    clock roots
=================== ===================================================================

3.1 Stream latency
------------------

The west-east path is exactly five core cycles on every channel: the top input
register at the west pins, the partition's input and output registers, one
relay register in the strip and the top output register at the east pins. The
relay register sits after the partition for channels 0 and 2 and before it for
channels 1 and 3, so the long legs across the strip are split evenly. Partitions
1 and 3 therefore take each beat one cycle after partitions 0 and 2, and their
commands pass one more register (3.2).

3.2 Commands and configuration
------------------------------

Configuration lives only in the ring domain. Each command carries a copy of it
across to the core by a toggle handshake with two-flop synchronizers. The core
keeps the newest copy, but loads the search configuration that drives the
partitions only when a search is accepted, and holds it until the search's
last end-of-search word has left. A refused search command therefore never
disturbs a running search. The search control registers each channel command for
all four partitions at one edge, and the commands of channels 1 and 3 pass one
more register, as their beats do (3.1), so every command meets the same beat
on every channel. An arm during a search aborts it, and every channel the arm
enables enters ARMED at the same beat of its stream once the aborted search has
ended, as it does for an arm with no search running, so all channels capture
the same segment.

3.3 Resets of one domain
------------------------

Each domain's reset is synchronized into the other domain and clears that
domain's end of every handshake synchronously. Detection of a new command in
the core is blocked while the ring reset is seen there, and the received toggle
runs through two more stages than the reset indication, so the toggle's fall
caused by a ring reset is never taken as a command. The ring holds ``BUSY``
until both ends are clear again. A command in flight at a reset is therefore
executed once or dropped, never repeated, and a reset never creates one.

4 Clocks and test modes
=======================

4.1 Clocks
----------

The table below gives the clocks. The ring and shift clocks are asynchronous to
the core clock.

=============================== ========================== ============ ==================
Clock                           Source                     Period       Modes
=============================== ========================== ============ ==================
``core_clk``                    port ``core_clk``          7.8125 ns    func, capture
``ring_clk``                    port ``ring_clk``          40 ns        func
``scan_clk``                    port ``scan_clk``          5 ns         shift
``shift_ph0`` to ``shift_ph3``  Johnson divider on         20 ns        shift
                                ``scan_clk``
partition ``core_clk`` /        port ``clk``               7.8125 /     func, capture /
``shift_clk``                                              20 ns        shift
=============================== ========================== ============ ==================

4.2 Test control
----------------

The modes follow "Test Control of a Clock-Gated Block" (Chapter 11, Section
11.5). A static ``test_mode`` selects, for each of the five clock roots, between
``core_clk`` and a test clock. The test clock is the OR of the root's shift
phase, gated by a clock gate, and ``core_clk`` through the OCC gate. Every
functional clock gate takes ``test_mode`` as its test enable, and every reset is
ORed with ``test_mode``.

The divider is held in its first state until ``test_mode`` has been
synchronized into ``scan_clk``, so its phases are known from power-up and the
tester can count from ``scan_ph0``. ``scan_en`` is sampled on the falling
``scan_clk`` edge between the rising edges of phase 3 and phase 0. At that
instant phase 3's gate has just closed its latch and phase 0's is still open, so
all four phase gates take a new enable before their next edge and every
partition sees the same number of shift edges.

The flip-flops' scan enable rises with the first high sample. The phase gates
open only when two consecutive samples are high, because a second register
loads ``scan_en`` AND the previous sample on the same edge, and they close on
the first low sample. The scan enable reaches the scan flops through a buffer
tree of about 10 ns, which would not settle in the 2.5 ns between the sample
and the next phase 0 edge. With the second sample it has a whole shift period
(20 ns) before the first shift edge, and the shift constraints give its paths
to the scan-enable pins that period. The scan enable is the first sample ORed
with its copy one ``scan_clk`` period later, so it falls 7.5 ns after phase
3's last shift edge, once every phase gate has closed.

The OCC waits for the synchronized fall of that scan enable, then four more
core cycles, and passes exactly two core pulses. The capture constraints bound
the scan-enable tree by that distance (31.25 ns). Because ``scan_clk`` runs
freely while ``test_mode`` is high, every phase gate has closed before the
first capture pulse.

The gates of phases 2 and 3 cannot load their enable while ``test_mode`` is
low, because the held divider keeps those phases high. Their outputs are
therefore unknown until the divider has run for one shift period after
``test_mode`` rises. No shift edge is taken before then, because the sampled
scan enable is still low, but the tester must allow one shift period after the
divider starts before it raises ``scan_en``.

5 Floorplan
===========

5.1 Partition
-------------

Each partition is designed as channel 0, the north-west copy (R0), with all
its pins on the south edge, which faces the strip. The sample buses take the
west end (``in_*``, then ``out_*``), and the control pins the east end, which
faces the die's middle: status, test and scan pins, configuration and
commands, fetch, reset, clock and, eastmost, the hit port. The four SRAMs lie
along the north edge, unrotated, because their Metal4 supply pins must be
crossed by Metal5 straps. Each pair faces a shared channel (one R0 with pins
down, one MX with pins up). The channels are 64 um (L0) and 56 um (L1) wide
and carry a soft placement blockage. The SRAM column stands 120 um west of the
partition's middle, because the fetch and hit logic at the east end draws
more wires past its east side. The walkers lie between the SRAM column and
the fetch and hit logic.

The partition outline is 1,312.08 x 1,277.64 um (1.676 mm2). Its routed cells
(632,583 um2, spare cells included) and SRAMs (401,183 um2) fill 61.7% of
it, against the specification's 62% and the project's band of 61 to 63%
(``make area-shares`` in the recording run of release 1.5).

5.2 Top
-------

Channels 0 and 1 sit above the strip and 2 and 3 below it. The south row is
mirrored about the x axis (MX, R180) so that every copy's pin edge faces the
strip, and the east column about the y axis (MY, R180) so that the control
pins of all four copies meet at the die's middle. The fetch arbiter, the hit
merger and the core side of the command block sit there, between those pins,
with the ring, the test control and the five clock roots under the north gap
between channels 0 and 1. Only the crossing streams, the memory port and the
merged hit stream run the strip's length. The hit buffer and its two SRAMs
take the strip's east end, next to the hit port.

The strip is 300 um high, and the gaps between partitions, and between a
partition and the strip, are 44 um. The die is 2,728.64 x 3,003.76 um
(8.196 mm2). The north ports sit over the vertical gap between channels 0 and
1, the west and east ports within the strip's height.

The lengthwise demand of the strip was counted at five vertical cuts of the
placed top (``3_place_cuts.rpt``) before and after the arrangement above. The
table below gives the nets with pins on both sides of each cut; the cuts lie
at the middle of each column, halfway from there to the die's middle, and at
the middle.

=============================== ======= ========== ====== ========== =======
Layout                          West    West inner Middle East inner East
=============================== ======= ========== ====== ========== =======
Strip 440 um, logic at east end 468     816        1,457  1,102      658
Strip 300 um, logic at middle   299     1,262      1,458  941        540
=============================== ======= ========== ====== ========== =======

6 Sizes and margins
===================

6.1 SRAM and die area
---------------------

The macro areas from the kit's LEF views are given below, against the owner's
estimates.

==================== =============== ========== ========== ===========
Macro                Size (um)       Area (mm2) Estimate   Count
==================== =============== ========== ========== ===========
RM_IHPSG13_1P_512x64 784.48 x 191.34 0.1501     0.15       8
RM_IHPSG13_1P_64x64  784.48 x 64.36  0.0505     0.02       8
RM_IHPSG13_1P_256x32 416.64 x 118.78 0.0495     0.05       2
All macros           .               1.704      1.46       18
==================== =============== ========== ========== ===========

The 64x64 macro is 2.5 times the estimate because its periphery does not
shrink with the array. The partitions' logic is also larger than estimated,
because every flip-flop is a scan flip-flop with a reset (63 to 69 um2). The
die is therefore 8.196 mm2, above the owner's estimate of 5.9 mm2 and within
the specification's goal of 8.2 mm2. The table below gives how it divides.

==================== ============ ===============================================
Part                 Area (mm2)   Basis
==================== ============ ===============================================
Partition            4 x 1.676    0.401 mm2 of SRAM and 0.631 mm2 of cells,
                                  61.5% after routing (goal 62%)
Strip                0.819        2,728.64 x 300 um
Gaps and margins     0.673        44 um between blocks, and the die edge
Die                  8.196        2,728.64 x 3,003.76 um
==================== ============ ===============================================

6.2 Throughput
--------------

With four walkers each completing one node visit every four cycles, a channel
evaluates one node word per cycle. A full record has 8 L2, 64 L1 and 512 L0
words. When every L1 and L0 word qualifies, each walker claims two L2 subtrees
of 73 visits each (146 visits, 584 cycles), while 576 L1 and L0 words are read.
The expected figure is therefore about 1000 x 576 / 590 = 976 node words per
thousand cycles, against the required 900.

6.3 SRAM read path
------------------

The 512x64 macro gives its read data 6.42 to 6.48 ns after the clock at the
slow corner, 6.8 ns with the 5% derate. With 0.23 ns of setup uncertainty and
about 0.1 ns of flip-flop setup, about 0.3 ns is left, so no logic is allowed
between the macro's output and its read-data register. The macros' clock pins
may be advanced by up to 0.5 ns to relieve this path and their input hold time
(0.85 to 1.05 ns at the slow corner), within the skew budget below.

Each of the 128 read-data registers is placed and fixed in its pair's
channel beside its data output, before global placement, and the output
nets are kept from every repair. In release 1.1 the setup repair after the
clock tree had put buffers or inverter pairs on 80 of these nets, because
the registers stood up to 420 um along the channel from their pins (172 um
on average). ``make sram-outputs`` checks the routed DEF for a single
register pin on each output.

6.4 Budgets
-----------

The clock pins of the partition's SRAMs are fed from a tap of the tree
through two buffers, 0.33 to 0.34 ns ahead of the registers at the slow
corner. The top's tree is built without its own insertion balance. Strong
buffers behind the five clock muxes bring the top's flops 0.1 ns ahead of the
partition's mean flop insertion delay (1.13 ns slow and 0.49 ns fast, which
its views stage measures), at the slow corner, which leaves the levels
together at the fast one.

The table below gives the budgets shared between the levels.

======================= ===================================================================
Item                    Budget
======================= ===================================================================
Core clock skew         0.8 ns over every core-clock sink, flat, SRAM clock pins included;
                        at most 0.3 ns between the levels
Static IR drop          2% (24 mV) per rail at 1.25 times the larger of the functional-peak
                        and shift loads, shared as 0.75% partition and 1.25% top at that
                        load (0.6% and 1.0% at the load itself)
Hold buffers            2% of standard-cell area per level
Partition utilization   62%
Scan                    Eight chains per partition and four at the top, balanced within 5%
======================= ===================================================================

The IR-drop limit is shared because the drops of the levels add. The peak is
taken from the workload's window in which all channels stream and every walker
fetches, never from the whole run's average.

6.5 Hit loop
------------

The merger takes each partition's hit registers and returns ``hit_ready`` in
the same cycle, so a loop runs from a partition's hit registers through the
top's compare back to the partition's hit logic.

Budgets. The partition's budgets count from the mean clock arrival at its
registers: 6.2 ns at its hit outputs and 5.4 ns at ``hit_ready``. In a period
of 7.8125 ns with 0.23 ns of setup uncertainty they leave the partition
1.38 ns from its registers' clock to the hit pins and 2.18 ns from
``hit_ready`` to its registers, setup included. The top's share between the
pins is the sum of the two budgets less the period, 3.79 ns. Each partition
share counts the uncertainty once more, so the loop timed whole keeps
0.23 ns beyond it.

Placed distances. The hit pins are the eastmost of the partition's pins, 20
to 128 um from its east end, so in every copy they lie 42 to 150 um from the
die's middle across, and 190 um from the strip's middle line. The merger
sits in the middle region, 800 um wide, so each wire is at most about
500 um: about 0.3 ns at the slow corner with one buffer, each way. That
leaves about 3.2 ns of the top's share for the compare of four keys, the
winner and the ready.

The table below gives the loop's parts at the slow corner from ``make
hit-loop`` on the layout of release 1.1 (runs/handoff_reports.rst, section
6): the worst setup path from a partition's hit output into each copy's
``hit_ready``, in the top's functional session with the partition's slow
view. The partition's parts are counted from its registers' mean clock
arrival, 1.126 ns after its clock pin at the slow corner (the views stage's
side file).

=========================== ============================ ======= ======= ======= =======
Capturing copy              Launching pin                Out     Top     In      Slack
=========================== ============================ ======= ======= ======= =======
u_channel0                  ``u_channel3/hit_valid``     0.76    3.43    1.60    1.75
u_channel1                  ``u_channel1/hit_valid``     0.77    3.42    1.73    1.66
u_channel2                  ``u_channel2/hit_valid``     0.75    3.25    1.75    1.84
u_channel3                  ``u_channel3/hit_valid``     0.76    3.03    1.51    2.28
Budget                      .                            1.38    3.79    2.18    0
=========================== ============================ ======= ======= ======= =======

Out is the launching copy's view arc from its clock pin to the hit pin,
less the mean insertion; Top is the hit pin to ``hit_ready``; In is the
capturing copy's setup arc at ``hit_ready`` with the mean insertion added.
The top's share measured 3.03 to 3.43 ns against 3.79 ns, and every loop
keeps 1.66 to 2.28 ns of slack, so the loop has margin at both levels and
``hit_ready`` stays combinational. The data half of the loop, from a
partition's hit register into the merger's ``merge_data`` registers,
carries the compare and select of the winner's 64 bits. In release 1.0 it
was the tightest path (+0.131 ns at the top's sign-off), because the
layout's repairs read its nets at nominal capacitance. They now extract at
sign-off's RC corners, and the path keeps +0.59 ns at the top's sign-off
corner (runs/snare_top_rc_corners.rst).

6.6 Spare cells
---------------

Spare cells allow a logic fix after tape-out to be made in the metal layers
alone. A typical fix inverts or buffers a signal, drives a long net, adds a
gate of two or three inputs, selects between two values or adds a register
with a reset, so each group holds the ten cells below. Every input is tied
low through tie-low cells of at most eight loads each, and a tie-high cell
stands spare beside them. The tie cells are not counted as spares.

==================== ==================== =====
Cell                 Use                  Count
==================== ==================== =====
``sg13g2_inv_1``     inversion            2
``sg13g2_buf_1``     buffering            1
``sg13g2_buf_4``     driving a long net   1
``sg13g2_nand2_1``   two-input NAND       1
``sg13g2_nor2_1``    two-input NOR        1
``sg13g2_a21oi_1``   AND-OR-invert        1
``sg13g2_o21ai_1``   OR-AND-invert        1
``sg13g2_mux2_1``    two-input select     1
``sg13g2_dfrbp_1``   reset flip-flop      1
Spares               .                    10
``sg13g2_tielo``     inputs tied low      4
``sg13g2_tiehi``     spare constant 1     1
==================== ==================== =====

Reach. A spare serves a cell through a wire about as long as the Manhattan
distance between them. The reach of a kind is the length of that wire at
which the slew at its far end reaches 0.6 ns at the slow corner, on the
worst output edge over all of the kind's input pins (at Q for the
flip-flop). The partition's repairs hold every signal net to 0.6 ns. The
top's repairs keep only the library's limit of 2.51 ns, but the spare nets
of both levels are held to 0.6 ns. The wire takes the higher resistance
and the higher capacitance of Metal2 and Metal3 in the platform's RC
settings, 2.535 ohm/um (Metal2) and 0.183 fF/um (Metal3), with the
capacitance 12% higher at the slow RC corner (0.205 fF/um). The driving
spare sees an input slew of 0.17 ns, and the far end carries the heaviest
input pin among the standard cells that the routed netlists of both
levels use, each pin taken at the largest of its rise, fall and plain
capacitance in the slow Liberty. The spare's output slew is read from the
library's tables at the whole wire and pin capacitance, and the wire's
own slew, ln 4 times its Elmore delay, is added root-sum-square.
``make spare-reach`` finds that pin in the netlists, derives the reach
from the library and fails when an aim exceeds it. The table below gives
the reach of each kind and the aim that it is held to at each level, from
``make spare-reach`` on release 1.5's routed netlists.

=========== ==================== ========== ======== ============= ========
Kind        Cell                 Worst edge Reach    Partition aim Top aim
=========== ==================== ========== ======== ============= ========
inverter    ``sg13g2_inv_1``     rising     256 um   250 um        driver
buffer      ``sg13g2_buf_1``     rising     252 um   250 um        driver
driver      ``sg13g2_buf_4``     rising     945 um   850 um        850 um
nand        ``sg13g2_nand2_1``   falling    109 um   driver        driver
nor         ``sg13g2_nor2_1``    rising     18 um    driver        driver
aoi         ``sg13g2_a21oi_1``   rising     12 um    driver        driver
oai         ``sg13g2_o21ai_1``   rising     0 um     driver        driver
mux         ``sg13g2_mux2_1``    rising     249 um   240 um        driver
flop        ``sg13g2_dfrbp_1``   rising     253 um   250 um        driver
=========== ==================== ========== ======== ============= ========

The heaviest pin in those netlists is input A of ``sg13g2_inv_16`` at
41.98 fF (its rise capacitance), and every reach above is derived with it.
The O21AI exceeds 0.6 ns at this load even without wire (0.668 ns), so its
reach is 0 um. The SRAM macros and, at the top, the partition are not
library cells and are left out. The heaviest SRAM input, ``A_ADDR[6]`` of
the 256 by 32 and 512 by 64 macros, is 11.97 fF, under the chosen pin.
The partition's input pins reach 124 fF in its slow timing view
(``cfg_high[6]``), so a fix at the top that drives a partition input must
be timed on its own.

A gate whose reach is shorter than the largest distance from a logic cell
to its nearest group (233.9 um in the partition's layout of release 1.5)
serves a far cell through the drive-4 buffer of its own group, marked
driver in the table. At the top the groups stand 445 um apart along the
strip, beyond the reach of every drive-1 kind, so every drive-1 kind there
serves a far cell through its group's drive-4 buffer. The gate's output
then runs only within the group to the buffer, and the far cell is held to
the buffer's aim of 850 um. Every other kind is held to a round length
under its own reach, at which the static timer also reads at most 0.6 ns.
The timer was run once at the same load outside the make targets, on a
wire of 20 RC sections at the figures above. It reads the drive-1 kinds
within 1.5% of the estimate but the drive-4 buffer's long wire worse,
reaching 0.6 ns at about 864 um, so the buffer's aim stays under both. At
every aim the load stays far under the library's capacitance limits
(0.3 pF for a drive-1 cell, 1.2 pF for the drive-4 buffer).

``make spare-cells`` takes from each level's routed DEF the distance of
every logic cell to the nearest usable spare of each kind and fails where
it exceeds the kind's aim. For a kind held to the buffer's aim, the
distance is taken to the buffer of a group whose spare of that kind and
buffer are both unused. Spares that a change has taken must have every
input moved off its tie net, except an input that the change keeps low on
purpose and names in its record, and they are left out of the distances. A
free spare whose inputs a change moved to another tie-low net is named in
the record too, and its inputs must stay on a net that a tie-low cell
drives.

Once a change has taken a group's only spare of a kind, the cells around
that group can lie beyond the kind's own aim from the next free spare of
it, because the next group stands 216 um or more away. Only a kind of
which the change took a spare, as named in its record, may then serve such
a cell as the driver kinds do. The cell is served by a free spare of that
kind through the free drive-4 buffer of the same spare's group, and is
held to the buffer's aim. The check reports the distance to the kind
itself as well. Any other kind that lies beyond its own aim fails, as in a
layout without a change.

Input side. A spare that serves a far cell drives only its output over the
distance between them. The nets that its inputs need come from the far
cell's existing drivers, which must reach the spare as well. After a
change, the check reports for every kind of which the change took a spare
how many cells it moved to a spare of another group, and how far their
input drivers (clock nets and tie cells excepted) lie from that spare. It
does not hold that distance to the drivers' reach. A count made once
outside the make targets, on release 1.4's change, found 2,189 of the
4,898 inputs of the cells served from another group driven from beyond
their driver's reach, so such a fix cannot rely on the existing drivers
alone, and the input side is not checked.

Count and places. About 1% of each level's synthesized cells is set aside.
The groups are placed and fixed at their points before global placement,
so that the logic is placed around them, and a point that falls on a macro,
a hard blockage or another group moves to the nearest free place. The soft
blockages of the SRAM channels do not count as obstacles, because the
channels hold logic of the SRAM pins. The partition has 29,856 synthesized
cells and takes 30 groups (300 spares, 1.0%) on a grid of 6 by 5 points
over its core. Six points fall on the SRAM column and move into the L0
channel, three more move below the L1 macros. The top has 6,145 cells and
takes 8 groups (80 spares, 1.3%): 6 points along the strip's middle, of
which the two on the hit-buffer SRAMs move above them, one at the east
ports, where the hit stream, the memory port and the output registers
meet, and one at the north ports, among their repeaters at the top of the
gap between the partition columns, 1.6 mm from the strip. The gap's
placement blockage leaves 40 um under the north ports for these cells.

The gates, their tie cells and nets are kept from optimization. The
flip-flops, their tie cell and net are kept only once the clock tree is
built, since the tree builder stops at a kept flip-flop, and their clock
pins are tied low until then, so they stay off the tree.

Ties on later base layers. In the layouts of releases 1.2 and 1.5 the tie
nets are routed as signal nets, and the router joins the inputs of a group through
trunks on Metal3 and Via2 (``spare_3_low_0`` and ``spare_3_low_1`` in the
partition). Freeing one input then reroutes the whole tie net. In release
1.3 both of those nets lost every Metal3 segment and Via2 and took new
ones, beside the change's own wiring. A tie net on Metal3 thus makes a
change cut Metal3 and Via2 even where the fix itself is wired lower. On
later base layers, every spare input must be tied by a stub of its own to a
tie-low cell beside it. The stub is either Metal1 alone, or Metal2 joined
to the input pin by one Via1, and no tie wiring runs above Metal2. Freeing
an input then cuts its Metal1 stub or removes its Via1, which is one layer
in either case. The other ties and every wire on Metal3 and above stay in
place, so a fix that is wired in Metal1 and Metal2 needs no upper mask.
The flow does not yet tie spares this way, and the rule has not been tried
in a layout.

Measured reach. The table below gives the worst distance from a logic
cell to a usable spare of each kind against its aim, from ``make
spare-cells`` on release 1.5's layouts, in which no spare is taken. A kind
held to the buffer's aim is measured to the drive-4 buffer that serves it.

=========== =================== ===================
Kind        Partition           Top
=========== =================== ===================
inverter    234.2 um of 250 um  448.9 um of 850 um
buffer      232.7 um of 250 um  448.9 um of 850 um
driver      232.3 um of 850 um  448.9 um of 850 um
nand        232.3 um of 850 um  448.9 um of 850 um
nor         232.3 um of 850 um  448.9 um of 850 um
aoi         232.3 um of 850 um  448.9 um of 850 um
oai         232.3 um of 850 um  448.9 um of 850 um
mux         233.9 um of 240 um  448.9 um of 850 um
flop        232.3 um of 250 um  448.9 um of 850 um
=========== =================== ===================

The MUX2 keeps the least margin, 6.1 um in the partition. The top's
farthest cell is a repeater under the hit-buffer SRAMs, at the strip's
south edge.
