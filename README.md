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

The table gives the specification's targets against the figures of the
release 1.5 build, the clean checkout of commit f96754a and its runs of
`make signoff SIGNOFF_ARGS=--record`, `signoff run --release` on both
configurations and `make handoff` (runs/release_1_5.rst). Figures whose
run is "sign-off" are items of the sign-off command's reports, and the
others come from the make targets named, on the same layouts.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (DRC main rules) | `make signoff` and `signoff run --release` |
| Setup, slow corner, every mode | >= 0 at 7.8125 ns, 0.23 ns, 5% OCV | +0.552 ns | +0.396 ns | sign-off `slack` |
| Hold, every mode and corner | >= 0 | +0.049 ns | +0.041 ns | sign-off `slack` |
| Flat setup across the levels | >= 0 | | +0.397 (func), +1.127 (shift), +0.331 ns (capture) | `make flat-timing` |
| Flat hold across the levels | >= 0 | | +0.029 ns | `make flat-timing` |
| Core clock skew, flat | 0.8 ns | | 0.437 ns | `make flat-timing` |
| Core clock, mean arrivals of the levels apart | 0.3 ns | | 0.134 ns | `make flat-timing` |
| Node words per thousand cycles | >= 900 | 981 | 981 | sign-off figure and top `goals` (bench `test=workload`) |
| Static IR drop, functional peak, at the load | 0.6% partition, 1.0% top | 0.084% VDD, 0.102% VSS | 0.303% VDD, 0.286% VSS | sign-off `ir` |
| Static IR drop at 1.25 times the larger load (shift) | 0.75% partition, 1.25% top | 0.148% VDD, 0.166% VSS | 1.226% VDD, 1.116% VSS | `make shift-ir` |
| Static IR drop in shift, both levels added | 2% (24 mV) | | 16.49 mV VDD, 15.38 mV VSS, the partition's included | `make reports` (run of `make handoff`) |
| Power at the peak window | | 32.81 mW | 155.7 mW, the partitions included | sign-off `power` |
| Partition utilization, routed | 62% (project band 61 to 63%) | 61.7% | | `make area-shares` |
| Hold cells | 2% of cell area | 0.09% (69 cells) | 0.93% (212 cells) | `make area-shares` |
| Spare cells, tie cells apart | about 1% of cells, each kind within the aim its reach sets (design specification, section 6.6) | 300 in 30 groups (1.01%). Every cell lies within 234.2 um of each kind held to its own aim (240 or 250 um) and within 232.3 um of a drive-4 buffer for the rest (aim 850 um). | 80 in 8 groups (1.29%), served through each group's drive-4 buffer. Every cell lies within 448.9 um of one (aim 850 um). | `make spare-cells` (design specification, section 6.6) |
| Global-route overflow before detailed routing | 0 | 6 tracks on six edges where global routing ends, 7 on seven edges after its repairs, all with free tracks | 2 tracks on two edges, with free tracks | flow logs, `5_1_grt.log` (runs/release_1_5.rst, section 3) |
| Die | goals 1.69 mm2 partition, 8.2 mm2 top | 1.676 mm2 | 8.196 mm2 | sign-off `goals` |
| Scan chains | 8 per partition, 4 at the top, within 5% | 8 x 714 to 715 flops, 0.14% | 8 x 2,856 to 2,860 stages through the partitions, 4 x 464 to 465 | `make test-modes scan-shift-top` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.6% branches | 99.1% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off `mutants` |
| LVS, DRC | clean | clean (main and extra rules in `make signoff`) | clean (main rules) | sign-off `lvs`, `drc` |
| Cells, synthesized | about 30,000 a partition | 29,820 | 6,195 | sign-off `synth_cells` figure |
| Command guard | passes on the partition, kills top survivor 17 | passes on the RTL and the routed netlist, fails on the unguarded arm | | `make command-guard command-guard-survivor-17` |

The static drop limit is 2% (24 mV) per rail at 1.25 times the larger of
the functional-peak and shift loads, shared as 0.75% partition and 1.25%
top at that load, which are the locked 0.6% and 1.0% at the load itself.
The shift load is the larger at both levels.

## Status

Release 1.5 is signed off. On a clean checkout of f96754a, `make signoff
SIGNOFF_ARGS=--record` passed all 18 of its parts, with SIGNOFF PASS for
the partition and the top and every check of the project's own and its bad
cases. `signoff run --release` then gave SIGNOFF PASS for both
configurations, and `make handoff` gave every view (runs/release_1_5.rst).
Release 1.5 lays out both levels again from the RTL, with the commands of
all four channels aligned to their streams and the partition's command
guard in its RTL. These items stay open:

- `make mutant-proofs` and `make mutant-deep` are not known to pass, and
  were not run on release 1.5's RTL. Survivor 8 of the top stayed
  undecided under the top's command order on release 1.2's RTL and on the
  partition with its command guard without that order, also with two
  hours a direction on a loaded machine (runs/mutants.rst, sections 6,
  9.2, 10 and 13).
- The top keeps survivors 8, 17 and 24. Survivor 17 drops the arm's
  guard, which the top's bench cannot reach, and `make
  command-guard-survivor-17` kills it with the partition's command-guard
  bench (runs/mutants.rst, sections 11, 12 and 14).
- The top's DRC ran the kit's main rules only, as a release does above
  10,000 cells. Density was not checked, because the GDS of neither level
  carries metal fill.
- Global routing ends with overflow at both levels, all on edges with free
  tracks, and detailed routing with no violation. `signoff/pending` lists
  both rows.
- The spare aims hold the output side only. A spare that serves a far
  cell needs its inputs from that cell's existing drivers, whose reach is
  not checked (design specification, section 6.6).
- The spares' tie nets are routed as signal nets, so a change that frees
  one input reroutes the whole tie net (design specification, section
  6.6).
- The sign-off command's gate simulation runs the design's own bench only,
  and its draw of mutants holds no mutant of the command guard, which the
  project's own `command-guard` targets cover.
- The top's bench list holds one seed of `edges`, because the command
  takes twelve runs at most and `arm_skew` took the place of the second.

The integration notes, section 12, list the open items for the chip's
integration, `fetch_ret_tag[2]` among them.

## Releases

The table gives every release, its commit and its records in `runs/`.

| Release | Commit | Change | Record |
|---|---|---|---|
| 1.5 | f96754a | Commands of channels 1 and 3 aligned to their streams, the command guard in the partition's RTL, both levels laid out again | runs/release_1_5.rst, runs/rtl_changes.rst (section 5) |
| 1.4.1 | c12b63f | Release 1.4's change released again, with its records made again and its checks tightened | runs/release_1_4_1.rst |
| 1.4 | 41bc5d7 | Release 1.3's change made again below Via3, on four masks | runs/release_1_4.rst, runs/eco_release_1_4.rst |
| 1.3 | 7b75282 | The partition ignores an arm or a release while a search runs, a metal-only change routed on the flow's layers up to Metal5 | runs/release_1_3.rst, runs/eco_release_1_3.rst |
| 1.2 | 9451f4b | Spare groups fixed before placement and checked in the routed DEF, the kit's SRAM models at sign-off | runs/release_1_2.rst |
| 1.1 | 50edf2c | Spare cells, the top's route repair at sign-off's RC corners, test-mode timing, two survivors killed and one proved | runs/release_1_1.rst |
| 1.0 | 21153f4 | First sign-off of both levels | runs/signoff_make.rst |

Release 1.5 changes the following against release 1.4.1:

- Channels 1 and 3 take each beat one cycle after channels 0 and 2,
  through the relay register before their partitions, and the search
  control now passes their commands through one more register. Every
  command meets the same beat on every channel, so all channels that an
  arm enables capture the same segment (Interface Specification, section
  4.2). Up to release 1.4.1 an arm that met a segment start in that cycle
  split the channels between two segments. Bench test `arm_skew` shows it.
- The partition's RTL holds the command guard that releases 1.3 to 1.4.1
  built in metal, and the partition behaves at its ports as in release
  1.4.1.
- Both levels are laid out again from the RTL, so every mask of both
  levels changes. The partition's outline, pins and pin order are
  unchanged, and every spare cell is free again.
- The Interface Specification states thirteen behaviours more exactly,
  with no change of the design.

The RTL is frozen since commit 48e3893. Every RTL change after it has a
reason from a report, a review finding or a failing test, recorded in
runs/rtl_changes.rst.

## Building and testing

`make` builds every result from the committed files: synthesis, floorplan,
placement, clock tree, routing and views of the partition, then the same
for the top against the partition's views. A stage restarts from the
database of the stage before, and is redone when the content of its inputs
changes. `make signoff` rebuilds both levels from nothing, runs the
sign-off command on the partition and then on the top, runs every check
of the project's own and closes with one line per part. `make handoff`
writes the hand-off views of both levels (database, DEF, GDS, LEF, Liberty
and SPEF per corner, netlist, plain SDC per mode, pin order) and the IR,
hold and hit-loop reports under `build/handoff/`. `make handoff-check
pin-order-check` loads every view in a clean session and holds the
partition's pin order to the top's four copies.

A release is named by the commit on which this procedure ran:

1. Commit every view, script, configuration and hand-off document final,
   the integration notes among them.
2. Clone that commit into an empty folder, with `build/` empty, and run
   `make signoff SIGNOFF_ARGS=--record` there. It records the figures of
   both configurations in `runs/signoff.csv`.
3. In the same folder, run `signoff run signoff/snare_channel.toml
   --release` and then the same for `snare_top.toml`. The partition comes
   before the top, because the top's level check reads the partition's
   run.
4. Run `make handoff` and then `make handoff-check pin-order-check`, after
   the release runs, since the IR report reads the sign-off runs' folders,
   which each run empties first.
5. Commit the release run's own record and the figures that it gave in a
   later commit, which changes no view, script or configuration.

If a step fails, that commit is not the release. The fix is committed and
the procedure starts again from step 1.

The partition's command-guard bench (tests/eco/command_guard_tb.sv,
runs/eco_command_guard.rst) drives arms and releases into a running
search, which the top's command order never sends, and is judged by make:

| Target | Bench runs on | Verdict |
|---|---|---|
| `command-guard` | the RTL and the routed partition netlist | must pass |
| `command-guard-survivor-17` | a copy of the control without the arm's guard (top survivor 17) | must fail, which kills the survivor |
| `command-guard-bad` | the pass verdict on that copy, the failure verdict on the RTL | both verdicts must reject their case |

The sign-off command counts this bench, an extra bench of the partition's
configuration, for coverage and mutants in `make signoff` but not at a
release. `make signoff` runs all three targets.

The test command is `make ci`. It runs the testbench, coverage and mutants,
the flow at both levels through detailed routing with a gate on the flow's
reports, the equivalence check of each level's routed netlist, the early
sign-off of each level, the floorplan and scan checks and the test-mode
checks, and ends with one line per part and `N passed, M failed`. Outside
CI, `make mutant-proofs` compares the surviving mutants with the RTL
(runs/mutants.rst, section 6), `make mutant-proofs-bad` shows its bad cases
rejected with a difference, `make mutant-deep` tries the cases that show
only through the walkers (section 9.2), `make bench` runs the bench with
the top's command-order assertion, and `make command-order-bad` shows that
assertion fail on a patched control (section 9.3). `make port-slacks`,
`make worst-paths` and `make phase-exceptions` write the slack reports that
runs/snare_top_test_constraints.rst and runs/snare_top_rc_corners.rst
quote.

The metal-only change of releases 1.3 to 1.4.1 and its checks stay in the
repository outside the build and CI: `eco/`, `tests/eco/eco_bench.mk`,
`flow/snare_channel/eco*.tcl`, `scripts/eco_*.py`, `scripts/gds_compare.py`,
`scripts/gds_digest.py`, `scripts/kept_objects.tcl`, `tests/cases/eco_*`,
`tests/cases/gds_*`, `signoff/snare_channel_eco.toml`,
`signoff/snare_top_eco.toml` and `designs/snare_*_eco.json`. They run at
commit c12b63f, release 1.4.1, whose `make signoff` builds the change on
release 1.2's layouts and checks it (runs/eco_release_1_4.rst,
runs/release_1_4_1.rst).

Required tools: the machine's `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 kit, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the design specification, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, words and test modes.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/integration.rst`: integration notes for the chip, spare cells and
  the metal-only change among them.
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`) and run
  records.
