.. ============================================================================
.. snare_top_route.rst
.. Routed top against sign-off timing
.. ============================================================================

===================================
Top level: routed timing and modes
===================================

1 First routed top
==================

The first full run routed with no violation and no antenna fault, and its
GDS took in the partition's. The flow's own report after routing showed a
hold miss of -0.448 ns at the SRAMs' data inputs. It came from the report,
not the layout: the extracted wires reach timing only once they are read
back as SPEF, so the report had timed the routed design without wires. The
report now writes and reads the SPEF, and the same design met hold by
+0.074 ns.

Repair at global route had put 6,719 um2 of hold cells into that run
(3.1% of the cell area, against 2%), because the global routes read the
tree up to 0.9 ns later than the extracted wires do. Repair now waits for
the extracted routes and runs after detailed routing, with a setup margin
of 0.3 ns.

2 Sign-off slack, first pass
============================

``signoff run --only slack,electrical`` on that layout passed electrical
and failed slack:

::

    fail setup/func/slow_1p08V_125C: -0.22279 ns, hit_ready to u_hit_merger.u_buffer.count[0]
    fail output_setup/func/slow_1p08V_125C: -0.52936 ns, u_channel3/scan_out[3] to scan_out[3]
    fail setup/shift/slow_1p08V_125C: -3.1885 ns, u_channel0/hit_valid to u_channel1/hit_ready
    fail setup/capture/slow_1p08V_125C: -1.7206 ns, ring_in_valid to u_command.u_ring.copy_base[6]
    fail hold/capture/fast_1p32V_m40C: -0.11553 ns, u_channel3/out_data[35] to g_channel[3].u_relay.out_data[35]

Four causes were found.

* The flow timed the scan ports against their shift phases, whose budget
  is 8 ns after the phase, while the functional budget is 3.1 ns after
  core_clk. The flow's constraints now give every port its functional
  budget.
* In shift, the ways from one partition's phase to another's through the
  partitions' functional pins carry nothing that is captured, since every
  flop loads its scan input. The shift constraints now leave their setup
  out, with the reason written beside the exception; hold stays.
* The tree builder had balanced the partitions' insertion delay with a
  chain of 16 buffers ahead of the clock muxes' functional inputs. In
  capture the clock reaches the muxes through the capture gate and the OR
  gates instead, where a chain of 11 buffers stood before the top's mux
  alone, so the top's registers came 0.7 ns after channel 3's in capture.
  The tree is now built without the insertion delay, and the levels are
  balanced behind the muxes (``level_balance.tcl``), which holds in every
  mode.
* The ring's logic is built for ring_clk (40 ns) and runs on core_clk in
  capture. That is a property of the design and not of the layout.

The phase gates' enable pins were also unconstrained endpoints in every
mode, which the early run failed on. Each mode now holds them by case
analysis, with the reason.

3 Result
========

The level balance first drove the partitions' clk pins with ``buf_2``
cells, which left 0.29 ns of slew at the pins and lengthened every
partition arc. Strong buffers took the functional miss from -0.431 to
-0.173 ns. A slew and capacitance margin of 15% at placement was tried
against the partition pin left over its limit, and moved the miss to an
SRAM output instead (``A_DOUT[22]`` at 65.8 fF against 64 fF, setup
-0.227 ns), so it was taken back.

The table below gives sign-off's figures for the first routed layout,
after the changes of section 2, and for the final layout (slow corner for
setup, worst corner for hold).

================================ ========== ========== ==========
Check                            First      Section 2  Final
================================ ========== ========== ==========
Setup, func (ns)                 -0.223     -0.431     -0.173
Output setup, func (ns)          -0.529     -0.065     met
Setup, shift (ns)                -3.189     met        met
Setup, capture (ns)              -1.721     -2.098     -0.812
Hold, every mode and corner (ns) -0.116     +0.003     +0.004
Capacitance over limit (pins)    0          0          1
================================ ========== ========== ==========

The final functional miss is on 11 endpoints (1.14 ns in all), from one
partition's hit outputs through the hit merger's selection into another
partition's ``hit_ready``::

    fail setup/func/slow_1p08V_125C: -0.17318 ns, u_channel1/hit_watermark[0] to u_channel3/hit_ready

The two partition arcs alone take about 4.8 ns of the period. The pin
over its limit is ``u_channel3/fetch_req_addr[11]`` at 301.9 fF against
300 fF. The capture misses (61 endpoints) are the ring's own paths.

4 Not checked
=============

The stricter antenna deck was not run on the merged GDS. Flat timing
across the levels, DRC and LVS of the merged GDS, and the IR drop were not
run. The hold cells come to 5,049 um2, 2.5% of the cell area, against the
2% of the specification.
