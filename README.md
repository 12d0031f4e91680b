# Isernia-CTJ

Isernia-CTJ is one slice of the dictionary-code join of an in-memory analytics
processor. It hashes the build-side dictionary with a GF(2^64) multiply into a
two-choice, four-way bucketed table, translates every probe-side code into a
build-side index through that table, and then answers probe codes at up to
four per cycle from four translation banks and four bitmap banks, returning
rows in order through a reorder window. It is built in ASAP7 on a seven-layer
stack (M1 to M7) with ten SRAM macros and about 50,000 placed cells, at three
levels from one RTL: the block `isernia` for a 943 ps core clock at SS,
0.63 V, 100 C, its speed grade `isernia_1200` with the same pins and outline
for 833 ps (1.20 GHz), and the compact derivative `isernia_compact` with
`isernia`'s clock on a die 22.2% smaller (160.92 x 129.60 um). Release 2.1
mends four faults of release 2.0's RTL at the ports and registers (a ready
and a valid that stayed high for one edge of a reset, STATUS states in
between around a start command, and a probe code answered from another
partition's entry) and lays every level out anew on the mended RTL, with
release 2.0's pins and outline.

![routed block: cells in grey, the ten macros named, build and probe stream pins on the west edge in green, result pins on the east edge in orange, ring, scan, clock and reset pins on the south edge in blue](runs/layout.png)

The picture shows `isernia`'s routed block of release 2.1 without M6 and M7:
the value and code macros of the hash table in the north-west, the
translation banks (XLAT) along the north edge and the bitmap banks in the
south-east, with the streams entering on the west and the results leaving on
the east. The spare clusters are marked in runs/spares_isernia.png, and the
M6 and M7 grid is drawn in runs/grid.png. The speed grade
(runs/layout_isernia_1200.png) has the same macros, pins and grid and its
own placement. The pictures are drawn by `make signoff` in run 49
(`isernia`) and run 50 (`isernia_1200`).

![routed compact derivative: the same ten macros on the smaller outline, the stream pins below the value macro on the west edge, the result pins on the east edge](runs/layout_isernia_compact.png)

The compact derivative keeps the topology on a core of 156.60 x 125.28 um,
with its own pins, 12 um bank channels and the hasher in a region of its
own. The picture is drawn by `make LEVEL=isernia_compact signoff` in run
51.

## Targets and results

The figures of release 2.1 come from the whole `make signoff
SIGNOFF_ARGS=--record` of each level (`isernia` in run 49,
`isernia_1200` in run 50 and `isernia_compact` in run 51), one whole
sign-off at a time in one checkout whose build folder started empty, with
the RTL, flow, constraints and sign-off configurations of commit f570f65,
recorded in runs/signoff.csv and runs/16_release_2_1.rst, and from the
project's own checks in those runs. Release 2.0's figure stands in
parentheses where it differs. Each level is one flat layout, so the sign-off
command's timing of the flat block is the flat timing.

| Target | Specification | `isernia` | `isernia_1200` | `isernia_compact` |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | 943 ps (`isernia`, `isernia_compact`), 833 ps (`isernia_1200`) | setup +53.8 ps (+47.6), hold +12.2 ps (+8.3) | setup +50.6 ps (+50.3), hold +9.1 ps (+9.8) | setup +54.4 ps (+56.3), hold +8.7 ps (+7.9) |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles, but 10 or 11 for a probe beat taken one or two edges after a start command (open, see Status) | the same | the same |
| Uniform random codes | at least 3 codes per cycle, sustained | 3.20 sustained (cycle model, 8,192 beats from the 1,024th); 3.24 in the bench's workload run (512 beats from the first handshake) | the same | the same |
| Single hot code | 4 codes per cycle | 4.00 | 4.00 | 4.00 |
| Size | about 50,000 placed cells, at most 100,000 | 49,933 function cells (49,677) and 484 spares (506), 42,094 synthesized (41,863) | 48,764 (48,810) and 495 (506), 41,966 synthesized (41,906) | 50,661 (49,538) and 495 (484), 42,094 synthesized (41,863) |
| Outline | die at most 26,809 um2 (`isernia_compact`: 20,860 um2), 1.25:1 | 182.52 x 146.88 um, equal to release 1.4's by the frozen check | the same | 160.92 x 129.60 um, equal to release 1.4's |
| Pins | release 1.4's positions | 627 of 627 equal to release 1.4's table (frozen check and pin comparison of DEF and abstract) | the same | the same, against its own table |
| Utilization, cells and macros over the core | at most 51% at the floorplan (`isernia_compact`: 63 to 65%) | 49.55% at the floorplan, 55.62% placed | 49.63%, 55.42% | 64.16%, 72.19% |
| Global-route overflow before detailed routing | none | 0 edges | 0 edges | 0 edges |
| Layers | M1 to M7 only | no shape above M7 | no shape above M7 | no shape above M7 |
| Reserved M7 tracks | every third track empty | 0 of 951 hit | 0 of 951 hit | 0 of 838 hit |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% | 11.5% | 11.6% |
| SLVT share | at most 32% of cells | 0.8% (407 of 50,417) | 2.5% (1,212 of 49,259) | 1.2% (626 of 51,156) |
| Static IR drop | at most 3% per rail | 0.89% (estimate) | 1.02% (estimate) | 0.88% (estimate) |
| Power at TT, workload run | none | 88.0 mW (estimate) | 100.6 mW (estimate) | 88.2 mW (estimate) |
| Clock skew, sign-off; port registers | none | 31.6 ps; 32.2 ps over the 650 stream port registers, reached 220 to 252 ps after `clk` | 21.9 ps; 10.0 ps over 648, 222 to 232 ps | 36.7 ps (26.2); 33.9 ps over 649, 234 to 268 ps |
| Scan chains | every flip-flop of the function on a chain (the spare flip-flops are not) | 8 chains, 9,029 flip-flops (8,989), `u_ring_active_sync` on chain 3 | 9,029, on chain 3 | 9,029, on chain 0 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | at least 90% | 99.3% and 98.6% | 99.3% and 98.6% | 99.3% and 98.6% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Timing model against the flat block, `func` and `shift` | not optimistic beyond 1.0 ps | `func` at most 0.04 ps optimistic (0.12), `shift` at most 0.27 ps (0.10) | `func` at most 0.11 ps (0.07), `shift` at most 0.28 ps (0.07) | `func` at most 0.19 ps (0.45), `shift` at most 0.48 ps (0.53) |
| Exported constraints against the level's own | none | equal worst setup and hold slack and endpoints in every path group, both modes, SS and FF, and every bounded crossing named | the same | the same |

## Status

Release 2.1 mends four faults of release 2.0's RTL and lays all three levels
out anew on it (runs/16_release_2_1.rst). The RTL, flow, constraints and
sign-off configurations of the runs below are those of commit f570f65
(`isernia`'s run began at 0577026, which differs only in the reference
model, not among the sign-off command's inputs). In one checkout whose build
folder started empty, one whole sign-off at a time:

- `isernia` (run 49), `make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS
  isernia, 29 passed (lock included), with all 18 project steps passing.
- `isernia_1200` (run 50), `make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record`: SIGNOFF PASS isernia_1200, 29 passed, with all 18
  project steps passing.
- `isernia_compact` (run 51), `make LEVEL=isernia_compact signoff
  SIGNOFF_ARGS=--record`: SIGNOFF PASS
  isernia_compact, 29 passed, with all 18 project steps passing.

The release runs, `signoff run signoff/LEVEL.toml -j 8 --release`, each in
an output folder of its own in the same build folders, read the recorded
layouts unchanged and the figures that the record runs wrote to
runs/signoff.csv (commit c4c3fb2): SIGNOFF PASS isernia, SIGNOFF PASS
isernia_1200 and SIGNOFF PASS isernia_compact, 30 passed each. Release 2.1
is commit c4c3fb2, whose RTL, flow, constraints and sign-off configurations
are those of f570f65; the later commits add only documents, run records and
pictures.

The grade's and the compact level's project steps other than the sign-off
run were first run beside the earlier levels' sign-off runs, in the same
build folders, and their `make signoff` runs found the views, the model
comparison and the pictures up to date and ran every other step again.

No check of the sign-off command is listed as pending, and no limit was
changed.

Closed in release 2.1:

- `s_build_tready` and `ring_out_valid` are low from the first edge at which
  their domain's reset is in effect (the third rising edge after the pin
  falls, or in test mode every edge with the pin low), gated with the reset
  as `s_probe_tready` and `m_result_tvalid` were; no other output port takes
  a handshake from a register that a reset clears one edge late.
- STATUS, ENTRIES and ACTIVE_KEY show every change of a start command from
  one edge on, so a read shows the state before it or after it.
- A probe code reads the banks only when its partition is the load's, so a
  code of PARTITION outside the load's partition, after a PARTITION write or
  a ring reset, answers as no match. The reference model had the same fault
  and is mended too.
- The bench checks every handshake port from the first edge at which the
  design's reset is in effect and fails a beat transferred there; a start
  command offered at the first edge of a core reset and ring words at the
  first edge of a ring reset (both modes), STATUS read back to back across
  150 start commands, and the partition case above each fail on release
  2.0's RTL and pass on release 2.1's.
- Every level ends global routing with no edge over before detailed routing;
  the grade now pads its window band as `isernia` does, and the compact
  level pads its band from 75.60 um to the core's east edge.

Open and known weak points:

- A probe beat accepted one or two edges after a start command, while the
  start checks that the probe side is idle (`s_probe_tready` is registered
  and still high there), waits in the probe input through the three cycles
  before the start gives way, so its result becomes valid at the eleventh
  or tenth edge instead of the eighth. That breaks the latency rule of
  doc/interface.rst (section Result stream) and, at the eleventh edge, the
  requirement of at most 10 cycles. A separate testbench outside the
  repository found it on release 2.1's RTL and on release 2.0's; the
  project's bench did not catch it. Release 2.1 was limited to the four
  faults, so it is not mended.
- Fed only at its edges, as the seven-layer stack allows, the block drops
  17.97% of the supply with the M7 strap ends alone and 10.30% with the M6
  strap ends too, against the 3% limit (estimates on release 2.1's layout,
  sign-off IR check with moved feed points, run 52 in
  runs/16_release_2_1.rst). The M6 straps end 3.1 to 4.4 um inside the
  outline, and by a sheet-model estimate no grid within its quarter of the
  free M6 and M7 tracks gets below about 5.5%, because the 0.032 um M7 straps
  are the top of the stack. The signed-off figure holds the M7 pins at the
  supply. See doc/specification.rst, section Supply feed. The speed grade
  drops 11.72% and the compact derivative 18.53% and 10.47% fed in the same
  way (run 52).
- Four window groups cannot give the requirements' 2.5 codes per cycle. The
  cycle model gives 2.05, because a group holds its slot for 7 cycles, and
  six groups are needed (doc/specification.rst, section Reorder window). The
  block uses eight.
- The SRAM timing, power and IR-drop figures rest on typical-only macro views
  and the macro powers of the specification, and are estimates. The power run
  adds those powers to the macros' Liberty power, so its figure is
  pessimistic.
- ASAP7 has one set of extraction rules, so slow and fast corners share
  parasitics. The hold repair margin of 15 ps covers an assumed best-case
  wire corner (doc/specification.rst, section Corners and extraction). The
  kit's DRC deck runs on a sample of windows.
- Metastability is not simulated. A synchronizer resolving one edge late is
  simulated by moving the reset pin one `clk` cycle, which is the same as
  seen from the design, and the crossings rest on their structure and a
  bounded delay. The scan-shift crossings are taken on their written reason.
  In test mode the reset rules need three `clk` cycles on each side of a
  reset alone and four of overlap, because the core reset synchronizer is
  bypassed there and the ring reset synchronizer into `clk` is not.
- Five mutants survive at both periods, within the bars, the same five as in
  release 1.1 (two of them now at `probe_window.sv:218` and
  `ring_node.sv:247`, where the lines moved). The equivalence checker, run
  on the module that holds each in release 2.0, ended 'not equal' for four
  (each difference lies in a cycle or a state that the specification leaves
  free) and undecided for the clock gate's inverted reset, so all five stay
  listed with their counterexamples (runs/14_release_2_0.rst); the checker
  was not run on them again for release 2.1.
- A batch presented before a core reset is still lost, as every row in
  flight is, and must be sent again after the next start command. Beats
  accepted at the two edges between a reset pin's fall and the reset taking
  effect are lost with the reset, as the interface allows.
- The timing models assume the constraints' BUFx2 at every input and 5 fF
  at every output; a chip that drives a pin otherwise should time the pin's
  wire from the SPEF. Below the comparison's 1.0 ps tolerance release 2.1's
  models stay optimistic by up to 0.48 ps (the compact level's `shift` model
  at SS and FF); the rests were not traced.
- The layout stages (route, ECO, finish) extract without cut resistance,
  because the stack's technology LEF gives the cut layers none, so their
  repair, their final SPEF and the hold-wire-share check take vias as
  shorts, while sign-off times with them and passes. The hand-off views set
  each cut's resistance from the stack's RC file, and their models agree
  with the flat block on the hand-off SPEF within the tolerance; against the
  sign-off extraction, which reads 8% less capacitance, release 2.0's models
  read up to 19.9 ps optimistic, in both directions port by port, a cause
  not traced (run 39, runs/15_views_cut_resistance.rst), and release 2.1's
  were not compared with it. Release 2.1 was limited to the four faults, so
  the layout stages were left as they were.
- The window band between the bank rows stands above the mean density at
  the two full-size levels (54.1% against 45.7% at `isernia`, 53.1% against
  45.7% at the grade, both padded) with no global-route overflow; the plan's
  rule for that band was set for the compact level, where the band stands at
  67.6% against a mean of 68.2%.
- The congestion maps come from OpenROAD's own global router, since the
  flow's router draws no picture.
- The exported constraints come as one file per mode and sign-off corner,
  because the port budgets count from a register that the constraints pick
  per corner, and each file reproduces sign-off's timing at its own corner
  only.

## Release 2.1

Release 2.1 is a new layout of `isernia`, `isernia_1200` and
`isernia_compact` on RTL that mends four faults of release 2.0 at the ports
and registers (runs/16_release_2_1.rst). It is a whole new run of every
level, not an ECO: no ECO or metal-change script was written for it, and
none of an earlier release is needed by it. Function, ports, probe latency,
throughput, clocks, modes, port budgets, outlines, pin positions and the
locked limits are those of release 2.0, except for the four mended
behaviours (doc/interface.rst, sections Resets, Start command and Build,
bitmap and probe-entry parts).

- rtl/build_in.sv and rtl/ring_node.sv gate `s_build_tready` and
  `ring_out_valid` with the domain's reset; rtl/build_in.sv shows the state
  before a start command until the edge that leaves `START`; and
  rtl/probe_window.sv compares each code's partition with the load's before
  a row reads the banks.
- The scan chains hold 9,029 flip-flops, 40 more than release 2.0: the
  partition bits of the probe input's two code registers, which synthesis
  removed while nothing read them.
- The grade pads its window band with `isernia`'s box, and the compact
  level's padded box runs from 75.60 um to the core's east edge; the route
  stage takes the bank address nets after setup repair. Nine attempts led
  there (runs/16_release_2_1.rst).

## Release 2.0

Release 2.0 is a full-layer respin of `isernia`, `isernia_1200` and
`isernia_compact` from one RTL, signed off at all three levels: each gave
SIGNOFF PASS with `--release` (30 passed) from one clean clone of commit
7ea4964, after its `--record` run there (runs 34 to 36). Its RTL, flow,
constraints and sign-off configurations are those of commit 7ea4964. The
release commit is 2ec8636: it adds to 7ea4964 only documents, run records,
pictures and the figures that the record runs wrote to runs/signoff.csv,
which the release runs read.

Function, ports, probe latency (8 cycles), throughput (3.20 codes per cycle
sustained on uniform codes, 4.00 on a hot code), clocks, modes, port budgets, outlines, pin positions and the locked
limits are those of release 1.4.

- rtl/, tb/, model/ and the four-state reset bench hold release 1.2's change
  as written source, one statement per line.
- `u_ring_active_sync` is on a `clk` scan chain at every level, and
  `test_mode` bypasses only the two domain reset synchronizers
  (doc/specification.rst, section Full-layer respin, release 2.0).
- The bench adds the resets in test mode and the reset cases at the edges of
  the overlap and window rules, with a synchronizer resolving late
  (`make check-reset-edges`, and `make check-reset-edges-bad`, where each
  case shortened below its rule fails).
- Each level places its pins fixed from flow/pins/LEVEL.txt, written from
  release 1.4's routed DEF by scripts/pin_table.py, and spare cells with the
  logic: 506 at `isernia` and the grade, 484 at the compact level, about 1%
  in clusters named `spare_NN_KIND` (runs/spares_isernia.png,
  runs/spares_isernia_1200.png).
- Every level ends global routing with no edge over before detailed
  routing: `isernia` pads its window band, the grade puts its port buffers
  at their pins and keeps a buffer-only strip along the value macro's pin
  edge, and the compact level pads its window band. Every level holds its
  port buffers through repair. Eight attempts led there (runs/14_release_2_0.rst).
- Each level's views add a timing model of the `shift` mode, and the
  read-back of the exported constraints checks that each mode names the
  crossings into `u_ring_active_sync` and the ring handshake's synchronizers.

Each release is built from its own commit: check out the commit
named below, link build/ to an empty folder, and run `make signoff` (with
`LEVEL=isernia_1200` or `LEVEL=isernia_compact` for the other levels, from
release 1.1 and 1.3 on). Releases 1.2 to 1.4 build release 1.1's routed block,
place the spares into it and make the change of release 1.2 in metal from the
patches in their eco/ folder. With `SIGNOFF_ARGS=--release`, `make signoff`
applies the release bars, against the figures in that commit's
runs/signoff.csv.

| Release | Commit | Levels | Run record |
|---|---|---|---|
| 2.1, port and register faults mended | c4c3fb2 (flow f570f65) | all three, laid out anew | runs/16_release_2_1.rst |
| 2.0, full-layer respin | 2ec8636 (flow 7ea4964) | all three, laid out anew | runs/14_release_2_0.rst |
| 1.4, views corrected | cb841d4 (flow bd2c3b8) | all three, layouts of 1.2 and 1.3 | runs/13_port_wires.rst |
| 1.3, compact derivative | 83ef12b (flow 3378e59) | `isernia_compact` added | runs/12_compact.rst |
| 1.2, change in metal on spares | 49d198b (flow a2d929a) | `isernia`, `isernia_1200` | runs/11_release_1_2.rst |
| 1.1, speed grade | 98b6bb8 (flow f8b0b6e) | `isernia`, `isernia_1200` | runs/10_release_1_1.rst |
| 1.0 | 9d71994 (flow 534cfb1) | `isernia` | runs/07_release_signoff.rst |

## Hand-off views

`make views` builds the views of a level into its build folder's views/
(build/views, build/isernia_1200/views, build/isernia_compact/views), and
`make signoff` builds them too; doc/integration.rst describes them. Every
file is named after the level (for example `isernia_1200_slow.lib`), and the
cell in every view is `isernia`.

| view | file |
|---|---|
| GDS | `isernia.gds` (the macros are empty cells of their names) |
| Abstract LEF, with a blockage on each reserved M7 track | `isernia.lef` |
| Liberty timing model of `func` at SS, TT and FF | `isernia_slow.lib`, `isernia_typical.lib`, `isernia_fast.lib` |
| Liberty timing model of `shift` at SS, TT and FF | `isernia_shift_slow.lib`, `isernia_shift_typical.lib`, `isernia_shift_fast.lib` |
| Netlist with the scan chains | `isernia.v` |
| Parasitics at each corner, each via at the cut resistance of the stack's RC file (release 2.0's views took vias as shorts) | `isernia_slow.spef`, `isernia_typical.spef`, `isernia_fast.spef` |
| Constraints of each mode at SS and FF, written by the sign-off timer and read back against the block's own | `isernia_func_slow.sdc`, `isernia_func_fast.sdc`, `isernia_shift_slow.sdc`, `isernia_shift_fast.sdc`, `readback_func/sdc_readback.txt`, `readback_shift/sdc_readback.txt` |
| Stack script | `flow/stack.tcl` (`make kit` writes the seven-layer kit into build/kit) |
| Per-layer count of reserved, power and signal tracks | `track_count.txt` (`make check-layout-targets`) |
| Timing models against the flat block | `model_compare.txt` (`make model-compare`) |
| Port wires behind the driver and from an ideal edge, and the pessimism added to the models | `port_wires_slow.txt` and the other corners, `port_wires_shift_slow.txt` and the other corners |

## Building

The test command, which CI runs on every landing:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state reset check, the cut-batch test and the reset-edge
cases with their bad inputs, synthesis, the layout flow through global
placement, the equivalence proof of the placed netlist against the RTL, the
mutant proof script on its good and bad inputs, the early sign-off of the
placed design, the floorplan check, the scan-shift check, the pin
comparison of the placed DEF and its bad inputs, and the bad-input run of
the layout targets; then the speed grade's lock, design and bench checks at
its period, its early sign-off on its synthesized netlist, its cut-batch and
reset-edge cases and its pin comparison; and last the compact derivative's
lock and design checks, its early sign-off on its placed design, its
floorplan check and its pin comparison. It ends with one line
`N passed, N failed`.

| command | result |
|---|---|
| `make place` | synthesis, floorplan with the pins from the table, scan swap, power grid, global placement with the spares, and scan stitching |
| `make route` | clock tree, routing, ECO and the final database, netlist and GDS |
| `make views` | the hand-off views |
| `make pictures` | the layout, spare and grid pictures of the routed block |
| `make signoff` | the whole flow, the views, a full sign-off run and the project's own checks, each of which is also run on a bad input (`SIGNOFF_ARGS=--record` or `--release` passes options to the run) |
| `make check-pins-placed`, `check-pins-final`, `check-pins-abstract`, and each with `-bad` | the pin comparison with the level's table, and on copies with a pin moved by one track |
| `make check-reset-edges`, `make check-reset-edges-bad` | the reset cases at the edges of the overlap and window rules, and each shortened below its rule, where it must fail |
| `make mutant-proofs` | the equivalence checker on each surviving mutant (not part of CI) |
| `make pin-tables PIN_SOURCE=FOLDER` | the pin tables written again from routed DEFs (not part of any build) |
| `make model` | the two protocol models (not part of CI) |
| `make region-density` | placed cell density in each planned region |
| `make unit-areas` | placed cell area by unit of a layout (`UNIT_DEF=...`) |
| `make port-clock` | clock insertion delay and skew at the port registers at SS |
| `make congestion-map` | congestion map of the placement, drawn by OpenROAD's global router |
| `make model-compare-bad`, `make views-readback-bad`, `make port-clock-bad` | the model comparison of both modes, the read-back of the exported constraints and the port clock measurement on bad inputs, where they must fail |
| `python3 scripts/model_residue.py build/views` | the pessimism added for the port wires, and the sources of the models' remaining optimism |

`LEVEL=isernia_1200` on any of these builds the speed grade into
build/isernia_1200, and `LEVEL=isernia_compact` the compact derivative into
build/isernia_compact. `make path-classes` counts the failing setup paths of
a routed block by class.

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
| doc/specification.rst | the specification, with its floorplan, clocking, corners, supply feed, the speed grade, the compact derivative and the releases |
| doc/interface.rst | ports, beat formats, result row, registers, resets and ordering rules |
| doc/integration.rst | notes for chip integration, the hand-off views, the timing models and their comparison, the exported constraints, the pins, the supply feed and the track count |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/models.rst | the reference model, the throughput table and the protocol models |
| runs/ | the run table and a record of each run that decided something |
