# Isernia-CTJ

Isernia-CTJ is one slice of the dictionary-code join of an in-memory analytics
processor. It hashes the build-side dictionary with a GF(2^64) multiply into a
two-choice, four-way bucketed table, translates every probe-side code into a
build-side index through that table, and then answers probe codes at up to
four per cycle from four translation banks and four bitmap banks, returning
rows in order through a reorder window. The block `isernia` is built in ASAP7
on a seven-layer stack (M1 to M7) for a 943 ps core clock at SS, 0.63 V,
100 C, with ten SRAM macros and 48,852 placed cells.

![routed block, M6 and M7 with cells and macros](runs/layout.png)

## Targets and results

The figures come from the whole sign-off run recorded in runs/signoff.csv
(runs/05_signoff_pass.rst) on the layout built from commit 29ac56d, and from
the project's own checks on that layout. There is one level, so the sign-off
command's own timing of the flat block is the flat timing.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, 30 ps setup and 8 ps hold uncertainty | setup +51.2 ps, hold +9.6 ps, every mode and corner |
| Ring clock and scan shift | 10 ns | setup +733 ps in shift at SS |
| Probe latency without bank conflicts | at most 10 cycles | 8 cycles |
| Uniform random codes | at least 3 codes per cycle | 3.24 |
| Single hot code | 4 codes per cycle | 4.00 |
| Reorder window | 4 to 12 groups | 8 groups (runs/01_window_depth.rst) |
| Size | about 50,000 placed cells, at most 100,000 planned | 48,852 placed, 41,678 synthesized |
| Outline | rectangle 1.25:1, 50% starting utilization | core 178.20 x 142.56 um (1.250), 49.45% at the floorplan |
| Pin sides | streams west, results east, ring south | 627 of 627 pins on their edge |
| Layers | M1 to M7 only | no shape above M7 |
| Reserved M7 tracks | every third track empty | 0 of 951 hit |
| Grid share of free M6 and M7 tracks | at most 25% | 11.5% |
| SLVT share | at most 32% of cells | 0.8% |
| Static IR drop | at most 3% per rail | 0.89% (estimate: typical-only macro views) |
| Router and DRC violations | none | 0 and 0 |
| Line and branch coverage | at least 90% | 99.3% and 98.3% |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 28 of 30, 15 of 20 (29 and 16 with the twelfth run, runs/06_mutant_survivors.rst) |

## Status

The block is signed off: the whole run of `signoff run signoff/isernia.toml`
on the routed GDS ended in SIGNOFF PASS (28 checks passed, 5 not applicable),
and the project's own checks (four-state reset, scan shift through all eight
chains, layout targets and the per-layer track count) pass on the same
layout. A whole `make signoff` from a clean checkout of commit 475df05
ended the same way (SIGNOFF PASS, 29 checks, in 25 minutes). No item is pending. The RTL is frozen at commit 29ac56d; later
changes to it are made as ECOs.

Closed: the RTL of every unit and its testbench, the reference and protocol
models, the constraints of both modes, the seven-layer stack script, the
flow from synthesis to GDS with its ECO stage, and the hand-off views
(`make views`: GDS, abstract LEF with the reserved tracks as blockages,
Liberty per corner, netlist, SPEF, SDC per mode, and the track count).

Open and known weak points:

- Four window groups cannot give the requirements' 2.5 codes per cycle: the
  cycle model gives 2.05, and six groups are needed. The block uses eight.
- The SRAM timing, power and IR-drop figures rest on typical-only macro
  views and the macro powers of the specification, and are estimates.
- ASAP7 has one set of extraction rules, so slow and fast corners share
  parasitics, and the kit's DRC deck ran on a sample of 57 of 285 windows.
- Hold margin is about 10 ps at the fast corner.
- Metastability is not simulated; the crossings rest on their structure and
  a bounded delay. The scan-shift crossings are taken on their written reason.
- Seven mutants survived the recorded run, within the bars; a twelfth bench
  run caught two more. runs/06_mutant_survivors.rst gives the reason for
  each of the five left. Gate-level simulation was not repeated with the
  twelfth run.

## Building

The test command, which CI runs on every landing:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the four-state
reset check, synthesis, the layout flow through global placement, the
equivalence proof of the placed netlist against the RTL, the early sign-off
of the placed design, the floorplan check, the scan-shift check and the
bad-input runs of the project's own checks, and ends with one line
`N passed, N failed`.

| command | result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, global placement and scan stitching |
| `make route` | clock tree, routing, ECO and the final database, netlist and GDS |
| `make views` | the hand-off views in build/views |
| `make signoff` | the whole flow from a clean checkout and a full sign-off run with the project's own checks |
| `make model` | the two protocol models (not part of CI) |

Results go to build/, which may be a link to a cache folder.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off: only
  SIGNOFF PASS signs the block off.
- The synthesis, layout, simulation and equivalence tools named in
  tools/README.rst, which also gives their versions and which tool runs each
  step.
- OpenROAD and KLayout (pictures, layout checks, GDS merge), Verilator,
  Python 3 and Tcl 8.6.
- The ASAP7 kit and the OpenROAD flow's asap7 platform as installed
  (`$FLOW_HOME/platforms/asap7`).
- For `make model` only: the Murphi model checker rumur (Debian package).

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification, with its floorplan and clocking |
| doc/interface.rst | ports, beat formats, result row, registers, resets and ordering rules |
| doc/integration.rst | notes for chip integration and the hand-off views |
| doc/design_review.rst | the review findings, their fixes and the tests that cover them |
| doc/models.rst | the reference model, the throughput table and the protocol models |
| runs/ | the run table and a record of each run that decided something |
