Runs 40 to 51: release 2.1, the port and register faults mended in a new layout of every level
==============================================================================================

Release 2.0's RTL broke four rules of doc/interface.rst, each reproduced at
the ports at 943 ps and 833 ps:

1. ``s_build_tready`` came straight from a register that a core reset clears
   only at the first edge at which the reset is in effect (the third rising
   edge of ``clk`` after ``rst_n`` falls, or in test mode the first one with
   ``rst_n`` low), so a start command offered at that edge was taken and lost
   with the reset: after the reset no load started.
2. ``ring_out_valid`` had the same one-edge lag in a ring reset, so the word
   taken at the last edge before the reset left inside it.
3. Around a start command STATUS showed states in between: phase 5 with
   STATUS[12] clear while the sequencer stood in ``ARM``, and phase 1 with the
   old load id, rebuild count and failure flag in ``START``.
4. The probe window answered a code by ``code[10:0]`` alone, so a code whose
   partition is PARTITION but not the load's (after a PARTITION write or a
   ring reset) took another code's translation entry.

The mend gates both outputs with the domain's reset, shows the state before
a start command in ``ARM`` and ``START`` so that every change it makes
appears at the edge that leaves ``START``, and lets a row read the banks
only when ``code[15:11]`` is the load's partition (commit 10db770). The
reference model had the fourth fault as well and was mended the same way.
No other output port takes a handshake from a register that a reset clears
one edge late: ``s_probe_tready`` and ``m_result_tvalid`` were gated already,
and ``ring_out_data``, ``m_result_tdata`` and the scan outputs carry no
handshake.

The bench checked the closed ports one edge late (from the fourth edge in
``func`` and the second low edge in test mode), sampled the test-mode readies
a quarter period after the edge, and ignored beats from the pin fall, so the
first two faults passed CI and sign-off. It now checks every handshake port
from the first edge at which the design's reset is in effect and fails a beat
transferred at such an edge. New cases, each failing on release 2.0's RTL
(simulator, seed 1, 943 ps) and passing on release 2.1's at 943 and 833 ps:

.. list-table::
   :header-rows: 1

   * - Case (bench run)
     - On release 2.0's RTL
   * - A start command offered from the first edge of a core reset, the load
       finished and the probe side idle (``core_reset``; in test mode,
       ``test_mode``)
     - "build beat transferred at an edge at which the core is in reset", and
       the run stops at the watchdog waiting for the start command
   * - Ring words in every cycle, two-word frames for other nodes, at the
       first edge of a ring reset (``ring_reset``; in test mode, ``test_mode``)
     - "ring_out_valid high while the ring node is in reset"
   * - STATUS read back to back through the ring over 150 loads of one to four
       entries (``protocol``)
     - 0c05, 0b05 and 0e05 (phase 5 with probing disabled) and 0f01 (phase 1
       after phase 4 of the same load)
   * - Partition 27, one build-side entry at 0x36DE and a probe-side entry at
       0xDBEA; probe code 0x33EA after PARTITION is written to 6, and 0x03EA
       after a ring reset alone (``protocol``)
     - both rows answered with match 1, index 0x0DE and the bitmap word
       instead of no match

Both new cases first ran as bench runs of their own. The sign-off design
check allows at most 12 bench runs, and they made 14, so they run at the end
of the ``protocol`` run. The STATUS case first queued its 150 loads in one
time step, and Verilator stopped it with DIDNOTCONVERGE (100 active-region
passes); it now queues one load per cycle.

Layout attempts
---------------

Each attempt is a whole layout to GDS at 8 threads of the mended RTL,
judged at global route: overflow is the count of gcell edges over the global
router's adjusted capacity at the end of the first global route, with no
loosening of capacity or derating, as in release 2.0. Slack is the layout
tool's own after finishing (SS setup, FF hold, ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Overflow
     - Setup and hold at the layout tool
   * - 40
     - ``isernia``
     - release 2.0's flow
     - 0
     - +37.0, +9.7
   * - 41
     - ``isernia_1200``
     - release 2.0's flow
     - 1 (horizontal, x 104.9 µm, y 65.0 µm, in the window band, which the
       grade did not pad)
     - +30.3, +11.6
   * - 42
     - ``isernia_compact``
     - release 2.0's flow
     - 1 (horizontal, x 77.0 µm, y 67.8 µm, window cells about 6 µm west of
       the padded band)
     - +26.4, +7.4
   * - 43
     - ``isernia_compact``
     - the padded box from 75.60 µm instead of 83.16 µm
     - 1 (horizontal, x 153.3 µm, y 71.8 µm, in the east strip by the result
       pins)
     - +56.6, +10.5
   * - 44
     - ``isernia_1200``
     - the window band padded with ``isernia``'s box
     - 0
     - +41.0, +9.3
   * - 45
     - ``isernia_compact``
     - run 43 with the target density lowered from 0.76 to 0.74
     - 1 (vertical, x 37.0 µm, y 79.2 µm)
     - +45.4, +8.1
   * - 46
     - ``isernia_compact``
     - release 2.0's box with the target density 0.74
     - 2 (horizontal, x 83.2 to 84.4 µm, y 64.4 µm, at the box's west side)
     - +27.9, +6.6
   * - 47
     - ``isernia_compact``
     - the band padded from 75.60 µm to the core's east edge (156.60 µm), as
       ``isernia``'s box reaches it
     - 0
     - +51.7, +13.5
   * - 48
     - ``isernia_compact``
     - the band padded from the core's west edge to 137.80 µm
     - stopped in the route stage
     - -

The mended RTL synthesizes to 42,094 cells against release 2.0's 41,863,
with the four partition compares in the window and 5 wires from the
sequencer to the window; at the compact level, whose core is 68% full, that
was enough to move release 2.0's one tight gcell over. The one edge moved with every change of padding or target
density (runs 42, 43, 45, 46), and the compact level's region densities put
the window band (67.6% in run 47) and the strip west of it (68.3%) at or
above the mean; padding the band as far as ``isernia``'s box reaches, the
core's east edge, ended with none. A trial of the placer's routability
option left the placement unchanged and is not counted. Run 48 stopped in
the route stage: setup repair rebuilt a cone whose net the script had taken
before the repair, and holding that net for hold repair failed (STA-0100).
The route script now takes the address nets after the setup repair, as the
tree stage does (commit ac283f0). Rebuilt with it, the three levels end
with the layout tool's figures of runs 40, 44 and 47 (MD5 of the routed
DEFs 8ae765a9…, c34f2ec3… and 5ec37aa9…).

Closure
-------

Runs 49 to 51 built every level in one checkout whose build folder started
empty, at 8 threads, with the RTL, flow, constraints and sign-off
configurations of commit f570f65 (``isernia``'s run began at 0577026,
which differs only in the reference model, not among the sign-off command's
inputs), one whole sign-off at a time. The grade's and the compact level's
project steps other than the sign-off run were first run beside the earlier
levels' sign-off runs in their own build folders, and their ``make
signoff`` runs found the views, the model comparison and the pictures up to
date and ran every other step again.

* Run 49, ``isernia``, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS
  isernia, 29 passed, and 18 of 18 project steps passed (the sign-off run
  2,142 s).
* Run 50, ``isernia_1200``, ``make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_1200, 29 passed, and 18 of
  18 project steps passed (the sign-off run 2,111 s).
* Run 51, ``isernia_compact``, ``make LEVEL=isernia_compact signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_compact, 29 passed, and 18
  of 18 project steps passed (the sign-off run 2,897 s, beside the edge-fed
  drop runs of run 52).
* The release runs, ``signoff run signoff/LEVEL.toml -j 8 --release`` in an
  output folder of their own in the same build folders, one at a time, on
  commit c4c3fb2, which adds the rows that runs 49 to 51 wrote to
  runs/signoff.csv: SIGNOFF PASS isernia, 30 passed (2,572 s); SIGNOFF PASS
  isernia_1200, 30 passed (2,199 s); SIGNOFF PASS isernia_compact, 30
  passed (2,353 s).
* CI (``.ci/run``, empty HOME) on a fresh clone of commit f570f65: 26
  passed, 0 failed (about 2,350 s of steps, beside run 50).

Before the bench held the new cases in its ``protocol`` run, a first
``isernia`` sign-off run on commit 6ff1cb8 failed its design check (14
bench runs, at most 12) and was stopped before its end.

The end of each release run:

.. code-block:: text

   signoff 1.6d: isernia (block, asap7)
   figures: ... synth_cells=42094 die_area_um2=26809 core_area_um2=25404
     cell_area_um2=7677.8 wire_length_um=3.6801e+05 power_mw=87.982
     period_ns=0.943 setup_slack_ns=0.053849 hold_slack_ns=0.012227
     timed_endpoints=47198 exceptions=21 excepted_endpoints=6558
   SIGNOFF PASS isernia: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_1200 (block, asap7)
   figures: ... synth_cells=41966 cell_area_um2=7627.5 wire_length_um=3.6441e+05
     power_mw=100.55 period_ns=0.833 setup_slack_ns=0.050572
     hold_slack_ns=0.009082 timed_endpoints=47198 exceptions=21
     excepted_endpoints=6558
   SIGNOFF PASS isernia_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_compact (block, asap7)
   figures: ... synth_cells=42094 die_area_um2=20855 core_area_um2=19619
     cell_area_um2=7725.9 wire_length_um=3.5507e+05 power_mw=88.206
     period_ns=0.943 setup_slack_ns=0.05442 hold_slack_ns=0.008682
     timed_endpoints=47198 exceptions=21 excepted_endpoints=6558
   SIGNOFF PASS isernia_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 2.0 (sign-off command, SS setup and worst hold over
every corner and mode, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia`` 2.1 (2.0)
     - ``isernia_1200`` 2.1 (2.0)
     - ``isernia_compact`` 2.1 (2.0)
   * - Setup, hold
     - +53.8, +12.2 (+47.6, +8.3)
     - +50.6, +9.1 (+50.3, +9.8)
     - +54.4, +8.7 (+56.3, +7.9)
   * - Clock skew, port skew
     - 31.6, 16.7 (30.4, 17.2)
     - 21.9, 11.0 (29.0, 15.3)
     - 36.7, 18.6 (26.2, 15.6)
   * - Placed cells, spares
     - 50,417, 484 (50,183, 506)
     - 49,259, 495 (49,316, 506)
     - 51,156, 495 (50,022, 484)
   * - Synthesized cells
     - 42,094 (41,863)
     - 41,966 (41,906)
     - 42,094 (41,863)
   * - Cell area (µm²)
     - 7,677.8 (7,653.9)
     - 7,627.5 (7,622.5)
     - 7,725.9 (7,629.4)
   * - Wire length (µm)
     - 368,005 (364,417)
     - 364,410 (361,081)
     - 355,067 (347,617)
   * - SLVT share
     - 0.8% (0.9%)
     - 2.5% (2.9%)
     - 1.2% (1.2%)
   * - Static IR drop, power at TT
     - 0.89%, 88.0 mW (0.89%, 88.0 mW)
     - 1.02%, 100.6 mW (1.02%, 100.3 mW)
     - 0.88%, 88.2 mW (0.88%, 88.0 mW)
   * - Global-route overflow
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - Window band against the core's mean density
     - 54.1% against 45.7% (53.3% against 45.5%)
     - 53.1% against 45.7% (57.9% against 45.6%)
     - 67.6% against 68.2% (66.2% against 67.9%)
   * - Scan flip-flops on chains
     - 9,029 (8,989)
     - 9,029 (8,989)
     - 9,029 (8,989)

The worst setup path of ``isernia`` runs from the window's translation
request state (``xlat_pending``) to a translation bank's enable, and of the
grade from ``s_build_tuser[1]`` to the build slice's hold flag; neither
passes the new gates. The reset gate now puts ``u_core_reset.reset_held``
on the path to ``s_build_tready`` too, as on those to ``m_result_tvalid``
and ``s_probe_tready``; ``isernia``'s worst output setup slack is +119.0 ps,
from ``reset_held`` to ``m_result_tvalid``.

Scan
----

The scan report of each layout puts ``u_ring_active_sync.meta`` and
``u_ring_active_sync.q`` next to each other on a ``clk`` chain, first stage
first: chain 3 at ``isernia`` and at the grade, and chain 0 at the compact
level. Chains 0 to 5 hold 1,237 flip-flops, chain 6 holds 1,238 and chain 7
holds 369 at every level, and the scan-shift run passes through all eight.
The 40 flip-flops more than release 2.0 are bits [15:11] of the probe
input's head and spare code registers in each lane, which synthesis removed
while nothing read them (its register table of release 2.0's RTL, made
again here, lists them as removed) and which the window now compares with
the load's partition.

Views
-----

Worst optimism of each model against the flat block, in ps, from ``make
model-compare`` in each level's build (SS, TT, FF), with the port where the
worst figure stands:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Worst optimism
   * - ``isernia`` ``func``
     - 0.04, 0.04, 0.04 (``s_build_tdata[13]`` setup at SS)
   * - ``isernia`` ``shift``
     - 0.14, 0.11, 0.27 (``s_build_tready`` from ``rst_n`` through the
       bypass at TT and FF)
   * - ``isernia_1200`` ``func``
     - 0.08, 0.11, 0.06 (``s_probe_tdata[32]`` hold at TT)
   * - ``isernia_1200`` ``shift``
     - 0.09, 0.06, 0.28 (``ring_out_valid`` from ``ring_rst_n`` through the
       bypass)
   * - ``isernia_compact`` ``func``
     - 0.19, 0.09, 0.07 (``s_build_tdata[36]`` setup at SS)
   * - ``isernia_compact`` ``shift``
     - 0.48, 0.17, 0.48 (``scan_en`` setup at SS, ``s_probe_tready`` from
       ``rst_n`` at FF)

The new arcs of the ``shift`` models, from ``rst_n`` to ``s_build_tready``
and from ``ring_rst_n`` to ``ring_out_valid`` through the bypassed
synchronizers, hold the worst figures at the two full-size levels. Each
level's exported constraints of both modes read back equal to its own in
every path group at SS and FF (``make views``), and the bad copies fail
(``make views-readback-bad``).

Mutant survivors
----------------

The draw leaves the same five survivors as release 2.0 at 943 and 833 ps
(29 of 30 and 16 of 20 caught at both periods): mutants 8, 90, 95, 101 and
108, at ``translate_load.sv:161``, ``rebuild.sv:125``, ``clock_gate.sv:12``,
``probe_window.sv:218`` and ``ring_node.sv:247`` (the last two at 214 and
242 in release 2.0, moved by the new lines). Their equivalence runs of
release 2.0 stand (runs/14_release_2_0.rst); the patches of the mutant
proof script still apply, with the line offsets, and its CI check passes.
They were not given to the checker again.

Edge-fed supply drop (run 52)
-----------------------------

The edge-fed drop was measured again on release 2.1's layouts with the
sign-off IR check and the feed points of the edge-feed configurations
(``signoff run signoff/NAME.toml --only ir``, each with its own output
folder; the straps and their ends are release 2.0's, so the configurations
stand unchanged). Each run ends SIGNOFF FAIL on its ``ir`` check, as these
figures are above the 3% limit; the signed-off figure stays the one with the
M7 pins held at the supply.

.. list-table::
   :header-rows: 1

   * - Level and feed points
     - ``VDD``
     - ``VSS``
     - Release 2.0 (worse rail)
   * - ``isernia``, M7 strap ends
     - 17.95% (126 mV)
     - 17.97% (126 mV)
     - 17.92%
   * - ``isernia``, M7 and M6 strap ends
     - 10.26% (71.8 mV)
     - 10.30% (72.1 mV)
     - 10.29%
   * - ``isernia_1200``, M7 and M6 strap ends
     - 11.66% (81.6 mV)
     - 11.72% (82.0 mV)
     - 11.72%
   * - ``isernia_compact``, M7 strap ends
     - 18.30% (128 mV)
     - 18.53% (130 mV)
     - 18.48%
   * - ``isernia_compact``, M7 and M6 strap ends
     - 10.38% (72.6 mV)
     - 10.47% (73.3 mV)
     - 10.44%

The worst point stands at a bitmap bank in every run, as before. The item
stays open.

Review of the change
--------------------

The RTL change was reviewed against doc/interface.rst with a testbench of
its own, outside the repository, which also ran on release 2.0's RTL. A
monitor on the status word found no change in ``ARM`` or ``START`` and every
change of a start command at the edge that leaves ``START``, for starts
from phase 5 and phase 0, for a start that gives way to a probe beat, and
for a core reset in ``ARM`` or ``START``; on release 2.0's RTL it fails. It
found no fault that the change brings in, and two that release 2.0 already
had:

* A probe beat accepted one or two edges after a start command (the probe
  ready is registered, so it is still high there) waits in the probe input
  while the sequencer stands in ``ARM`` with probing disabled, and the start
  then gives way to it. With the output ready, its result transferred 12 and
  11 edges after the beat (valid at the eleventh and tenth edge) instead of
  9, against the interface's latency rule and, at the eleventh edge, the
  requirement of at most 10 cycles. Offsets of 0, 3 and 4 edges gave 9. It
  is listed open, not mended in this release.
* A probe code's partition error is judged when its beat is accepted, not
  when the beat enters the window, where doc/interface.rst (Requests that
  meet) said the latter: two beats held behind a stalled output across a
  PARTITION write answered with no error and a match. The block judges at
  acceptance, which the requirements leave free, and the document now says
  so.
