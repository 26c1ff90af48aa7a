.. ============================================================================
.. handoff_reports.rst
.. Hand-off views and reports of release 1.0
.. ============================================================================

=========================================
Hand-off views and reports of release 1.0
=========================================

1 Run
=====

``make handoff`` ran after ``make signoff`` on the clean checkout of commit
21153f4 (runs/signoff_make.rst), and then ``make handoff-check
pin-order-check``. It collected the views below in 6 min 2 s and wrote the
reports under ``build/handoff/reports/``. The reports name the commit as
``21153f4-dirty`` because the sign-off run's ``--record`` had rewritten
``runs/signoff.csv``. The tables of sections 2 and 4 are the output of
``make reports-excerpt``.

2 Static drop
=============

``make ir-report`` at commit 21153f4-dirty gave the static drops below, at 1.25 times each
load. The functional peak is the sign-off run's figure scaled by 1.25, and each sum adds
the larger drop of each level.

==== ============= =========== ========= ======== ========= =======
Rail Level         Mode        Drop (mV) Drop (%) Limit (%) Verdict
==== ============= =========== ========= ======== ========= =======
VDD  snare_channel func        1.11      0.092    0.75      PASS
VDD  snare_channel shift       1.90      0.158    0.75      PASS
VDD  snare_top     func        4.50      0.375    1.25      PASS
VDD  snare_top     shift       13.84     1.153    1.25      PASS
VDD  sum           shift+shift 15.73     1.311    2.00      PASS
VSS  snare_channel func        1.15      0.096    0.75      PASS
VSS  snare_channel shift       1.88      0.157    0.75      PASS
VSS  snare_top     func        4.58      0.382    1.25      PASS
VSS  snare_top     shift       13.99     1.166    1.25      PASS
VSS  sum           shift+shift 15.88     1.323    2.00      PASS
==== ============= =========== ========= ======== ========= =======

The top's worst places are the input buffers of the east ports in the
strip, at x = 2,665 to 2,675 um and y = 1,497 to 1,508 um, farthest from
the taps on the north and south edges: 4.50 mV in func and 13.99 mV in
shift. The partition's worst place in shift is near its south edge at
x = 1,089 um, y = 284 um (1.90 mV). ``ir_places.txt`` gives the ten worst
places of each level, mode and rail.

3 Hit loop
==========

``make hit-loop`` times the top in func at the slow corner with the
partition's slow view, and splits the worst setup path from a partition's
hit output into each copy's ``hit_ready`` at the partition pins, in ns:

::

    Endpoint               Launch pin                            Out        Top         In    Slack
    u_channel0/hit_ready   u_channel3/hit_index[2]             2.443      2.948      0.467    1.652
    u_channel1/hit_ready   u_channel3/hit_index[10]            2.410      2.993      0.523    1.620
    u_channel2/hit_ready   u_channel2/hit_valid                1.905      3.228      0.474    1.975
    u_channel3/hit_ready   u_channel3/hit_valid                2.027      3.418      0.502    1.635

Out is the view's arc from the launching copy's clock pin to its hit pin,
Top the hit pin to ``hit_ready``, and In the capturing copy's setup arc at
``hit_ready``, from its clock pin. The design specification, section 6.5,
sets these against the budgets. ``make hit-loop-bad`` names the copies
wrongly and fails with ``no hit_ready pin of a partition copy found``.

4 Hold
======

``make hold-report`` at commit 21153f4-dirty gave the worst hold slack and the endpoints
under 0.1 ns below.

============= ======= ====== ========== ============ ==========
Level         Mode    Corner Worst (ns) Under 0.1 ns Under 0 ns
============= ======= ====== ========== ============ ==========
snare_channel func    slow   0.249      0            0
snare_channel func    fast   0.080      6            0
snare_channel shift   slow   0.249      0            0
snare_channel shift   fast   0.080      6            0
snare_channel capture slow   0.249      0            0
snare_channel capture fast   0.080      6            0
snare_top     func    slow   0.207      0            0
snare_top     func    fast   0.030      152          0
snare_top     shift   slow   0.207      0            0
snare_top     shift   fast   0.030      323          0
snare_top     capture slow   0.207      0            0
snare_top     capture fast   0.021      371          0
flat          func    slow   0.207      0            0
flat          func    fast   0.030      279          0
flat          shift   slow   0.207      0            0
flat          shift   fast   0.030      353          0
flat          capture slow   0.207      0            0
flat          capture fast   0.023      394          0
============= ======= ====== ========== ============ ==========

The top's sessions read its DEF and extraction with the partition's
Liberty view, which is why their worst slack (0.021 ns in capture at the
fast corner) differs from sign-off's (+0.029 ns, its own extraction) and
from flat timing's (+0.023 ns). The worst endpoint of all three is
``g_channel[1].u_relay.west_data[39]``, a register behind the chip's west
inputs, whose minimum input delay is 0.0 ns from the mean clock arrival.
Each top session reports 76 drivers without parasitics: the
``stat_length`` outputs of the four copies, 19 each, which the top leaves
open.

5 Views and checks
==================

Each level's folder under ``build/handoff/`` holds the database, DEF, GDS
(the top's merged with the partitions'), LEF abstract, Liberty for the
slow, typical and fast corners, the netlist, SPEF for the max, nominal
and min RC corners, plain SDC for func, shift and capture, and the pin
order. Sizes: partition GDS 45 MB, top GDS 76 MB, SPEF 39 MB a corner for
the partition and 19 MB for the top.

``make handoff-check`` loaded each level at each corner in each mode from
the folder alone in a clean session: 0 of 18 sessions failed. ``make
pin-order-check`` held the partition's 504 pins to the abstract and to all
four copies in the routed top: 0 failed. Their failing cases (a misspelled
port, the project's own constraints, SPEF of one net, a missing netlist,
and two swapped pins) and those of the reports (``make reports-bad``: a
sign-off report without its drops, a missing one, a partition without
parasitics, constraints that time nothing, an empty hold report, and the
misnamed copies of section 3) ran with the scripts of commit 21153f4 on
the build of the same layouts at commit ceed30b, and each failed on its
own line.

6 Release 1.1
=============

``make handoff`` and ``make handoff-check pin-order-check`` ran on the
clean checkout of commit 50edf2c after its ``make signoff`` and release
runs (runs/release_1_1.rst). Every view was written, the load check passed
(0 of 18 sessions failed) and the pin-order check passed at all four
copies. The reports' commit files read ``50edf2c``.

The static drop at 1.25 times each load is given below in mV, with the
levels added against 24 mV (``build/handoff/reports/ir/ir_summary.txt``).

===== =============== =============== =============== ================ ================
Rail  Partition, func Partition,      Top, func       Top, shift       Added, shift
                      shift
===== =============== =============== =============== ================ ================
VDD   1.23 (0.103%)   1.34 (0.112%)   4.56 (0.380%)   14.42 (1.202%)   15.77 (1.314%)
VSS   1.37 (0.114%)   2.08 (0.173%)   4.49 (0.374%)   14.06 (1.172%)   16.14 (1.345%)
===== =============== =============== =============== ================ ================

Every row passes its share. The hold report's 18 sessions gave no
violation. The worst slack is +0.063 ns in the partition at the fast
corner and +0.015 ns at the top and flat, at the hit buffer's SRAM data
inputs (``u_hit_merger.u_buffer.u_sram_high.u_macro``), launched from the
merger's ``merge_data`` registers. The top's sessions now report 140
drivers without parasitics: the 76 open ``stat_length`` outputs of the
copies and the 64 unused outputs of the top's spare cells.

The hit-loop report gave the parts below, in ns at the slow corner, counted
from the copies' clock pins (design specification, section 6.5, gives them
from the mean insertion of 1.126 ns):

========================== ========================== ====== ====== ====== ======
Endpoint                   Launch pin                 Out    Top    In     Slack
========================== ========================== ====== ====== ====== ======
``u_channel0/hit_ready``   ``u_channel3/hit_valid``   1.886  3.427  0.471  1.746
``u_channel1/hit_ready``   ``u_channel1/hit_valid``   1.897  3.419  0.607  1.660
``u_channel2/hit_ready``   ``u_channel2/hit_valid``   1.874  3.253  0.619  1.836
``u_channel3/hit_ready``   ``u_channel3/hit_valid``   1.886  3.032  0.381  2.283
========================== ========================== ====== ====== ====== ======

7 Release 1.2
=============

``make handoff`` (7 min 55 s) and ``make handoff-check pin-order-check``
ran on the clean checkout of commit 9451f4b after its ``make signoff`` and
release runs (runs/release_1_2.rst). Every view was written, the load
check passed (0 of 18 sessions failed) and the pin-order check passed at
all four copies. The reports' commit files read ``9451f4b``.

The static drop at 1.25 times each load is given below in mV, with the
levels added against 24 mV (``build/handoff/reports/ir/ir_summary.txt``).
The functional figures come from the release runs' reports.

===== =============== =============== =============== ================ ================
Rail  Partition, func Partition,      Top, func       Top, shift       Added, shift
                      shift
===== =============== =============== =============== ================ ================
VDD   1.46 (0.122%)   1.49 (0.124%)   4.67 (0.389%)   14.63 (1.219%)   16.12 (1.343%)
VSS   1.76 (0.147%)   1.87 (0.156%)   4.69 (0.391%)   14.40 (1.200%)   16.27 (1.356%)
===== =============== =============== =============== ================ ================

Every row passes its share (``ir report: PASS, 0 of 10 rows over their
limit``). The hold report's 18 sessions gave no violation. The worst slack
is +0.069 ns in the partition at the fast corner and +0.029 ns at the top
and flat, at the hit buffer's SRAM data inputs
(``u_hit_merger.u_buffer.u_sram_high.u_macro``), launched from the
merger's ``merge_data`` registers. The top's sessions report 172 drivers
without parasitics, against 140 in release 1.1 (76 open ``stat_length``
outputs and 64 unused spare outputs then). The top now holds 120 spare and
tie cells in 8 groups against 72 in 4; the 172 were not read driver by
driver.

The hit-loop report gave the parts below, in ns at the slow corner, counted
from the copies' clock pins:

========================== ============================== ====== ====== ====== ======
Endpoint                   Launch pin                     Out    Top    In     Slack
========================== ============================== ====== ====== ====== ======
``u_channel0/hit_ready``   ``u_channel3/hit_valid``       1.845  3.365  0.458  1.878
``u_channel1/hit_ready``   ``u_channel1/hit_valid``       1.835  3.409  0.587  1.752
``u_channel2/hit_ready``   ``u_channel2/hit_index[0]``    2.188  2.985  0.640  1.769
``u_channel3/hit_ready``   ``u_channel1/hit_index[0]``    2.341  2.592  0.420  2.117
========================== ============================== ====== ====== ====== ======

