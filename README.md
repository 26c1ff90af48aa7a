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

## Release 1.4

Release 1.4 is commit 41bc5d7. It makes release 1.3's metal-only change
of the channel partition again so that it can go to masks: the partition
ignores an arm and a release while a search runs (SEARCHING with
`stat_done` low), as the Interface Specification, section 9, states. The
stage starts from release 1.2's routed partition, checked against the
hashes recorded from a clean build of 9451f4b, and gates the command decode
with six spares of one group. Eight existing nets keep their wiring and
gain or lose branches, and six nets are new. The branches are routed on
Metal2 and Metal3 among wires held fixed, so the change costs the masks of
Via1, Metal2, Via2 and Metal3. Metal1 gains six shapes inside pin metal,
and Metal4 and every layer above are unchanged (runs/eco_release_1_4.rst).

From a clean checkout of 41bc5d7, `make signoff` rebuilt release 1.2 and
the change and gave SIGNOFF PASS for both levels of release 1.2, for the
changed partition and for the top with it, with the `[frozen]` layers,
equivalence, the extra bench, mutants, record and lock checks. It passed
all 32 of its parts. `signoff run --release` gave SIGNOFF PASS for the
changed partition and for the top with it, and `make handoff` gave every
view of both releases (runs/release_1_4.rst).

Release 1.3 (commit 7b75282) made the same change by routing every
touched net again with the flow's layers, which cost Metal1 to Metal5 and
Via1 to Via4. Its sources stay at that commit.

## Release 1.3

Release 1.3 is commit 7b75282, a metal-only change of the channel
partition on release 1.2's spare cells. The partition now ignores an arm
and a release while a search runs (SEARCHING with `stat_done` low), as the
Interface Specification, section 9, states. Release 1.2 stays buildable
as it was: the RTL change is a patch in `eco/` that make applies to a
copy, and a scripted stage wires the change onto five spares of one group
of release 1.2's routed partition and routes the eleven nets it touches,
with no cell added, removed, moved or resized. The change costs the masks
of Metal1 to Metal5 and Via1 to Via4 (runs/eco_release_1_3.rst).

From a clean checkout of 7b75282, `make signoff` rebuilt release 1.2 and
the change and gave SIGNOFF PASS for both levels of release 1.2 and for
the changed partition, with the `[frozen]`, equivalence, record and lock
checks. The top with the changed partition gave SIGNOFF OPEN: every check
passed but `[frozen]`, which the command refuses because the top's DEF
equals its start, release 1.2's. `make eco-top-unchanged` stands in and
finds the top's DEF and netlist unchanged. `make signoff` passed 29 of
its 30 parts, every one but that top run. `signoff run --release` gave
SIGNOFF PASS for the changed partition, and failed the top with it on the
same refused check alone. `make handoff` gave every view of both releases
(runs/release_1_3.rst).

## Release 1.2

Release 1.2 is commit 9451f4b. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS at both levels under the locked limits, with the record
and lock checks, and passed each of the 15 parts that it runs (the two
builds, both sign-off runs and the project's checks `test-modes`, `scan-shift-top`,
`shift-capture`, the two floorplan checks, `flat-timing`,
`flat-exceptions`, `area-shares`, `shift-ir`, `spare-cells` and
`sram-outputs`); `signoff run --release` gave SIGNOFF PASS at both levels,
and `make handoff` gave every hand-off view and report
(runs/release_1_2.rst). The table of targets and results comes from that
build.

Against release 1.1 it places the spare groups as fixed cells before
global placement, moves a grid point that falls on a macro beside it, adds
groups at the top's east end and north ports and a stronger buffer to each
group, keeps the spares from being removed or resized and checks them in
each level's routed DEF; it signs off with the kit's SRAM models again,
asserts the top's command order on each partition copy's command pins,
traces each SRAM data output in the routed netlists (the L0 read-data
registers take theirs with no buffer between), and defines the RC corner
factors once. `make mutant-proofs` and `make mutant-deep` still fail
(status below).

## Release 1.1

Release 1.1 is commit 50edf2c. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS at both levels under the locked limits and passed every
check of the project's own, `signoff run --release` gave SIGNOFF PASS at
both levels, and `make handoff` gave every hand-off view and report
(runs/release_1_1.rst). The table below comes from that build.

Against release 1.0 it holds spare cells at both levels for metal-only
changes, repairs the top's routes at sign-off's RC corners, times the ring
and scan inputs at 40% of the period in capture mode, narrows the shift
mode's phase exceptions to the partitions' functional pins, kills two of
the surviving mutants and proves a third equal to the RTL. A first attempt
at commit 777bc7a passed sign-off but stopped in `make handoff` on a
constraint that named an unread pin, which 50edf2c corrects. The figures
recorded on a clean checkout of 70021e0 were not recorded again at
50edf2c, whose layouts are the same; its clean run passed sign-off's record
check against them.

## Release 1.0

Release 1.0 is commit 21153f4 (runs/signoff_make.rst). Its release run was
made on 21153f4 with the records that commit 73f6106 committed: the
`runs/signoff.csv` of 21153f4 still holds the figures of an earlier layout
(partition die 1.623 mm2, setup +0.462 ns), so a clean checkout of 21153f4
does not repeat its own verdict. Release 1.0 stays buildable from its
commit.

## Targets and results

The table gives the specification's targets against the figures of the
release 1.4 build, the clean checkout of commit 41bc5d7 and its runs of
`make signoff`, `signoff run --release` and `make handoff`
(runs/release_1_4.rst). Its columns are release 1.2's layouts, which that
build made again, and the second table gives the change against them.
The figures of release 1.2's own build are in runs/release_1_2.rst.
"Sign-off" figures are items of the sign-off command's reports; the others
come from the make targets named, on the same layouts.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS (DRC main rules) | `make signoff` (runs/release_1_4.rst) and `signoff run --release` (runs/release_1_2.rst) |
| Setup, slow corner, every mode | >= 0 at 7.8125 ns, 0.23 ns, 5% OCV | +0.516 ns | +0.393 ns | sign-off `slack` |
| Hold, every mode and corner | >= 0 | +0.093 ns | +0.038 ns | sign-off `slack` |
| Flat setup across the levels | >= 0 | | +0.294 (func), +1.090 (shift), +0.293 ns (capture) | `make flat-timing` (runs/flat_timing.rst, section 11) |
| Flat hold across the levels | >= 0 | | +0.029 ns | `make flat-timing` (runs/flat_timing.rst, section 11) |
| Core clock skew, flat | 0.8 ns | | 0.549 ns | `make flat-timing` |
| Core clock, mean arrivals of the levels apart | 0.3 ns | | 0.117 ns | `make flat-timing` |
| Node words per thousand cycles | >= 900 | 981 | 981 | sign-off figure and top `goals` (bench `test=workload`) |
| Static IR drop, functional peak, at the load | 0.6% partition, 1.0% top | 0.097% VDD, 0.118% VSS | 0.311% VDD, 0.312% VSS | sign-off `ir` |
| Static IR drop at 1.25 times the larger load (shift) | 0.75% partition, 1.25% top | 0.124% VDD, 0.156% VSS | 1.219% VDD, 1.200% VSS | `make shift-ir` |
| Static IR drop in shift, both levels added | 2% (24 mV) | | 16.12 mV VDD, 16.27 mV VSS, the partition's included | `make reports` (runs/handoff_reports.rst, section 7) |
| Power at the peak window | | 32.53 mW | 155.0 mW, the partitions included | sign-off `power` |
| Partition utilization, routed | 62% (project band 61 to 63%) | 61.5% | | `make area-shares` |
| Hold cells | 2% of cell area | 0.05% (38 cells) | 0.60% (165 cells) | `make area-shares` (runs/spare_cells.rst, section 3) |
| Spare cells, tie cells apart | about 1% of cells, each kind within the aim its reach sets (design specification, section 6.6) | 300 in 30 groups (1.00%). Every cell lies within 236.4 um of each kind. | 80 in 8 groups (1.30%), served through each group's drive-4 buffer. Every cell lies within 447.6 um of one (aim 1,000 um). | `make spare-cells` (runs/spare_cells.rst, section 4) |
| Global-route overflow before detailed routing | 0 | 2 tracks on one Metal2 and one Metal3 edge where global routing ends, 3 tracks on three edges after its repairs, all with free tracks | 0 | flow logs, `5_1_grt.log` (runs/spare_cells.rst, section 3) |
| Die | goals 1.69 mm2 partition, 8.2 mm2 top | 1.676 mm2 | 8.196 mm2 | sign-off `goals` (runs/snare_top_strip.rst) |
| Scan chains | 8 per partition, 4 at the top, within 5% | 8 x 714 to 715 flops, 0.14% | 8 x 2,856 to 2,860 stages through the partitions, 4 x 463 | `make test-modes scan-shift-top` (runs/test_modes.rst) |
| Coverage | 90% of lines and branches | 99.2% lines, 98.9% branches | 99.2% lines, 98.9% branches | sign-off `coverage` |
| Mutants | 85%, 70% in control | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` (runs/mutants.rst, section 9) |
| LVS, DRC | clean | clean (main and extra rules in `make signoff`) | clean (main rules) | sign-off `lvs`, `drc` |
| Cells, synthesized | about 30,000 a partition | 29,856 | 6,145 | sign-off `size` |

The table below gives release 1.4's changed partition and the top with
it, from the same build (runs/release_1_4.rst, runs/eco_release_1_4.rst).

| Target | Limit | Partition, 1.4 | Top, 1.4 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, and PASS in `--release` | PASS, and PASS in `--release` | `make signoff`, `signoff run --release` |
| Frozen from release 1.2 | no cell added, removed, moved or resized | 0, 0, 0, 0. 14 nets rerouted (goal at most 14). Base layers, pins, outline and clock tree unchanged. | Ports, netlist, clock tree and logic unchanged. DEF and netlist equal to release 1.2's. | sign-off `frozen` and `goals`, and `make eco-top-unchanged` for the top |
| Masks | Metal1 to Metal3, Via1 and Via2 at most | Via1, Metal2, Via2, Metal3. Metal1 gains six shapes inside pin metal. Metal4 to TopMetal2 and Via3 to TopVia2 unchanged. | none of its own | `make eco-compare`, sign-off `frozen` layers |
| Start | release 1.2 as released | database, constraints, DEF and netlist equal the hashes of a clean build of 9451f4b | | the stage's start check |
| Slew of the touched nets, slow corner | 0.6 ns | at most 0.445 ns (`stat_done`'s own far load) | | `make eco-nets` |
| Setup, hold | >= 0 | +0.516, +0.093 ns | +0.393, +0.038 ns | sign-off `slack` |
| Equivalence | proved | 5,715 of 5,715 registers, against the patched RTL's synthesis | 1,893 of 1,893 registers, against release 1.2's top synthesis with the partition as a macro | sign-off `equiv` |
| Command-guard bench | passes on the change, fails on 1.2 | Passes on the RTL and the routed netlist. Fails on 1.2's RTL and netlist, and on the unguarded arm (top survivor 17). | | `make eco-guard eco-guard-release-1-2 eco-guard-survivor-17` |
| Flat timing | >= 0 | | setup +0.294 ns (func), hold +0.029 ns | `make eco-flat-timing` |
| Static IR drop, functional peak | 0.6% partition, 1.0% top | 0.097% VDD, 0.118% VSS | 0.311% VDD, 0.312% VSS | sign-off `ir` |
| Static IR drop in shift, both levels added | 24 mV | | 16.12 mV VDD, 16.27 mV VSS, the partition's included | `make handoff` |
| Mutants | 85%, 70% in control | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off `mutants` (runs/mutants.rst, section 12) |

The static drop limit is 2% (24 mV) per rail at 1.25 times the larger of
the functional-peak and shift loads, shared as 0.75% partition and 1.25%
top at that load, which are the locked 0.6% and 1.0% at the load itself.
The shift load is the larger at both levels.

The top's hold cells stay few because the relays' west input registers
stand 300 um in from the west edge, so that the wire from the ports gives
their hold, and the top's clock tree is held to 0.08 ns of skew. With
these steps and hold repair one corner a session, the top's hold cells
fell from 369 (2.24%) at commit 14ba071 to 165 (0.74%) in release 1.0
(runs/snare_top_hold.rst, sections 3 and 4), were 134 (0.53%) in release
1.1 and are 165 (0.60%) in release 1.2.

## Status

Signed off: release 1.2's two levels, release 1.4's changed partition and
the top with it give SIGNOFF PASS in `make signoff` and in `signoff run
--release`, and the project's checks that it runs all pass, on release
1.2's layouts (`test-modes`, `scan-shift-top`, `shift-capture`, the
floorplan checks of both levels, `flat-timing`, `flat-exceptions`,
`area-shares`, `shift-ir`, `spare-cells`, `sram-outputs`) and on release
1.4's (`eco-compare`, `eco-top-unchanged`, `eco-nets`, `eco-guard`,
`eco-guard-release-1-2`, `eco-guard-survivor-17`, and the same checks on
the changed design). What fails, stays open or was not checked:

- `make mutant-proofs` fails: the equivalence check proves survivor 0 of
  the partition equal to the RTL at the leaf scanner's ports, but leaves
  survivor 8 of the top undecided under the top's command order
  (runs/mutants.rst, section 6). Its bad cases are rejected with a
  difference, so the setup can find one (section 9.2). `make mutant-deep`
  fails too: its two cases, whose difference shows only through the
  walkers, end without an answer (exit 2) within the time budget.
- Three mutants survive in release 1.2's runs: 0 in the partition
  (proved equal), and 8 (undecided) and 24 at the top. The top with the
  changed partition adds survivor 17, the arm decode without its guard,
  which the top's bench cannot reach because the top never sends an arm
  to a searching channel. The partition's draw holds no mutant of that
  guard, and its command-guard bench kills it in `make
  eco-guard-survivor-17`, which `make signoff` runs (runs/mutants.rst,
  sections 11 and 12). The command counts that bench, an extra bench of
  the partition's change, for coverage and mutants but not at a release.
  Survivor 24 raises the read enable of the 64x64 SRAMs during writes,
  which the kit's models
  treat as write-through; no read-data path uses what the SRAM shows
  after a write, so it reaches no port in functional mode, and no test
  kills it (runs/mutants.rst, section 9.1).
- The top's DRC ran the kit's main rules only (`[decks] extra_rules =
  false`), as a release does above 10,000 cells; the latch-up deck of the
  extra rules had not ended after three hours on an earlier layout of the
  merged die. The partition's `make signoff` run included the extra rules
  and passed them; its release run left them out, as the command does for
  a release of over 10,000 cells. Density was not checked: the GDS of
  either level carries no metal fill.
- The partition's global route ends with 2 tracks of overflow against
  the derated capacity, on one Metal2 and one Metal3 edge at the corners
  of the lower L1 SRAM, and the repairs' reroutes leave 3 tracks on three
  edges, all with free tracks. Detailed routing ends with no violation.
  `signoff/pending` lists the miss (runs/spare_cells.rst, section 3).
- At the top the spare groups stand 445 um apart, about the reach of the
  best drive-1 spare, so every drive-1 kind there serves a far cell
  through its group's drive-4 buffer. The north spare group's flip-flop
  stands 1.48 mm from the nearest leaf of the core clock tree, so joining
  it needs new buffers (integration notes, section 10).
- Release 1.2's partition accepts an arm or a release while searching,
  before `stat_done`, which the top never sends, as the top's
  command-order assertion checks in every bench run. Releases 1.3 and 1.4
  ignore both (Interface Specification, section 9).
- `make mutant-proofs-eco` fails: survivor 8 stays undecided on the
  patched partition without the command-order wrapper, in both
  directions, also with two hours a direction on a loaded machine
  (runs/mutants.rst, sections 10 and 13).
- After release 1.4, group 3's only NAND2 is taken, and 86 cells around it
  lie up to 337 um from the next free NAND2, beyond its own aim of
  290 um. `make eco-spare-cells` serves them through a free drive-4
  buffer, within 337 um, as the design specification, section 6.6, sets
  for a kind that a change has taken.
- The spare reach assumes a far load no heavier than the NAND2's input
  (2.77 fF). With the heaviest input of the spare kinds, the flip-flop's
  RESET_B (4.81 fF), five of the partition's aims lie 1 to 10 um beyond
  the reach (design specification, section 6.6).
- The partition's input `fetch_ret_tag[2]` is read by nothing, because four
  reads per scanner keep that bit at 0; the flow gate lists it in
  `signoff/pending`.
- The top's worst setup path, from the east input `hit_ready` to copy 3's
  command register `u_command.u_control.chan_cmd_op[6]`, is +0.393 ns at
  sign-off. The hit merger's `eos_sent` is combinational from `hit_ready`
  and feeds the control's `ending`, whose logic is placed in the strip
  beside the west copies. Copy 3's branch leaves it through one drive-1
  NAND2 (`_07979_`), which drives 582 um of wire east to that register's
  two bits and takes 1.15 ns. The RTL is frozen, so the path stays as it
  is (runs/snare_top_rc_corners.rst, section 3).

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

A release is named by the commit on which this procedure ran from a clean
checkout:

1. Record the figures with `make signoff SIGNOFF_ARGS=--record`, which
   rewrites `runs/signoff.csv`, and commit that file.
2. Clone that commit into an empty folder, with `build/` empty, and run
   `make signoff` there without `--record`, so that sign-off's record check
   compares the new run with the committed file.
3. In the same folder run `signoff run signoff/snare_channel.toml
   --release`, then `signoff run signoff/snare_top.toml --release`, and
   the same for `snare_channel_eco.toml` and `snare_top_eco.toml`.
4. Run `make handoff`, `make handoff-check pin-order-check` and `make
   handoff-check-eco`.

If the clean run moves a figure past the record bar, that commit is not the
release: record again and repeat from step 1.

The metal-only change has targets of its own (runs/eco_release_1_4.rst).
`make snare_channel-eco` checks release 1.2's routed partition against its
recorded hashes and applies the change, `make eco-stages` builds every
view of it and of the top with it, `make eco-compare` compares its GDS
with release 1.2's layer by layer against `eco/masks.txt`, `make eco-nets`
times the nets it touches, and `make eco-guard` runs the partition's
command-guard bench on the patched RTL and the changed routed netlist,
which `make eco-guard-release-1-2` shows failing on release 1.2's
(runs/eco_command_guard.rst). `make signoff` runs all of them after
release 1.2's parts, and `make handoff` writes the changed design's views
and reports under `build/handoff_eco/`. The bad cases `eco-wires-bad`,
`eco-compare-bad`, `eco-nets-bad`, `eco-spare-cells-bad` and
`eco-top-unchanged-bad` run outside `make signoff`.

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

Required tools: the machine's `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with the IHP SG13G2 kit, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the design specification, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, words and test modes.
- `doc/design_review.rst`: faults found in the plan, their fixes and tests.
- `doc/integration.rst`: integration notes for the chip, spare cells among
  them.
- `runs/`: run table (`runs.csv`), sign-off figures (`signoff.csv`) and run
  records.
