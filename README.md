# Snare-PDS

Snare-PDS is the min/max decimation search engine of a four-channel
oscilloscope acquisition chip, in IHP SG13G2 at 128 MHz. Each channel brings
eight 8-bit samples per cycle (1.024 GS/s), which pass from the west edge to
the east edge unchanged, exactly five cycles later, while the engine folds
each record into a min/max summary tree. On command it searches the records
for edges with hysteresis and runts, fetches the candidate 512-sample
segments back from the acquisition memory and reports the exact sample index
of every event, in sample order, on a 64-bit hit stream. The channel
partition `snare_channel` is hardened once and placed four times around a
central strip that holds the top level `snare_top`.

![Top level, placed: four partitions around the strip, hit-buffer SRAMs at its east end](runs/snare_top_place_small.png)

## Targets and results

The table gives the specification's targets against the latest measured
figures, with the run that gave each one. Both levels' whole sign-off runs
were made on the layouts of commit 14ba071 with the RTL and testbench of
commit 08ca422 (runs/signoff_snare_channel.rst, runs/signoff_snare_top.rst). Figures of the project's own scripts come from
the make targets named, on the same layouts.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (DRC main rules) | `signoff run` of each level (runs/signoff_*.rst) |
| Setup, slow corner, every mode | >= 0 at 7.8125 ns, 0.23 ns, 5% OCV | +0.462 ns | +0.404 ns | sign-off `slack` |
| Hold, slow and fast corners, every mode | >= 0 | +0.045 ns | +0.035 ns | sign-off `slack` |
| Flat timing across the levels | >= 0 | | setup +0.346 ns, hold +0.018 ns | `make flat-timing` (runs/flat_timing.rst) |
| Node words per thousand cycles | >= 900 | 981 | | bench `test=workload` |
| Static IR drop, functional peak | 0.6% partition, 1.0% top | passes | passes | sign-off `ir` |
| Static IR drop, shift load at 1.25x | 0.75% partition, 1.25% top | 0.15% | 1.13% | `make shift-ir` (runs/shift_ir.rst) |
| Partition utilization | 62% | 64.0% routed | | `make area-shares` |
| Hold buffers | 2% of cell area | 0.18% | 2.24% (open) | `make area-shares` |
| Core clock skew, flat | 0.8 ns; 0.3 ns between levels | | 0.683 ns; levels 0.023 ns | `make flat-timing` |
| Global-route overflow before detailed routing | 0 | 0 | 0 | flow logs (runs/snare_channel_grt_channels.rst, runs/snare_top_overflow.rst) |
| Scan chains | 8 per partition, 4 at top, within 5% | 8 x 714-715 flops | 4 x 463 | `make scan-shift scan-shift-top` (runs/test_modes.rst) |
| Coverage | 90% lines and branches | 99.2% / 98.9% | 99.2% / 98.9% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` (runs/mutants.rst) |
| LVS, DRC | clean | clean | clean (main rules) | sign-off `lvs`, `drc` |
| Cells, synthesized | about 30,000 a partition | 29,883 | 6,145 | sign-off `size` |
| Die | about 5.9 mm2 (estimate) | 1.623 mm2 | 8.30 mm2 | doc/spec.rst, section 6.1 |

## Status

Not signed off. Both levels give SIGNOFF PASS, and every script of the
project's own passes except one: the top's hold cells take 2.24% of its
cell area against 2%. Most of them are one delay cell at each register
behind the chip's stream and memory-return inputs, which sign-off's hold
in capture at the fast corner needs. The top's DRC ran the kit's main rules
only, as a release does above 10,000 cells, because the latch-up deck of
the extra rules did not end in three hours on the merged die; the
partition's runs include the extra rules. The open items stand in
`signoff/pending` with their figures. RTL freeze is declared at commit
48e3893. From it on, an RTL change needs a reason from a report, a review
finding or a failing test, recorded in `runs/` (runs/rtl_changes.rst).

## Building and testing

`make` builds every result from the committed files: synthesis, floorplan,
placement, clock tree, routing and views of the partition, then the same
for the top against the partition's views. A stage restarts from the
database of the stage before, and is redone when the content of its inputs
changes. `make handoff` collects the hand-off views of both levels (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC per mode) under `build/handoff/`.
`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command on the partition, then on the top, then every check of the
project's own.

The test command is `make ci`. It runs the testbench, coverage and mutants,
the flow at both levels through detailed routing with a gate on the flow's
reports, the equivalence check of each level's routed netlist, the early
sign-off of each level, the floorplan and scan checks and the test-mode
checks, and ends with one line per part and `N passed, M failed`.

Required tools: the machine's `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 kit, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the design specification, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, words and test modes.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`) and run
  records.
