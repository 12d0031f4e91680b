Runs 53 to 66: release 2.2, a probe beat taken behind a start command answered at the fixed latency, in a new layout of every level
====================================================================================================================================

Release 2.1's RTL answered a probe beat that transferred one or two edges
after a start command late: with the output ready and no bank conflict, its
result was valid at the eleventh edge after its transfer (beat at the first
edge after the start command's) or the tenth (beat at the second), instead
of the eighth that doc/interface.rst (section Result stream) gives, and the
eleventh breaks the requirement of at most 10 cycles. Reproduced at the
ports at 943 and 833 ps.

Cause and mend
--------------

A start command at the head of the build slice that finds the probe side
idle moves the sequencer to ``ARM``, which waits three cycles and checks the
probe side again, because ``s_probe_tready`` is registered and can still
take a beat at the two edges after the port begins to close. Release 2.1
cleared ``probe_enable`` on entering ``ARM``. The window admits no group
while ``probe_enable`` is low, so such a beat waited in the probe input
until ``ARM`` found the probe side busy and returned to probing, three
cycles later.

The mend (commit a09016b) keeps ``probe_enable`` high through ``ARM`` and
clears it on the step from ``ARM`` to ``START``; a new signal
``probe_open``, ``probe_enable`` outside ``ARM``, closes only the probe
port's ready during ``ARM``. The window and the bank ownership still follow
``probe_enable``; the load side uses no bank in ``ARM``. STATUS is
unchanged: ``ARM`` and ``START`` still show the state before the start
command. The flip-flop count is unchanged.

Bench
-----

The bench took a start command into its model at the edge of its
transfer, and failed any probe beat taken after it as "accepted while a load
is in progress", so no bench run offered one there. It now lets the start
take effect in the model at the first build-stream beat behind it, which
the block takes only after the start has taken effect; a probe beat taken
before that is answered from the load before it, and the checks that no
batch is open and no row is in flight move to that point. The ``latency``
run adds a sweep: in phase 5 with the probe side idle and the output ready,
a start command and a lone beat with one valid lane (``s_probe_tkeep``
0x03), a matched code of the current load and ``tlast``, the beat offered
from four cycles before the start command to four after it, with a new
load queued behind the start command each time. Seed 1 at 943 ps:

.. list-table::
   :header-rows: 1

   * - Offer
     - Beat's transfer against the start command's
     - Answered by
     - Result valid at edge, release 2.1's RTL
     - Release 2.2's RTL
   * - -4, -3, -2
     - 11 edges before (the start waits for the row)
     - the current load
     - 8
     - 8
   * - -1
     - 1 edge before (the start transfers while the row is in flight)
     - the current load
     - 8
     - 8
   * - 0
     - the same edge
     - the current load
     - 8
     - 8
   * - 1
     - 1 edge after
     - the current load
     - 11 (fails)
     - 8
   * - 2
     - 2 edges after
     - the current load
     - 10 (fails)
     - 8
   * - 3, 4
     - 872 edges after (the port closed; the beat waits for the new load)
     - the next load
     - 8
     - 8

The beats' latencies count in ``FIGURE probe_latency_cycles``, which the
sign-off reads from this run. On release 2.1's RTL the run fails with 11 and
10 cycles at 943 and 833 ps (figure 11); on release 2.2's RTL all twelve
bench runs pass at both periods, and the ``latency``, ``protocol`` and
``two_joins`` runs pass on seeds 2 to 5 (figure 8).

Layout attempts
---------------

Each attempt is a whole layout at 8 threads of the mended RTL (the attempts
stopped at the route stage end there), judged at global route as in releases
2.0 and 2.1: overflow is the count of gcell edges over the global router's
adjusted capacity at the end of the first global route, with no loosening of
capacity or derating; the place of each edge is the router's congestion
report (die coordinates) and the registers are those on the edge's nets in
the placed netlist. Slack is the layout tool's own, SS setup and FF hold in
ps, after finishing, or after the route stage's repair at global route
where the run stopped after that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Overflow
     - Setup and hold at the layout tool
   * - 53
     - ``isernia``
     - release 2.1's flow
     - 1 (horizontal, x 99.2 µm, y 69.5 µm, about 3 µm west of the padded
       box, on nets of the window's bitmap tracking registers)
     - +48.7, +7.6
   * - 54
     - ``isernia_1200``
     - release 2.1's flow
     - 0
     - +34.1, +10.4
   * - 55
     - ``isernia_compact``
     - release 2.1's flow
     - 2 (x 34.8 µm, y 82.7 µm at the value macro's pin edge; x 99.2 µm,
       y 56.4 µm in the band over the west bitmap stack)
     - +38.4, +13.8
   * - 56
     - ``isernia``
     - the grade's value-macro strip; stopped after the route stage
     - 0
     - +26.0, +15.0 (after repair at global route)
   * - 57
     - ``isernia_compact``
     - the grade's value-macro strip; stopped after the route stage
     - 2 (x 104.9 µm, y 55.3 µm in the band over the west bitmap stack,
       among repair buffers; x 78.1 µm, y 72.4 µm at the padded box's west
       edge, among the window's row registers)
     - +23.7, +15.0 (after repair at global route)
   * - 58
     - ``isernia``
     - the padded box from 92.88 µm instead of 100.44 µm (core
       coordinates); stopped after the route stage
     - 0
     - +44.3, +15.0 (after repair at global route)
   * - 59
     - ``isernia_compact``
     - run 57 with the padded box from 68.04 µm instead of 75.60 µm;
       stopped after the route stage
     - 3 (x 88.9 to 94.6 µm, y 54.7 to 62.1 µm, over the west bitmap
       stack, on nets of the window's bitmap tracking registers)
     - +36.4, +15.0 (after repair at global route)
   * - 60
     - ``isernia_compact``
     - run 59 with two sites of padding over the west bitmap stack and the
       mouth of the bitmap channel (core box 84.24 47.52 115.56 60.48);
       stopped after the route stage
     - 1 (x 88.4 µm, y 61.0 µm, one track over, on nets of the window's
       bitmap tracking registers)
     - +33.0, +15.0 (after repair at global route)
   * - 61
     - ``isernia``
     - run 58's box, to GDS
     - 0
     - +65.9, +12.2

Run 56 ended with no edge over, but run 53's edge did not lie at the value
macro, so the strip was not taken for ``isernia``: its box was moved west
instead, where the edge was (run 58). The grade ended with no edge over on
release 2.1's flow and keeps it. The compact level's edges moved with each
change, always among window logic, and ended inside the two-site box; after
three attempts run 60 stands as its best, one edge one track over, which
detailed routing clears. It is listed open, as the plan provides for a level
that misses after three well-founded attempts. flow/place.tcl now reads
``PAD_BOX`` as one or more boxes (commit 5dd26c4); with one box it makes the
same calls as before. ``isernia`` and the grade, laid out again with that
flow in a checkout of their own, gave the routed DEFs of runs 61 and 54 bit
for bit (MD5 317c82ce… and 82a711d1…), and the compact level's layout in the
record run's build equals the one laid out in that checkout (eac9f350…).

Closure
-------

Runs 62 to 64 signed off one level at a time, in one checkout, at 8
threads. Run 62 was made on commit 9d48210, whose flow gives ``isernia``'s
box from 92.88 µm; runs 63 and 64 on commit 5dd26c4, which adds the
several-box padding and the compact level's settings. ``isernia``'s layout
was made again in run 62's build folder with the flow of 5dd26c4 after the
run, and its routed DEF is run 62's bit for bit (MD5 317c82ce…), its GDS
differing only in time stamps. The grade's layout in run 63 was laid out
anew from the floorplan at 8 threads, since its settings file changed, and
equals run 54's (82a711d1…). The compact level's views, model comparison
and hold-wire-share check were first run beside the grade's sign-off run in
its own build folder, and its ``make signoff`` found the views and the model
comparison up to date and ran every other step again. A first start of the
grade's steps beside run 62 was stopped in its placement stage, at 6
threads, before any of them ran; run 63 laid the grade out again from the
floorplan at 8 threads.

* Run 62, ``isernia``, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS
  isernia, 29 passed, and 18 of 18 project steps passed (the sign-off run
  1,954 s).
* Run 63, ``isernia_1200``, ``make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_1200, 29 passed, and 18 of
  18 project steps passed (the sign-off run 2,574 s, beside the compact
  level's layout and project steps).
* Run 64, ``isernia_compact``, ``make LEVEL=isernia_compact signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_compact, 29 passed, and 18
  of 18 project steps passed (the sign-off run 2,359 s, beside the grade's
  project steps and CI).
* The release runs, ``signoff run signoff/LEVEL.toml -j 8 --release`` in an
  output folder of their own, one at a time on commit a07a27c, which adds the
  rows that runs 62 to 64 wrote to runs/signoff.csv: SIGNOFF PASS isernia,
  30 passed (2,182 s); SIGNOFF PASS isernia_1200, 30 passed (2,124 s);
  SIGNOFF PASS isernia_compact, 30 passed (2,150 s).
* CI (``.ci/run``, empty HOME) on a fresh clone of commit 5dd26c4: 26
  passed, 0 failed (2,268 s, beside the release run of ``isernia``).

The end of each release run:

.. code-block:: text

   signoff 1.6d: isernia (block, asap7)
   figures: ... synth_cells=41836 die_area_um2=26809 core_area_um2=25404
     cell_area_um2=7715.6 wire_length_um=3.6955e+05 power_mw=88.242
     period_ns=0.943 setup_slack_ns=0.078196 hold_slack_ns=0.01252
     timed_endpoints=47197 exceptions=21 excepted_endpoints=6556
   SIGNOFF PASS isernia: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_1200 (block, asap7)
   figures: ... synth_cells=41904 cell_area_um2=7610 wire_length_um=3.6247e+05
     power_mw=100.46 period_ns=0.833 setup_slack_ns=0.041402
     hold_slack_ns=0.009838 timed_endpoints=47199 exceptions=21
     excepted_endpoints=6560
   SIGNOFF PASS isernia_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_compact (block, asap7)
   figures: ... synth_cells=41836 die_area_um2=20855 core_area_um2=19619
     cell_area_um2=7672.5 wire_length_um=3.5077e+05 power_mw=88.097
     period_ns=0.943 setup_slack_ns=0.059306 hold_slack_ns=0.007378
     timed_endpoints=47197 exceptions=21 excepted_endpoints=6556
   SIGNOFF PASS isernia_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 2.1 (sign-off command, SS setup and worst hold over
every corner and mode, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia`` 2.2 (2.1)
     - ``isernia_1200`` 2.2 (2.1)
     - ``isernia_compact`` 2.2 (2.1)
   * - Setup, hold
     - +78.2, +12.5 (+53.8, +12.2)
     - +41.4, +9.8 (+50.6, +9.1)
     - +59.3, +7.4 (+54.4, +8.7)
   * - Clock skew, port skew
     - 21.2, 11.6 (31.6, 16.7)
     - 19.1, 9.7 (21.9, 11.0)
     - 33.0, 17.3 (36.7, 18.6)
   * - Placed cells, spares
     - 50,457, 484 (50,417, 484)
     - 48,957, 473 (49,259, 495)
     - 50,027, 484 (51,156, 495)
   * - Synthesized cells
     - 41,836 (42,094)
     - 41,904 (41,966)
     - 41,836 (42,094)
   * - Cell area (µm²)
     - 7,715.6 (7,677.8)
     - 7,610.0 (7,627.5)
     - 7,672.5 (7,725.9)
   * - Wire length (µm)
     - 369,552 (368,005)
     - 362,470 (364,410)
     - 350,775 (355,067)
   * - SLVT share
     - 1.2% (0.8%)
     - 1.7% (2.5%)
     - 1.0% (1.2%)
   * - Static IR drop, power at TT
     - 0.89%, 88.2 mW (0.89%, 88.0 mW)
     - 1.02%, 100.5 mW (1.02%, 100.6 mW)
     - 0.88%, 88.1 mW (0.88%, 88.2 mW)
   * - Global-route overflow
     - 0 (0)
     - 0 (0)
     - 1 (0)
   * - Window band against the core's mean density
     - 53.3% against 45.6% (54.1% against 45.7%)
     - 53.7% against 45.7% (53.1% against 45.7%)
     - 66.5% against 68.3% (67.6% against 68.2%)
   * - Hold-wire-share margin left
     - 11.37
     - 5.91
     - 4.03
   * - Scan flip-flops on chains
     - 9,029 (9,029)
     - 9,029 (9,029)
     - 9,029 (9,029)

Synthesis gives 258 cells fewer than release 2.1 at 943 ps (62 fewer at 833
ps): the sequencer's probe-enable logic and the status enable are simpler,
and the register count is unchanged. Line and branch coverage are 99.8% and
99.3% (99.3% and 98.6%), with the new bench paths.

Views and survivors
-------------------

Worst optimism of each model against the flat block, in ps, from ``make
model-compare`` in each level's build (SS, TT, FF):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Worst optimism
   * - ``isernia`` ``func``
     - 0.07, 0.09, 0.07 (``s_probe_tlast`` hold at TT)
   * - ``isernia`` ``shift``
     - 0.11, 0.09, 0.07 (``scan_en`` setup against ``ring_clk`` at SS)
   * - ``isernia_1200`` ``func``
     - 0.02, 0.04, 0.08 (``m_result_tvalid`` earliest output at FF)
   * - ``isernia_1200`` ``shift``
     - 0.02, 0.05, 0.11 (``scan_en`` setup against ``clk`` at FF)
   * - ``isernia_compact`` ``func``
     - 0.03, 0.06, 0.07 (``s_build_tdata[48]`` setup at FF)
   * - ``isernia_compact`` ``shift``
     - 0.27, 0.71, 0.87 (``s_build_tready`` from ``rst_n`` through the
       bypass at FF)

Each level's exported constraints of both modes read back equal to its own
(``make views``), and the bad copies fail (``make views-readback-bad``).
The draw leaves the same five survivors as releases 2.0 and 2.1, at the same
lines, 29 of 30 and 16 of 20 caught at both periods; they were not given to
the equivalence checker again.

The edge-fed supply drop was not measured again: the grid and its strap
ends are release 2.1's, whose figures stand (run 52,
runs/16_release_2_1.rst).

Review of the change
--------------------

The RTL change was reviewed against the requirements and doc/interface.rst
with a testbench of its own, outside the repository, driving ``isernia`` at
its ports and run on the RTL before and after the change (943 ps, seed 1,
unless named). It found no fault that the change brings in. These cases
pass on the mended RTL: a start command with a lone beat offered from six
edges before to ten after it (fails before the change, at 12 and 11 edges to
the transfer); batches without ``tlast`` taken in ``ARM`` (fail before);
``m_result_tready`` held low for 30 edges over a beat taken in ``ARM``;
STATUS read 180 times through the ring and the ring's status copy watched in
every cycle through ``ARM`` and ``START``; a core reset in ``ARM`` after a
beat without ``tlast`` at four pin timings; a ring reset in ``ARM``; four
failed checks in a row, with and without a stalled output; and beats taken
in the first start command's ``ARM`` in phase 0, which are discarded. In
test mode the sweep and the core reset case pass, and at 833 ps the sweep
and the batch case. It did not try PARTITION or key writes around a start
command in simulation, both resets together in ``ARM``, the late
synchronizer options, bank conflicts, other seeds or window depths, or the
gate-level netlists.

It found three things that release 2.1 has as well:

* A probe sender with one-beat batches every 10 or 11 cycles in phase 5
  lands a beat at the first or second edge of each check, so the start
  command offered at edge 4854 took effect only after the 300-beat stream
  ended (its first build beat at edge 8110); every 12 cycles it took effect
  after 27 edges. doc/interface.rst lets each such meeting go either way and
  bounds no wait. Listed open in the README; not mended, since the release
  is limited to the latency fault.
* In phase 0, a sender that keeps ``s_probe_tvalid`` high has a beat stored
  at the second edge of each check (``probe_discard`` falls at the first),
  so the check fails every five cycles and the first start command does not
  take effect while the sender keeps on. Listed open with the item above.
* A start command that was taken and still waited for the probe side is
  lost with a core reset, and the beats behind it are dropped as phase-0
  beats. doc/interface.rst (section Core reset alone) did not say so; it now
  does (commit 9d48210).
