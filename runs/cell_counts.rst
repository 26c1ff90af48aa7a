.. ============================================================================
.. cell_counts.rst
.. Synthesized cell counts and the choice of WALKERS
.. ============================================================================

==========================
Cell counts and WALKERS
==========================

1 Run
=====

The partition was synthesized with the project's synthesis script at commit
e469102 (registers kept, same polarity, slow corner, 4 threads), once for
each walker count from 2 to 5. Only the ``WALKERS`` value of the package was
changed, in a scratch copy outside the repository. The top was synthesized
by ``make snare_top-synth`` with the partitions as black boxes. Counts are
before scan insertion, clock tree and repair, which add 15 to 20%.

2 Results
=========

The table gives the counts and the resulting total of four partitions and
the top.

======== ================= ================ ==================
WALKERS  Partition cells   Partition area   All levels cells
                           (um2, with SRAM)
======== ================= ================ ==================
2        18,978            724,626          82,034
3        24,201            805,999          102,926
4        29,281            886,740          123,246
5        34,843            970,695          145,494
======== ================= ================ ==================

The top holds 6,122 cells (1,825 registers), against the owner's estimate of
about 18,000. Its registers are the stream path, the ring, the merger and the
test control, and its buffer is an SRAM pair.

3 Choice
========

``WALKERS`` stays at 4. It brings the partition nearest to its estimate of
about 30,000 cells (29,281), which is the figure the walker count sets. Five
walkers would bring the total nearer to the owner's 138,000 (145,494), but
only by making each partition 16% larger than its estimate, and the gap in
the total comes from the top, whose logic is smaller than estimated. Two
walkers would drop the total by a third, as the requirements foresee.
