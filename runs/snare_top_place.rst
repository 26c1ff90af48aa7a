.. ============================================================================
.. snare_top_place.rst
.. Top placement with scan, regions and port buffers
.. ============================================================================

===================================
Top level: placement with scan
===================================

1 Netlist read before the partition's outline
=============================================

``make snare_top-place`` stopped in the first layout step, because the
netlist was read into the database in the synthesis rule, before the
partition's LEF had been written::

    [ERROR ORD-0001] .../build/snare_channel/views/snare_channel.lef does not exist.

The netlist is now read in the floorplan rule, whose key includes the
partition's LEF and Liberty views. Synthesis gave 6,122 cells and 1,825
registers, and the first placement, without scan, met setup by 0.527 ns.

2 East port buffers beside their registers
==========================================

With scan flops and placement regions the placed setup WNS fell to
-1.413 ns. Every failing path ran from an output register to an east port::

    g_channel[1].u_relay.out_data[61]$_DFF_P_/Q   0.382 pF  1.712 ns
    output2279/X (sg13g2_buf_1)                   0.407 pF  2.827 ns
    out1_data[61]                                           -1.413 ns slack

The placer leaves a port buffer next to the register it serves, and the
repairs neither move nor size port buffers, so a ``buf_1`` drove the whole
way to the die edge. After global placement each port buffer is now moved
onto its pin (``port_buffers.tcl``), and the register's own net to it is
repaired like any other.

3 Regions
=========

The four groups are held in regions during global placement only
(``regions.tcl``, ``global_place.tcl``): the clock roots, divider, ring and
reset synchronizers under the north gap, the input registers at the west
pins, the output registers in the column east of the SRAMs, and the fetch
arbiter and hit merger at the east end. Two faults came up on the way.

* Overlapping boxes (``east_pins`` inside ``east``) stopped the detailed
  placer on 303 output registers (DPL-0036). No two boxes overlap now.
* The detailed placer pushes every cell that is not a member out of a
  region. It moved the east port buffers from x = 2,646 um to the west edge
  of the east region at x = 1,476 um, and would do the same to clock, repair
  and hold buffers. The regions are therefore removed after global
  placement, once the members stand in their boxes.

The table below gives the placed timing of each step (slow corner, ideal
clocks).

=================================== =========== ============
Placement                           WNS (ns)    TNS (ns)
=================================== =========== ============
Without scan, no regions            +0.527      0.000
Scan and regions                    -1.413      -35.576
Port buffers on their pins          -0.381      -1.450
=================================== =========== ============

The remaining placed misses are closed by the repair after the clock tree.
