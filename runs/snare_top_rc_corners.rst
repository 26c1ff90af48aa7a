.. ============================================================================
.. snare_top_rc_corners.rst
.. Top repairs at sign-off's RC corners
.. ============================================================================

=====================================
Top level: repairs at the RC corners
=====================================

1 Cause
=======

In release 1.0 the top's tightest path was the data half of the hit loop,
from ``u_channel3``'s hit register into ``u_hit_merger.merge_data[47]``:
+0.131 ns at the top's sign-off (func, slow corner) and +0.147 ns flat. The
repairs on the routed top aim at 0.45 ns of setup margin, and their own
sessions read the worst slack as +0.455 ns, so the flow read this path
0.32 ns better than sign-off.

The path was timed again on the release layout, in the open timer and in
the layout tool, with one setting changed at a time. Sign-off's slow corner
reads the max RC parasitics, every capacitance 12% above the nominal
extraction. The layout's repairs read the nominal extraction. The table
below gives the path's slack under each setting. The libraries, the
partition's view, the derates and the clocks are those of sign-off in every
row.

======================================================== ============
Setting                                                  Slack (ns)
======================================================== ============
Sign-off's max RC parasitics, functional constraints     +0.131
The same with the flow's merged constraints              +0.131
Sign-off's extraction at nominal capacitance             +0.478
The layout's extraction, slow corner alone               +0.455
The layout's extraction, both corners loaded             +0.455
The layout's extraction with capacitance 12% above       +0.099
======================================================== ============

The constraints, the number of corners loaded and the timer change nothing.
The 12% of capacitance alone accounts for the gap, 0.35 ns on this path. The
flow's settings had taken it as under 0.1 ns on the longest paths. On this
path several weak cells drive long nets and pass slow edges on, so the
delay grows faster than the load:

=================== ============ ============= ========== ============
Stage               Load (fF)    Load (fF)     Delay (ns) Delay (ns)
                    nominal      max RC        nominal    max RC
=================== ============ ============= ========== ============
``sg13g2_a21oi_1``  70.3         75.4          0.783      0.836
``sg13g2_and2_1``   54.9         60.9          0.398      0.421
``sg13g2_a221oi_1`` 60.6         68.2          0.939      1.043
``sg13g2_nand4_1``  9.2          9.8           0.544      0.581
Data arrival        .            .             8.985      9.364
=================== ============ ============= ========== ============

The fast corner is read the same way at 12% below nominal, so hold repair
had the opposite error.

2 Fix
=====

The repairs on the routed top now extract with the platform's extraction
rules scaled to the corner (``flow/common/rc_corner.py``): coupling and
fringe capacitance times 1.12 for the setup repairs and the slow-corner
hold session, and times 0.88 for the fast-corner hold sessions. Timed with
the scaled rules, the release layout read +0.099 ns on the path, within
0.03 ns of sign-off and on the safe side. The setup margin of the repairs
drops from 0.45 to 0.30 ns, since it no longer has to cover the
capacitance corner, and keeps the difference that flat timing has shown on
the hit paths into the merger.

The repair on the routes of the layout of commit a932619 starts from the
deficit that sign-off would read and takes two rounds to reach the
margin::

    Routed: setup slack -0.740, total -8.720, hold slack -0.085, pins at or over limits 24.
    Round 1 kept: setup slack 0.237, total 0.000, hold slack -0.085, pins at or over limits 3.
    Round 2 kept: setup slack 0.500, total 0.000, hold slack -0.085, pins at or over limits 3.

3 Worst paths
=============

The tables give the top's five worst setup endpoints of each mode at the
slow corner, from ``make worst-paths`` (sessions with the max RC
extraction of each layout and the partition's slow view). Before is the
release 1.0 layout at commit 21153f4 with its own constraints; after is the
layout of commit a932619, which also holds the spare cells of release 1.1
and the capture-mode budgets of 40%. Release 1.2 is the layout that the
recording run of release 1.2 built from nothing on a clean checkout of
commit a2e8565 (runs/release_1_2.rst), with the spare groups placed before
global placement.

Functional mode:

======= ==================================== ===========================================
Slack   Startpoint                           Endpoint
======= ==================================== ===========================================
Before
+0.131  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[47]``
+0.165  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[13]``
+0.202  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[20]``
+0.219  ``u_channel2/hit_valid``             ``u_hit_merger.merge_data[40]``
+0.257  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[9]``
After
+0.494  ``u_channel1/scan_out[2]``           ``g_hop[1].g_chain[2].u_lockup.u_latch/D``
+0.590  ``hit_ready``                        ``u_command.u_control.chan_cmd_op[3]``
+0.591  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[12]``
+0.592  ``hit_ready``                        ``u_command.u_control.chan_cmd_valid[1]``
+0.602  ``g_hop[0].g_chain[1]`` lockup latch ``u_channel1/scan_in[1]``
Release 1.2
+0.407  ``hit_ready``                        ``u_command.u_control.chan_cmd_op[6]``
+0.517  ``hit_ready``                        ``u_command.u_control.chan_cmd_op[7]``
+0.592  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[3]``
+0.645  ``g_hop[2].g_chain[4]`` lockup latch ``u_channel3/scan_in[4]``
+0.657  ``g_hop[0].g_chain[2]`` lockup latch ``u_channel1/scan_in[2]``
======= ==================================== ===========================================

Shift mode:

======= ==================================== ===========================================
Slack   Startpoint                           Endpoint
======= ==================================== ===========================================
Before
+0.957  ``u_test_ctrl.divider[1]``           ``u_test_ctrl.phase_enable``
+1.003  ``u_test_ctrl.divider[1]``           ``u_test_ctrl.shift_on``
+2.047  ``u_test_ctrl.phase_enable``         phase gate 2, enable
+2.073  ``u_test_ctrl.phase_enable``         phase gate 3, enable
+2.131  ``u_test_ctrl.phase_enable``         phase gate 1, enable
After
+0.952  ``u_test_ctrl.divider[0]``           ``u_test_ctrl.phase_enable``
+0.985  ``u_test_ctrl.divider[0]``           ``u_test_ctrl.shift_on``
+1.787  ``u_test_ctrl.phase_enable``         phase gate 1, enable
+1.880  ``u_test_ctrl.phase_enable``         phase gate 3, enable
+1.881  ``u_test_ctrl.phase_enable``         phase gate 2, enable
Release 1.2
+1.090  ``u_test_ctrl.divider[1]``           ``u_test_ctrl.phase_enable``
+1.145  ``u_test_ctrl.divider[1]``           ``u_test_ctrl.shift_on``
+1.975  ``u_test_ctrl.phase_enable``         phase gate 2, enable
+2.021  ``u_test_ctrl.phase_enable``         phase gate 3, enable
+2.090  ``u_test_ctrl.phase_enable``         phase gate 1, enable
======= ==================================== ===========================================

Capture mode:

======= ==================================== ===========================================
Slack   Startpoint                           Endpoint
======= ==================================== ===========================================
Before
+0.146  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[47]``
+0.181  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[13]``
+0.217  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[20]``
+0.232  ``u_channel2/hit_valid``             ``u_hit_merger.merge_data[40]``
+0.273  ``u_channel3/hit_valid``             ``u_hit_merger.merge_data[9]``
After
+0.458  ``g_hop[2].g_chain[4]`` lockup latch ``u_channel3/scan_in[4]``
+0.506  ``g_hop[2].g_chain[5]`` lockup latch ``u_channel3/scan_in[5]``
+0.523  ``u_channel1/scan_out[2]``           ``g_hop[1].g_chain[2].u_lockup.u_latch/D``
+0.571  ``g_hop[0].g_chain[1]`` lockup latch ``u_channel1/scan_in[1]``
+0.571  ``g_hop[0].g_chain[7]`` lockup latch ``u_channel1/scan_in[7]``
Release 1.2
+0.393  ``hit_ready``                        ``u_command.u_control.chan_cmd_op[6]``
+0.504  ``hit_ready``                        ``u_command.u_control.chan_cmd_op[7]``
+0.566  ``u_command.u_ring.copy_low[17]``    ``u_command.u_control.search_number[7]``
+0.583  ``g_hop[0].g_chain[2]`` lockup latch ``u_channel1/scan_in[2]``
+0.632  ``g_hop[2].g_chain[4]`` lockup latch ``u_channel3/scan_in[4]``
======= ==================================== ===========================================

The merger's paths moved from +0.131 to +0.591 ns. The worst paths of the
functional and capture modes are now the scan hops between the
partitions, which the functional budgets of the partitions' scan pins time
at 40% of the period. The shift mode's worst paths are the divider's, which
the repairs do not touch.

On the release 1.2 layout the worst path of the functional and capture
modes runs from the east input ``hit_ready`` to the command registers
``chan_cmd_op``, at +0.407 and +0.393 ns; the latter is the top's setup
slack at sign-off. The path crosses the strip twice: from the port's input
buffer at x = 2,656 um west to a drive-1 NAND2 at x = 1,105 um, which then
drives about 500 um of wire back east and takes 1.15 ns. It stands above
the repairs' margin of 0.30 ns, so the repairs leave it.

The cause is where the command logic was placed. In the RTL the hit
merger's ``eos_sent`` is combinational from ``hit_ready``, and the
control's ``ending`` (``eos_sent`` while ``search_active``) selects the
next operation of every copy's command register. In the routed netlist
that logic stands in the strip at x = 1,080 to 1,140 um, west of the die's
middle and beside the west copies, together with ``search_active`` and the
command registers of copies 0 and 2. The two operation bits of copy 3
(``chan_cmd_op[6]`` and ``[7]``) stand east of the middle, at x = 1,599
and 1,629 um. Their branch leaves the west cluster through one drive-1
NAND2, ``_07979_``, whose output net has two loads, the NAND2s ``_07980_``
and ``_07981_`` in front of the two registers, and 582 um of routed wire
(465 um of it on Metal5). The gate feeds no other copy's register. From
``hit_ready``, copy 1's operation bits read +0.799 and +1.063 ns, copy 3's
valid bit +0.776 ns, and the registers of copies 0 and 2 +0.897 ns or
more.

The table below gives the path's stages, without the inverters between
them, from the routed DEF of the release build and from one session of the
open timer on it, with the project's own max-RC extraction
(``scripts/extract_rc.tcl``), the capture constraints and the partition's
slow view. That session reads the path at +0.393 ns, as sign-off does. It
was run outside the make targets.

================ ================= ============== ========= ========= ==========
Cell             Kind, drive       Place x, y um  Load fF   Slew ns   Delay ns
================ ================= ============== ========= ========= ==========
``input1773``    port buffer, 8    2,656, 1,489   145       0.134     0.176
``remap7245``    inverter, 8       1,882, 1,425   139       0.144     0.132
``_07381_``      NAND4, 1          1,421, 1,486   6         0.210     0.217
``_07387_``      OR4, 1            1,117, 1,448   11        0.104     0.312
``rebuffer3387`` inverter, 1       1,109, 1,448   15        0.113     0.137
``_07979_``      NAND2, 1          1,105, 1,433   151       1.397     1.148
``_07980_``      NAND2, 1          1,603, 1,357   10        0.289     0.371
================ ================= ============== ========= ========= ==========

The NAND2 takes 1.15 ns of the path's 3.07 ns from the port, and the
1.40 ns edge that it leaves costs the next NAND2 0.37 ns. The RTL stays
frozen in release 1.2, so the path was not changed.

4 Results
=========

The table compares the release 1.0 build with the layout of a932619 and
the release 1.2 build. Sign-off figures come from ``signoff run --only
slack,electrical`` on the layout of a932619 and from the whole recording
run of release 1.2, and the flat and area figures from ``make checks`` and
from that run's ``flat-timing`` and ``area-shares`` parts.

============================== ============== ============== ==============
Figure                         Release 1.0    a932619        Release 1.2
============================== ============== ============== ==============
Top setup, sign-off            +0.131 ns      +0.458 ns      +0.393 ns
Top hold, sign-off             +0.029 ns      +0.027 ns      +0.038 ns
Flat setup, func               +0.147 ns      +0.511 ns      +0.294 ns
Flat setup, capture            +0.163 ns      +0.463 ns      +0.293 ns
Flat hold, fast corner         +0.023 ns      +0.015 ns      +0.029 ns
Top hold cells                 165, 0.74%     134, 0.53%     165, 0.60%
============================== ============== ============== ==============

Flat setup in func and capture is now the ``hit_ready`` path of section 3,
flat at +0.294 and +0.293 ns.

5 Not checked
=============

The partition's own repairs work on placement and global-route estimates
and were not changed. Hold at the fast corner is now repaired against
capacitance 12% below nominal. The nets that the layout's extraction prices
quickly, about 2 to 5% off, still differ from sign-off.
