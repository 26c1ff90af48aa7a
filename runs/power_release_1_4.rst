.. ============================================================================
.. power_release_1_4.rst
.. Power of release 1.4 by unit
.. ============================================================================

===========================
Power of release 1.4
===========================

1 Build and run
===============

Release 1.4 is commit 41bc5d7. Its clean checkout ran ``make signoff`` on
2026-12-23 and passed all 32 parts, with SIGNOFF PASS for ``snare_channel``
and ``snare_top`` (Release 1.4, section 2). This record takes the power of
both levels from the reports of those two sign-off runs, in the release
build's ``build/signoff/snare_channel/`` and ``build/signoff/snare_top/``.
The saved copies of their ``report.json`` are byte-identical to the ones in
the folders. Nothing was built or run again.

The power check of the sign-off takes the activity of the bench run
``test=workload`` on the routed netlist, in mode ``func`` at the corner
``typ_1p20V_25C``, with the extracted parasitics. The activity is counted
in the bench's peak window, from its figures ``peak_from_ns`` and
``peak_to_ns``: 2,105,736 to 2,291,342 ns, which is 185,606 ns or 23,760
cycles of the 7.812 ns clock. In that window all four channels stream and
every walker fetches, during the workload's fetching search. The partition
is tested where it stands in the top's bench, and its power is that of
``u_channel0``. At the top each of the four partitions counts with the
partition's own run.

The tables of figures in sections 2 to 6 were printed by
``scripts/power_units.py`` from these reports, through ``make
power-units`` with the release build's folder and the two runs named
(about 10 s). The script stops with a ``FAIL`` line on a missing file, on a
line of any input that it cannot read, and when its sums of the instance
table differ from the report's total, internal, switching, leakage or
group figures by more than 0.5% of the level's total, and ``make
power-units-bad`` shows it failing on an instance table cut short::

    make power-units BUILD=<release build>/build POWER_RUNS="snare_channel snare_top"

The Liberty files are those that the power run read, the typical
standard-cell library and the top run's four SRAM models. The files of
each level are given below.

========================= ==================================================
File                      Content
========================= ==================================================
``report.json``           Verdict, figures and the power check's lines
``power/instances.tsv``   Internal, switching, leakage and total power of
                          every instance
``power/clocks.log``      Clock and sequential instances, which give the
                          report's groups
``activity/activity.tcl`` Transitions per second and share of time high of
                          every pin in the window
``layout/final.def``      Cells and nets of the routed layout
========================= ==================================================

The release's changed partition and its top (``snare_channel_eco`` and
``snare_top_eco``, signed off in the same run) give 32.531 mW and
155.012 mW. The same command on their folders (``snare_channel_eco`` and
``snare_top_eco`` for ``snare_channel`` and ``snare_top``) prints the same
tables but for these totals and the top's partitions row (130.123 mW).

Release 1.4.1 (commit c12b63f) releases the same change again, and its
clean checkout ran ``make signoff SIGNOFF_ARGS=--record`` on 2026-12-23
(Release 1.4.1, section 2). The same command on copies of that run's
``snare_channel_eco`` and ``snare_top_eco`` folders, taken before the
release runs emptied them, passed in 25 s::

    make power-units BUILD=<copies>/build POWER_RUNS="snare_channel_eco snare_top_eco"

It printed the tables of sections 2 to 6 with every row as below, but for
the totals, 32.531 mW and 155.012 mW, and the top's partitions row,
130.123 mW, which are those of release 1.4's changed configurations
above. ``make power-units-bad`` failed on the cut instance table there as
it must.

2 Reported power
================

The lines below are quoted from the two ``report.json`` files, partition
first::

    "power_mw": 32.530406872918746,
    "internal_power_mw": 26.012441401030543,
    "switching_power_mw": 6.5095162353842895,
    "leakage_power_mw": 0.008448963008936359,
    "clock_power_mw": 7.010026781294046,
    "sequential_power_mw": 23.769343091388617,
    "combinational_power_mw": 1.7495185033913734,
    "macro_power_mw": 0.001518496844710171,
    "text": "32.53 mW on the run test=workload, mode func, corner typ_1p20V_25C"
    "activity comes from a run without cell delays, so glitch power is left out",
    "activity is counted from 2.10574e+06 to 2.29134e+06 ns of the run's 2.437e+06"

    "power_mw": 155.01074874392924,
    "internal_power_mw": 12.89745533989859,
    "switching_power_mw": 11.988877211807749,
    "leakage_power_mw": 0.0027885786324528122,
    "clock_power_mw": 4.469453594838468,
    "sequential_power_mw": 13.290858816290552,
    "combinational_power_mw": 7.126840978521871,
    "macro_power_mw": 130.12359535427674,
    "text": "155 mW on the run test=workload, mode func, corner typ_1p20V_25C"
    "each snare_channel counts with the 32.53 mW of its own run"

The partition's figures at the peak window are given below. The flip-flops
take 73.1% and the clock tree 21.5%, while the four tree SRAMs draw
0.002 mW. Every one of the 132,331 pins was annotated from the workload.

============= ========== =========
Figure        Power (mW) Share (%)
============= ========== =========
Internal          26.012      80.0
Switching          6.510      20.0
Leakage            0.008       0.0
Clock              7.010      21.5
Sequential        23.769      73.1
Combinational      1.750       5.4
Macro              0.002       0.0
Total             32.530     100.0
============= ========== =========

The top's figures are given below. Its macro group holds the four
partitions (4 x 32.530 mW) and the two hit-buffer SRAMs. Internal,
switching and leakage power cover the strip's own cells only, 24.889 mW
together.

============= ========== =========
Figure        Power (mW) Share (%)
============= ========== =========
Internal          12.897       8.3
Switching         11.989       7.7
Leakage            0.003       0.0
Clock              4.469       2.9
Sequential        13.291       8.6
Combinational      7.127       4.6
Macro            130.124      83.9
Total            155.011     100.0
============= ========== =========

3 Power by unit
===============

3.1 Power by hierarchy
----------------------

Synthesis keeps the hierarchy, joined with dots, only in the names of
registers and of instantiated cells such as macros and clock gates (for
example
``u_scanners.g_walker[2].u_scanner.slot_data[17]$_DFFE_PP_``). Its gates
(``_12345_``) and the cells added by the layout flow have no hierarchy.
Each instance is given the unit of the first name prefix that matches it,
as listed in the script. The scanner rows include their walker's leaf
queue. Cells without a unit get rows of their own by kind: the clock tree
(``clkbuf_*``, the SRAM clock taps and the top's level-delay buffers),
clock gates, logic without hierarchy, repair buffers (``rebuffer*``,
``load_slew*``, ``fanout*``, ``max_cap*``), hold buffers, port buffers,
tie cells, spares, antenna diodes and fillers. The groups are the report's
own: a cell in ``clocks.log`` as a clock driver is clock, one listed as a
register is sequential, a macro or partition is macro, and the rest is
combinational. Each table sums to the level's total.

The partition's power by hierarchy is given below.

======================= ===== ========= ========== ============= ===== ===== ====== =========
Unit                    Cells Registers Sequential Combinational Clock Macro  Total Share (%)
======================= ===== ========= ========== ============= ===== ===== ====== =========
stream                    184       184      1.638         0.000 0.000 0.000  1.638       5.0
builder                   126       126      0.689         0.000 0.000 0.000  0.689       2.1
tree SRAMs                  4         0      0.000         0.000 0.000 0.002  0.002       0.0
tree                     1414      1414      1.404         0.000 0.000 0.000  1.404       4.3
walker 0                  143       143      0.759         0.000 0.000 0.000  0.759       2.3
walker 1                  143       143      0.769         0.000 0.000 0.000  0.769       2.4
walker 2                  143       143      0.767         0.000 0.000 0.000  0.767       2.4
walker 3                  143       143      0.761         0.000 0.000 0.000  0.761       2.3
walkers, shared           115       115      0.637         0.000 0.000 0.000  0.637       2.0
scanner 0                 726       726      3.589         0.000 0.000 0.000  3.589      11.0
scanner 1                 726       726      3.550         0.000 0.000 0.000  3.550      10.9
scanner 2                 726       726      3.584         0.000 0.000 0.000  3.584      11.0
scanner 3                 726       726      3.552         0.000 0.000 0.000  3.552      10.9
fetch mux                  35        35      0.182         0.000 0.000 0.000  0.182       0.6
hit collector             205       205      1.053         0.000 0.000 0.000  1.053       3.2
control                   114       114      0.581         0.000 0.000 0.000  0.581       1.8
search configuration       44        44      0.240         0.000 0.000 0.000  0.240       0.7
reset synchronizer          2         2      0.016         0.000 0.000 0.000  0.016       0.0
clock tree buffers        901         0      0.000         0.000 6.993 0.000  6.993      21.5
clock gates                 9         0      0.000         0.000 0.017 0.000  0.017       0.1
logic without hierarchy 21839         0      0.000         0.594 0.000 0.000  0.594       1.8
repair buffers           5699         0      0.000         0.775 0.000 0.000  0.775       2.4
hold buffers               36         0      0.000         0.000 0.000 0.000  0.000       0.0
port buffers              492         0      0.000         0.381 0.000 0.000  0.381       1.2
tie cells                1304         0      0.000         0.000 0.000 0.000  0.000       0.0
spare cells               450        30      0.000         0.000 0.000 0.000  0.000       0.0
antenna diodes             12         0      0.000         0.000 0.000 0.000  0.000       0.0
fillers                 55633         0      0.000         0.000 0.000 0.000  0.000       0.0
Total                   92094      5745     23.769         1.750 7.010 0.002 32.530     100.0
======================= ===== ========= ========== ============= ===== ===== ====== =========

The top's power by hierarchy is given below.

======================= ====== ========= ========== ============= ===== ======= ======= =========
Unit                     Cells Registers Sequential Combinational Clock   Macro   Total Share (%)
======================= ====== ========= ========== ============= ===== ======= ======= =========
relay 0                    199       199      2.145         0.000 0.000   0.000   2.145       1.4
relay 1                    199       199      2.104         0.000 0.000   0.000   2.104       1.4
relay 2                    199       199      2.180         0.000 0.000   0.000   2.180       1.4
relay 3                    199       199      2.102         0.000 0.000   0.000   2.102       1.4
fetch arbiter              142       142      1.379         0.000 0.000   0.000   1.379       0.9
hit merger SRAMs             2         0      0.000         0.000 0.000   0.002   0.002       0.0
hit merger buffer          156       156      0.855         0.000 0.000   0.000   0.855       0.6
hit merger                  71        71      0.372         0.000 0.000   0.000   0.372       0.2
register ring              423       423      0.458         0.000 0.000   0.000   0.458       0.3
ring crossings              52        52      0.238         0.000 0.000   0.000   0.238       0.2
search control             212       212      1.183         0.000 0.000   0.000   1.183       0.8
test control                23        13      0.117         0.000 0.023   0.000   0.140       0.1
scan lockups                28        28      0.138         0.000 0.000   0.000   0.138       0.1
reset synchronizers          4         4      0.020         0.000 0.000   0.000   0.020       0.0
partitions                   4         0      0.000         0.000 0.000 130.122 130.122      83.9
clock tree buffers         428         0      0.000         0.098 4.444   0.000   4.543       2.9
clock gates                  5         0      0.000         0.000 0.002   0.000   0.002       0.0
logic without hierarchy   3784         0      0.000         0.156 0.000   0.000   0.156       0.1
repair buffers            2810         0      0.000         5.121 0.000   0.000   5.121       3.3
hold buffers               164         0      0.000         0.081 0.000   0.000   0.081       0.1
port buffers               766         0      0.000         1.670 0.000   0.000   1.670       1.1
tie cells                  544         0      0.000         0.000 0.000   0.000   0.000       0.0
spare cells                120         8      0.000         0.000 0.000   0.000   0.000       0.0
antenna diodes            2076         0      0.000         0.000 0.000   0.000   0.000       0.0
fillers                 187169         0      0.000         0.000 0.000   0.000   0.000       0.0
Total                   199779      1905     13.291         7.127 4.469 130.124 155.011     100.0
======================= ====== ========= ========== ============= ===== ======= ======= =========

3.2 Cells without hierarchy by the unit they serve
--------------------------------------------------

Each cell without a unit is also given the unit that owns most of the
register and macro pins reached through its loads. A clock buffer that
drives a partition's clock pin counts that pin for the partitions. Cells
that reach no such pin, such as those that feed only ports, take the unit
of most of their drivers. The tables below give the named cells of each
unit beside the cells so attributed. They leave out the partitions' own
power, the clock gates, ties, spares, antenna diodes and fillers, which
are in section 3.1.

The partition's cells by the unit they serve are given below.

==================== ======= ===== ========== ====== ===== ===== =====
Unit                 By name Logic Clock tree Repair  Hold Ports Total
==================== ======= ===== ========== ====== ===== ===== =====
stream                 1.638 0.225      0.347  0.000 0.000 0.112 2.322
builder                0.689 0.007      0.173  0.000 0.000 0.000 0.869
tree SRAMs             0.002 0.000      0.129  0.001 0.000 0.000 0.131
tree                   1.404 0.000      0.471  0.000 0.000 0.000 1.876
walker 0               0.759 0.002      0.173  0.000 0.000 0.000 0.934
walker 1               0.769 0.001      0.195  0.000 0.000 0.000 0.965
walker 2               0.767 0.002      0.171  0.000 0.000 0.000 0.940
walker 3               0.761 0.002      0.277  0.000 0.000 0.000 1.039
walkers, shared        0.637 0.001      0.144  0.001 0.000 0.000 0.783
scanner 0              3.589 0.074      1.152  0.170 0.000 0.015 5.000
scanner 1              3.550 0.117      1.082  0.106 0.000 0.020 4.874
scanner 2              3.584 0.059      1.080  0.291 0.000 0.196 5.210
scanner 3              3.552 0.068      1.103  0.194 0.000 0.031 4.948
fetch mux              0.182 0.028      0.037  0.010 0.000 0.002 0.259
hit collector          1.053 0.001      0.226  0.000 0.000 0.000 1.281
control                0.581 0.006      0.190  0.002 0.000 0.004 0.783
search configuration   0.240 0.000      0.044  0.000 0.000 0.000 0.283
reset synchronizer     0.016 0.000      0.000  0.000 0.000 0.000 0.016
not attributed         0.000 0.000      0.000  0.000 0.000 0.000 0.000
==================== ======= ===== ========== ====== ===== ===== =====

The top's cells by the unit they serve are given below.

=================== ======= ===== ========== ====== ===== ===== =====
Unit                By name Logic Clock tree Repair  Hold Ports Total
=================== ======= ===== ========== ====== ===== ===== =====
relay 0               2.145 0.000      0.307  0.911 0.023 0.254 3.639
relay 1               2.104 0.000      0.475  0.967 0.017 0.271 3.834
relay 2               2.180 0.000      0.364  0.975 0.023 0.248 3.790
relay 3               2.102 0.000      0.564  1.031 0.017 0.260 3.975
fetch arbiter         1.379 0.142      0.308  1.174 0.001 0.629 3.633
hit merger SRAMs      0.002 0.000      0.006  0.003 0.000 0.000 0.012
hit merger buffer     0.855 0.001      0.439  0.002 0.000 0.000 1.298
hit merger            0.372 0.005      0.197  0.012 0.000 0.007 0.593
register ring         0.458 0.001      0.217  0.002 0.000 0.000 0.679
ring crossings        0.238 0.001      0.051  0.003 0.000 0.000 0.293
search control        1.183 0.000      0.753  0.041 0.000 0.000 1.977
test control          0.140 0.006      0.222  0.000 0.000 0.000 0.368
scan lockups          0.138 0.000      0.580  0.000 0.000 0.000 0.718
reset synchronizers   0.020 0.000      0.000  0.000 0.000 0.000 0.020
partitions            0.000 0.000      0.060  0.000 0.000 0.000 0.060
not attributed        0.000 0.000      0.000  0.000 0.000 0.000 0.000
=================== ======= ===== ========== ====== ===== ===== =====

The four scanners are 14.275 mW by name (43.9% of the partition) and
20.032 mW with the cells that serve them (61.6%). The partition's
registers draw 23.769 mW, and 3,671 of them hold their value behind a
multiplexer through the window (section 4). At the top the repair buffers
draw 5.121 mW, 3.884 mW of it on the relays' legs across the strip and
1.174 mW on the fetch arbiter's. The clock buffers that serve the 28 scan
lockups, mostly level-delay buffers, draw 0.580 mW in the functional
window.

4 Registers behind a hold multiplexer
=====================================

The library's scan flip-flops have no enable, so synthesis builds every
register with an enable as a flip-flop whose own Q returns to D through
gates. The rules below find those registers in the routed netlist and
judge them with the activity of the window.

============================ ===================================================
Term                         Rule
============================ ===================================================
Hold multiplexer             Synthesis inferred an enable (``$_DFFE_`` kinds in
                             the name), and the flip-flop's own Q reaches its
                             D within three gates
Hold condition               The inputs of the first gate from Q with more than
                             one input that must take one value for Q to pass
                             it (from the cell's Liberty function), traced back
                             through buffers and inverters to their net
Gated                        The flip-flop's clock comes from a clock gate
Holding                      Share of the window in which the hold condition is
                             met, from the duty of its inputs
Held                         Holding in at least 90% of the window. Where no
                             hold condition was found, Q changed in at most 1%
                             of the window's cycles (237 changes)
Clock-gate group             At least 4 held registers of one unit with the same
                             hold condition
============================ ===================================================

The data are the nets and pins of ``layout/final.def``, the cell functions
of the Liberty files, and from ``activity/activity.tcl`` the transitions of
each flip-flop's Q pin and the duty of the hold condition's pins in the
window. Where a hold condition needs two inputs, the holding share is the
product of their duties, which treats them as independent. This concerns
7 small groups, none of those listed below. The power columns give the
registers' own power in the window. That bounds what a clock gate could
save on them, before the gate, its enable logic and the part of the tree
behind it are counted.

The partition's registers behind a hold multiplexer are given below by
unit. ``No enable`` counts registers whose own Q reaches D without an
enable in the RTL (counters and state). In addition, 19 enable registers
had no feedback within three gates. For 97 registers no hold condition
was found, and 85 of them were held by the Q rule.

=============== ======== ===== ==== ========= ====== ========= =========== =========
Unit            Hold mux Gated Held Held (mW) Groups In groups Groups (mW) No enable
=============== ======== ===== ==== ========= ====== ========= =========== =========
builder              105     0  103     0.563     10        69       0.377         0
tree                1152  1152    0     0.000      0         0       0.000         0
walker 0             113     0  113     0.603      6        80       0.435         8
walker 1             113     0  113     0.611      6        82       0.448         7
walker 2             113     0  112     0.607      6        83       0.454         8
walker 3             113     0  112     0.602      6        81       0.441         7
walkers, shared       62     0   60     0.324      3        49       0.265         2
scanner 0            725     0  706     3.488     26       623       3.075         0
scanner 1            725     0  697     3.413     28       635       3.106         0
scanner 2            725     0  711     3.509     25       611       3.012         0
scanner 3            725     0  710     3.472     27       625       3.046         0
fetch mux             34     0    0     0.000      0         0       0.000         0
hit collector        158     0  157     0.808      2        79       0.406         2
control               89     0   77     0.388      4        54       0.267        16
Total               4952  1152 3671    18.387    149      3071      15.331        50
=============== ======== ===== ==== ========= ====== ========= =========== =========

The 25 largest groups of the partition are given below. The hold condition
names the net of the routed DEF and its value while the register holds.
The 124 smaller groups, of 1,585 registers and 8.309 mW, are not listed.

============= ================================================================ ===== ========= =========== ========= ==========
Unit          Registers                                                        Width Hold when Holding (%) Q changes Power (mW)
============= ================================================================ ===== ========= =========== ========= ==========
scanner 2     slot_data                                                           64 _04966_=1        98.6     10320      0.291
scanner 1     event_arm_index, event_beat, event_high, event_nonmid and 3 more    57 _03556_=0        91.4      7278      0.290
scanner 0     slot_data                                                           64 _06631_=0        98.6     10143      0.290
scanner 0     slot_data                                                           64 _06779_=0        98.6     10157      0.289
scanner 0     event_arm_index, event_beat, event_high, event_nonmid and 4 more    56 _07082_=1        94.6      4625      0.288
scanner 0     slot_data                                                           64 _06457_=0        98.6     10170      0.288
scanner 0     slot_data                                                           64 _06924_=0        98.6     10162      0.287
scanner 2     slot_data                                                           64 _05168_=0        98.6     10198      0.287
scanner 1     slot_data                                                           64 _06163_=0        97.9     16144      0.286
scanner 1     slot_data                                                           64 _06016_=0        97.9     16113      0.285
scanner 2     slot_data                                                           64 _05305_=0        98.6     10314      0.284
scanner 2     slot_data                                                           64 _05438_=0        98.6     10182      0.284
scanner 3     slot_data                                                           64 _04332_=0        98.6     10167      0.282
scanner 3     slot_data                                                           64 _04142_=0        98.6     10243      0.282
scanner 3     slot_data                                                           64 _04514_=0        98.6     10293      0.282
scanner 3     event_arm_index, event_beat, event_high, event_nonmid and 3 more    55 _00465_=1        94.6      4601      0.282
scanner 1     slot_data                                                           63 _05721_=1        97.9     15774      0.281
scanner 2     event_arm_index, event_beat, event_high, event_nonmid and 3 more    55 _05562_=0        94.6      3328      0.280
scanner 3     slot_data                                                           64 _04659_=1        98.6     10189      0.280
scanner 0     held_arm_index, held_index, held_value, held_kind                   52 _03119_=1       100.0        41      0.279
scanner 3     held_arm_index, held_index, held_value, held_kind                   52 _02768_=1       100.0        39      0.277
scanner 2     held_index, held_arm_index, held_value, held_kind                   51 _03125_=1       100.0        39      0.272
scanner 1     held_index, held_arm_index, held_value, held_kind                   51 _05699_=1       100.0        10      0.265
hit collector second_index, second_arm_index, second_value, second_kind           51 _02738_=0       100.0        49      0.261
scanner 0     held_arm_index, held_index, held_value                              47 _02268_=1       100.0        12      0.250
============= ================================================================ ===== ========= =========== ========= ==========

The four reorder slots of every scanner (``slot_data``, 64 bits each) hold
in 97.9 to 98.6% of the window, its event state in 91.4 to 94.6% and its
hit registers (``held_*``) throughout. The tree's L2 words and root (1,152
registers) are already behind clock gates. The tree's 256 read-data
registers (``l0_data`` and ``l1_data``, 1.370 mW) take ``A_DOUT`` in every
cycle by design (Snare-PDS design specification, section 2.2). They have
no enable, so these rules do not list them, and gating them would need an
enable made from the read. The stream's 184 registers load in every cycle.

The top's registers behind a hold multiplexer are given below. Seven
enable registers had no feedback within three gates. For 28 registers no
hold condition was found, and 27 of them were held by the Q rule. The
merger's ``merge_data`` is not held, since its multiplexer loads in every
cycle of the window.

================= ======== ===== ==== ========= ====== ========= =========== =========
Unit              Hold mux Gated Held Held (mW) Groups In groups Groups (mW) No enable
================= ======== ===== ==== ========= ====== ========= =========== =========
fetch arbiter           66     0   26     0.145      1        26       0.145         0
hit merger buffer       80     0   79     0.426      1        64       0.338         9
hit merger              68     0    5     0.028      0         0       0.000         0
register ring          405     0  379     0.410     28       366       0.396         0
ring crossings          31     0   29     0.157      1        24       0.143         0
search control         197     0  194     1.082      2       179       0.994         0
test control             7     0    4     0.035      0         0       0.000         0
Total                  854     0  716     2.284     33       659       2.016         9
================= ======== ===== ==== ========= ====== ========= =========== =========

The 25 largest groups of the top are given below. The 8 smaller groups, of
41 registers and 0.043 mW, are not listed. The register ring's groups run
on the 40 ns ring clock.

================= ===================================================== ===== =============================== =========== ========= ==========
Unit              Registers                                             Width                       Hold when Holding (%) Q changes Power (mW)
================= ===================================================== ===== =============================== =========== ========= ==========
search control    cfg_base, cfg_high, cfg_low, cfg_kinds and 2 more       175                       _03324_=0       100.0         0      0.972
hit merger buffer hit_data                                                 64                       _02268_=1        99.3       399      0.338
register ring     copy_base, copy_high, copy_low, copy_kinds and 1 more   173 u_command.u_ring.copy_pending=0       100.0         0      0.187
fetch arbiter     skid_addr, skid_tag                                      26                       _02250_=1       100.0         0      0.145
ring crossings    status_snapshot                                          24                       _03164_=0        96.1         0      0.143
search control    waiting_enables                                           4                       _03719_=1       100.0         0      0.022
register ring     high                                                      8                       _02790_=0       100.0         0      0.009
register ring     high                                                      8                       _02774_=0       100.0         0      0.009
register ring     high                                                      8                       _02815_=1       100.0         0      0.009
register ring     high                                                      8                       _02803_=1       100.0         0      0.009
register ring     base                                                      8                       _02936_=1       100.0         0      0.009
register ring     base                                                      8                       _02953_=1       100.0         0      0.009
register ring     frame_address                                             8                       _02753_=1       100.0         1      0.009
register ring     low                                                       8                       _02731_=1       100.0         0      0.009
register ring     base                                                      8                       _03051_=0       100.0         0      0.009
register ring     low                                                       8                       _02689_=0       100.0         0      0.009
register ring     low                                                       8                       _02657_=0       100.0         0      0.009
register ring     base                                                      8                       _03071_=1       100.0         0      0.009
register ring     base                                                      8                       _02874_=1       100.0         0      0.009
register ring     low                                                       8                       _02711_=1       100.0         0      0.009
register ring     base                                                      8                       _02893_=1       100.0         0      0.009
register ring     base                                                      8                       _02915_=0       100.0         0      0.009
register ring     base                                                      8                       _02853_=0       100.0         0      0.009
register ring     base                                                      8                       _02992_=0       100.0         0      0.009
register ring     base                                                      8                       _02972_=1       100.0         0      0.009
================= ===================================================== ===== =============================== =========== ========= ==========

The window is a search. Registers that are idle in it, such as the
builder's and the tree's write path, work while a record is captured, and
no window of these reports covers a capture.

5 SRAM accesses
===============

The tables below give, for each macro, the cycles of the window in which
its select (``A_MEN``), read enable (``A_REN``) and write enable (``A_WEN``)
were high, and the accesses that the whole fetching search needs. The
partition's four tree macros are given first, then the top's two hit-buffer
macros.

============================= =============================== ======== ==== ======= ============ ============ ==========
Macro                         Cell                            Selected Read Written Select edges Search needs Power (mW)
============================= =============================== ======== ==== ======= ============ ============ ==========
u_tree.g_l0[0].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist       52   52       0           52           64      0.001
u_tree.g_l0[1].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist       52   52       0           52           64      0.001
u_tree.g_l1[0].u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist        48   48       0           51           64      0.000
u_tree.g_l1[1].u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist        48   48       0           51           64      0.000
============================= =============================== ======== ==== ======= ============ ============ ==========

========================================= =============================== ======== ==== ======= ============ ============ ==========
Macro                                     Cell                            Selected Read Written Select edges Search needs Power (mW)
========================================= =============================== ======== ==== ======= ============ ============ ==========
u_hit_merger.u_buffer.u_sram_high.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist        0    0       0            0            0      0.001
u_hit_merger.u_buffer.u_sram_low.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist        0    0       0            0            0      0.001
========================================= =============================== ======== ==== ======= ============ ============ ==========

The figures needed are derived as follows.

* The tree is written only in BUILDING and read only in SEARCHING
  (Snare-PDS design specification, section 2.2). The window lies in a
  search, so no write is needed, and none was made.
* The fetching search looks for positive runts with ``LOW`` = 0x10. A
  child qualifies for that kind only when its minimum is at or below
  ``LOW`` (Snare-PDS Interface Specification, section 5.3). The bench's
  record holds samples of 0x10 only in child 0 of every eighth L0 word,
  and its other samples lie between 0x30 and 0xF8. So all 8 L2 words, all
  64 L1 words and 64 of the 512 L0 words are read (Interface Specification,
  section 5.1). This gives 64 leaf segments, which with their continuation
  into the next segment are the 8,192 words per channel that the bench
  counted (32,768 requests of four channels).
* A node word is split over the two macros of its level (children 0 to 3
  and 4 to 7), so each read word is one read of both. The search therefore
  needs 64 reads of each tree macro.
* The hit buffer passes a merged word straight to its output register when
  it is empty and the output is free. ``hit_ready`` was high through the
  whole window (0 transitions), so its macros are needed for no access.

The tree's macros were read 52 times (L0) and 48 times (L1) in the
window, the same for both halves of a level. In the RTL the select is high
for one cycle per read, so these cycles are reads and not longer accesses.
They are within the 64 reads of the search, but the activity run counts
nothing outside the window, so the reads before it cannot be counted from
these reports. The hit buffer's macros were not selected.

6 Shift load
============

The command's reports hold no shift-mode power or activity figure. The
power check runs mode ``func`` alone, and mode ``shift`` appears only
among the timing figures. The shift load cannot therefore be split by
unit from them. The tables below give what the netlist and the Liberty
files show instead: the scan flip-flops of each unit, their clock pins and
pin load, and the clock buffers that mostly drive the unit with their power
in the functional window. The partition's table comes first.

==================== ==== ======= ========== ============= ============ =========
Unit                 Scan No scan Clock pins Pin load (fF) Tree buffers Tree (mW)
==================== ==== ======= ========== ============= ============ =========
stream                184       0        184         540.6           31     0.347
builder               126       0        126         370.2           19     0.173
tree SRAMs              0       0          8          30.4            8     0.129
tree                 1414       0       1423        4198.8          239     0.471
walker 0              143       0        143         420.1           19     0.173
walker 1              143       0        143         420.1           20     0.195
walker 2              143       0        143         420.1           19     0.171
walker 3              143       0        143         420.1           25     0.277
walkers, shared       115       0        115         337.8           14     0.144
scanner 0             726       0        726        2132.8          116     1.152
scanner 1             726       0        726        2132.8          112     1.082
scanner 2             726       0        726        2132.8          115     1.080
scanner 3             726       0        726        2132.8          110     1.103
fetch mux              35       0         35         102.8            4     0.037
hit collector         205       0        205         602.2           25     0.226
control               114       0        114         334.9           20     0.190
search configuration   44       0         44         129.3            5     0.044
reset synchronizer      0       2          2           5.5            0     0.000
Total                5713       2       5732       16864.1          901     6.993
==================== ==== ======= ========== ============= ============ =========

=================== ==== ======= ========== ============= ============ =========
Unit                Scan No scan Clock pins Pin load (fF) Tree buffers Tree (mW)
=================== ==== ======= ========== ============= ============ =========
relay 0              199       0        199         584.6           27     0.307
relay 1              199       0        199         584.6           33     0.475
relay 2              199       0        199         584.6           29     0.364
relay 3              199       0        199         584.6           35     0.564
fetch arbiter        142       0        142         417.2           26     0.308
hit merger SRAMs       0       0          4          15.2            2     0.006
hit merger buffer    156       0        156         458.3           29     0.439
hit merger            71       0         71         208.6           14     0.197
register ring        423       0        423        1242.7           79     0.217
ring crossings        52       0         52         152.8            7     0.051
search control       212       0        212         622.8           50     0.753
test control           0      13         18          60.9           32     0.222
scan lockups           0      28         28          60.8           59     0.580
reset synchronizers    0       4          4          11.1            0     0.000
partitions             0       0          0           0.0            6     0.060
Total               1852      45       1906        5588.8          428     4.543
=================== ==== ======= ========== ============= ============ =========

The project's own shift-drop check (``make shift-ir``, one of the 32 parts
of the same ``make signoff``) gave a shift power of 50.68 mW for the
partition and 276.03 mW for the top, with the four partitions at 50.68 mW
each. Its load is described in Static drop under the shift load, section
1. Its log splits the partition's figure by group only (26.3 mW
sequential, 13.2 mW combinational, 3.0 mW clock and 8.1 mW macro), not by
unit. No shift activity was simulated for this record.

7 Not measured
==============

* Shift power and activity by unit, which no report holds (section 6).
* Glitch power, since the activity comes from a run without cell delays.
* The tree's reads before the window, which the activity run does not
  count (section 5).
* Channels 1 to 3 on their own. The partition's power is that of
  ``u_channel0``, and the top counts each copy with it.
* Registers during a capture, which no reported window covers.
* What a clock gate would save. The power columns of section 4 are the
  registers' own power, before the gate, its enable and the tree behind
  it.
* The power of each group's hold multiplexer and enable logic, which lies
  in the logic without hierarchy of section 3.
* The corners other than ``typ_1p20V_25C``.

8 Checks of the script
======================

The script was seen to fail on bad copies of the partition's instance
table in a scratch folder. Each run used the command of section 1 for the
partition alone, with the copy in place of ``power/instances.tsv``, and
exited with status 1.

=================================== ===================================================
Copy                                Line printed
=================================== ===================================================
Cut inside a line (2,500,000 bytes) ``FAIL  cannot run: ...instances_cut_mid.tsv ends
                                    inside a line``
Cut after 60,000 lines              ``FAIL  snare_channel: cannot run: ...holds 59999 of
                                    the 92094 instances of ...final.def``
Line 40,000 with ``n/a`` as total   ``FAIL  cannot run: ...instances_word.tsv:40000
                                    cannot be read: ...``
Scanner 0's rows set to zero        ``FAIL  snare_channel: total power sums to 28.9417
                                    mW, the report gives 32.5304 mW (more than 0.5% of
                                    32.530 mW apart)``
=================================== ===================================================
