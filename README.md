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

## Release 1.0

Release 1.0 is commit 21153f4. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS at both levels and passed every check of the project's
own, and `signoff run --release` gave SIGNOFF PASS at both levels
(runs/signoff_make.rst). The hand-off views and reports come from the same
build (`make handoff`, runs/handoff_reports.rst).

## Targets and results

The table gives the specification's targets against the figures of that
run. "Sign-off" figures are items of the sign-off command's reports; the
others come from the make targets named, on the same layouts.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (DRC main rules) | `make signoff`, `signoff run --release` (runs/signoff_make.rst) |
| Setup, slow corner, every mode | >= 0 at 7.8125 ns, 0.23 ns, 5% OCV | +0.539 ns | +0.131 ns | sign-off `slack` |
| Hold, every mode and corner | >= 0 | +0.080 ns | +0.029 ns | sign-off `slack` |
| Flat timing across the levels | >= 0 | | setup +0.147 (func), +0.957 (shift), +0.163 (capture); hold +0.023 ns | `make flat-timing` (runs/flat_timing.rst, section 8) |
| Core clock skew, flat | 0.8 ns; 0.3 ns between levels | | 0.601 ns; levels 0.048 ns apart | `make flat-timing` |
| Node words per thousand cycles | >= 900 | 981 | 981 | sign-off figure and top `goals` (bench `test=workload`) |
| Static IR drop, functional peak, at the load | 0.6% partition, 1.0% top | 0.074% VDD, 0.077% VSS | 0.300% VDD, 0.305% VSS | sign-off `ir` |
| Static IR drop at 1.25 times the larger load (shift) | 0.75% partition, 1.25% top, 2% (24 mV) added | 0.158% VDD, 0.157% VSS | 1.153% VDD, 1.166% VSS; added 15.73 mV VDD, 15.88 mV VSS | `make shift-ir`, `make reports` (runs/handoff_reports.rst, section 2) |
| Power at the peak window | | 32.75 mW | 155.7 mW, the partitions included | sign-off `power` |
| Partition utilization, routed | 62% (project band 61 to 63%) | 61.6% | | `make area-shares` |
| Hold cells | 2% of cell area | 0.03% (20 cells) | 0.74% (165 cells) | `make area-shares` (runs/snare_top_hold.rst) |
| Global-route overflow before detailed routing | 0 | 0 | 0 | flow logs, `5_1_grt.log` |
| Die | goals 1.69 mm2 partition, 8.2 mm2 top | 1.676 mm2 | 8.196 mm2 | sign-off `goals` (runs/snare_top_strip.rst) |
| Scan chains | 8 per partition, 4 at the top, within 5% | 8 x 714 to 715 flops, 0.14% | 8 x 2,856 to 2,860 stages through the partitions, 4 x 463 | `make test-modes scan-shift-top` (runs/test_modes.rst) |
| Coverage | 90% of lines and branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30, 19 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` (runs/mutants.rst, section 5) |
| LVS, DRC | clean | clean (main and extra rules) | clean (main rules) | sign-off `lvs`, `drc` |
| Cells, synthesized | about 30,000 a partition | 29,856 | 6,145 | sign-off `size` |

The static drop limit is 2% (24 mV) per rail at 1.25 times the larger of
the functional-peak and shift loads, shared as 0.75% partition and 1.25%
top at that load, which are the locked 0.6% and 1.0% at the load itself.
The shift load is the larger at both levels.

## Status

Signed off: both levels give SIGNOFF PASS on the release's layouts, and
every check of the project's own passes. What stays open or was not
checked:

- The top's DRC ran the kit's main rules only (`[decks] extra_rules =
  false`), as a release does above 10,000 cells; the latch-up deck of the
  extra rules had not ended after three hours on an earlier layout of the
  merged die. The partition's `make signoff` run included the extra rules
  and passed them; its release run left them out, as the command does for
  a release of over 10,000 cells. Density was not checked: the GDS of
  either level carries no metal fill.
- Four mutants survive, with written reasons (runs/mutants.rst, section
  3): two show no effect at the ports, one only in scan capture, which the
  bench does not compare, and one (walker 2 deciding in the abort cycle)
  needs a cycle-exact reference for the abort that the bench does not have.
- The partition's input `fetch_ret_tag[2]` is read by nothing, because four
  reads per scanner keep that bit at 0; the flow gate lists it in
  `signoff/pending`.
- The tightest flat path is the data half of the hit loop, into the
  merger's `merge_data` registers, at +0.147 ns (design specification,
  section 6.5).

RTL freeze is declared at commit 48e3893. From it on, an RTL change needs
a reason from a report, a review finding or a failing test, recorded in
`runs/` (runs/rtl_changes.rst).

## Building and testing

`make` builds every result from the committed files: synthesis, floorplan,
placement, clock tree, routing and views of the partition, then the same
for the top against the partition's views. A stage restarts from the
database of the stage before, and is redone when the content of its inputs
changes. `make signoff` rebuilds both levels from nothing and runs the
sign-off command on the partition, then on the top, then every check of the
project's own. After it, `make handoff` collects the hand-off views of both
levels (database, DEF, GDS, LEF, Liberty and SPEF per corner, netlist,
plain SDC per mode, pin order) under `build/handoff/` and writes the IR,
hold and hit-loop reports under `build/handoff/reports/`; `make
handoff-check pin-order-check` loads every view in a clean session and
holds the partition's pin order to the top's four copies.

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
- `doc/integration.rst`: integration notes for the chip.
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`) and run
  records.
