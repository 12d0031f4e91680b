Speed grade layout at 0.833 ns
==============================

The grade ``isernia_1200`` was laid out from the released RTL with its own
design file, constraint entries and build folder (``make LEVEL=isernia_1200``),
and signed off three times. Every layout took the first two levers of the
plan, and the Vt mix followed from repair. No RTL changed, so
``isernia``'s layout was not touched: the flow of the changed scripts was
run on ``isernia`` and its final DEF came out byte for byte that of release
1.0 (MD5 03871f358423250f1147f17224037116).

First layout
------------

Causes and fixes, from 08_grade_baseline.rst:

* Synthesis at the grade's period. Its estimate missed 0.833 ns by 36 ps at
  ``reset_held`` to ``m_result_tvalid``, with 42,032 cells (RVT 36,287, LVT
  3,434, SLVT 2,301), against 41,688 for ``isernia``. Utilization at the
  floorplan is 49.58% of the fixed core.
* Repair may resize scan flip-flops and clock gates and change their
  threshold (``DONT_USE`` of the grade). ``reset_held`` became an SDFHx4 in
  SLVT, for example.
* Setup repair at the clock tree replaced one of the nets into a bank
  address, and the hold step, which held those nets by name, stopped on the
  stale name. The step now takes the nets after setup repair.

The flow's own timing at each stage, worst over both modes, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
   * - Clock tree, before repair
     - +18.5
     - -90.1 (shift)
   * - Clock tree, after repair
     - +14.4
     - +15.0
   * - Global route, after repair
     - +24.1
     - +15.0
   * - Routed and extracted
     - +37.6
     - +12.9

The whole sign-off of that layout gave::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 16 ports meet logic with no buffer or pad between: s_probe_tdata[11], s_probe_tdata[12], s_probe_tdata[13], s_probe_tdata[14], s_probe_tdata[15] and 11 more
  PASS  slack        36 of 36 items passed
  SIGNOFF FAIL isernia_1200 (not signed off): 27 passed; failed: electrical, record

with setup +40.6 ps and hold +11.0 ps. The record item failed only because
the grade had no recorded figures yet. Setup repair had taken out the port
buffers of paths with slack to spare (the partition bits of the probe codes
among them).

Second layout
-------------

Every port buffer of the grade is now held once placed
(``PORT_BUFFERS_HELD``), and the grade's supply estimate uses its scaled
macro powers. The final DEF did not change with the second setting. The
whole ``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record`` ended in
SIGNOFF PASS (28 passed), with setup +52.7 ps and hold +10.5 ps, and every
project check passed, in 1,587 s.

Reading the hand-off views of that run against ``isernia``'s, the abstract
showed a pin of ``m_result_tdata`` at another place on the east edge. The
pin placer places pins against the netlist's placement, and 568 of the 629
pins of the grade stood elsewhere than in ``isernia``, while the grade must
keep ``isernia``'s pin positions.

Third layout
------------

The grade now copies every signal pin from ``isernia``'s placed block
(``PIN_DEF``), which make places first. Its PINS section, die, rows,
tracks, macros and supply wiring are now those of ``isernia``'s final DEF,
and its abstract differs only in the obstructions that its own cells and
wires give. The flow's own worst setup fell from +42.2 to +28.6 ps, and the
wire length rose by 16% (362,342 to 418,588 µm), because the pins no longer
follow the grade's placement. Global routing ended with 54 tracks of
overflow on 51 gcell edges, against 2 edges before, with the tightest area
at the top of the bitmap banks' channel (105% at 106, 54 µm), and detailed
routing cleared every violation. The whole
``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record`` (in a trial
build folder, with ``-D build=``) gave::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
        setup/func/SS 0.033581 ns, s_build_tvalid to u_load.u_build_in.ready$_DFF_P_/D
        hold/func/FF 0.010471 ns, u_load.u_build_in.port_data[2]$_DFFE_PP_/QN to u_bitmap_ram[1].u_macro/wd_in[2]
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=7585.9 wire_length_um=4.1859e+05 power_mw=100.61 period_ns=0.833 setup_slack_ns=0.033581 hold_slack_ns=0.010471 ...
  SIGNOFF PASS isernia_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed: ``reset-x``, ``scan-shift`` on the routed
netlist (eight chains, 8,987 registers), ``layout-targets`` (SLVT 2.4%,
1,190 of 49,323 cells), ``hold-wire-share`` (a best-case wire corner takes
at most 5.64 ps, within the 15 ps margin, and leaves 9.06 ps), ``views``,
``model-compare`` and ``pictures``. runs/signoff.csv holds its figures.

Classes before and after
------------------------

Worst setup slack by class at SS, in ps, from ``make path-classes`` on the
slow-corner parasitics that the sign-off command extracted. Before is the
released layout at 0.833 ns (08_grade_baseline.rst), after the grade's
third layout. The class script times with OpenSTA, which put the worst path
1.2 ps above the sign-off command's figure.

.. list-table::
   :header-rows: 1

   * - Class
     - Before: failing endpoints, worst
     - After: worst
   * - Build stream input to ``u_build_in``
     - 2, -52.2
     - +34.8
   * - Window to a translation bank address
     - 36, -30.1
     - +48.9
   * - Window to a bitmap bank address
     - 32, -47.9
     - +49.7
   * - Translation write
     - 0, +18.2
     - over +150
   * - Rebuild state
     - 11, -34.6
     - +56.9
   * - Rebuild read address
     - 10, -24.9
     - +48.2
   * - Window loop
     - 28, -26.2
     - +53.7
   * - Core reset to ``m_result_tvalid`` and ``s_probe_tready``
     - 0, +17.1 and +126.5
     - +74.4 and +129.5
   * - Value macro read to ``result_index``
     - 9, -21.8
     - +44.5
   * - Hasher
     - 2, -25.7
     - +56.5
   * - Probe input ``s_probe_tvalid``
     - 1, -8.6
     - +56.1
   * - Result input to the output slice's clock gate
     - 1, -33.5
     - +39.5
   * - All
     - 132, -52.2
     - 0 failing, +34.8

Figures of the two levels
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia`` (release 1.0)
     - ``isernia_1200``
   * - Period
     - 0.943 ns
     - 0.833 ns
   * - Setup (SS), hold (FF)
     - +57.9 ps, +12.3 ps
     - +33.6 ps, +10.5 ps
   * - Synthesized cells
     - 41,678
     - 42,022
   * - Placed cells, RVT / LVT / SLVT
     - 46,743 / 2,138 / 370
     - 44,407 / 3,726 / 1,190
   * - Cell area
     - 7,580.5 µm²
     - 7,585.9 µm²
   * - Wire length
     - 363,346 µm
     - 418,588 µm
   * - Power (TT, workload)
     - 88.0 mW
     - 100.6 mW
   * - Static IR drop, VDD and VSS
     - 0.89% (worst rail)
     - 0.98% and 1.02%
   * - Static IR drop fed at the M7 and M6 strap ends
     - 10.28%
     - 11.90%

Power and drop are estimates, since the macros have typical views only and
the power run adds the macro powers of the limits to their Liberty power.
The edge-fed figure comes from ``signoff/isernia_1200_edge_feed.toml`` with
``--only ir`` on the third layout, whose straps lie where ``isernia``'s do.

What was not run or not met
---------------------------

* The mutant check caught 29 of 30 and 15 of 20 in control logic, above the
  bars. Survivor 94 (``rtl/ring_node.sv:250``, ``first_round`` inverted) is
  caught by the ``resets`` run at 0.943 ns (run 7) but not at 0.833 ns. The
  run times its resets in ``clk`` cycles, so at the new period they meet
  other ``ring_clk`` rounds; this was not traced further. The testbench is
  locked for the grade, so no run was added, and the survivor stands in the
  README's open list.
* The changed floorplan checks were seen to fail once on bad settings:
  ``make check-floorplan CORE_WIDTH=180.90`` failed on the core size and
  ``CORE_UTILIZATION_MAX=0.45`` on utilization (49.5% against 45%). The bad
  layout of the layout-target check now carries a macro that overfills its
  core, and all six targets fail on it.
* The edge-fed drop of the grade (11.90%) stays open, as for ``isernia``.
