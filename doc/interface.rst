.. ============================================================================
.. interface.rst
.. Ports, registers and words of Snare-PDS
.. ============================================================================

=========================
Snare-PDS interface
=========================

1 Overview
==========

Snare-PDS is seen through five groups of ports on the top level ``snare_top``:
the west sample streams, the east sample streams, the memory read port, the hit
stream and the north ring and test ports. Every port except the ring and test
ports is synchronous to ``core_clk``. This document gives what can be observed
at these ports and in the ring registers, precisely enough to verify the design
from it. The channel partition ``snare_channel`` is described in section 9 for
integration.

2 Top-level ports
=================

2.1 Port list
-------------

The table below lists the ports of ``snare_top``. ``k`` is the channel (0 to 3).

======================== ===== ===== ========= ==========================================
Port                     Dir   Width Clock     Function
======================== ===== ===== ========= ==========================================
``core_clk``             in    1     .         Core clock, 128 MHz
``core_rst_n``           in    1     async     Core reset, active low
``ink_data``             in    64    core_clk  Eight samples of channel k
``ink_valid``            in    1     core_clk  Beat valid
``ink_seg_start``        in    1     core_clk  Beat starts a record segment
``outk_data``            out   64    core_clk  ``ink_data`` five cycles later
``outk_valid``           out   1     core_clk  ``ink_valid`` five cycles later
``outk_seg_start``       out   1     core_clk  ``ink_seg_start`` five cycles later
``mem_req_valid``        out   1     core_clk  Read request valid
``mem_req_ready``        in    1     core_clk  Memory accepts the request
``mem_req_addr``         out   24    core_clk  Word address
``mem_req_tag``          out   8     core_clk  Request tag
``mem_ret_valid``        in    1     core_clk  Read return valid (no backpressure)
``mem_ret_tag``          in    8     core_clk  Tag of the request answered
``mem_ret_data``         in    64    core_clk  Eight samples
``hit_valid``            out   1     core_clk  Hit stream word valid
``hit_ready``            in    1     core_clk  Receiver accepts the word
``hit_data``             out   64    core_clk  Hit or end-of-search word
``ring_clk``             in    1     .         Register ring clock, 25 MHz
``ring_rst_n``           in    1     async     Ring reset, active low
``ring_in_data``         in    8     ring_clk  Ring byte in
``ring_in_valid``        in    1     ring_clk  Ring byte valid
``ring_out_data``        out   8     ring_clk  Ring byte out
``ring_out_valid``       out   1     ring_clk  Ring byte valid
``test_mode``            in    1     static    Test mode
``scan_en``              in    1     shift     Scan enable
``scan_clk``             in    1     .         Scan clock, 200 MHz, free-running in test
``scan_in``              in    12    shift     Scan chain inputs
``scan_out``             out   12    shift     Scan chain outputs
``scan_ph0``             out   1     .         Shift phase 0, forwarded to the tester
======================== ===== ===== ========= ==========================================

2.2 Reset and first accepted transfer
-------------------------------------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through synchronizers. The table below gives, for each port, the first
transfer that is accepted after a reset is released. An edge is counted as the
n-th rising edge of the port's clock at which the reset input is sampled high.

=================== ================= ==================================================
Port group          Reset             First transfer accepted
=================== ================= ==================================================
``ink_*``           core_rst_n        The beat sampled at the fourth edge
``mem_ret_*``       core_rst_n        No return is expected for a request made before
                                      the reset. Returns during reset are discarded.
``mem_req_*``       core_rst_n        Low during reset and until a search runs
``hit_*``           core_rst_n        ``hit_valid`` low during reset and until a search
                                      produces a word
``ring_in_*``       ring_rst_n        The byte sampled at the third edge
=================== ================= ==================================================

While its reset is asserted, and until the first accepted transfer, a port
accepts nothing: ``outk_valid`` and ``ring_out_valid`` are low, and inputs are
ignored. Ignored cycles count as cycles with ``ring_in_valid`` low, so the byte
sampled at the third edge can open a frame. Test mode holds every reset inactive.

2.3 What a reset of one domain does
-----------------------------------

A core reset alone returns every channel to IDLE, discards the records, stops
any search without end-of-search words and empties the hit buffer. The ring
registers keep their values. The core-side status (``SEARCH_NUMBER``,
``CH_STATE`` and the STATUS bits REFUSED, ABORTED and SEARCHING) reads 0 from
the moment the ring sees the core reset. A ring reset alone returns the ring registers to
their reset values. Channel states, records and a running search are kept.

The command handshake between the domains is cleared at both ends by a reset of
either domain. A command that is pending or in flight when either reset is
asserted is executed at most once: it is either executed before the reset
reaches the core, or dropped. A reset never creates a command. When the ring
sees a core reset while a command waits or is in flight, ``STATUS.DROPPED`` is
set, whether or not the core executed the command just before its reset. A
ring reset drops a command that has not yet left the ring, without a flag.
After either reset, ``STATUS.BUSY`` reads 1 until both ends of the handshake
are clear again, and a command written meanwhile waits and is then issued. A
further command written while it waits is an overrun (7.3).

3 Sample streams
================

Each beat carries eight 8-bit samples. Sample ``i`` of a beat is
``data[8*i+7:8*i]``, and sample 0 is the earliest. Beats are counted only when
``valid`` is high. ``seg_start`` is read only with ``valid`` and marks the beat
whose sample 0 starts a record segment.

Every beat passes from ``ink_*`` to ``outk_*`` unchanged, exactly five core
cycles later, on every channel and in every channel state. ``outk_data``
follows ``ink_data`` five cycles later in every cycle, valid or not.
``outk_valid`` and ``outk_seg_start`` are low while the core is in reset and for
the beats that section 2.2 does not accept.

4 Record life cycle
===================

4.1 Channel states
------------------

Each channel is in one of five states. Their codes are read in ``CH_STATE``.

========== ==== ===========================================================
State      Code Meaning
========== ==== ===========================================================
IDLE       0    After a core reset
ARMED      1    Waiting for a beat with ``seg_start``
BUILDING   2    Folding the record into the summary tree
READY      3    Record complete, length latched
SEARCHING  4    Search running, or its end-of-search words not yet sent
========== ==== ===========================================================

A channel in ARMED enters BUILDING at the first accepted beat with
``seg_start`` high. That beat is beat 0 of the record. The record ends after
2^18 beats, or before the next accepted beat with ``seg_start`` high, whichever
comes first. The channel then enters READY with the record length latched. The
length ``L`` is counted in samples (eight per beat) and lies between 8 and 2^21.
A ``seg_start`` that ends a record does not start another, and a
``seg_start`` in any state but ARMED and BUILDING has no effect.

4.2 Commands
------------

Commands are issued by writing ``CONTROL`` in the ring (section 7). Each carries
a copy of the ring configuration taken when ``CONTROL`` is written: ``ENABLE``
and each channel's ``LOW``, ``HIGH``, ``KINDS`` and ``BASE``. The core executes
commands in the order written. The table below gives the outcome of each
command. ``E`` is the set of channels enabled in the command's copy.

============ ========================== ==============================================
Command      Condition                  Outcome
============ ========================== ==============================================
Arm          No search running          Every channel in E enters ARMED at the same
                                        beat of its stream. Others are unchanged.
Arm          Search running             The search is aborted (4.3). Once its last
                                        end-of-search word has been accepted, every
                                        searching channel leaves SEARCHING and every
                                        channel in E enters ARMED, all at the same
                                        beat of their streams. The others return to
                                        READY. The first beat that the arm captures
                                        is the one sampled at the west ports two
                                        edges before the edge that accepts that word.
Arm          Search being aborted       The waiting arm is replaced by this one.
Search       No search running, E not   Accepted. The copy's configuration becomes
             empty, every channel in E  the search configuration, the search number
             READY, ``LOW < HIGH`` for  is incremented, and every channel in E enters
             each channel in E          SEARCHING at the same beat of its stream.
Search       Otherwise                  Refused. ``STATUS.REFUSED`` is set, and
                                        nothing else changes. A running search keeps
                                        its configuration.
============ ========================== ==============================================

A search ends when every channel in E has finished and the last end-of-search
word has been accepted on the hit stream. Every channel in E then returns to
READY at the same beat of its stream. The record is kept, so a channel can be searched
again.

4.3 Abort
---------

An arm during a search stops every walker, issues no new memory request and
waits until every outstanding read has returned. A request that the channels
had already handed to the top's request register and its spare entry (two at
most) is still presented on ``mem_req_*`` after the abort, and its return is
waited for. Hits that have not yet
reached the hit buffer are discarded. Hits already in the buffer are delivered,
followed by the end-of-search words of every channel in E with the aborted bit
set. End-of-search words formed before the abort begins are delivered as they
were formed, with the bit clear and their complete counts, although
``STATUS.ABORTED`` is set. Every delivered hit of an aborted search is a hit of the same search run
to completion, and delivered hits keep their order.

5 Search
========

5.1 Summary tree
----------------

Each channel keeps a tree of min/max pairs over its record. A pair is 16 bits,
with the minimum in the low byte. A node word holds eight child pairs in sample
order. The table below gives the levels.

====== =============== ============== ===== ====================
Level  Pair covers     Word covers    Words Storage
====== =============== ============== ===== ====================
leaf   .               512 samples    4096  acquisition memory
L0     512 samples     4,096          512   two 512x64 SRAMs
L1     4,096           32,768         64    two 64x64 SRAMs
L2     32,768          262,144        8     flip-flops
root   262,144         2,097,152      1     flip-flops
====== =============== ============== ===== ====================

A child whose first sample is at or past ``L`` is empty. A child that holds
the record's end covers only the samples before ``L``.

5.2 Sample classes and events
-----------------------------

With the thresholds ``LOW`` and ``HIGH`` of the channel, a sample ``x`` is low
when ``x <= LOW``, high when ``x >= HIGH``, and mid otherwise. The four event
kinds are given below. The event is reported at its completing sample. Its
arming sample is the last low or high sample before the completing one.

============== ==== ========== ================================
Kind           Code KINDS bit  Sequence
============== ==== ========== ================================
Rising edge    0    0          low, mid*, high
Falling edge   1    1          high, mid*, low
Positive runt  2    2          low, mid+, low
Negative runt  3    3          high, mid+, high
============== ==== ========== ================================

A leaf segment ``s`` holds samples ``512*s`` to ``512*s+511``. An event belongs
to the segment that holds its arming sample.

5.3 Qualification
-----------------

For a child ``c`` with envelope ``min(c)``, ``max(c)`` four flags are formed:
``lo = min <= LOW``, ``hi = max >= HIGH``, ``above = max > LOW`` and
``below = min < HIGH``. An empty child has all four flags clear. With ``r`` the
right neighbour of ``c``, the child qualifies when any enabled kind holds:

============== ===================================
Kind           Condition
============== ===================================
Rising edge    lo(c) and (hi(c) or hi(r))
Falling edge   hi(c) and (lo(c) or lo(r))
Positive runt  lo(c) and (above(c) or above(r))
Negative runt  hi(c) and (below(c) or below(r))
============== ===================================

The right neighbour of children 0 to 6 is the next child of the same word. The
right neighbour of child 7 is the right neighbour of the word's own child in
its parent word, which is the next word's envelope or a coarser one that
contains it. The right neighbour of root child 7 is empty.

The root's qualifying children select the L2 words read, the L2 words'
qualifying children select the L1 words read, the L1 words' select the L0 words
read, and the L0 words' qualifying children are the leaf segments scanned.
This set depends only on the record and the search configuration.

5.4 Leaf scan
-------------

A scanned segment ``s`` is read from memory word ``BASE + 64*s`` on, one word
per eight samples, never at or past sample ``L``. Its samples are classified in
order, starting with no arming sample. A low or high sample becomes the arming
sample. An event is reported when its completing sample is reached and its
arming sample lies in ``s``. When the segment ends with an arming sample, the
scan continues into segment ``s+1`` up to and including its first low or high
sample, or to its end, or to ``L``. So every event whose completing sample lies
in its own segment or the next is reported exactly once. Longer events are not
guaranteed to be found.

Memory word addresses are ``(BASE + index / 8) mod 2^24``, with ``index`` the
sample index within the record.

5.5 Hit order
-------------

Hits of one search are delivered in increasing sample index. Hits of several
channels at one sample index come in channel order. After the last hit of a
search come the end-of-search words: word 0 and then word 1 of each channel in
E, channel by channel in channel order.
Nothing of the next search comes before them.

5.6 Memory reads
----------------

Only the leaf scans of section 5.4 read the acquisition memory. Each of the
four walkers of a channel has its own scanner, which keeps at most four reads
outstanding, one for each slot of its reorder buffer. A request is transferred
in a cycle in which ``mem_req_valid`` and ``mem_req_ready`` are both high. Once
``mem_req_valid`` is high it stays high, and ``mem_req_addr`` and
``mem_req_tag`` hold, until the request is transferred. ``mem_req_ready`` may
take any value in any cycle.

The tag names the requester as given below.

====== ====================================================================
Bits   Field
====== ====================================================================
7:6    Channel
5:3    Walker, 0 to 3
2      Zero
1:0    Slot, used in turn by the walker's scanner. In a new search the
       turn may start at any slot.
====== ====================================================================

A tag is presented again only after the return of its earlier read has been
received, so no two outstanding reads share a tag. The memory answers every
transferred request with one return that carries its tag, after any latency.
Returns are taken in every cycle and may come back in any order, across
channels, walkers and slots alike. Bits 7:6 of ``mem_ret_tag`` select the
channel, bits 5:3 the walker and bits 1:0 the slot, and bit 2 is ignored. A
scanner scans its words in the order it requested them, so the hits do not
depend on the order of the returns.

Requests reach the port through two stages, both round robin. In each channel
the walkers with a request pending compete for the channel's output register,
which holds one request. In the top the channels whose output register holds
a request compete for the request register that drives ``mem_req_*`` and its
spare entry (section 4.3). The table below gives the two stages.

============= ============================= ================================= ==================================
Stage         Competing                     Takes a request when              Winner
============= ============================= ================================= ==================================
Walker select Walkers of the channel with a The output register is empty or   First walker after the last one
              request pending               is granted in the same cycle      selected: w+1, w+2, w+3, w (mod 4)
Channel grant Channels whose output         The spare entry is empty, at any  First channel after the last one
              register holds a request      level of ``mem_req_ready``        granted: c+1, c+2, c+3, c (mod 4)
============= ============================= ================================= ==================================

After a core reset walker 0 and channel 0 come first. Each stage moves its
pointer only when it takes a request, and keeps it from one search to the next
and through an abort. The top sends requests on in the order it granted them,
so the requests of one channel reach ``mem_req_*`` in the order in which its
walkers were selected. Of one channel, at most three requests are selected and
not yet transferred: one in its output register and two in the top.

A walker has a request pending while its scanner has a word left to read and a
free slot. A slot is free again once its word has returned and been scanned. A
pending request is withdrawn only by an abort, or when the scan into the next
segment ends before that word (section 5.4).

Neither stage passes a waiting requester twice. A pending request is therefore
selected before any other walker of its channel is selected twice, and the
channel's output register is granted before any other channel is granted
twice. The longest waits of a pending request are given below, counted from
the cycle in which it becomes pending.

======================================================= ========
Wait                                                    Longest
======================================================= ========
Selections of other walkers of its channel              3
Grants of other channels, once it is selected           3
Requests transferred before it                          21
Cycles until it is transferred, ``mem_req_ready`` high  20
======================================================= ========

The 21 requests are the two in the top, the four of its channel that are
selected first (the one in the output register and one of each other walker),
and up to three of other channels ahead of each of these and of its own. This
count holds for any pattern of ``mem_req_ready``. With ``mem_req_ready`` held
high the spare entry stays empty and one request is transferred in every
cycle, which gives the 20 cycles. No request is transferred while
``mem_req_ready`` is low, so the wait in cycles is bounded only by the number
of low cycles. Beyond these rules the interleaving of walkers and channels on
``mem_req_*`` is free, as it follows which requests are pending and so the
record, the memory's latency and ``mem_req_ready``.

6 Hit stream
============

6.1 Handshake
-------------

A word is transferred in a cycle with ``hit_valid`` and ``hit_ready`` high.
Once ``hit_valid`` is high, it stays high until the word is transferred or the
core is reset. ``hit_data`` holds while ``hit_valid`` is high and ``hit_ready``
low. The buffer
holds 256 words. It is bypassed while empty, so one word per cycle can pass.
Once words wait in it, it delivers at most one word every two cycles.

6.2 Words
---------

Bits 63:62 give the word type: 00 for a hit, 10 for end-of-search word 0 and 11
for end-of-search word 1. Type 01 is never sent. The hit word is given below.

========= ============================================================
Bits      Field
========= ============================================================
63:62     00
61:60     Channel
59:52     Search number
51:50     Event kind
49:42     Value of the completing sample
41:21     Index of the arming sample
20:0      Index of the completing sample
========= ============================================================

End-of-search word 0 is given below. Counts saturate at their largest value.

========= ============================================================
Bits      Field
========= ============================================================
63:62     10
61:60     Channel
59:52     Search number
51        Search aborted
50:39     L1 and L0 node words read (12 bits)
38:25     Leaf segments scanned (14 bits)
24:0      Hits reported (25 bits)
========= ============================================================

End-of-search word 1 is given below.

========= ============================================================
Bits      Field
========= ============================================================
63:62     11
61:60     Channel
59:52     Search number
51:26     Search cycles: from the search command's arrival at the
          channel until the channel finished (26 bits)
25:0      Walk cycles: from the search command's arrival at the
          channel up to and including its last node word read (26 bits)
========= ============================================================

The node-word, leaf and hit counts of a search run to completion equal the
counts that section 5 predicts. The hit count is the number of the channel's
hits delivered. In an aborted search the counts cover the work done before the
abort. No node word is read in or after the cycle in which the abort reaches
the channel, and the channel finishes one cycle later at the earliest. The
walk cycles of an aborted search are therefore always fewer than its search
cycles.

7 Register ring
===============

7.1 Frames
----------

The ring carries frames of three bytes, one per ``ring_clk`` cycle with
``ring_in_valid`` high: command, address and data. A frame is a run of exactly
three valid bytes between cycles with ``ring_in_valid`` low. Every byte leaves
at ``ring_out_*`` exactly two ``ring_clk`` cycles after it entered. Bytes of
other frames pass unchanged.

The command byte holds the segment number in bits 7:4 and the direction in bit
0 (1 for write). Bits 3:1 are ignored. The segment number of Snare-PDS is 3. A
write frame to segment 3 writes the data byte to the addressed register and
passes unchanged. A read frame to segment 3 leaves with its data byte replaced
by the register's value. A frame of any other length, or to another segment,
is passed unchanged and has no effect.

7.2 Register map
----------------

The table below gives the registers. Unlisted addresses, and bits that the
table does not name, read 0 and ignore writes. Reset values apply after a ring reset.

======== ================ ===== ======= =========================================
Address  Name             Type  Reset   Function
======== ================ ===== ======= =========================================
0x00     CONTROL          W     .       Bit 0 issues an arm, bit 1 a search. With
                                        both set, only the arm is issued. Reads 0.
0x01     ENABLE           RW    0x0F    Bits 3:0: channels taking part
0x02     STATUS           R/W1C 0x01    See 7.3
0x03     SEARCH_NUMBER    R     0x00    Number of the last accepted search, 0
                                        after a core reset, wraps after 255
0x04+k   CH_STATE k       R     0x00    Bits 2:0: state code of channel k
0x10+8k  LOW k            RW    0x00    Low threshold of channel k
0x11+8k  HIGH k           RW    0xFF    High threshold of channel k
0x12+8k  KINDS k          RW    0x0F    Bits 3:0: enabled event kinds
0x13+8k  BASE0 k          RW    0x00    Base address bits 7:0
0x14+8k  BASE1 k          RW    0x00    Base address bits 15:8
0x15+8k  BASE2 k          RW    0x00    Base address bits 23:16
======== ================ ===== ======= =========================================

7.3 Status
----------

The status bits are given below. DROPPED and OVERRUN are cleared by writing 1
to them, and an event that sets one of them in the same cycle wins. The other
bits ignore writes. A ``CONTROL`` write with bits 1:0 clear issues nothing.

===== ========== =============================================================
Bit   Name       Meaning
===== ========== =============================================================
0     BUSY       A command waits or is in flight
1     REFUSED    The last search command was refused
2     ABORTED    The last search was aborted
3     SEARCHING  A search is running
4     DROPPED    A command was dropped by a core reset
5     OVERRUN    A command was written while BUSY and ignored
7:6   .          Zero
===== ========== =============================================================

A write or a read substitution takes effect at the ``ring_clk`` edge that
samples the cycle after the data byte, and a read returns the register's value
at that edge. ``BUSY`` rises at that edge and falls once the core
has executed the command and status that includes its outcome has returned.
An arm that aborts a search counts as executed when the abort begins.
When ``BUSY`` reads 0, ``REFUSED``, ``ABORTED``, ``SEARCHING``,
``SEARCH_NUMBER`` and ``CH_STATE`` reflect every command issued so far. They
also follow later changes in the core, within 1 us. After a ring reset STATUS
reads 0x01 until the handshake is clear, and the core-side bits read 0 until
the first status returns.

8 Test modes
============

8.1 Modes
---------

The modes follow the reference "Test Control of a Clock-Gated Block" (Chapter
11, Section 11.5). The table below gives them.

======== ========= ======== ======================================= =========== ========
Mode     test_mode scan_en  Clock to flip-flops                     Clock gates Resets
======== ========= ======== ======================================= =========== ========
func     0         0        core_clk (ring logic ring_clk)          functional  active
shift    1         1        channel k on shift phase k, top on 0    forced on   inactive
capture  1         0        two core_clk pulses                     forced on   inactive
======== ========= ======== ======================================= =========== ========

8.2 Tester protocol
-------------------

``test_mode`` is static. ``scan_clk`` runs freely with a 5 ns period whenever
``test_mode`` is high. ``ring_in_valid`` must be held low while ``test_mode``
is high, so no ring frame is sent in the test modes. The shift-phase divider
is held in its first state while ``test_mode`` is low, and starts on the third ``scan_clk`` rising edge after
``test_mode`` rises. ``scan_en`` must stay low until one full period of
``scan_ph0`` has passed after that. Phase k rises 5*k ns after phase 0 and
each phase has a 20 ns period. ``scan_ph0`` carries phase 0 to the tester, which times
``scan_in``, ``scan_en`` and ``scan_out`` against its edges.

``scan_en`` is sampled once per shift period, on the falling edge of
``scan_clk`` that lies between the rising edges of phase 3 and phase 0. Every
phase therefore sees the same number of shift edges. The flip-flops' scan
enable rises with the first high sample, and the phase gates open on the
second. The first shift edge is therefore the rising edge of phase 0 that
follows the second high sample, one shift period after the phase 0 edge
that follows the first. A run of n + 1 high samples gives n shift edges on every phase.
The phase gates close on the first low sample, and the flip-flops' scan
enable falls 7.5 ns after the last shift edge of phase 3. The first capture
pulse comes at least four core cycles after that, and exactly two pulses
reach every clock root.

Chains 0 to 7 pass through channels 0, 1, 2 and 3 in that order, with a lockup
latch at each hop. Chains 8 to 11 lie in the top level, on phase 0. The
stages of the reset synchronizers, at both levels, lie on no chain, because
the reset ports clear them directly, so the tester may hold the resets
asserted while shifting.
All scan ports are timed at the pins against ``scan_ph0``, whose edge at the
pin stands with the first flops of the chains. ``scan_in`` and ``scan_en``
are applied from 0 to 8 ns after a rising edge of ``scan_ph0``. ``scan_out``
of chains 8 to 11 is launched on phase 0 and is valid 8 ns after that rising
edge, to be taken at the next one. ``scan_out`` of chains 0 to 7 is launched
on phase 3, 15 ns after the rise of ``scan_ph0``, is valid 7 ns later and is
to be taken at the following fall of ``scan_ph0``.

9 Channel partition
===================

``snare_channel`` is placed four times. Its ports are given below. All are
synchronous to ``clk``.

======================== ===== ===== =============================================
Port                     Dir   Width Function
======================== ===== ===== =============================================
``clk``                  in    1     Channel clock from its clock root
``rst_n``                in    1     Core reset, synchronized again inside
``test_mode``            in    1     Test mode
``scan_en``              in    1     Scan enable
``scan_in``              in    8     Scan chain inputs
``scan_out``             out   8     Scan chain outputs
``in_data``              in    64    Beat in
``in_valid``             in    1     Beat valid
``in_seg_start``         in    1     Segment start
``out_data``             out   64    Beat out, two cycles later
``out_valid``            out   1     Beat valid out
``out_seg_start``        out   1     Segment start out
``fetch_req_valid``      out   1     Memory request
``fetch_req_ready``      in    1     Request accepted
``fetch_req_addr``       out   24    Word address
``fetch_req_tag``        out   6     Walker (5:3) and slot (2:0)
``fetch_ret_valid``      in    1     Return for this channel
``fetch_ret_tag``        in    6     Tag of the return
``fetch_ret_data``       in    64    Return data
``hit_valid``            out   1     Hit valid
``hit_ready``            in    1     Hit accepted
``hit_index``            out   21    Completing sample index
``hit_arm_index``        out   21    Arming sample index
``hit_kind``             out   2     Event kind
``hit_value``            out   8     Completing sample value
``hit_watermark``        out   22    Lower bound of later hits (2^21: none)
``cfg_low``              in    8     Low threshold
``cfg_high``             in    8     High threshold
``cfg_kinds``            in    4     Enabled kinds
``cfg_base``             in    24    Base address
``cmd_valid``            in    1     Command strobe
``cmd_op``               in    2     0 arm, 1 search, 2 abort, 3 release
``stat_state``           out   3     State code
``stat_done``            out   1     Search finished, nothing left to send
``stat_length``          out   19    Record length in beats
``stat_node_words``      out   12    L1 and L0 node words read
``stat_leaves``          out   14    Leaf segments scanned
``stat_hits``            out   25    Hits sent
``stat_walk_cycles``     out   26    Walk cycles
``stat_search_cycles``   out   26    Search cycles
======================== ===== ===== =============================================

The partition takes beats and commands from the third edge at which ``rst_n``
is sampled high, counted as in 2.2. ``cfg_*`` are held by the top from the
search command until the channel leaves SEARCHING. An arm or a release
reaches a searching channel only once ``stat_done`` is high, because the top
ends a search only when every enabled channel has finished or aborted. The
channel ignores an arm and a release while a search runs (SEARCHING with
``stat_done`` low), so that the builder never writes the tree while the
walkers read it, as it ignores a search outside READY and an abort outside
SEARCHING. A release outside SEARCHING and an abort once ``stat_done`` is
high are ignored too. An arm or a release in a cycle with ``stat_done`` high
is taken. ``stat_search_cycles`` counts the clock edges after the edge that
takes the search command, up to and including the edge at which ``stat_done``
rises.

``fetch_req_*`` and ``hit_*`` follow the rules of ``mem_req_*`` (5.6) and of the
hit stream (6.1), except that an abort withdraws a request or a hit that has
not been transferred. From the second cycle after a search command,
``hit_watermark`` is a lower bound of the index of every hit that the channel
will present after the current one. When ``hit_valid`` is high
``hit_index`` is at most every later hit's index. Every ``hit_*`` output comes
straight from a register, and ``hit_ready`` only selects the head of a two-entry
output buffer, so the top's merge can run between the two within one cycle.
