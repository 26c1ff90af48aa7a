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

==== ================================================ ======== ================================================ ===================================
ID   Failing case                                     Severity Fix                                              Covered by
==== ================================================ ======== ================================================ ===================================
R1   A second search 500 cycles into a search reused  Serious  SEARCHING state refuses a search; an arm in      ``overlap``; assertion in the tree
     live tags; an arm then ``seg_start`` let the              SEARCHING aborts, drains every read and sends    that no write meets a read
     builder write L0 while walkers read it                    EOS words marked aborted before ARMED
R2   A record ending low made the overhang read past  Serious  Record length latched at READY; no fetch, arm    ``record_ends`` (2^21, 1000 and 8
     the end into another channel's data                       or completion at or past it                      samples, high data past the end)
R3   A 2-entry leaf queue held a walker ~1,500 cycles Serious  Eight-entry leaf queue; figure over walk cycles  ``workload``
     and the throughput figure came to about 25                on a walk-bound search                           (``node_words_per_kcycle``)
R4   A reset of one domain repeated or invented a     Serious  Configuration only in the ring domain, copied    ``core_reset``, ``ring_reset``
     command                                                   with each command; both ends cleared by either
                                                               reset; a command in flight is dropped
R5   A stopped ``scan_clk`` left phase gates open and Serious  ``scan_clk`` free-running in test; OCC pulse at  Test-control unit bench;
     lost the capture pulses                                   least four core cycles after the scan enable     gate-level shift-to-capture
                                                               falls                                            simulation (open)
R6   Five clock roots balanced apart: hold misses on  Serious  Roots together under the north gap; top tree     Flat-timing script after the top's
     every ``in_*`` bit of channels 0 and 2                    balanced to the partition's insertion delay      clock tree (open)
R7   IR drop analysed at the workload's average       Serious  Power window on the peak (``peak_from_ns``,      ``workload`` figures; sign-off
                                                               ``peak_to_ns``)                                  power and IR with and without
                                                                                                                the window (open)
R8   Right-neighbour term lost for a child visited    Moderate Walker keeps each level's flags beside its       ``edges`` (edge on an L0-word
     after a sibling                                           pending mask                                     boundary after a sibling)
R9   With five walkers two claimed in one cycle       Moderate Walkers sharing a slot arbitrate for it          Walker unit bench with WALKERS = 5
                                                                                                                (at most one claim per cycle)
R10  The end-of-search word did not fit               Moderate Two EOS words with saturating fields of given    ``end_words``
                                                               widths
R11  The divider's start state was undefined          Moderate Divider held in state 00 while ``test_mode`` is  Test-control unit bench; scan
                                                               low, release synchronized to ``scan_clk``        shift simulation (open)
R12  The first outline did not hold 62%               Moderate Outline resized from the first synthesis with    Placement run and floorplan check
                                                               scan flops                                       (runs/)
R13  SRAM input hold and read slack                   Moderate SRAM clock pins advanced by up to 0.5 ns         Partition clock-tree run (open)
==== ================================================ ======== ================================================ ===================================

The second review's cases are given below.

==== ================================================ ======== ================================================ ===================================
ID   Failing case                                     Severity Fix                                              Covered by
==== ================================================ ======== ================================================ ===================================
S1   A refused search replaced the running search's   Serious  Search configuration and enables loaded only     ``refused``
     configuration and enables                                 when a search is accepted, held until its last
                                                               EOS word has left
S2   ``scan_en`` changing between phase edges gave    Serious  ``scan_en`` sampled on the falling ``scan_clk``  Test-control unit bench
     the phases unequal shift counts                           edge between phase 3 and phase 0; flip-flop
                                                               scan enable held one more period
S3   A ring reset alone could create a command in the Serious  Received toggle delayed two stages beyond the    ``ring_reset``
     core                                                      reset indication; detection blocked while a
                                                               clear handshake runs
S4   After an aborting arm the channels could capture Serious  Every channel the arm enables enters ARMED in    ``abort_segment``
     different segments                                        one cycle, after the last EOS word
S5   The shift phase was not available at the         Moderate ``scan_ph0`` output; divider release           Test-control unit bench; shift
     boundary, so the tester could be 5 ns off                 synchronized to ``scan_clk``                     constraints (``scan_ph0`` clock)
==== ================================================ ======== ================================================ ===================================
