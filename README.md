# Isernia-CTJ

Isernia-CTJ is one slice of the dictionary-code join of an in-memory analytics
processor. It hashes the build-side dictionary with a GF(2^64) multiply into a
two-choice, four-way bucketed table, translates every probe-side code into a
build-side index through that table, and then answers probe codes at up to
four per cycle from four translation banks and four bitmap banks, returning
rows in order through a reorder window. The block `isernia` is built in ASAP7
on a seven-layer stack (M1 to M7) for a 943 ps core clock at SS, 0.63 V,
100 C, with ten SRAM macros and 49,251 placed cells. Its speed grade
`isernia_1200` is the same RTL, pins and outline laid out for an 833 ps
(1.20 GHz) core clock.

![routed block: cells in grey, the ten macros named, build and probe stream pins on the west edge in green, result pins on the east edge in orange, ring, scan, clock and reset pins on the south edge in blue](runs/layout.png)

The picture shows the routed block without M6 and M7: the value and code
macros of the hash table in the north-west, the translation banks (XLAT) along
the north edge and the bitmap banks in the south-east, with the streams
entering on the west and the results leaving on the east. The M6 and M7 grid
is drawn in runs/grid.png. Both are drawn by `make pictures` from the final
DEF of commit 534cfb1.

## Targets and results

The figures of `isernia` come from the whole `make signoff` run from a clean
checkout of commit 534cfb1 (run 6 in runs/runs.rst, recorded in
runs/signoff.csv and runs/07_release_signoff.rst), and from the project's own
checks in that run. Its layout has not changed since: the release commit
9d71994 (run 7) rebuilt the same final DEF. The figures of `isernia_1200`
come from run 11 (runs/09_grade_layout.rst), the whole
`make LEVEL=isernia_1200 signoff` of commit 1eb8b49, recorded in
runs/signoff.csv. Each level is one flat layout, so the sign-off command's
timing of the flat block is the flat timing.

| Target | Specification | `isernia` | `isernia_1200` |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | 943 ps (`isernia`), 833 ps (`isernia_1200`) | setup +57.9 ps, hold +12.3 ps | setup +33.6 ps, hold +10.5 ps |
| Ring clock and scan shift | 10 ns | setup +735 ps in shift at SS | setup +619 ps in shift at SS |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles | 8 cycles |
| Uniform random codes | at least 3 codes per cycle | 3.24 | 3.24 |
| Single hot code | 4 codes per cycle | 4.00 | 4.00 |
| Reorder window | 4 to 12 groups | 8 groups (runs/01_window_depth.rst) | 8 groups |
| Size | about 50,000 placed cells, at most 100,000 | 49,251 placed, 41,678 synthesized | 49,323 placed, 42,022 synthesized |
| Outline | rectangle 1.25:1, 50% starting utilization, die at most 26,809 um2 | die 182.52 x 146.88 um (26,808.5 um2), core 1.250, 49.45% at the floorplan | same die and core, 49.58% at the floorplan |
| Pin sides and positions | streams west, results east, ring south; the grade keeps `isernia`'s pins | 627 of 627 pins on their edge | the same 627 pin positions |
| Layers | M1 to M7 only | no shape above M7 | no shape above M7 |
| Reserved M7 tracks | every third track empty | 0 of 951 hit | 0 of 951 hit |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% | 11.5% |
| SLVT share | at most 32% of cells | 0.8% (370 cells) | 2.4% (1,190 cells) |
| Static IR drop | at most 3% per rail, macros at 10 and 4 mW (11.4 and 4.6 mW in the grade) | 0.89% (estimate, M7 pins held at the supply) | 1.02% (estimate, as for `isernia`) |
| Power at TT, workload run | none | 88.0 mW (estimate) | 100.6 mW (estimate) |
| Router and DRC violations | none | 0 and 0 | 0 and 0 |
| Line and branch coverage | at least 90% | 99.3% and 98.6% | 99.3% and 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 16 of 20 (runs/06_mutant_survivors.rst) | 29 of 30, 15 of 20 |

![routed speed grade: the same macros and pins, its own cell placement](runs/layout_isernia_1200.png)

The speed grade's routed block has the macros, pins and grid of `isernia`
and its own placement of cells (run 11, drawn by
`make LEVEL=isernia_1200 pictures`).

## Status

Both levels are signed off. For `isernia`, the whole `make signoff` from a
clean checkout of commit 534cfb1, with an empty HOME, ended in SIGNOFF PASS
(28 checks passed, 5 not applicable), and every project check in it passed:
four-state reset, scan shift through all eight chains on the routed netlist,
layout targets and the track count, hold on best-case wires, the hand-off
views, the timing model against the flat block, and the pictures. The same
build passed `signoff run signoff/isernia.toml --release` (SIGNOFF PASS, 29
checks passed, 5 not applicable). For `isernia_1200`, the whole
`make LEVEL=isernia_1200 signoff` of commit 1eb8b49 (run 11) ended in
SIGNOFF PASS (28 checks passed) with every project check passing, and a
clean checkout of f8b0b6e gave the same for both levels and passed both
release runs (runs 12 and 13). No item is
pending at either level. The RTL is frozen at commit 29ac56d; the speed
grade changed no RTL, and `isernia`'s final DEF, built again with the
scripts of both levels, is that of release 1.0.

Closed: the RTL of every unit and its testbench, the reference and protocol
models, the constraints of both modes and both levels, the seven-layer stack
script, the flow from synthesis to GDS with its ECO stage, and the hand-off
views of both levels.

Open and known weak points:

- Fed only at its edges, as the seven-layer stack allows, the block drops
  17.96% of the supply with the M7 strap ends alone and 10.28% with the M6
  strap ends too, against the 3% limit (estimates, sign-off IR check with
  moved feed points). The M6 straps end 3.1 to 4.4 um inside the outline, and
  by a sheet-model estimate no grid within its quarter of the free M6 and M7
  tracks gets below about 5.5%, because the 0.032 um M7 straps are the top
  of the stack. The signed-off figure holds the M7 pins at the supply. See
  doc/specification.rst, section Supply feed.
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
  a bounded delay. The scan-shift crossings are taken on their written reason.
- Five mutants survive, within the bars. runs/06_mutant_survivors.rst gives
  the reason for each, reasoned from the RTL and not proved. At the grade's
  period a sixth survives (`rtl/ring_node.sv:250`, `first_round` inverted),
  which the `resets` run catches at 943 ps but not at 833 ps; the bench is
  locked for the grade, so no run was added (runs/09_grade_layout.rst).
- The speed grade drops 11.90% of the supply fed at the M7 and M6 strap ends,
  against 10.28% for `isernia`, since it draws 143.7 mA a rail.
- With `isernia`'s pins, the grade's global routing ended with overflow on 51
  gcell edges (none short of tracks), which detailed routing cleared, and
  its wire length is 16% above that of its layout with pins of its own.
- The grade's Liberty model gives a clock-to-output of `m_result_tvalid`
  2.0 ps shorter than its flat timing at SS (doc/integration.rst, section
  Speed grade isernia_1200).
- After a core reset the sender cannot see when an interrupted batch has
  drained (finding D5 in doc/design_review.rst, partly fixed).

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

The open items of release 1.1 are those listed under Status.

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

`make views` builds the views into build/views from a clean checkout, and
doc/integration.rst describes them. `make LEVEL=isernia_1200 views` builds
the speed grade's views into build/isernia_1200/views, named `isernia_1200`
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
on its synthesized netlist, and ends with one line `N passed, N failed`.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching |
| `make route` | clock tree, routing, ECO and the final database, netlist and GDS |
| `make views` | the hand-off views in build/views |
| `make pictures` | the layout picture and the grid picture of the routed block |
| `make signoff` | the whole flow and a full sign-off run with the project's own checks (`SIGNOFF_ARGS=--record` or `--release` passes options to the run) |
| `make model` | the two protocol models (not part of CI) |

`LEVEL=isernia_1200` on any of these builds the speed grade into
build/isernia_1200, for example `make LEVEL=isernia_1200 signoff`. Its
floorplan takes the pins of `isernia`'s placed block, which it builds first.
`make path-classes` counts the failing setup paths of a routed block by
class.

Results go to build/, which may be a link to a cache folder. Each stage
reruns when the content of its inputs changes.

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
| doc/specification.rst | the specification, with its floorplan, clocking, corners, supply feed and the speed grade |
| doc/interface.rst | ports, beat formats, result row, registers, resets and ordering rules |
| doc/integration.rst | notes for chip integration, the hand-off views, the timing model comparison, the supply feed and the track count |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/models.rst | the reference model, the throughput table and the protocol models |
| runs/ | the run table and a record of each run that decided something |
