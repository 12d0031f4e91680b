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
`isernia`'s clock on a die 22.2% smaller (160.92 x 129.60 um). Release 2.2
mends the latency of a probe beat taken at the two edges after a start
command, which release 2.1 answered three or two cycles late, and lays every
level out anew on the mended RTL, with release 2.0's pins and outline.

![routed block: cells in grey, the ten macros named, build and probe stream pins on the west edge in green, result pins on the east edge in orange, ring, scan, clock and reset pins on the south edge in blue](runs/layout.png)

The picture shows `isernia`'s routed block of release 2.2 without M6 and M7:
the value and code macros of the hash table in the north-west, the
translation banks (XLAT) along the north edge and the bitmap banks in the
south-east, with the streams entering on the west and the results leaving on
the east. The spare clusters are marked in runs/spares_isernia.png, and the
M6 and M7 grid is drawn in runs/grid.png. The speed grade
(runs/layout_isernia_1200.png) has the same macros, pins and grid and its
own placement. The pictures are drawn by `make signoff` in run 62
(`isernia`) and run 63 (`isernia_1200`).

![routed compact derivative: the same ten macros on the smaller outline, the stream pins below the value macro on the west edge, the result pins on the east edge](runs/layout_isernia_compact.png)

The compact derivative keeps the topology on a core of 156.60 x 125.28 um,
with its own pins, 12 um bank channels and the hasher in a region of its
own. The picture is drawn by `make LEVEL=isernia_compact signoff` in run
64.

## Targets and results

The figures of release 2.2 come from the whole `make signoff
SIGNOFF_ARGS=--record` of each level (`isernia` in run 62, `isernia_1200`
in run 63 and `isernia_compact` in run 64), one whole sign-off at a time,
recorded in runs/signoff.csv and runs/17_release_2_2.rst, and from the
project's own checks in those runs and `make port-clock` and `make
region-density` after them. Run 62 had the RTL, constraints and sign-off
configurations of commit 5dd26c4 and the flow of 9d48210, whose `isernia`
layout the flow of 5dd26c4 gives again bit for bit; runs 63 and 64 had
those of 5dd26c4. Release 2.1's figure stands in parentheses where it
differs. Each level is one flat layout, so the sign-off command's timing of
the flat block is the flat timing.

| Target | Specification | `isernia` | `isernia_1200` | `isernia_compact` |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty | 943 ps (`isernia`, `isernia_compact`), 833 ps (`isernia_1200`) | setup +78.2 ps (+53.8), hold +12.5 ps (+12.2) | setup +41.4 ps (+50.6), hold +9.8 ps (+9.1) | setup +59.3 ps (+54.4), hold +7.4 ps (+8.7) |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles, beats taken at the two edges after a start command included (10 and 11 for those in 2.1) | the same | the same |
| Uniform random codes | at least 3 codes per cycle, sustained | 3.20 sustained (cycle model, 8,192 beats from the 1,024th); 3.24 in the bench's workload run (512 beats from the first handshake) | the same | the same |
| Single hot code | 4 codes per cycle | 4.00 | 4.00 | 4.00 |
| Size | about 50,000 placed cells, at most 100,000 | 49,973 function cells (49,933) and 484 spares, 41,836 synthesized (42,094) | 48,484 (48,764) and 473 (495), 41,904 synthesized (41,966) | 49,543 (50,661) and 484 (495), 41,836 synthesized (42,094) |
| Outline | die at most 26,809 um2 (`isernia_compact`: 20,860 um2), 1.25:1 | 182.52 x 146.88 um, equal to release 1.4's by the frozen check | the same | 160.92 x 129.60 um, equal to release 1.4's |
| Pins | release 1.4's positions | 627 of 627 equal to release 1.4's table (frozen check and pin comparison of DEF and abstract) | the same | the same, against its own table |
| Utilization, cells and macros over the core | at most 51% at the floorplan (`isernia_compact`: 63 to 65%) | 49.54% at the floorplan, 55.77% placed | 49.66%, 55.35% | 64.15%, 71.92% |
| Global-route overflow before detailed routing | none | 0 edges | 0 edges | 1 edge, one track over, which detailed routing clears (0); open, see Status |
| Layers | M1 to M7 only | no shape above M7 | no shape above M7 | no shape above M7 |
| Reserved M7 tracks | every third track empty | 0 of 951 hit | 0 of 951 hit | 0 of 838 hit |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% | 11.5% | 11.6% |
| SLVT share | at most 32% of cells | 1.2% (588 of 50,457) | 1.7% (836 of 48,957) | 1.0% (477 of 50,027) |
| Static IR drop | at most 3% per rail | 0.89% (estimate) | 1.02% (estimate) | 0.88% (estimate) |
| Power at TT, workload run | none | 88.2 mW (estimate) | 100.5 mW (estimate) | 88.1 mW (estimate) |
| Clock skew, sign-off; port registers | none | 21.2 ps (31.6); 23.7 ps over the 650 stream port registers, reached 228 to 252 ps after `clk` | 19.1 ps (21.9); 12.9 ps over 650, 206 to 219 ps | 33.0 ps (36.7); 30.3 ps over 651, 228 to 258 ps |
| Scan chains | every flip-flop of the function on a chain (the spare flip-flops are not) | 8 chains, 9,029 flip-flops, `u_ring_active_sync` on chain 3 | 9,029, on chain 3 | 9,029, on chain 1 |
| Router and DRC violations | none | 0 and 0 | 0 and 0 | 0 and 0 |
| Line and branch coverage | at least 90% | 99.8% and 99.3% (99.3%, 98.6%) | 99.8% and 99.3% | 99.8% and 99.3% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| Timing model against the flat block, `func` and `shift` | not optimistic beyond 1.0 ps | `func` at most 0.09 ps optimistic (0.04), `shift` at most 0.11 ps (0.27) | `func` at most 0.08 ps (0.11), `shift` at most 0.11 ps (0.28) | `func` at most 0.07 ps (0.19), `shift` at most 0.87 ps (0.48) |
| Exported constraints against the level's own | none | equal worst setup and hold slack and endpoints in every path group, both modes, SS and FF, and every bounded crossing named | the same | the same |

## Status

Release 2.2 mends the probe latency of a beat taken behind a start command
and lays all three levels out anew on the mended RTL
(runs/17_release_2_2.rst). One whole sign-off at a time, in one checkout:

- `isernia` (run 62), `make signoff SIGNOFF_ARGS=--record` on commit
  9d48210: SIGNOFF PASS isernia, 29 passed (lock included), with all 18
  project steps passing.
- `isernia_1200` (run 63), `make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record` on commit 5dd26c4: SIGNOFF PASS isernia_1200, 29
  passed, with all 18 project steps passing.
- `isernia_compact` (run 64), `make LEVEL=isernia_compact signoff
  SIGNOFF_ARGS=--record` on commit 5dd26c4: SIGNOFF PASS isernia_compact,
  29 passed, with all 18 project steps passing.

Commit 5dd26c4 differs from 9d48210 in the flow alone: flow/place.tcl takes
several padded boxes, and the compact level's settings change. `isernia`,
laid out again with it (in the record run's build folder after run 62, and
in a checkout of its own), gives run 62's routed DEF bit for bit (MD5
317c82ce), and its GDS differs only in the time stamps. The compact
level's views and model comparison were first run beside the grade's
sign-off run, in the same build folder.

The release runs, `signoff run signoff/LEVEL.toml -j 8 --release`, one at a
time in an output folder of their own in the same build folders, on commit
a07a27c, which adds the figures that the record runs wrote to
runs/signoff.csv, read the recorded layouts and those figures: SIGNOFF PASS
isernia, SIGNOFF PASS isernia_1200 and SIGNOFF PASS isernia_compact, 30
passed each (record included). Release 2.2 is commit a07a27c, whose RTL,
flow, constraints and sign-off configurations are those of 5dd26c4; the
later commits add only documents, run records and pictures.

CI (`.ci/run` with an empty HOME) on a fresh clone of commit 5dd26c4: 26
passed, 0 failed, in 38 minutes beside the release run of `isernia`.

No check of the sign-off command is listed as pending, and no limit was
changed.

Closed in release 2.2:

- A probe beat taken at the first or second edge after a start command
  (`s_probe_tready` is registered and still high there) is answered by the
  current load with its result valid at the eighth edge, as every other
  beat without a bank conflict; release 2.1 gave the eleventh and the tenth
  edge. rtl/build_in.sv keeps probing enabled while the start command checks
  the probe side and closes only the probe port's ready meanwhile.
- The bench's `latency` run offers a start command and a lone one-lane beat
  with `tlast` from four cycles before to four after it, and its latency
  figure counts those beats; the run fails on release 2.1's RTL at both
  periods.
- doc/interface.rst (section Core reset alone) says that a start command
  already taken and waiting for the probe side is lost with a core reset.

Open and known weak points:

- The compact level ends its first global route with one gcell edge one
  track over its adjusted capacity (x 88.4 um, y 61.0 um, among the window's
  bitmap tracking logic over the west bitmap stack), against the rule of no
  overflow before detailed routing; detailed routing clears it (0
  violations). Three attempts, each at the place where the previous one
  overflowed, took it from two edges to one (runs 55, 57, 59 and 60 in
  runs/17_release_2_2.rst); as the plan allows after three, the best stands
  and the item stays open.
- A probe sender whose batches begin at the first or second edge after each
  attempt of a start command to take effect, such as one-beat batches every
  10 or 11 cycles in phase 5, holds the start command back for as long as it
  keeps that rhythm, since each attempt finds the probe side busy again; in
  phase 0 a sender that keeps `s_probe_tvalid` high holds the first start
  command back the same way. doc/interface.rst leaves each such meeting to
  either order but bounds no wait. Found by a review testbench of the
  release 2.2 change outside the repository, also on release 2.1's RTL; not
  mended, since release 2.2 is limited to the latency fault.
- Fed only at its edges, as the seven-layer stack allows, the block drops
  17.97% of the supply with the M7 strap ends alone and 10.30% with the M6
  strap ends too, against the 3% limit (estimates on release 2.1's layout,
  sign-off IR check with moved feed points, run 52 in
  runs/16_release_2_1.rst; release 2.2 keeps the grid and was not measured
  so). The M6 straps end 3.1 to 4.4 um inside the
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
  was not run on them again for release 2.1 or 2.2.
- A batch presented before a core reset is still lost, as every row in
  flight is, and must be sent again after the next start command. Beats
  accepted at the two edges between a reset pin's fall and the reset taking
  effect are lost with the reset, as the interface allows.
- The timing models assume the constraints' BUFx2 at every input and 5 fF
  at every output; a chip that drives a pin otherwise should time the pin's
  wire from the SPEF. Below the comparison's 1.0 ps tolerance release 2.2's
  models stay optimistic by up to 0.87 ps (the compact level's `shift` model
  at FF, at `s_build_tready` from `rst_n` through the bypassed
  synchronizer); the rests were not traced.
- The layout stages (route, ECO, finish) extract without cut resistance,
  because the stack's technology LEF gives the cut layers none, so their
  repair, their final SPEF and the hold-wire-share check take vias as
  shorts, while sign-off times with them and passes. The hand-off views set
  each cut's resistance from the stack's RC file, and their models agree
  with the flat block on the hand-off SPEF within the tolerance; against the
  sign-off extraction, which reads 8% less capacitance, release 2.0's models
  read up to 19.9 ps optimistic, in both directions port by port, a cause
  not traced (run 39, runs/15_views_cut_resistance.rst), and the models of
  releases 2.1 and 2.2 were not compared with it. Releases 2.1 and 2.2 were
  each limited to their faults, so the layout stages were left as they were.
  The hold-wire-share check, which takes a best-case wire corner off the
  hold slack, leaves 11.37 ps at `isernia`, 5.91 ps at the grade and 4.03 ps
  at the compact level (runs 62 to 64).
- The window band between the bank rows stands above the mean density at
  the two full-size levels (53.3% against 45.6% at `isernia`, 53.7% against
  45.7% at the grade, both padded) with no global-route overflow; the plan's
  rule for that band was set for the compact level, where the band stands at
  66.5% against a mean of 68.3%.
- The load and probe unit benches (tests/load_unit, tests/probe_unit) are
  not run by make or CI; they pass on release 2.2's RTL when run by hand.
- The congestion maps come from OpenROAD's own global router, since the
  flow's router draws no picture.
- The exported constraints come as one file per mode and sign-off corner,
  because the port budgets count from a register that the constraints pick
  per corner, and each file reproduces sign-off's timing at its own corner
  only.

## Release 2.2

Release 2.2 is a new layout of `isernia`, `isernia_1200` and
`isernia_compact` on RTL that mends the latency of a probe beat taken at the
two edges after a start command (runs/17_release_2_2.rst). It is a whole new
run of every level, not an ECO: no ECO or metal-change script was written
for it, and none of an earlier release is needed by it. Function, ports,
throughput, clocks, modes, port budgets, outlines, pin positions, the scan
chains' length and the locked limits are those of release 2.1.

- rtl/build_in.sv keeps `probe_enable` high while a start command checks
  the probe side (`ARM`) and clears it on the step to `START`; its new
  output `probe_open` closes the probe port's ready meanwhile (rtl/probe_in.sv).
- The bench's model lets a start command take effect at the first
  build-stream beat behind it and answers probe beats taken before that
  from the load before it; the `latency` run sweeps a start command and a
  lone beat over nine offsets.
- `isernia` pads its window band from 92.88 um instead of 100.44 um;
  flow/place.tcl takes several padded boxes; the compact level keeps the
  grade's value-macro strip, pads its band from 68.04 um and pads by two
  sites over the west bitmap stack and the bitmap channel's mouth. Nine
  layout runs, runs 53 to 61, led there (runs/17_release_2_2.rst).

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
| 2.2, probe latency behind a start command mended | a07a27c (flow 5dd26c4) | all three, laid out anew | runs/17_release_2_2.rst |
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
