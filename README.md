# Isernia-CTJ

Isernia-CTJ is one slice of the dictionary-code join of an in-memory analytics
processor. It hashes the build-side dictionary with a GF(2^64) multiply into a
two-choice, four-way bucketed table, translates every probe-side code into a
build-side index through that table, and then answers probe codes at up to
four per cycle from four translation banks and four bitmap banks, returning
rows in order through a reorder window. The block `isernia` is built in ASAP7
on a seven-layer stack (M1 to M7) for a 943 ps core clock at SS, 0.63 V,
100 C, with ten SRAM macros and 49,251 placed function cells. Its speed grade
`isernia_1200` is the same RTL, pins and outline laid out for an 833 ps
(1.20 GHz) core clock. Release 1.2 gives both levels about 1% spare cells
and makes one functional change on them in metal only: a probe batch cut by
a core reset stays open, and STATUS[13] shows it. Release 1.3 adds the compact
derivative `isernia_compact`: release 1.2's function, clock and limits on a
die 22.2% smaller (160.92 x 129.60 um), with masks of its own. Release 1.4
changes only the hand-off views of all three levels: the Liberty models time
each port's wire as flat timing does behind the constraints' driver, and the
exported constraints, one file per mode and sign-off corner, time the block
as its own constraints do.

![routed block: cells in grey, the ten macros named, build and probe stream pins on the west edge in green, result pins on the east edge in orange, ring, scan, clock and reset pins on the south edge in blue](runs/layout.png)

The picture shows release 1.2's routed block without M6 and M7: the value
and code macros of the hash table in the north-west, the translation banks
(XLAT) along the north edge and the bitmap banks in the south-east, with the
streams entering on the west and the results leaving on the east. The spare
clusters are marked in runs/spares_isernia.png and the M6 and M7 grid is
drawn in runs/grid.png (unchanged since release 1.0, since the change keeps
every layer from M5 up). The pictures are drawn by `make signoff` from the
final DEF of run 17 (`isernia`) and run 16 (`isernia_1200`).

![routed compact derivative: the same ten macros on the smaller outline, the stream pins below the value macro on the west edge, the result pins on the east edge](runs/layout_isernia_compact.png)

The compact derivative keeps the topology on a core of 156.60 x 125.28 um:
the value macro in the north-west with the hasher's own region south-east of
it, the code and translation macros along the north edge with 12 um
channels, the bitmap banks in the south-east and the window between them.
The picture is drawn by `make LEVEL=isernia_compact signoff` from the final
DEF of run 20.

## Targets and results

The figures of release 1.3's compact derivative come from its whole
`make LEVEL=isernia_compact signoff SIGNOFF_ARGS=--record` (run 20), and
those of release 1.2 from the whole `make signoff` of each level from commit
a2d929a (`isernia` in run 17 and `isernia_1200` in run 16), each in a fresh
clone with an empty build folder and an empty HOME, recorded in
runs/signoff.csv, runs/12_compact.rst and runs/11_release_1_2.rst, and from
the project's own checks in those runs. Runs 21 and 22 rebuilt and signed
off both levels of release 1.2 again from the release 1.3 commit with the
same DEFs and figures, and runs 23 to 25 of release 1.4 (commit bd2c3b8,
runs/13_port_wires.rst) did so for all three levels, which gives the rows of
the timing model and the exported constraints. Each level is one flat
layout, so the sign-off command's timing of the flat block is the flat
timing. Release 1.1's figures are in runs/10_release_1_1.rst.

| Target | Specification | `isernia` 1.2 | `isernia_1200` 1.2 | `isernia_compact` 1.3 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | 943 ps (`isernia`, `isernia_compact`), 833 ps (`isernia_1200`) | setup +57.7 ps, hold +12.3 ps | setup +34.1 ps, hold +10.5 ps | setup +48.4 ps, hold +11.7 ps |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles | 8 cycles | 8 cycles |
| Uniform random codes | at least 3 codes per cycle | 3.24 | 3.24 | 3.24 |
| Single hot code | 4 codes per cycle | 4.00 | 4.00 | 4.00 |
| Size | about 50,000 placed cells, at most 100,000 | 49,237 function cells and 506 spares, 41,863 synthesized | 49,309 function cells and 495 spares, 41,906 synthesized | 49,753 function cells and 484 spares, 41,863 synthesized |
| Outline | die at most 26,809 um2 (`isernia_compact`: 20,860 um2), 1.25:1 | 182.52 x 146.88 um (26,808.5 um2) | same | 160.92 x 129.60 um (20,855.2 um2, 22.2% smaller) |
| Utilization, cells and macros over the core | at most 51% at the floorplan (`isernia_compact`: 63 to 65%) | 49.45% at the floorplan | 49.58% at the floorplan | 64.06% at the floorplan, 71.75% placed (68.0% of the free rows at placement) |
| Pins | streams west, results east, ring south; the grade keeps `isernia`'s pins | 627 of 627 on their edge, unchanged | the same 627 positions, unchanged | 627 of 627 on their edge, at positions of its own |
| Layers | M1 to M7 only | no shape above M7 | no shape above M7 | no shape above M7 |
| Reserved M7 tracks | every third track empty | 0 of 951 hit | 0 of 951 hit | 0 of 838 hit |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% | 11.5% | 11.6% |
| SLVT share | at most 32% of cells | 0.7% (370 of 49,757) | 2.4% (1,190 of 49,818) | 1.9% (971 of 50,237) |
| Static IR drop | at most 3% per rail | 0.89% (estimate) | 1.02% (estimate) | 0.88% (estimate) |
| Power at TT, workload run | none | 88.0 mW (estimate) | 100.6 mW (estimate) | 88.0 mW (estimate) |
| Clock skew, sign-off | none | 30.1 ps | 36.7 ps | 20.2 ps; 20.8 ps over the 610 stream port registers, reached 230 to 251 ps after `clk` |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | at least 90% | 99.3% and 98.6% | 99.3% and 98.6% (changed RTL at 0.833 ns) | 99.3% and 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Timing model against the flat block (release 1.4) | not optimistic | at most 0.09 ps optimistic (0.6 ps in release 1.3) | at most 0.34 ps optimistic (6.1 ps in hold at `s_build_tdata[23]` in release 1.3) | at most 0.13 ps optimistic (0.4 ps in release 1.3) |
| Exported constraints against the level's own (release 1.4) | none | equal worst setup and hold slack and endpoints in every path group, both modes, SS and FF | the same | the same |

The change against its base, from the frozen check of each level:

| Figure | `isernia` | `isernia_1200` |
|---|---|---|
| Spare cells in the base (clusters) | 506 (46) | 495 (45) |
| Spares taken | 2 flip-flops, 2 inverters, 1 AO21 | 2 flip-flops, 3 inverters, 1 AO21 |
| Cells added, removed, moved, resized | 0 (the two spare flip-flops, renamed as the RTL's registers, count once as added and once as removed), 0, 0 | the same |
| Nets rerouted | 13 | 14 |
| Masks changed | M1 to M4 and V1 to V3; M5 to M7 with V5 and V6 unchanged by the frozen check, and V4 unchanged by a comparison of its via positions in the two DEFs (not a sign-off item) | the same |

![spare cells: the clusters in yellow over the routed block](runs/spares_isernia.png)

![routed speed grade: the same macros and pins, its own cell placement](runs/layout_isernia_1200.png)

The speed grade's routed block of release 1.2 (run 16) has the macros, pins
and grid of `isernia` and its own placement of cells. Its spares are marked
in runs/spares_isernia_1200.png.

## Status

Release 1.4 changes the hand-off views of all three levels and keeps their
layouts. From one fresh clone of commit bd2c3b8, with an empty build folder
and an empty HOME, one whole sign-off at a time (runs/13_port_wires.rst):

- `isernia` (run 23), `make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS
  isernia_base, 29 passed, and SIGNOFF PASS isernia_eco, 29 passed (lock
  included), with all 15 project steps passing, the views' constraint
  read-back and its bad inputs among them; the release run of the change in
  its own folder: SIGNOFF PASS isernia_eco, 30 passed. Release 1.1's routed block, the base and the
  change were rebuilt byte for byte as release 1.2's.
- `isernia_1200` (run 24), `make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record`: SIGNOFF PASS isernia_1200_base, 29 passed, and
  SIGNOFF PASS isernia_1200_eco, 29 passed, with all 15 project steps
  passing, the model comparison of the corrected models and that of the
  model as the timer wrote it, which must fail, among them; the release run
  of the change: SIGNOFF PASS isernia_1200_eco, 30 passed. The three DEFs are release 1.2's.
- `isernia_compact` (run 25), `make LEVEL=isernia_compact signoff`:
  SIGNOFF PASS isernia_compact, 29 passed (lock and record included), with
  all 9 project steps passing; the final DEF is release 1.3's, byte for
  byte.

Release 1.3 added `isernia_compact` from commit 3378e59 (runs 20 to 22).
Release 1.2 was signed off at both levels from commit a2d929a (runs 16 and
17), with the frozen check of each base against release 1.1's routed block
and of each change against its base. No check of the sign-off command is
listed as pending. The repository's RTL stays that of release 1.1 (commit
29ac56d), and the change is the patch eco/rtl.patch, which the compact
derivative is built from.

Closed: the RTL of every unit and its testbench, the reference and protocol
models, the constraints of both modes and all three levels, the seven-layer
stack script, the flow from synthesis to GDS with its ECO stage, the spare
stage and the metal-only change of both release 1.2 levels, the compact
derivative's outline, floorplan and layout, and the hand-off views of all
levels. Finding D5 is closed: the cut-batch test fails on release 1.1's RTL
(`make check-cut-batch-bad`) and passes on the change. Design review
findings CD1, CD3 and CD4 are closed and CD2 is closed in part
(doc/design_review.rst). The grade's 2.0 ps optimistic `m_result_tvalid`
arc is fixed where its cause lay, in how the model is written: the timer
that writes it left the slew of an input held constant by case analysis out
of a gate's output slew, which the sign-off timer counts; the model session
now takes those slews from the sign-off timer, and the arc is 0.9 ps
pessimistic, with the grade's layout unchanged. The grade's 6.1 ps hold
optimism at `s_build_tdata[23]` is closed in the same place: the model's
timer drives every pin from an ideal edge, and the model now carries, port
by port, the difference to flat timing behind the constraints' driver
(doc/integration.rst, section Timing model). The exported constraints of
every level give the worst setup and hold slack of the level's own
constraints in every path group, and those of release 1.2's change name the
ring reset crossing in both modes.

Open and known weak points:

- Fed only at its edges, as the seven-layer stack allows, the block drops
  17.96% of the supply with the M7 strap ends alone and 10.28% with the M6
  strap ends too, against the 3% limit (estimates on release 1.1's layout,
  sign-off IR check with moved feed points; release 1.2 keeps the grid and
  its power moves by less than 0.1%). The M6 straps end 3.1 to 4.4 um inside
  the outline, and by a sheet-model estimate no grid within its quarter of
  the free M6 and M7 tracks gets below about 5.5%, because the 0.032 um M7
  straps are the top of the stack. The signed-off figure holds the M7 pins at
  the supply. See doc/specification.rst, section Supply feed. The speed grade
  drops 11.90% fed in the same way, and the compact derivative 18.51% at the
  M7 ends and 10.47% with the M6 ends too (run 19, doc/integration.rst,
  section Compact derivative isernia_compact).
- Four window groups cannot give the requirements' 2.5 codes per cycle. The
  cycle model gives 2.05, because a group holds its slot for 7 cycles, and six
  groups are needed (doc/specification.rst, section Reorder window). The block
  uses eight.
- The SRAM timing, power and IR-drop figures rest on typical-only macro views
  and the macro powers of the specification, and are estimates. The power run
  adds those powers to the macros' Liberty power, so its figure is
  pessimistic.
- ASAP7 has one set of extraction rules, so slow and fast corners share
  parasitics. The hold repair margin of 15 ps covers an assumed best-case
  wire corner, which takes up to 9.6 ps (doc/specification.rst, section
  Corners and extraction). The kit's DRC deck ran on a sample of 57 of 285
  windows.
- Metastability is not simulated; the crossings rest on their structure and
  a bounded delay, the new ring reset synchronizer included. The reset
  overlap of two `clk` cycles at power-up (doc/interface.rst, section
  Resets) is derived from the RTL; its second cycle, which covers a late
  synchronizer, is not tested. The scan-shift crossings are taken on their
  written reason.
- Five mutants survive at both periods, within the bars, the same five as in
  release 1.1 (runs/06_mutant_survivors.rst, reasoned from the RTL and not
  proved). The sixth, which survived at 833 ps (`rtl/ring_node.sv:250`,
  `first_round` inverted), is now caught at both periods by the `resets` run.
  At 943 ps an earlier check of the same run fails first, so the new
  ring-pin case alone is shown to catch it at 833 ps only.
- The synchronizer of release 1.2 is not bypassed by `test_mode` and is not
  on a scan chain, so scan does not test its two flip-flops, and both resets
  in test mode are not simulated. The four-state reset run of the change
  runs at 0.943 ns at both levels.
- A batch presented before a core reset is still lost, as every row in
  flight is, and must be sent again after the next start command.
- With `isernia`'s pins, the grade's global routing ended with overflow on 51
  gcell edges (none short of tracks), which detailed routing cleared, and
  its wire length is 16% above that of its layout with pins of its own.
- The timing models assume the constraints' BUFx2 at every input and 5 fF
  at every output. A port's wire is timed as behind that driver, and where
  the model's timer was optimistic the difference is added per port as
  pessimism (up to 7.08 ps of hold at the grade's `s_build_tdata[23]`). A
  chip that drives a pin otherwise should time the pin's wire from the SPEF.
- Below the comparison's 1.0 ps tolerance, the models stay optimistic by up
  to 0.34 ps (the grade's latest output of `m_result_tdata[216]` at SS) and
  0.13 and 0.09 ps at the compact derivative and `isernia`. The grade's case is the
  linear reading of a delay table between index points 23 fF apart, as a
  run at the index points showed; rests of 0.15 ps and less were not traced
  (doc/integration.rst, section Timing model).
- The compact derivative's global routing ended with up to 11 gcell edges
  over the router's adjusted capacity (none short of tracks) before
  detailed routing, which then finished clean; the rule of no
  overflow is met only in that sense. Its window region between the banks
  is placed at 70.9%, above the mean of 68.0%, where the plan put the
  crossbar neighbourhood below it (CD2). Two floorplans were recorded, both
  on the locked outline.
- The compact derivative's congestion maps come from OpenROAD's own global
  router, since the flow's router draws no picture.
- The exported constraints come as one file per mode and sign-off corner,
  because the port budgets count from a register that the constraints pick
  per corner, and each file reproduces sign-off's timing at its own corner
  only.

## Release 1.4

Release 1.4 corrects the hand-off views of all three levels and is commit
cb841d4. Its flow, constraints and sign-off
configurations are those of commit bd2c3b8, from which all three levels
were run (runs 23 to 25); the release commit adds only documents, run
records and recorded figures. Every level's routed block is that of its
release, byte for byte.

- The Liberty models time each port's wire as flat timing does behind the
  constraints' BUFx2. The sign-off timer times the routed block behind the
  driver and from ideal edges (flow/port_wires.tcl), and each arc that the
  model's timer made optimistic gets the difference as pessimism, port by
  port (flow/model_ports.py). The worst optimism falls from 6.1 to 0.34 ps
  at the grade, from 0.6 to 0.09 ps at `isernia` and from 0.4 to 0.13 ps at
  the compact derivative, and the comparison gives per group the largest
  pessimism beside the worst optimism.
- The constraints of each mode are exported once for SS and once for FF by
  the sign-off timer, and read back against the level's own in the views
  step, which fails on any difference of worst slack or endpoint count in a
  path group (`make change-views-readback-bad` shows it failing).
- The shift mode of release 1.2's change at `isernia` and `isernia_1200` is
  timed and exported with the ring reset crossing into
  `u_ring_active_sync`, in its sign-off configuration too, so those two
  configurations were recorded again and run with `--release`.

## Release 1.3

Release 1.3 adds the compact derivative `isernia_compact` and is commit
83ef12b. Its flow, constraints and sign-off configurations are those of commit
3378e59, from which all three levels were run (runs 20 to 22); the release
commit adds only documents, run records, recorded figures and pictures.

- The level is built from release 1.2's RTL (the repository's RTL with
  eco/rtl.patch, as make applies it), runs every bench test of the change,
  and has the limits of `isernia` with the die at most 20,860 um2
  (signoff/isernia_compact.toml and its locked limits). Its constraints of
  both modes name the ring reset synchronizer's crossing.
- The outline is 58 by 58 steps: core 156.60 x 125.28 um, die 160.92 x
  129.60 um (20,855.2 um2, 22.2% below `isernia`), from 64.06% starting
  utilization of its own synthesis (doc/specification.rst, section Compact
  derivative isernia_compact). 12 um bank channels leave 10,782 um2 of free
  rows; the hasher has a region of its own; every port buffer stands at its
  pin; 484 spare cells in 44 clusters are placed with the logic, named and
  counted as in release 1.2.
- The timing model of every level now takes the sign-off timer's slews at
  gates with an input held constant, which fixes the grade's
  `m_result_tvalid` arc, and the model comparison fails on optimism beyond
  1.0 ps (runs/12_compact.rst, section Timing model).
- New measurements: `make region-density`, `make unit-areas`,
  `make port-clock` and `make congestion-map`, and two more bad-input runs,
  `make model-compare-bad` and `make port-clock-bad`.

## Release 1.2

Release 1.2 makes the change of finding D5 in metal only, on a base with
spare cells, at both levels, and is commit 49d198b. Its
flow, constraints, patches and sign-off configurations are those of commit
a2d929a, from which both levels were run (runs 16 and 17); the release
commit adds only documents, run records and pictures. `make signoff` builds
release 1.1's routed block with the release 1.1 scripts (its final DEF is
byte for byte that of release 1.1 at both levels), places the spares into
it (`make base`), derives the patch from the netlist of the changed RTL and
makes it on the base's spares (`make change`), and signs off the base and
the change with the project's own checks. The change:

- `batch_open` holds through a core reset alone and is cleared only by a
  reset of both domains, with `ring_rst_n` brought into the core clock by a
  two-stage synchronizer (`u_ring_active_sync`). A core reset that cuts a
  batch leaves it open, so its remaining beats are discarded and the next
  start command waits for its `tlast`.
- STATUS[13] shows `batch_open`, so the control software sees a cut batch
  and can have the sender close it with an empty batch.
- Ports, latency (8 cycles) and throughput (3.24 and 4.00 codes per cycle)
  are unchanged.

The spares are clusters of two flip-flops, two NAND2, two NOR2, two
inverters, an AO21 and a buffer, with a tie cell, on an even grid over the
core and around the probe input and the ring node (doc/specification.rst,
section Release 1.2). The change takes five of them at `isernia` and six at
the grade, and reroutes only the touched nets on M2 to M4, so the grid, the
reserved tracks and the M5 to M7 masks are those of the base. Three routing
attempts led there (runs/11_release_1_2.rst).

- `make signoff SIGNOFF_ARGS=--record` (run 17): SIGNOFF PASS isernia_base,
  29 passed, and SIGNOFF PASS isernia_eco, 29 passed, every project check
  passing; the release run: SIGNOFF PASS isernia_eco, 30 passed.
- `make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record` (run 16): SIGNOFF
  PASS isernia_1200_base, 29 passed, and SIGNOFF PASS isernia_1200_eco, 29
  passed, every project check passing; the release run: SIGNOFF PASS
  isernia_1200_eco, 30 passed.

Runs 14 and 15 (commits 6c20601 and 82f8856) came before: run 14 signed off
`isernia` with the same layout, and run 15 failed the grade's change, as
Status says.

## Release 1.1

Release 1.1 adds the speed grade `isernia_1200` and is commit 98b6bb8.
Its RTL is that of commit 29ac56d, unchanged, and its flow, constraints and
sign-off configurations are those of commit f8b0b6e; the release commit adds
only documents and run records. From one clean checkout of f8b0b6e with an
empty HOME (runs/10_release_1_1.rst):

- `make signoff SIGNOFF_ARGS=--record` (run 12): SIGNOFF PASS isernia, 28
  passed, every project check passing, the final DEF byte for byte that of
  release 1.0 and the recorded figures unchanged; the release run: SIGNOFF
  PASS isernia, 29 passed.
- `make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record` (run 13): SIGNOFF
  PASS isernia_1200, 28 passed, every project check passing, the layout and
  figures of run 11; the release run: SIGNOFF PASS isernia_1200, 29 passed.

The open items of release 1.1 were those of release 1.0 (below) and the
speed grade's edge-fed drop, its routing with `isernia`'s pins, its model's
`m_result_tvalid` and the mutant that survived at 833 ps.

## Release 1.0

Release 1.0 is commit 9d71994. Its RTL is that of commit 29ac56d, and its
flow, constraints and sign-off configuration are those of commit 534cfb1. A
last whole `make signoff` from a clean checkout of 9d71994, with an empty
HOME (run 7), ended in SIGNOFF PASS (28 checks passed, 5 not applicable)
with every project check passing, in 1,697 s. It rebuilt a layout equal to
that of run 6, with the same DEF and the same recorded figures, so the
figures above hold for the release. The release run of the same layout
(run 6) passed with no item open.

The items that remain open in release 1.0 are those listed under Status:
the edge-fed IR drop, the rate of four window groups, the typical-only macro
views, the single set of extraction rules and the sampled DRC deck, the
unsimulated metastability, five surviving mutants and finding D5.

## Hand-off views

`make signoff` builds release 1.2's views into build/change/views
(`make change-views`), and `make views` those of release 1.1 into
build/views; doc/integration.rst describes them. `make LEVEL=isernia_1200 views` builds
the speed grade's views into build/isernia_1200/views (release 1.2's into
build/isernia_1200/change/views), named `isernia_1200`
in place of `isernia` (for example `isernia_1200_slow.lib`).
`make LEVEL=isernia_compact views` builds the compact derivative's views into
build/isernia_compact/views, named `isernia_compact`; `make signoff` of that
level builds them too.

| view | file |
|---|---|
| GDS | `isernia.gds` (the macros are empty cells of their names) |
| Abstract LEF, with a blockage on each reserved M7 track | `isernia.lef` |
| Liberty timing model at SS, TT and FF | `isernia_slow.lib`, `isernia_typical.lib`, `isernia_fast.lib` |
| Netlist with the scan chains | `isernia.v` |
| Parasitics at each corner | `isernia_slow.spef`, `isernia_typical.spef`, `isernia_fast.spef` |
| Constraints of each mode at SS and FF, written by the sign-off timer and read back against the block's own | `isernia_func_slow.sdc`, `isernia_func_fast.sdc`, `isernia_shift_slow.sdc`, `isernia_shift_fast.sdc`, `readback_func/sdc_readback.txt`, `readback_shift/sdc_readback.txt` |
| Stack script | `flow/stack.tcl` (`make kit` writes the seven-layer kit into build/kit) |
| Per-layer count of reserved, power and signal tracks | `track_count.txt` (`make check-layout-targets`) |
| Timing model against the flat block | `model_compare.txt` (`make model-compare`) |
| Port wires behind the driver and from an ideal edge, and the pessimism added to the model | `port_wires_slow.txt`, `port_wires_typical.txt`, `port_wires_fast.txt` |

## Building

The test command, which CI runs on every landing:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state reset check, synthesis, the layout flow through global
placement, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed design, the floorplan check, the scan-shift
check and the bad-input runs of the project's own checks, then the speed
grade's lock, design and bench checks at its period and its early sign-off
on its synthesized netlist, then the changed RTL of release 1.2 with its
bench (lock, design, bench, mutants and coverage at 943 ps, and lock, design
and bench at 833 ps), its four-state reset run, and the cut-batch test on
the changed RTL and on release 1.1's, where it must fail, and last the
compact derivative's lock and design checks, its early sign-off on its
placed design and its floorplan check. It ends with one line
`N passed, N failed`.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching |
| `make route` | clock tree, routing, ECO and the final database, netlist and GDS |
| `make views` | the hand-off views in build/views |
| `make pictures` | the layout picture and the grid picture of the routed block |
| `make base` | release 1.1's routed block with the spare cells, in build/base |
| `make change` | the change of release 1.2 in metal on the base, in build/change |
| `make signoff` | the whole flow, the base and the change, and a full sign-off run of the base and of the change with the project's own checks (`SIGNOFF_ARGS=--record` or `--release` passes options to the runs) |
| `make signoff-release-1.1` | release 1.1's layout signed off alone, as it was released |
| `make model` | the two protocol models (not part of CI) |
| `make region-density` | placed cell density in each planned region (compact derivative) |
| `make unit-areas` | placed cell area by unit of a layout (`UNIT_DEF=...`) |
| `make port-clock` | clock insertion delay and skew at the port registers at SS |
| `make congestion-map` | congestion map of the placement, drawn by OpenROAD's global router |
| `make model-compare-bad`, `make port-clock-bad` | the model comparison and the port clock measurement on bad inputs, where they must fail |
| `make change-views-readback-bad` | the read-back of the exported constraints on copies without a bound or without `ring_clk`, where it must fail (a step of `make signoff`) |
| `make LEVEL=isernia_1200 change-model-compare-raw-bad` | the model comparison on the grade's model as the timer wrote it, from ideal edges, where it must fail (a step of that level's `make signoff`) |
| `python3 scripts/model_residue.py build/change/views` | the pessimism added for the port wires, and the sources of the model's remaining optimism |

`LEVEL=isernia_1200` on any of these builds the speed grade into
build/isernia_1200, for example `make LEVEL=isernia_1200 signoff`. Its
floorplan takes the pins of `isernia`'s placed block, which it builds first.
`LEVEL=isernia_compact` builds the compact derivative into
build/isernia_compact; its `make signoff` lays it out whole from the changed
RTL, with its spares, and runs one sign-off with the project's own checks.
`make path-classes` counts the failing setup paths of a routed block by
class.

Results go to build/, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes. The changed RTL, bench, model
and four-state bench of release 1.2 are patches in eco/, which make applies
to a copy in build/eco/src; rtl/, tb/ and model/ stay those of release 1.1.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only
  SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in
  tools/README.rst, which also gives their versions and which tool runs each
  step.
- OpenROAD, OpenSTA and KLayout (pictures, timing comparisons, layout checks,
  GDS merge), Verilator, Python 3 and Tcl 8.6.
- The ASAP7 kit and the OpenROAD flow's asap7 platform as installed
  (`$FLOW_HOME/platforms/asap7`).
- For `make model` only: the Murphi model checker rumur (Debian package).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification, with its floorplan, clocking, corners, supply feed, the speed grade, the spares and change of release 1.2 and the compact derivative |
| doc/interface.rst | ports, beat formats, result row, registers, resets and ordering rules |
| doc/integration.rst | notes for chip integration, the hand-off views, the timing model and its comparison, the exported constraints, the supply feed and the track count |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/models.rst | the reference model, the throughput table and the protocol models |
| runs/ | the run table and a record of each run that decided something |
