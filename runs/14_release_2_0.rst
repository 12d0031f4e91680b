Runs 26 to 37: release 2.0, a full-layer respin of all three levels
===================================================================

Release 2.0 lays ``isernia``, ``isernia_1200`` and ``isernia_compact`` out
anew from one RTL, which now holds release 1.2's change as written source.
The ring reset synchronizer ``u_ring_active_sync`` is on a scan chain at every
level, the pins are fixed from tables of release 1.4's positions, spares are
placed with the logic, and every level must end global routing with no
overflow before detailed routing. Runs 26 to 33 are the layout attempts,
each a whole layout to GDS at 8 threads, judged at global route and by the
sign-off command's layout and timing checks. Runs 34 to 36 are the whole
sign-off runs of the release from one clean clone, and run 37 measures the
edge-fed supply drop on their layouts.

Layout attempts
---------------

Overflow is the count of gcell edges over the global router's adjusted
capacity at the end of the first global route, before repair and detailed
routing, with no loosening of capacity or derating. Release 1.4 ended with 2
edges at ``isernia``, 51 at the grade and 11 at the compact level (5 with
the new RTL and release 1.4's flow, run 29). Densities are those of the
placed cells in the window region between the bank rows against the core's
mean (``make region-density``), spares included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Overflow
     - Window against mean
     - Setup and hold at the layout tool (SS, FF)
   * - 26
     - ``isernia``
     - release 1.4's floorplan, pins from the table, spares placed with the
       logic
     - 0
     - 57.2% against 45.4%
     - +43.0, +8.3 ps
   * - 27
     - ``isernia_1200``
     - the same, with the port buffers at their pins as the compact level
       has them
     - 1 (M4, horizontal; 51 in release 1.4)
     - 57.9% against 45.6%
     - +36.8, +12.2 ps
   * - 28
     - ``isernia_1200``
     - a 2.16 µm buffer-only strip along the value macro's pin edge, where
       the router's tightest gcells stand (x 37.6 µm, y 108 µm, 102%)
     - 0
     - 57.9% against 45.6%
     - +52.8, +12.3 ps
   * - 29
     - ``isernia_compact``
     - release 1.4's flow on the new RTL
     - 5
     - 70.9% against 67.8%
     - +49.3, +13.3 ps
   * - 30
     - ``isernia_compact``
     - every cell that the first placement puts in the window band padded
       by one site on its right
     - 0
     - 66.2% against 67.9%
     - +47.1, +9.4 ps
   * - 31
     - ``isernia``
     - every port buffer held through repair (run 26 lost five, see below)
     - 1 (M3, vertical, in the window band)
     - not measured
     - +24.8, +11.8 ps
   * - 32
     - ``isernia``
     - the grade's value-macro strip as well
     - 1 (M4, horizontal, in the window band at x 104.9 µm, y 59.9 µm)
     - not measured
     - +32.3, +12.4 ps
   * - 33
     - ``isernia``
     - run 31 with the window band padded as at the compact level, the strip
       left to the grade
     - 0
     - 53.3% against 45.5%
     - +43.4, +9.3 ps

Run 26 met the routing rule, but its partial sign-off failed the port buffer
check: setup repair had taken out the buffers of ``s_probe_tdata[27]`` to
``[31]``, whose paths had slack to spare, as it once did at the grade. Every
level now holds its port buffers. With them held, ``isernia``'s global
routing ended one edge over in the window band between the bank rows, which
stands 12 points above the mean. The grade's value-macro strip (run 32) did
not move that edge, because the cause was the band's density, not the macro
edge. Padding the band's cells by one site, the lever that the compact level
needed too, took ``isernia`` to no overflow (run 33) with the band at 53.3%.
At the grade the band is as dense, but its one edge in run 27 went with the
strip, and the padding was not tried there.

The congestion maps of the three final placements, from OpenROAD's global
router on the placed DEF (``make congestion-map``), are
runs/congestion_isernia_2_0.png, runs/congestion_isernia_1200_2_0.png and
runs/congestion_isernia_compact_2_0.png. The router's tightest gcells stay along
the value macro's pin edge at every level (101 to 103% of what detailed
routing can fill), with no edge over.

Closure
-------

Runs 34 to 36 rebuilt every level from a fresh clone of commit 7ea4964
with an empty build folder and an empty HOME, at 8 threads; the routed DEFs
equal those of runs 33, 28 and 30 byte for byte (MD5 4b90e1b2…, f96a413e…
and 843202c1…). The grade's and the compact level's layouts and views were
built beside ``isernia``'s whole run, and the sign-off runs went one at a
time.

* Run 34, ``isernia``, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS
  isernia, 29 passed, and 18 of 18 project steps passed (4,999 s, the
  sign-off run 2,761 s of it beside CI); the release run in its own folder,
  ``signoff run signoff/isernia.toml --release``: SIGNOFF PASS isernia, 30
  passed.
* Run 35, ``isernia_1200``, ``make LEVEL=isernia_1200 signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_1200, 29 passed, and 18 of
  18 project steps passed (3,725 s). The release run, ``signoff run
  signoff/isernia_1200.toml -j 8 --release --out
  build/isernia_1200/signoff/release_isernia_1200``, was cut short by a stop and
  run again in the same clone and build folder: SIGNOFF PASS
  isernia_1200, 30 passed (2,456 s).
* Run 36, ``isernia_compact``, ``make LEVEL=isernia_compact signoff
  SIGNOFF_ARGS=--record``: SIGNOFF PASS isernia_compact, 29 passed (2,542
  s), and 18 of 18 project steps passed. The release run, in its own folder
  in the same clone after the grade's: SIGNOFF PASS isernia_compact, 30
  passed (2,526 s).
* CI (``.ci/run``) on a fresh clone of the same commit: 26 passed, 0
  failed, beside run 34.

The clone's only change when the release runs started was the one that the
record runs write, runs/signoff.csv, whose rows of the three levels are the
ones committed with this record. The release runs read the three recorded
layouts unchanged (MD5 as above, taken again before the two later runs).
Each release run passed the same 30 checks; antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no hardened block)
and faults (none listed) had nothing to judge. The end of each release run:

.. code-block:: text

   signoff 1.6d: isernia (block, asap7)
   figures: ... cell_area_um2=7653.9 wire_length_um=3.6442e+05 power_mw=88.041
     period_ns=0.943 setup_slack_ns=0.047567 hold_slack_ns=0.008325
     timed_endpoints=47017 exceptions=21 excepted_endpoints=6512
   SIGNOFF PASS isernia: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_1200 (block, asap7)
   figures: ... cell_area_um2=7622.5 wire_length_um=3.6108e+05 power_mw=100.29
     period_ns=0.833 setup_slack_ns=0.050289 hold_slack_ns=0.009783
     timed_endpoints=47018 exceptions=21 excepted_endpoints=6514
   SIGNOFF PASS isernia_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: isernia_compact (block, asap7)
   figures: ... die_area_um2=20855 core_area_um2=19619 cell_area_um2=7629.4
     wire_length_um=3.4762e+05 power_mw=88.023 period_ns=0.943
     setup_slack_ns=0.056275 hold_slack_ns=0.007864
     timed_endpoints=47017 exceptions=21 excepted_endpoints=6512
   SIGNOFF PASS isernia_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 1.4 (sign-off command, SS setup and worst hold over
every corner and mode, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia`` 2.0 (1.4)
     - ``isernia_1200`` 2.0 (1.4)
     - ``isernia_compact`` 2.0 (1.4)
   * - Setup, hold
     - +47.6, +8.3 (+57.7, +12.3)
     - +50.3, +9.8 (+34.1, +10.5)
     - +56.3, +7.9 (+48.4, +11.7)
   * - Clock skew, port skew
     - 30.4, 17.2
     - 29.0, 15.3
     - 26.2, 15.6 (28.3 and 18.0 in run 18, 20.2 and 10.7 in run 19)
   * - Placed cells, spares
     - 50,183, 506 (49,743, 506)
     - 49,316, 506 (49,804, 495)
     - 50,022, 484 (50,237, 484)
   * - Cell area (µm²)
     - 7,653.9
     - 7,622.5
     - 7,629.4 (7,638)
   * - Wire length (µm)
     - 364,417
     - 361,081
     - 347,617
   * - SLVT share
     - 0.9% (0.7%)
     - 2.9% (2.4%)
     - 1.2% (1.9%)
   * - Static IR drop, power at TT
     - 0.89%, 88.0 mW (0.89%, 88.0 mW)
     - 1.02%, 100.3 mW (1.02%, 100.6 mW)
     - 0.88%, 88.0 mW (0.88%, 88.0 mW)
   * - Global-route overflow
     - 0 (2)
     - 0 (51)
     - 0 (11)
   * - Scan flip-flops on chains
     - 8,989 (8,987)
     - 8,989 (8,987)
     - 8,989 (8,989)

The new logic is one AND term and two flip-flops, and no path of the new
logic is among the worst paths. The grade's setup margin grew by 16 ps,
because its port buffers now stand at the pins and the strip spreads the
table logic; ``isernia`` lost 10 ps of setup margin against release 1.4's
layout and keeps 47.6 ps.

Scan
----

The scan report of each layout puts ``u_ring_active_sync.meta`` and
``u_ring_active_sync.q`` next to each other on a ``clk`` chain, first stage
first: chain 2 at ``isernia``, chain 3 at the grade and chain 4 at the
compact level. At the compact level they were on a chain in release 1.4
too, since that level was synthesized from the changed RTL (8,989 scan
flip-flops in its release 1.4 DEF, against 8,987 at the two full-size
levels). Chains 0 to 6 hold 1,231 or 1,232 flip-flops and chain 7 holds 369
at every level, and the scan-shift run passes through all eight.

Views
-----

Worst optimism of each model against the flat block, and the largest
pessimism with its port, in ps, from ``make model-compare`` in each level's
run (SS, TT, FF):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Worst optimism
     - Largest pessimism
   * - ``isernia`` ``func``
     - 0.11, 0.12, 0.05 (0.05, 0.07, 0.09 in release 1.4)
     - 8.5, 5.3, 3.7, hold at ``s_build_tvalid``
   * - ``isernia`` ``shift``
     - 0.10, 0.04, 0.02
     - 11.4, 7.6, 5.7, setup at ``ring_in_data[11]`` and ``[10]``
   * - ``isernia_1200`` ``func``
     - 0.07, 0.07, 0.04 (0.34, 0.14, 0.10 in release 1.4)
     - 6.4, 4.2, 3.1, hold at ``s_probe_tvalid``
   * - ``isernia_1200`` ``shift``
     - 0.02, 0.04, 0.07
     - 4.0 at SS, ``rst_n`` to ``m_result_tvalid`` through the bypass
   * - ``isernia_compact`` ``func``
     - 0.05, 0.25, 0.45 (0.13, 0.04, 0.04 in release 1.4), the FF figure at
       the latest output of ``m_result_tvalid``
     - 5.1, 3.8, hold at ``s_probe_tvalid``; 3.7 at FF, hold at
       ``s_build_tvalid``
   * - ``isernia_compact`` ``shift``
     - 0.10, 0.31, 0.53, the FF figure on ``m_result_tvalid`` from ``rst_n``
     - 11.7, 8.4, 3.2, setup at ``ring_in_valid``

Each level's exported constraints of both modes read back equal to its own
in every path group at SS and FF, and name the bounded crossings into
``u_ring_active_sync``, ``u_ring.u_req_sync`` and ``u_ring.u_ack_sync``
(``make views``); copies without the ``u_req_sync`` bound, without
``ring_clk`` and, in ``shift``, without the ``u_ring_active_sync`` bound fail
(``make views-readback-bad``).

Mutant survivors
----------------

The draw of release 2.0 leaves the same five survivors at 943 and 833 ps as
release 1.1 (29 of 30 and 16 of 20 caught at both periods). Each was given
to the equivalence checker on the module that holds it, from a reset
(``make mutant-proofs``, tools/mutant_equiv.sh). No survivor got a test,
because each differs only where the specification leaves the outcome free:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Checker
     - Counterexample
     - Why no test
   * - ``translate_load.sv:161``, busy without ``port_ce[0]``
     - not equal
     - ``busy`` at frame 10
     - ``s_probe_tready`` rises a cycle earlier, in a cycle that the
       specification leaves free
   * - ``rebuild.sv:125``, ``rekey_done`` stuck at 1
     - not equal
     - ``read_index[0]`` at frame 22
     - only the bank address while idle changes
   * - ``clock_gate.sv:12``, reset inverted in bank 0's translation data gate
     - undecided, module (900 s) and whole block (2,400 s)
     - none
     - power only, by reasoning
   * - ``probe_window.sv:214``, load-id copy written every cycle
     - not equal, module and whole block
     - ``m_result_tdata[318]`` at frame 9 with ``m_result_tvalid`` low
     - data is unspecified while ``m_result_tvalid`` is low
   * - ``ring_node.sv:242``, ``capture`` stuck at 1
     - not equal at module level, whole block undecided (1,800 s)
     - ``cfg_clear`` at frame 8
     - ``cfg_clear`` stays high for a round instead of a pulse, and the
       specification leaves an event at the time of a clear free

The whole-block runs used two clocks with the checker's default reset
counting, which it warns about, so they are weaker evidence than the module
runs. The five stay listed.

Bench against release 1.4's
---------------------------

Every run passes in both benches (Verilator, seed 1). Core cycles of each
run, release 1.4 and release 2.0:

.. list-table::
   :header-rows: 1

   * - Run
     - 0.943 ns
     - 0.833 ns
   * - workload, hot, latency, backpressure, rebuild, key_midload,
       two_joins, protocol, core_reset, ring_reset
     - unchanged
     - unchanged
   * - resets
     - 257,555 → 275,170
     - 280,202 → 299,732
   * - test_mode
     - 6,146 → 26,040
     - 6,622 → 28,710

The ``resets`` run gains the overlap and window cases with a late
synchronizer (771 → 907 probe beats), and ``test_mode`` the resets in test
mode (161 → 310 probe beats). The ``resets`` run also waits two ring cycles
after a ring reset before its next frame, because under another random
stream (the four-state simulator's) it sent a frame in the two ``ring_clk``
edges that the block ignores by design and failed with 123 mismatches. All
twelve runs take about 3.5 s at 0.943 ns and 5.4 s at 0.833 ns.

Edge-fed supply drop (run 37)
-----------------------------

Release 2.0 keeps the grid: the feed points that scripts/supply_straps.py
prints from each 2.0 routed DEF equal those of the committed edge-feed
configurations. Each configuration was run with ``--only ir`` and an output
folder of its own on the three release layouts in the clone of runs 34 to
36, beside the release runs (about 16 minutes each). Static drop, an
estimate on typical-only macro views, against the 3% limit (release 1.1's
and 1.3's figures of the same runs in parentheses):

.. list-table::
   :header-rows: 1

   * - Level and feed points
     - ``VDD``
     - ``VSS``
   * - ``isernia``, both ends of the M7 straps
     - 17.89% (17.94%), 125 mV
     - 17.92% (17.96%), 125 mV
   * - ``isernia``, both ends of the M7 and M6 straps
     - 10.24% (10.23%), 71.7 mV
     - 10.29% (10.28%), 72.0 mV
   * - ``isernia_1200``, both ends of the M7 and M6 straps
     - 11.66%, 81.6 mV
     - 11.72% (11.90%), 82.0 mV
   * - ``isernia_compact``, both ends of the M7 straps
     - 18.25% (18.29%), 128 mV
     - 18.48% (18.51%), 129 mV
   * - ``isernia_compact``, both ends of the M7 and M6 straps
     - 10.36% (10.38%), 72.5 mV
     - 10.44% (10.47%), 73.1 mV

The worst point stays at a bitmap bank (``u_bitmap_ram[2]`` with the M7
ends alone, ``u_bitmap_ram[0]`` with the M6 ends too). The edge-fed drop
stays open at every level; the signed-off drop is the one with the M7 pins
held at the supply over their length (0.89%, 1.02% and 0.88%).

Not run or open
---------------

* The bench of the compact level and the gate-level runs of the new bench
  cases ran only inside the sign-off runs; the reset-edge cases ran on RTL.
* The whole-block proofs of two survivors are undecided, and all five stay
  listed.
* The views compare each model on the views' own extraction. Against the
  layout's final SPEF the grade's ``func`` model read up to 15.4 ps
  optimistic, and against the sign-off command's extraction (8% less wire
  capacitance) up to 19.9 ps (diagnostic runs on run 28's layout).
