.. ============================================================================
.. design_review.rst
.. Faults found in the plan, their fixes and tests
.. ============================================================================

====================
Design review record
====================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added cases
S1 to S5. Each finding below was shown by a failing case. The table gives the
case, its severity, the fix now in the design and the test or run that covers
it. Bench runs are named by their ``+test`` argument (testbench ``snare_tb``).

2 Findings
==========

The findings of the first review are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A second search 500 cycles into a search reused live tags; an arm then ``seg_start`` let the builder write L0 while walkers read it
     - Serious
     - SEARCHING state refuses a search; an arm in SEARCHING aborts, drains every read and sends end-of-search words marked aborted before ARMED
     - Bench run ``overlap``; assertion in the tree that no write meets a read
   * - R2
     - A record ending low made the overhang read past the end, into another channel's data
     - Serious
     - Record length latched at READY; no fetch, arming or completion at or past it
     - Bench run ``record_ends`` (2^21, 1000 and 8 samples, high data past the end)
   * - R3
     - A two-entry leaf queue held a walker for about 1,500 cycles and the throughput figure came to about 25
     - Serious
     - Eight-entry leaf queue; figure counted over walk cycles on a walk-bound search
     - Bench run ``workload``: ``node_words_per_kcycle`` 981, checked against 900
   * - R4
     - A reset of one domain repeated or invented a command
     - Serious
     - Configuration only in the ring domain, copied with each command; both ends cleared by either reset; a command in flight is executed once or dropped
     - Bench runs ``core_reset`` and ``ring_reset``
   * - R5
     - A stopped ``scan_clk`` left phase gates open and lost the capture pulses
     - Serious
     - ``scan_clk`` free-running in test; first capture pulse at least four core cycles after the scan enable falls
     - Test-control unit bench (two pulses at every root, none from the phases); bench run ``test_mode``; gate-level shift-to-capture run on the routed top (``make shift-capture``)
   * - R6
     - Five clock roots balanced apart: hold missed on every ``in_*`` bit of channels 0 and 2
     - Serious
     - Roots together under the north gap; the top balanced behind the clock muxes to the partition's insertion delay
     - Flat-timing script (runs/flat_timing.rst): arrival at channel 0's input registers and hold on those paths at both corners
   * - R7
     - The IR check ran at the workload's average
     - Serious
     - Power window on the peak (``peak_from_ns``, ``peak_to_ns``)
     - Bench run ``workload`` prints the window; sign-off power and IR use it (partition: 0.103%)
   * - R8
     - The right-neighbour term was lost for a child visited after a sibling
     - Moderate
     - Each walker keeps every level's flags beside its pending mask
     - Bench run ``edges`` (edge on an L0-word boundary after a sibling); ``record_ends`` (root children and L1 words through right neighbours)
   * - R9
     - With five walkers two claimed in one cycle
     - Moderate
     - Walkers that share a slot arbitrate for it
     - Walker unit bench with WALKERS = 5 (``make walkers``): 1,000 random searches, at most one read and one claim per cycle, no walker refused twice in a row, leaves and node words as the reference walk gives; ``make walkers-bad`` lets both walkers through and must fail
   * - R10
     - The end-of-search word did not fit
     - Moderate
     - Two end-of-search words with saturating fields of given widths
     - Bench run ``end_words``
   * - R11
     - The divider's start state was undefined
     - Moderate
     - Divider held in state 00 while ``test_mode`` is low, release synchronized to ``scan_clk``
     - Test-control unit bench (start on the third ``scan_clk`` edge); gate-level scan shift through every chain of the routed levels from power-up
   * - R12
     - The first outline did not hold 62%
     - Moderate
     - Outline resized from the first synthesis with scan flops
     - Placement run (61.3%) and the utilization script (63.8% routed)
   * - R13
     - SRAM input hold and read slack
     - Moderate
     - SRAM clock pins advanced by up to 0.5 ns
     - runs/snare_channel_sram_clock.rst (advance 0.33 to 0.34 ns); sign-off slack of the partition

The second review's cases are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A refused search replaced the running search's configuration and enables
     - Serious
     - Search configuration and enables loaded only when a search is accepted, held until its last end-of-search word has left
     - Bench run ``refused``
   * - S2
     - ``scan_en`` changing between phase edges gave the phases unequal shift counts
     - Serious
     - ``scan_en`` sampled on the falling ``scan_clk`` edge between phase 3 and phase 0; phase gates open after two high samples, so the flip-flops' scan enable leads the first shift edge by 22.5 ns and falls 7.5 ns after the last
     - Test-control unit bench (``scan_en`` swept over every 0.5 ns of a shift period)
   * - S3
     - A ring reset alone could create a command in the core
     - Serious
     - Received toggle delayed two stages beyond the reset indication; detection blocked while a clear handshake runs
     - Bench run ``ring_reset``
   * - S4
     - After an aborting arm the channels could capture different segments
     - Serious
     - Every channel the arm enables enters ARMED at the same beat of its stream, after the last end-of-search word or at once with no search running; the commands of channels 1 and 3, whose beats pass the relay register before the partition, pass one more register
     - Bench runs ``abort_segment`` and ``arm_skew`` (one segment start on all four streams at each distance from the acceptance of the last end-of-search word)
   * - S5
     - The shift phase was not available at the boundary, so the tester could be 5 ns off
     - Moderate
     - ``scan_ph0`` output; divider release synchronized to ``scan_clk``
     - Test-control unit bench; shift constraints time the scan ports against the phase

3 Changes of the plan after closure
===================================

Two changes of the floorplan and budgets followed from layout runs. The
table below gives each, with its reason and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the fetch arbiter, the hit merger and the command block at the strip's east end, channels 0 and 2 brought every fetch, hit, status and configuration wire across the die's middle, and the strip had to be 440 um high against the planned 300
     - Serious
     - The east column is mirrored (MY, R180) and the partition's control pins take its east end, so the control pins of all four copies meet at the die's middle, where the arbiter, the merger and the command block's core side sit with their gates; only the crossing streams, the memory port and the hit stream run the strip's length. Strip 300 um, gaps 44 um, die 8.20 mm2; partition 1.676 mm2 at 62%
     - Global routing of both levels: no overflow at the top, and in the partition 2 tracks of overflow against the derated capacity where global routing ends and 3 tracks after the repairs, all with free tracks (runs/spare_cells.rst, section 3); lengthwise cut counts before and after (runs/snare_top_strip.rst); floorplan checks of both levels (``make snare_channel-check snare_top-check``)
   * - C2
     - The partition's hit budgets (5.0 ns each way) left the top 2.19 ns for the loop from the hit registers through the merger's compare to ``hit_ready``, not the 2.6 ns that the constraints assumed, and the loop met flat timing only through a repair margin of 0.45 ns
     - Moderate
     - Hit pins placed eastmost, nearest the merger in every copy; budgets derived from the placed distances (design specification, section 6.5): output 6.2 ns and input 5.4 ns, which leave the partition 1.38 ns out and 2.18 ns in and the top 3.79 ns. The loop through ``hit_ready`` then keeps 1.62 to 1.98 ns of slack, so ``hit_ready`` stays combinational and needs no skid entry
     - ``make hit-loop`` on the final layout (runs/handoff_reports.rst, section 3); flat timing of the final layout (runs/flat_timing.rst, section 8); sign-off slack of both levels
