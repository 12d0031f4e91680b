Runs 23 to 25: port wires in the timing model, exported constraints per corner
================================================================================

Release 1.3 left the speed grade's timing model 6.1 ps optimistic in hold at
``s_build_tdata[23]``, and the change views of ``isernia`` and
``isernia_1200`` exported release 1.1's shift constraints, which do not name
the ring reset synchronizer's crossing. Release 1.4 fixes both in the views
alone. The RTL, the bench, the layout scripts, the limits and every level's
routed block are unchanged.

Port wires
----------

The timer that writes the model drives each pin from an ideal edge. The
sign-off timer, timing the flat block, puts the constraints' BUFx2 in front
of the pin and lays the driver's delay and the wire's on one edge to the
first cell, where the wire shows no delay of its own. From the ideal edge,
the grade's 61 µm port wire at ``s_build_tdata[23]`` gave its first cell the
falling data 5.2 ps after the pin with a slew of 70.9 ps, where behind the
driver the cell saw 57.3 ps (SS)::

  behind the driver   8.12  53.57  25.55  221.17 v s_build_tdata[23] (in)
                            57.25   0.00  221.17 v rebuffer519/A (BUFx3_ASAP7_75t_SL)
  from an ideal edge  8.12  53.57   0.00  189.24 v s_build_tdata[23] (in)
                            70.85   5.18  194.42 v rebuffer519/A (BUFx3_ASAP7_75t_SL)

flow/port_wires.tcl now times the routed block in the sign-off timer both
ways for each corner, the ideal run at the slews that the driver gives at
each pin, and flow/model_ports.py adds each optimistic difference to the
port's arcs. The clock pins turned out to matter as well: from an ideal edge
at ``clk`` every clock arrival is about 0.3 ps later, which had made every
earliest output and most setup needs slightly optimistic. Those are
corrected the same way, the earliest outputs by a lowered copy of each
output's clock-to-output arcs.

Worst optimism of the model against the flat block, and the largest
pessimism, in ps, over every port group (release 1.2's change of ``isernia``
and ``isernia_1200``, and ``isernia_compact``). Before is the model as the
timer wrote it (views/raw), after is the hand-off model:

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 30 16

   * - Level
     - Corner
     - Worst optimism before
     - Worst optimism after
     - Largest pessimism
   * - ``isernia``
     - SS
     - 0.6, hold at ``s_probe_tdata[54]``
     - 0.05, hold at ``s_probe_tdata[38]``
     - 13.7, hold at ``ring_in_data[6]``
   * - ``isernia``
     - TT
     - 0.6, hold at ``s_probe_tdata[54]``
     - 0.07, setup at ``s_build_tdata[9]``
     - 6.4, hold at ``ring_in_data[6]``
   * - ``isernia``
     - FF
     - 0.5, hold at ``s_probe_tdata[33]``
     - 0.09, setup at ``s_probe_tdata[59]``
     - 6.7, hold at ``ring_in_data[6]``
   * - ``isernia_1200``
     - SS
     - 6.1, hold at ``s_build_tdata[23]``
     - 0.34, latest output ``m_result_tdata[216]``
     - 17.5, hold at ``ring_in_data[2]``
   * - ``isernia_1200``
     - TT
     - 5.6, hold at ``s_build_tdata[23]``
     - 0.14, hold at ``s_probe_tdata[34]``
     - 12.4, hold at ``ring_in_data[2]``
   * - ``isernia_1200``
     - FF
     - 6.0, hold at ``s_build_tdata[23]``
     - 0.10, earliest output ``m_result_tdata[198]``
     - 9.3, hold at ``ring_in_data[2]``
   * - ``isernia_compact``
     - SS
     - 0.3, setup at ``m_result_tready``
     - 0.13, hold at ``s_probe_tdata[19]``
     - 5.7, setup at ``s_build_tlast``
   * - ``isernia_compact``
     - TT
     - 0.3, earliest output ``m_result_tvalid``
     - 0.04, hold at ``s_probe_tdata[19]``
     - 4.0, hold at ``s_probe_tvalid``
   * - ``isernia_compact``
     - FF
     - 0.4, earliest output ``s_build_tready``
     - 0.04, setup at ``m_result_tready``
     - 3.0, hold at ``s_probe_tvalid``

The before figures come from ``scripts/compare_model.tcl`` run on the raw
models of the same layouts, which repeat release 1.3's (6.1, 5.6 and 6.0 ps
at the grade). The largest pessimism is the same before and after, apart
from 0.2 ps more setup at the compact level's ``s_build_tlast``. The
correction adds, at most, 0.27 ps to a setup need, 0.57 ps (``isernia``),
7.08 ps (the grade, ``s_build_tdata[23]``) and 0.02 ps (compact) to a hold
need, and takes 0.39 ps off an earliest output (scripts/model_residue.py).
``isernia`` and the compact level gain little, because their port wires are
short (every compact port buffer stands at its pin), so most of what they
get is the clock pin's 0.3 ps.

``make LEVEL=isernia_1200 change-model-compare-raw-bad`` runs the
comparison on the grade's raw model at SS and was seen to fail::

  model-compare: bad input caught (model-compare: FAIL, the arcs of the model and the block differ (1 above))
  model-compare: the model is 6.1 ps optimistic in build hold at s_build_tdata[23], beyond the tolerance of 1.0 ps

``make LEVEL=isernia_compact model-compare-bad`` (``m_result_tvalid`` 3 ps
short in a copy of the slow model) still fails as it must.

What is left
------------

``scripts/model_residue.py`` splits the worst optimism of each group into
the port wire, the pessimism added for it and the rest, which is the model's
timer against the sign-off timer together with the reading of the tables
between their index points. Every rest is 0.15 ps or less, except at the
grade's ``m_result_tdata[216]`` at SS::

  corner   port                   check       model     flat  optimism    wire   added  writer
  slow     m_result_tdata[216]    out max    434.15   434.49     +0.34   -0.45    0.00   +0.79

That output's wire inside the block is 21.3 fF, the model's pin capacitance,
and its delay tables step from 23.04 to 46.08 fF, so the comparison reads
them at 26.3 fF. The sign-off timer timed the output from ideal edges at a
clock slew of 20 ps, an index point, with the constraints' load set to each
index point and to 5 fF (the load has to be changed in the constraints
themselves, since a ``set_load`` given after them did not move the port's
load). Against the model's tables, derated by 1.05:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Load at the pin
     - Model
     - Sign-off timer
     - Model less timer
   * - 23.04 fF (index point)
     - 421.32
     - 421.38
     - -0.06
   * - 26.34 fF (5 fF beyond the pin)
     - 433.02 (linear reading)
     - 433.81
     - -0.79
   * - 46.08 fF (index point)
     - 502.93
     - 502.77
     - +0.16

The two timers agree within 0.2 ps at the index points, so the rest at
26.3 fF is the linear reading of a table that bends between 23.04 and
46.08 fF. The other rests, 0.15 ps and less, were not traced.

Exported constraints
--------------------

The first read-back of the exports, then written by the layout tool, failed
at every level and mode: the worst setup slack of ``clk`` at FF was 4.4 ps
apart in ``isernia``'s ``func`` mode (249.114 ps own, 244.696 ps exported),
and 0.012 ps at SS. The port budgets count from the register nearest the
mean clock arrival, and the layout tool, the sign-off timer and the two
corners each pick another one. With one file per mode and corner written by
the sign-off timer, every group agrees exactly at all three levels, both
modes and both corners, for example the grade's ``func`` mode::

  mode   corner group          own setup   exp setup    own hold    exp hold      own ends      exp ends
  func   slow   clk               37.048      37.048      30.151      30.151   18427/18427   18427/18427
  func   slow   path delay       426.779     426.779           -           -         206/0         206/0
  func   slow   ring_clk        5255.564    5255.564      47.142      47.142       755/755       755/755
  func   fast   clk              167.315     167.315      12.363      12.363   18427/18427   18427/18427

``make change-views-readback-bad`` removes the bound on the ``u_ring.u_req_sync``
crossing from one copy of ``isernia``'s ``func`` exports and ``ring_clk``
from another, and was seen to fail on both::

  sdc-readback: path delay at slow: setup endpoints 205 own, 204 exported
  sdc-readback: bad input caught (sdc-readback: FAIL, 74 messages while reading ..., first: Warning 351: isernia_func_slow.sdc line 14, clock 'ring_clk' not found.)

The shift exports of both release 1.2 levels now name
``u_ring_active_sync.meta$_DFF_P_`` with the 6 ns bound and the hold false
path, from ``constraints/isernia_eco_shift.sdc`` and
``isernia_1200_eco_shift.sdc``, which the change's sign-off configurations
use for their shift mode.

Clean-checkout runs
-------------------

Runs 23 to 25 were made in one fresh clone of commit bd2c3b8 beside the
repository's lock, with an empty build folder and an empty HOME, on 8
threads pinned to eight cores, one whole sign-off at a time.

Run 23, isernia
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` took 3,655 s, rebuilt release 1.1's
routed block, the base and the change byte for byte (final DEF MD5
03871f358423250f1147f17224037116, 3f9dca71b537967b90b4b1630a57a004 and
b17ef63a87bc1421bc9241da2bb9f644), and passed all 15 project steps, the
views (932 s, with the port wires and the read-back of both modes) and the
read-back's bad inputs (118 s) among them::

  SIGNOFF PASS isernia_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isernia_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  15 passed, 0 failed

The recorded figures are those of release 1.2 but one: the change's excepted
endpoints rose from 6,510 to 6,512, the ring reset crossing now being named
in shift mode too. The release run of the change, ``signoff run
signoff/isernia_eco.toml --release`` in its own folder, took 956 s::

  SIGNOFF PASS isernia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The model comparison of run 23 equals, line for line, that of the working
copy from which the figures above were taken.

Run 24, isernia_1200
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=isernia_1200 signoff SIGNOFF_ARGS=--record`` took 3,389 s,
rebuilt the three DEFs of release 1.2 byte for byte (MD5
969a6981a7ddcd16ee2a7c658e2dbce1, 7f16495966d23df0fab5fb4f2d6ffd5c and
25196918685c8c5266b4d062a1228e11) and passed all 15 project steps, the
views (907 s) and the comparison of the raw model, which must fail, among
them::

  SIGNOFF PASS isernia_1200_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isernia_1200_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  model-compare: the model is 6.1 ps optimistic in build hold at s_build_tdata[23], beyond the tolerance of 1.0 ps
  15 passed, 0 failed

Setup +34.1 ps and hold +10.5 ps as in release 1.2; the change's excepted
endpoints rose from 6,512 to 6,514. The release run of the change took
1,073 s::

  SIGNOFF PASS isernia_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 25, isernia_compact
~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=isernia_compact signoff`` took 2,189 s, rebuilt release 1.3's
layout byte for byte (final DEF MD5 b5c84a8acc39bef9c6af023872c892d9) and
passed all 9 project steps, the views (779 s) and the model comparison
(160 s) among them. Its sign-off configuration is unchanged, so the run
checks release 1.3's record::

  SIGNOFF PASS isernia_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  9 passed, 0 failed

The model comparisons of runs 24 and 25 also equal those of the working copy.

What was not run
----------------

The model is compared in ``func`` mode only, the one it is written in. The
exported constraints are written and read back at SS and FF, the sign-off
corners, and not at TT. The read-back's bad inputs were run at ``isernia``
only, and the raw model's failing comparison at the grade only (SS).
``make model-compare-bad`` was run on the working copy, not in the clean
clone. CI (``make test``) passed on a fresh clone of bd2c3b8: 20 passed, 0
failed, 1,253 s, beside runs 23 and 24.
