Release 1.3: the compact derivative isernia_compact
===================================================

``isernia_compact`` lays out release 1.2's function on a 160.92 × 129.60 µm
die (doc/specification.rst, section Compact derivative isernia_compact).
This record gives its two floorplan attempts (runs 18 and 19), the timing
model's fixes, and the clean-checkout runs of release 1.3 (runs 20 to 22).
All layout runs used 8 threads; the tools are deterministic at a fixed
thread count, so a rerun of the same inputs gives the same DEF.

Before the first run
--------------------

The level's own first synthesis gave 41,873 cells of 6,223.9 µm², which
with the macros' 6,344.3 µm² start the 156.60 × 125.28 µm core at 64.06%.
The regions were sized from the units' placed areas in release 1.2's routed
netlist of ``isernia`` (7,636.9 µm², spares included) against the
10,782 µm² of free rows that 12 µm bank channels leave; the table is in the
specification's section. The hasher got a region of its own south-east of
the value macro (35.64 to 83.16 µm by 10.80 to 47.52 µm of the core,
1,744.9 µm² of free rows for its 1,310.7 µm², 75%).

Floorplan attempts
------------------

Both attempts share the outline, macros, channels, pins, grid and spare
grid; the second differs only in where the port buffers stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18, first floorplan
     - Run 19, port buffers at their pins
   * - Flow commit
     - 9f72f19 to 4691f85 (previous session)
     - 3ec6c05 (layout scripts), working tree
   * - Worst setup at placement, SS, scan flops, clock gates, OCV and
       uncertainty in
     - +24.9 ps, ``u_load.u_rebuild.active_key[30]`` to
       ``u_load.u_hasher.stage_product[259]``
     - the same, +24.9 ps; next the window's ``bitmap_last_word[5]`` to
       ``u_bitmap_ram[3]`` address, +36.1 ps
   * - Placed density, mean of free rows
     - 68.0% (7,333.1 µm² in 10,782.1 µm²)
     - 68.0% (7,333.2 µm²)
   * - Global route at placement
     - 2 gcell edges over the adjusted capacity, none short of tracks;
       tightest (37.6, 80.9) µm at 105%
     - 4 edges, none short of tracks; tightest (37.6, 75.2) µm at 104%
   * - Global route before detailed routing
     - 10 edges, then 1 after repair, none short of tracks
     - 11 edges, then 4 after repair, none short of tracks
   * - Detailed routing
     - 0 violations
     - 0 violations
   * - Sign-off, setup SS / hold FF
     - +45.8 ps / +11.4 ps
     - +48.4 ps / +11.7 ps
   * - Clock skew, port skew (sign-off)
     - 28.3 ps, 18.0 ps
     - 20.2 ps, 10.7 ps
   * - Timing model, worst optimism
     - 6.6 ps (hold at ``s_build_tdata[29]``, SS)
     - 0.4 ps (earliest clock-to-output, FF)

The region densities of both placements, from ``make region-density`` on
the placed database (cells counted by their centre, free rows on a
0.27 µm grid):

.. list-table::
   :header-rows: 1

   * - Region
     - Free rows (µm²)
     - Run 18
     - Run 19
   * - west_south
     - 1,397.6
     - 63.9%
     - 63.9%
   * - south_band
     - 513.2
     - 62.4%
     - 62.4%
   * - hasher
     - 1,744.9
     - 73.0%
     - 73.0%
   * - banks_south
     - 247.3
     - 66.5%
     - 66.5%
   * - window_west
     - 1,656.0
     - 69.3%
     - 69.3%
   * - window (between the banks)
     - 1,859.2
     - 70.9%
     - 70.9%
   * - table
     - 1,091.8
     - 60.4%
     - 60.4%
   * - east
     - 2,272.1
     - 67.5%
     - 67.5%
   * - Core
     - 10,782.1
     - 68.0%
     - 68.0%

The congestion maps of the two placements (runs/congestion_isernia_compact_1.png
and runs/congestion_isernia_compact.png, ``make congestion-map``, reduced to
48 colours for the repository) are drawn by OpenROAD's own global router on
the placed DEF with the flow's layers and 0.25 adjustment, not by the flow's
router, so they show where demand gathers rather than the flow's overflow
count: along the value macro's pin edge, over the window band between the
banks, and in the east strip. The flow's global router puts its tightest
gcells at the east edge of the value macro (x about 37.6 µm), and its last
edges over the adjusted capacity in the window band under the translation
channels (x 94 and 131.7 µm). The window region stands 2.9 points above the
mean, where the plan put the crossbar neighbourhood below it (CD2, open in
part).

Each attempt started detailed routing with edges over the global router's
adjusted capacity but none short of real tracks, which the router reports
apart and which earlier releases also routed from (runs 3 and 4). A
routability-driven global placement of the same floorplan was tried at
placement and gave the same placement, so it was not kept.

Run 18 signed off but for the record, and its timing model asked 6.6 ps
less hold at ``s_build_tdata[29]`` than the flat block: setup repair had
replaced that port's buffer by a buffer 89 µm into the core, and the model
writer times such a port wire from an ideal edge at the pin (4.9 ps and 80 to
96 ps of slew at 80 ps), where flat timing behind the constraints' BUFx2
driver gives 0 ps and 68 to 71 ps. Run 19 holds every port buffer and puts
it at the core point nearest its pin: the longest wire from a port to its
first cell fell from 89 to 8.7 µm, and the timing model's worst optimism to
0.4 ps. That change is the only difference between the two layouts.

Run 19 was ``make LEVEL=isernia_compact signoff`` without ``--record``:
every project check passed (four-state reset, cut batch, scan shift through
all chains, layout targets, hold wire share, views, model comparison,
pictures), and the sign-off command failed only ``record``, which needs a
recorded run::

  SIGNOFF FAIL isernia_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Layout targets of run 19: starting utilization 64.06%, placed 71.75% of
the core (cells and macros), SLVT 1.9% (971 of 50,237 cells), 0 of 838
reserved M7 tracks hit, grid 11.6% of the free M6 and M7 tracks (428 of
3,701), 627 of 627 pins on their edge.

Timing model
------------

The grade's ``m_result_tvalid`` arc was 2.0 ps optimistic at SS. Its latest
path runs from ``u_core_reset.reset_held`` through NAND2 ``_44482_``, whose
other input carries the inverted ``test_mode``, held at 0 in mission mode.
That input's slew is 88 ps (the port buffer's 78 ps into an INVx1 that
drives 4.7 fF). The sign-off timer takes the NAND's output slew over both
input arcs, the constant one's included (57.1 ps), and the timer that
writes the model leaves the constant input out (42.9 ps), so every stage
after it was faster in the model. flow/constant_slews.tcl now times the flat
block with the sign-off timer and writes the slews of every output with a
timing arc from a constant input (93 outputs in the grade, 90 in the compact
level, most of them spare flip-flops with tied clocks), and the model
session takes them as assigned transitions. The grade's arc is now 0.9 ps
pessimistic at SS, with the grade's layout unchanged (its three DEFs rebuilt
equal to release 1.2's). Writing the model with OpenSTA's own
``write_timing_model`` instead was tried: its arcs were 12 to 52 ps off,
optimistic for hold and earliest outputs, so it was not used.

The comparison now gives the worst optimism of each group beside the
largest difference, and fails beyond 1.0 ps. At ``isernia``'s
``s_probe_tdata[54]`` the model asks 0.6 ps less hold than the block behind
the BUFx2 driver and 0.3 ps less with data and clock at 20 ps, an index
point of both tables, which sets that tolerance. ``make model-compare-bad``
lowers ``m_result_tvalid``'s delays by 3 ps in a copy of the slow model and
was seen to fail.

The new column shows optimism that the old table hid behind a larger
pessimistic difference in the same group: the grade's model asks 6.1 ps
less hold at ``s_build_tdata[23]`` than its flat timing (SS; 6.0 ps at FF),
whose port wire runs 61 µm to its first cell, the cause found in run 18.
The grade's layout is frozen, so this stays open.

Clean-checkout runs
-------------------

Runs 20 to 22 were made in one fresh clone of commit 3378e59 beside the
repository's lock, with an empty build folder and an empty HOME, on 8
threads pinned to eight cores, one whole sign-off at a time.

Run 20, isernia_compact
~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=isernia_compact signoff SIGNOFF_ARGS=--record`` took 1,349 s
and rebuilt run 19's layout byte for byte (final DEF MD5
b5c84a8acc39bef9c6af023872c892d9), with the same model comparison::

  figures: ... synth_cells=41863 die_area_um2=20855 core_area_um2=19619 cell_area_um2=7638.4 wire_length_um=3.4994e+05 power_mw=88.039 period_ns=0.943 setup_slack_ns=0.048398 hold_slack_ns=0.011713 ...
  SIGNOFF PASS isernia_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS check-reset-x-eco, check-cut-batch, check-scan-shift-final, check-layout-targets,
       hold-wire-share, views, model-compare, pictures
  9 passed, 0 failed

The setup slack is on ``u_probe.u_window.bitmap_pending[66]`` to
``u_bitmap_ram[3]`` (func, SS), the hold slack in shift mode at FF, and the
static drop 0.86% (``VDD``) and 0.88% (``VSS``) at the bitmap banks, with the
M7 pins at the supply. The release run, ``signoff run
signoff/isernia_compact.toml --release`` in its own folder, took 869 s::

  SIGNOFF PASS isernia_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier start of these runs, in a clone outside the repository's folder,
found no lock to compare and was stopped; its compact run had passed with
the same DEF.

Run 21, isernia
~~~~~~~~~~~~~~~

``make signoff`` took 2,962 s. Release 1.1's routed block, the base and the
change came out byte for byte as release 1.2's (final DEF MD5s
03871f358423250f1147f17224037116, 3f9dca71b537967b90b4b1630a57a004 and
b17ef63a87bc1421bc9241da2bb9f644), and all 14 steps passed, the change's
views and model comparison with the new slews at constant inputs among
them (worst optimism 0.6 ps, hold at ``s_probe_tdata[33]``, SS and TT)::

  SIGNOFF PASS isernia_base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: ... synth_cells=41863 ... cell_area_um2=7636.9 wire_length_um=3.6375e+05 power_mw=88.012 period_ns=0.943 setup_slack_ns=0.057732 hold_slack_ns=0.012328 ...
  SIGNOFF PASS isernia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  14 passed, 0 failed

Run 22, isernia_1200
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=isernia_1200 signoff`` took 3,067 s. Its three DEFs came out
as release 1.2's (MD5s 969a6981a7ddcd16ee2a7c658e2dbce1,
7f16495966d23df0fab5fb4f2d6ffd5c and 25196918685c8c5266b4d062a1228e11), and
both sign-off runs passed::

  SIGNOFF PASS isernia_1200_base: 30 passed; not applicable: antenna, rebuilt, levels, faults
  figures: ... synth_cells=41906 ... cell_area_um2=7641 wire_length_um=4.1902e+05 power_mw=100.61 period_ns=0.833 setup_slack_ns=0.034081 hold_slack_ns=0.010472 ...
  SIGNOFF PASS isernia_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  failed steps: change-views
  13 passed, 1 failed

The change's views step failed in its model comparison at SS::

  model-compare: the model is 6.1 ps optimistic in build hold at s_build_tdata[23], beyond the tolerance of 1.0 ps

The TT and FF comparisons, run afterwards in the same clone with
``make -k``, failed the same way (5.6 and 6.0 ps). ``m_result_tvalid``'s
latest clock-to-output is 0.9 ps (SS), 0.8 ps (TT) and 0.8 ps (FF) later in
the model than in the flat block, so its optimism is gone; every other
optimism of the grade's models is at most 0.4 ps.

What stays open
---------------

* The grade's 6.1 ps hold optimism at ``s_build_tdata[23]``, whose cause is
  its 61 µm port wire; the grade's layout is frozen.
* Optimism below the 1.0 ps tolerance on some arcs (0.6 ps at ``isernia``,
  0.4 ps at the compact level and the grade), half of it not traced.
* The compact level's window region at 70.9%, above the placement's mean,
  and its global routes ending with edges over the adjusted capacity, none
  short of tracks (CD2 in part).
* The edge-fed drop, 18.51% at the compact level's M7 strap ends, as for
  the other levels.
