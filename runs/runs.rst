Runs
====

Each row is one run of the layout flow. Slack is the worst over both modes
at the corner named, in ps. Overflow is the global router's count of gcell
edges over capacity, DRC the router's violations after detailed routing, and
area the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (SS)
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - global placement, ideal clocks
     - +77.4
     - 0
     - not timed
     - 8 tracks
     - not routed
     - 6,517 before placement
     - 02_first_placement.rst
   * - 2
     - routed, older netlist
     - +49.6
     - 0
     - +10.6
     - 9 edges
     - 7
     - not recorded
     - 03_first_route.rst
   * - 3
     - routed, whole sign-off (full1)
     - +40.1
     - 0
     - +8.5
     - 3 edges (no edge short of tracks)
     - 0
     - 7,549
     - 04_first_signoff.rst
   * - 4
     - routed, whole sign-off (full2), SIGNOFF PASS
     - +51.2
     - 0
     - +9.6
     - 1 edge (no edge short of tracks)
     - 0
     - 7,530
     - 05_signoff_pass.rst

   * - 5
     - routed, ``make signoff`` from a clean checkout of 56aa380, SIGNOFF
       PASS, and the release run PASS
     - +51.2
     - 0
     - +9.6
     - 1 edge (no edge short of tracks)
     - 0
     - 7,530
     - 07_release_signoff.rst
   * - 6
     - routed, port buffer on every output and 15 ps hold margin, ``make
       signoff`` from a clean checkout of 534cfb1, SIGNOFF PASS, and the
       release run PASS
     - +57.9
     - 0
     - +12.3
     - 2 edges (no edge short of tracks)
     - 0
     - 7,581
     - 07_release_signoff.rst
   * - 7
     - routed, ``make signoff`` from a clean checkout of the release commit
       9d71994, SIGNOFF PASS, layout equal to run 6
     - +57.9
     - 0
     - +12.3
     - 2 edges (no edge short of tracks)
     - 0
     - 7,581
     - 07_release_signoff.rst

   * - 8
     - release 1.0 layout timed at the speed grade's 0.833 ns
     - -52.2
     - -2,458
     - passes
     - as run 6
     - 0
     - 7,581
     - 08_grade_baseline.rst
   * - 9
     - speed grade, first layout at 0.833 ns, SIGNOFF FAIL on port buffers
     - +40.6
     - 0
     - +11.0
     - not kept (the log was overwritten by run 10)
     - 0
     - 7,544
     - 09_grade_layout.rst
   * - 10
     - speed grade, port buffers held, SIGNOFF PASS, pins not yet those of
       ``isernia``
     - +52.7
     - 0
     - +10.5
     - 2 edges (no edge short of tracks)
     - 0
     - 7,512
     - 09_grade_layout.rst
   * - 11
     - speed grade with ``isernia``'s pins, SIGNOFF PASS
     - +33.6
     - 0
     - +10.5
     - 51 edges (no edge short of tracks), cleared by detailed routing
     - 0
     - 7,586
     - 09_grade_layout.rst

   * - 12
     - ``isernia``, ``make signoff`` from a clean checkout of f8b0b6e, SIGNOFF
       PASS, release run PASS, layout equal to run 6
     - +57.9
     - 0
     - +12.3
     - 2 edges (no edge short of tracks)
     - 0
     - 7,581
     - 10_release_1_1.rst
   * - 13
     - ``isernia_1200``, ``make LEVEL=isernia_1200 signoff`` from the same
       clone, SIGNOFF PASS, release run PASS, layout equal to run 11
     - +33.6
     - 0
     - +10.5
     - 51 edges (no edge short of tracks), cleared by detailed routing
     - 0
     - 7,586
     - 10_release_1_1.rst
   * - 14
     - ``isernia`` release 1.2, ``make signoff`` from a clean checkout of
       6c20601: base and change each SIGNOFF PASS, release run of the change
       PASS; release 1.1's block rebuilt byte for byte
     - +57.7
     - 0
     - +12.3
     - none (only the touched nets were routed)
     - 0
     - 7,637
     - 11_release_1_2.rst
   * - 15
     - ``isernia_1200`` release 1.2, ``make LEVEL=isernia_1200 signoff``
       from the same clone at 82f8856: base SIGNOFF PASS; change SIGNOFF FAIL (equiv, rtl and gatesim on ``batch_open``), patch corrected after the run
     - +34.2 (base)
     - 0
     - +10.5 (base)
     - none (only the touched nets were routed)
     - 0
     - 7,641 (base)
     - 11_release_1_2.rst
   * - 16
     - ``isernia_1200`` release 1.2, ``make LEVEL=isernia_1200 signoff``
       from a fresh clone at a2d929a: base and change SIGNOFF PASS, every
       project check passing; release run SIGNOFF PASS
     - +34.1
     - 0
     - +10.5
     - none (only the touched nets were routed)
     - 0
     - 7,641
     - 11_release_1_2.rst
   * - 17
     - ``isernia`` release 1.2, ``make signoff`` from a fresh clone at
       a2d929a: base and change SIGNOFF PASS, every project check passing,
       the change's DEF that of run 14; release run SIGNOFF PASS
     - +57.7
     - 0
     - +12.3
     - none (only the touched nets were routed)
     - 0
     - 7,637
     - 11_release_1_2.rst
   * - 18
     - ``isernia_compact``, first floorplan, ``make signoff`` without
       ``--record``: every check passing but the record and the views'
       reserved-track count (since fixed); model 6.6 ps optimistic
     - +45.8
     - 0
     - +11.4
     - 1 edge before detailed routing (none short of tracks)
     - 0
     - 7,724
     - 12_compact.rst
   * - 19
     - ``isernia_compact``, port buffers at their pins, ``make signoff``
       without ``--record``: every project check passing, sign-off failing
       only the record
     - +48.4
     - 0
     - +11.7
     - 4 edges before detailed routing (none short of tracks)
     - 0
     - 7,638
     - 12_compact.rst
   * - 20
     - ``isernia_compact`` release 1.3, ``make LEVEL=isernia_compact signoff
       SIGNOFF_ARGS=--record`` from a fresh clone at 3378e59: SIGNOFF PASS
       (28 passed), every project check passing, the DEF of run 19; release
       run SIGNOFF PASS (29 passed)
     - +48.4
     - 0
     - +11.7
     - 4 edges before detailed routing (none short of tracks)
     - 0
     - 7,638
     - 12_compact.rst
   * - 21
     - ``isernia`` release 1.2 again, ``make signoff`` in the same clone:
       base and change SIGNOFF PASS (30 passed each), every project check
       passing, the three DEFs of release 1.2
     - +57.7
     - 0
     - +12.3
     - none (only the touched nets were routed)
     - 0
     - 7,637
     - 12_compact.rst
   * - 22
     - ``isernia_1200`` release 1.2 again, ``make LEVEL=isernia_1200
       signoff`` in the same clone: base and change SIGNOFF PASS (30 passed
       each), the three DEFs of release 1.2; 13 of 14 project steps passed,
       the change's model comparison failing (6.1 ps of hold optimism)
     - +34.1
     - 0
     - +10.5
     - none (only the touched nets were routed)
     - 0
     - 7,641
     - 12_compact.rst
   * - 23
     - ``isernia`` release 1.2 with release 1.4's views, ``make signoff
       SIGNOFF_ARGS=--record`` from a fresh clone at bd2c3b8: base and
       change SIGNOFF PASS (29 passed each), all 15 project steps passing,
       the three DEFs of release 1.2; release run of the change SIGNOFF PASS
       (30 passed)
     - +57.7
     - 0
     - +12.3
     - none (only the touched nets were routed)
     - 0
     - 7,637
     - 13_port_wires.rst
   * - 24
     - ``isernia_1200`` release 1.2 with release 1.4's views, ``make
       LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record`` in the same clone:
       base and change SIGNOFF PASS (29 passed each), all 15 project steps
       passing, the three DEFs of release 1.2; release run of the change
       SIGNOFF PASS (30 passed)
     - +34.1
     - 0
     - +10.5
     - none (only the touched nets were routed)
     - 0
     - 7,641
     - 13_port_wires.rst
   * - 25
     - ``isernia_compact`` release 1.3 with release 1.4's views, ``make
       LEVEL=isernia_compact signoff`` in the same clone: SIGNOFF PASS (29
       passed), all 9 project steps passing, the DEF of release 1.3
     - +48.4
     - 0
     - +11.7
     - 4 edges before detailed routing (none short of tracks)
     - 0
     - 7,638
     - 13_port_wires.rst
   * - 26
     - ``isernia`` 2.0 attempt 1, release 1.4's floorplan with pins from the table and spares placed with the logic; routed, partial sign-off failed the port buffer check
     - +43.0 (layout tool)
     - 0
     - +8.3
     - 0 edges
     - 0
     - 7,642.9
     - 14_release_2_0.rst
   * - 27
     - ``isernia_1200`` 2.0 attempt 1, port buffers at their pins; routed
     - +36.8 (layout tool)
     - 0
     - +12.2
     - 1 edge
     - 0
     - not recorded
     - 14_release_2_0.rst
   * - 28
     - ``isernia_1200`` 2.0 attempt 2, buffer-only strip along the value macro's pin edge; routed, partial sign-off of layout and timing: 20 checks passed
     - +50.3
     - 0
     - +9.8
     - 0 edges
     - 0
     - 7,622.5
     - 14_release_2_0.rst
   * - 29
     - ``isernia_compact`` on the new RTL with release 1.4's flow; routed
     - +49.3 (layout tool)
     - 0
     - +13.3
     - 5 edges
     - 0
     - not recorded
     - 14_release_2_0.rst
   * - 30
     - ``isernia_compact`` 2.0 attempt 1, window band padded by one site; routed, partial sign-off of layout and timing: 20 checks passed
     - +56.3
     - 0
     - +7.9
     - 0 edges
     - 0
     - 7,629.4
     - 14_release_2_0.rst
   * - 31
     - ``isernia`` 2.0 attempt 2, every port buffer held; routed
     - +24.8 (layout tool)
     - 0
     - +11.8
     - 1 edge
     - 0
     - not recorded
     - 14_release_2_0.rst
   * - 32
     - ``isernia`` 2.0 attempt 3, the grade's value-macro strip as well; routed
     - +32.3 (layout tool)
     - 0
     - +12.4
     - 1 edge
     - 0
     - not recorded
     - 14_release_2_0.rst
   * - 33
     - ``isernia`` 2.0 attempt 4, window band padded by one site, no strip; routed, partial sign-off of layout and timing: 20 checks passed
     - +47.6
     - 0
     - +8.3
     - 0 edges
     - 0
     - 7,653.9
     - 14_release_2_0.rst
   * - 34
     - ``isernia`` release 2.0, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +47.6
     - 0
     - +8.3
     - 0 edges
     - 0
     - 7,653.9
     - 14_release_2_0.rst
   * - 35
     - ``isernia_1200`` release 2.0, ``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record`` in the same clone: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run in the same clone SIGNOFF PASS (30 passed)
     - +50.3
     - 0
     - +9.8
     - 0 edges
     - 0
     - 7,622.5
     - 14_release_2_0.rst
   * - 36
     - ``isernia_compact`` release 2.0, ``make LEVEL=isernia_compact signoff SIGNOFF_ARGS=--record`` in the same clone: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run in the same clone SIGNOFF PASS (30 passed)
     - +56.3
     - 0
     - +7.9
     - 0 edges
     - 0
     - 7,629.4
     - 14_release_2_0.rst
   * - 37
     - edge-fed static drop on the layouts of runs 34 to 36, ``--only ir`` with the feed points at the strap ends: 17.92% (M7 ends) and 10.29% (M7 and M6 ends) at ``isernia``, 11.72% at the grade, 18.48% and 10.44% at the compact level, against 3%
     - -
     - -
     - -
     - -
     - -
     - -
     - 14_release_2_0.rst
   * - 38
     - release 2.0 from a fresh clone of commit 8a069da, ``make signoff SIGNOFF_ARGS=--release`` at each level, one at a time: SIGNOFF PASS at all three (30 passed each), 18 of 18 project steps passing at each
     - +47.6, +50.3, +56.3
     - 0
     - +8.3, +9.8, +7.9
     - 0 edges
     - 0
     - as runs 34 to 36
     - 15_views_cut_resistance.rst
   * - 39
     - views with the cut resistance of the stack's RC file, rebuilt on copies of the release 2.0 layouts: views, model comparison, its bad copies and the read-back pass at every level
     - -
     - -
     - -
     - -
     - -
     - -
     - 15_views_cut_resistance.rst
   * - 40
     - ``isernia`` 2.1 attempt 1, the mended RTL with release 2.0's flow; routed to GDS
     - +37.0 (layout tool)
     - 0
     - +9.7 (layout tool)
     - 0 edges
     - 0
     - -
     - 16_release_2_1.rst
   * - 41
     - ``isernia_1200`` 2.1 attempt 1, release 2.0's flow; routed to GDS
     - +30.3 (layout tool)
     - 0
     - +11.6 (layout tool)
     - 1 edge (window band)
     - 0
     - -
     - 16_release_2_1.rst
   * - 42
     - ``isernia_compact`` 2.1 attempt 1, release 2.0's flow; routed to GDS
     - +26.4 (layout tool)
     - 0
     - +7.4 (layout tool)
     - 1 edge (west of the padded band)
     - 0
     - -
     - 16_release_2_1.rst
   * - 43
     - ``isernia_compact`` attempt 2, padded box from 75.60 um; routed to GDS
     - +56.6 (layout tool)
     - 0
     - +10.5 (layout tool)
     - 1 edge (east strip)
     - 0
     - -
     - 16_release_2_1.rst
   * - 44
     - ``isernia_1200`` attempt 2, window band padded with ``isernia``'s box; routed to GDS
     - +41.0 (layout tool)
     - 0
     - +9.3 (layout tool)
     - 0 edges
     - 0
     - -
     - 16_release_2_1.rst
   * - 45
     - ``isernia_compact`` attempt 3, run 43 at target density 0.74; routed to GDS
     - +45.4 (layout tool)
     - 0
     - +8.1 (layout tool)
     - 1 edge
     - 0
     - -
     - 16_release_2_1.rst
   * - 46
     - ``isernia_compact`` attempt 4, release 2.0's box at target density 0.74; routed to GDS
     - +27.9 (layout tool)
     - 0
     - +6.6 (layout tool)
     - 2 edges
     - 0
     - -
     - 16_release_2_1.rst
   * - 47
     - ``isernia_compact`` attempt 5, band padded from 75.60 um to the core's east edge; routed to GDS
     - +51.7 (layout tool)
     - 0
     - +13.5 (layout tool)
     - 0 edges
     - 0
     - -
     - 16_release_2_1.rst
   * - 48
     - ``isernia_compact`` attempt 6, band padded from the core's west edge to 137.80 um; stopped in the route stage (a net taken before setup repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - 16_release_2_1.rst
   * - 49
     - ``isernia`` release 2.1, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +53.8
     - 0
     - +12.2
     - 0 edges
     - 0
     - 7,677.8
     - 16_release_2_1.rst
   * - 50
     - ``isernia_1200`` release 2.1, ``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +50.6
     - 0
     - +9.1
     - 0 edges
     - 0
     - 7,627.5
     - 16_release_2_1.rst
   * - 51
     - ``isernia_compact`` release 2.1, ``make LEVEL=isernia_compact signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +54.4
     - 0
     - +8.7
     - 0 edges
     - 0
     - 7,725.9
     - 16_release_2_1.rst
   * - 52
     - edge-fed static drop on the layouts of runs 49 to 51, ``--only ir`` with the feed points at the strap ends: 17.97% (M7 ends) and 10.30% (M7 and M6 ends) at ``isernia``, 11.72% at the grade, 18.53% and 10.47% at the compact level, against 3%
     - -
     - -
     - -
     - -
     - -
     - -
     - 16_release_2_1.rst

   * - 53
     - ``isernia`` 2.2 attempt 1, release 2.1's flow on the mended RTL; routed
     - +48.7 (layout tool)
     - 0
     - +7.6
     - 1 edge
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 54
     - ``isernia_1200`` 2.2, release 2.1's flow on the mended RTL; routed
     - +34.1 (layout tool)
     - 0
     - +10.4
     - 0 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 55
     - ``isernia_compact`` 2.2 attempt 1, release 2.1's flow on the mended RTL; routed
     - +38.4 (layout tool)
     - 0
     - +13.8
     - 2 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 56
     - ``isernia`` 2.2 attempt 2, the grade's value-macro strip; route stage
     - +26.0 (layout tool, after repair at global route)
     - 0
     - +15.0
     - 0 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 57
     - ``isernia_compact`` 2.2 attempt 2, the grade's value-macro strip; route stage
     - +23.7 (layout tool, after repair at global route)
     - 0
     - +15.0
     - 2 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 58
     - ``isernia`` 2.2 attempt 3, padded box from 92.88 um; route stage
     - +44.3 (layout tool, after repair at global route)
     - 0
     - +15.0
     - 0 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 59
     - ``isernia_compact`` 2.2 attempt 3, run 57 with the padded box from 68.04 um; route stage
     - +36.4 (layout tool, after repair at global route)
     - 0
     - +15.0
     - 3 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 60
     - ``isernia_compact`` 2.2 attempt 4, run 59 with two sites over the west bitmap stack and the channel mouth; route stage
     - +33.0 (layout tool, after repair at global route)
     - 0
     - +15.0
     - 1 edge
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 61
     - ``isernia`` 2.2, run 58's box to GDS; routed
     - +65.9 (layout tool)
     - 0
     - +12.2
     - 0 edges
     - 0
     - not recorded
     - 17_release_2_2.rst
   * - 62
     - ``isernia`` release 2.2, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +78.2
     - 0
     - +12.5
     - 0 edges
     - 0
     - 7,715.6
     - 17_release_2_2.rst
   * - 63
     - ``isernia_1200`` release 2.2, ``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +41.4
     - 0
     - +9.8
     - 0 edges
     - 0
     - 7,610.0
     - 17_release_2_2.rst
   * - 64
     - ``isernia_compact`` release 2.2, ``make LEVEL=isernia_compact signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS (29 passed), 18 of 18 project steps passing; release run SIGNOFF PASS (30 passed)
     - +59.3
     - 0
     - +7.4
     - 1 edge
     - 0
     - 7,672.5
     - 17_release_2_2.rst

Runs 8 to 11, 13, 15, 16, 22, 24, 27, 28, 35, 41, 44, 50, 54 and 63 are timed at 0.833 ns. Slack marked (layout tool) is the layout tool's own figure after finishing, where no sign-off timing was run. Run 8 is the sign-off command's timing
alone, so its hold and overflow are those of the released layout.

The window depth was set from the first synthesis (01_window_depth.rst).
runs/signoff.csv holds the figures that the sign-off command recorded for
release 2.2 in runs 62 (``isernia``), 63 (``isernia_1200``) and 64
(``isernia_compact``); earlier records are in the files of their releases'
commits.
runs/layout.png, runs/spares_isernia.png and runs/grid.png are the pictures
of run 62, runs/layout_isernia_1200.png and runs/spares_isernia_1200.png
those of run 63, and runs/layout_isernia_compact.png that of run 64, each
drawn by ``make signoff`` in its run and reduced to 48 colours.
runs/congestion_isernia_2_2.png, runs/congestion_isernia_1200_2_2.png and
runs/congestion_isernia_compact_2_2.png are the congestion maps of the
placements of runs 62 to 64 (``make congestion-map``), reduced to 48
colours; runs/congestion_isernia_2_1.png, runs/congestion_isernia_1200_2_1.png
and runs/congestion_isernia_compact_2_1.png those of runs 49 to 51,
runs/congestion_isernia_2_0.png, runs/congestion_isernia_1200_2_0.png
and runs/congestion_isernia_compact_2_0.png those of runs 33, 28 and 30, and
runs/congestion_isernia_compact_1.png and runs/congestion_isernia_compact.png
those of runs 18 and 19.
