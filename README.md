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
a core reset stays open, and STATUS[13] shows it.

![routed block: cells in grey, the ten macros named, build and probe stream pins on the west edge in green, result pins on the east edge in orange, ring, scan, clock and reset pins on the south edge in blue](runs/layout.png)

The picture shows release 1.2's routed block without M6 and M7: the value
and code macros of the hash table in the north-west, the translation banks
(XLAT) along the north edge and the bitmap banks in the south-east, with the
streams entering on the west and the results leaving on the east. The spare
clusters are marked in runs/spares_isernia.png and the M6 and M7 grid is
drawn in runs/grid.png (unchanged since release 1.0, since the change keeps
every layer from M5 up). The pictures are drawn by `make signoff` from the
final DEF of run 17 (`isernia`) and run 16 (`isernia_1200`).

## Targets and results

The figures of release 1.2 come from the whole `make signoff` of each level
from commit a2d929a, each in a fresh clone with an empty build folder and an
empty HOME: `isernia` in run 17 and `isernia_1200` in run 16, recorded in
runs/signoff.csv and runs/11_release_1_2.rst, and from the project's own
checks in those runs.
Release 1.1's figures come from runs 12 and 13. Each level is one flat
layout, so the sign-off command's timing of the flat block is the flat
timing.

| Target | Specification | `isernia` 1.2 | `isernia` 1.1 | `isernia_1200` 1.2 | `isernia_1200` 1.1 |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | 943 ps (`isernia`), 833 ps (`isernia_1200`) | setup +57.7 ps, hold +12.3 ps | +57.9 ps, +12.3 ps | setup +34.1 ps, hold +10.5 ps | +33.6 ps, +10.5 ps |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles | 8 | 8 cycles | 8 |
| Uniform random codes | at least 3 codes per cycle | 3.24 | 3.24 | 3.24 | 3.24 |
| Single hot code | 4 codes per cycle | 4.00 | 4.00 | 4.00 | 4.00 |
| Size | about 50,000 placed cells, at most 100,000 | 49,237 function cells and 506 spares, 41,863 synthesized | 49,251, 41,678 | 49,309 function cells and 495 spares, 41,906 synthesized | 49,323, 42,022 |
| Outline | die at most 26,809 um2, 1.25:1 | 182.52 x 146.88 um (26,808.5 um2) | same | same | same |
| Pins | streams west, results east, ring south; the grade keeps `isernia`'s pins | 627 of 627 on their edge, unchanged | same | the same 627 positions, unchanged | same |
| Layers | M1 to M7 only | no shape above M7 | same | no shape above M7 | same |
| Reserved M7 tracks | every third track empty | 0 of 951 hit | 0 of 951 | 0 of 951 hit | 0 of 951 |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% | 11.5% | 11.5% | 11.5% |
| SLVT share | at most 32% of cells | 0.7% (370 of 49,757) | 0.8% | 2.4% (1,190 of 49,818) | 2.4% |
| Static IR drop | at most 3% per rail | 0.89% (estimate) | 0.89% | 1.02% (estimate) | 1.02% |
| Power at TT, workload run | none | 88.0 mW (estimate) | 88.0 mW | 100.6 mW (estimate) | 100.6 mW |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | at least 90% | 99.3% and 98.6% | 99.3% and 98.6% | 99.3% and 98.6% (changed RTL at 0.833 ns) | 99.3% and 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 15 of 20 |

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

Release 1.2 is signed off at both levels from commit a2d929a. From a fresh
clone each, with an empty build folder and an empty HOME, one whole
sign-off at a time, `make signoff SIGNOFF_ARGS=--record` built release
1.1's routed block, the base and the change and signed off the base and the
change with every project check:

- `isernia` (run 17): SIGNOFF PASS isernia_base, 29 passed, and SIGNOFF
  PASS isernia_eco, 29 passed; the release run gave SIGNOFF PASS
  isernia_eco, 30 passed.
- `isernia_1200` (run 16): SIGNOFF PASS isernia_1200_base, 29 passed, and
  SIGNOFF PASS isernia_1200_eco, 29 passed; the release run gave SIGNOFF
  PASS isernia_1200_eco, 30 passed.

The frozen check of each base against release 1.1's routed block
(placement, pins, outline) and of each change against its base (base
layers, pins, outline, and the layers M5 to M7 with their vias) passed at
both levels. No check is listed as pending. The repository's RTL stays
that of release 1.1 (commit 29ac56d), and the change is the patch
eco/rtl.patch.

An earlier whole run of the grade (run 15, commit 82f8856) failed equiv,
rtl and gatesim on `batch_open`: the patch had tapped a net that random
words alone had shown equal to the reset, and which holds a rare AND term
besides. The patch now also asks for equal support (commit 04724f7), which
leaves `isernia`'s patch as it was.

Closed: the RTL of every unit and its testbench, the reference and protocol
models, the constraints of both modes and both levels, the seven-layer stack
script, the flow from synthesis to GDS with its ECO stage, the spare stage
and the metal-only change of both levels, and the hand-off views of both
levels. Finding D5 is closed: the cut-batch test fails on release 1.1's RTL
(`make check-cut-batch-bad`) and passes on the change.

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
  drops 11.90% fed in the same way.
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
- The grade's Liberty model gives a clock-to-output of `m_result_tvalid`
  2.0 ps shorter than its flat timing at SS (doc/integration.rst, section
  Speed grade isernia_1200).
- The hand-off views of release 1.2 are built from the change; the exported
  constraints are release 1.1's, whose bound on every path from `ring_rst_n`
  covers the new crossing without naming it.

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

| view | file |
|---|---|
| GDS | `isernia.gds` (the macros are empty cells of their names) |
| Abstract LEF, with a blockage on each reserved M7 track | `isernia.lef` |
| Liberty timing model at SS, TT and FF | `isernia_slow.lib`, `isernia_typical.lib`, `isernia_fast.lib` |
| Netlist with the scan chains | `isernia.v` |
| Parasitics at each corner | `isernia_slow.spef`, `isernia_typical.spef`, `isernia_fast.spef` |
| Constraints of each mode | `isernia_func.sdc`, `isernia_shift.sdc` |
| Stack script | `flow/stack.tcl` (`make kit` writes the seven-layer kit into build/kit) |
| Per-layer count of reserved, power and signal tracks | `track_count.txt` (`make check-layout-targets`) |
| Timing model against the flat block | `model_compare.txt` (`make model-compare`) |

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
the changed RTL and on release 1.1's, where it must fail. It ends with one
line `N passed, N failed`.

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

`LEVEL=isernia_1200` on any of these builds the speed grade into
build/isernia_1200, for example `make LEVEL=isernia_1200 signoff`. Its
floorplan takes the pins of `isernia`'s placed block, which it builds first.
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
| doc/specification.rst | the specification, with its floorplan, clocking, corners, supply feed, the speed grade and the spares and change of release 1.2 |
| doc/interface.rst | ports, beat formats, result row, registers, resets and ordering rules |
| doc/integration.rst | notes for chip integration, the hand-off views, the timing model comparison, the supply feed and the track count |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/models.rst | the reference model, the throughput table and the protocol models |
| runs/ | the run table and a record of each run that decided something |
