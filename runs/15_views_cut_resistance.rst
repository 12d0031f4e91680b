Runs 38 and 39: release 2.0 from its release commit, and views with cut resistance
===================================================================================

Run 38: release 2.0 from one clean clone of a records commit
------------------------------------------------------------

Runs 34 to 36 ran from a clone of commit 7ea4964, whose runs/signoff.csv
the record runs rewrote before the release runs read it. Run 38 checks the
release from a commit that already holds those records: a fresh clone of
commit 8a069da (the flow, constraints and configurations of 7ea4964, the
recorded figures, and documents only besides; the release commit 2ec8636
adds only documents to it), an empty build folder and an
empty HOME, nothing changed in the clone before or after (``git status``
empty at both ends). The three layouts were built side by side at 8 threads
(``make THREADS=8 gds views`` for each level, niced, beside the other
clone's release runs of runs 35 and 36), and their routed DEFs
equal those of runs 34 to 36 byte for byte (MD5 4b90e1b2…, f96a413e…,
843202c1…). The sign-off runs went one at a time, each as ``make signoff``
with ``SIGNOFF_ARGS=--release`` at 8 threads:

* ``isernia``: SIGNOFF PASS isernia, 30 passed, and 18 of 18 project steps
  passed (3,547 s).
* ``isernia_1200``: SIGNOFF PASS isernia_1200, 30 passed, and 18 of 18
  project steps passed (3,493 s).
* ``isernia_compact``: SIGNOFF PASS isernia_compact, 30 passed, and 18 of 18
  project steps passed (3,172 s).

The recorded figures came out equal to those of runs 34 to 36 at each level
(setup +47.6, +50.3 and +56.3 ps, hold +8.3, +9.8 and +7.9 ps), and the
clone's ``git status`` was empty when the last run ended.

Run 39: views with cut resistance
---------------------------------

The stack's technology LEF, cut from the kit's, gives the cut layers V1 to
V6 no resistance, and the extractor takes the resistance of a via from its
cut layer, so the hand-off SPEF of release 2.0 took every via as a
short. The kit's RC file gives each cut a resistance (17.2 Ω on V1 to V3,
11.8 Ω on V4 and V5, 8.2 Ω on V6). The sign-off command's extraction is
reported in its own log folder; this run compares the hand-off with it,
without changing it.

Summed over every resistor of ``isernia``'s SPEF (SS), from the release 2.0
database:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Nets
     - Total capacitance
     - Summed resistance
   * - Views of release 2.0
     - 50,637
     - 61.90 pF
     - 8.25 MΩ
   * - Views with the kit's cut resistance
     - 50,637
     - 61.90 pF
     - 17.44 MΩ
   * - Sign-off command's extraction (run 34's release run)
     - 50,589
     - 57.00 pF
     - 17.77 MΩ

With cut resistance the resistance nearly equals the sign-off extraction's;
the capacitance stays 8% above it, since the two extractors differ. Flat
timing of ``isernia`` on each SPEF (the model comparison's flat timing, which
on the sign-off SPEF gives the sign-off slacks): SS setup 45.9 ps on release 2.0's views SPEF,
43.5 ps with cut resistance and 47.6 ps on the sign-off extraction; FF hold
11.3, 9.3 and 8.3 ps.

flow/views.tcl now sets each cut layer's resistance from the stack's RC
file before extraction, and fails if the file names none or names a cut that
the technology lacks. The views of the three levels were rebuilt from
copies of release 2.0's layouts (runs 34 to 36), at 4 threads, with ``make
views model-compare model-compare-bad views-readback-bad``, and
``hold-wire-share`` for ``isernia`` and the compact level (it reads the
layout's final SPEF, which this change does not touch, and gave release
2.0's figures again). Every target passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst optimism on the hand-off SPEF, ``func`` SS, TT, FF
     - ``shift`` SS, TT, FF
   * - ``isernia``
     - 0.09, 0.12, 0.08 ps (release 2.0: 0.11, 0.12, 0.05)
     - 0.26, 0.12, 0.07 ps (0.10, 0.04, 0.02)
   * - ``isernia_1200``
     - 0.06, 0.07, 0.07 ps (0.07, 0.07, 0.04)
     - 0.30, 0.04, 0.11 ps (0.02, 0.04, 0.07)
   * - ``isernia_compact``
     - 0.18, 0.32, 0.33 ps (0.05, 0.25, 0.45)
     - 0.23, 0.47, 0.69 ps (0.10, 0.31, 0.53)

The read-back of the exported constraints passed in both modes, and each bad
copy failed. The first attempt at the grade ran two builds of its views into
one folder at once and its read-back failed on the mixed files; the folder
was emptied and the grade's views rebuilt alone, which is the figure above.
The rebuilt views were made with flow/views.tcl as committed except for the
wording of its comment.

Against the sign-off extraction
-------------------------------

The comparison was run once more with the flat block timed on the sign-off
command's own SPEF of each release run (SS and FF), against release 2.0's
models and against the models with cut resistance. This is a diagnostic,
not a project step: the tolerance of 1.0 ps is meant for the hand-off SPEF.
Worst optimism in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Release 2.0 models, SS and FF
     - Models with cut resistance, SS and FF
   * - ``isernia`` ``func``
     - 15.0 (``m_result_tvalid`` out max), 16.1
     - 9.3 (``s_build_tdata[53]`` setup), 4.6
   * - ``isernia`` ``shift``
     - 16.8 (``scan_in[3]`` setup), 11.9
     - 19.9 (``scan_in[3]`` setup), 8.6
   * - ``isernia_1200`` ``func``
     - 13.3 (``m_result_tdata[245]`` out max), 12.4
     - 7.5 (``s_build_tdata[33]`` setup), 3.6
   * - ``isernia_1200`` ``shift``
     - 13.3, 12.4
     - 7.9 (``scan_in[6]`` hold), 2.9
   * - ``isernia_compact`` ``func``
     - 15.8 (``scan_out[3]`` out max), 13.8
     - 8.0 (``s_build_tdata[18]`` setup), 4.9
   * - ``isernia_compact`` ``shift``
     - 15.8, 13.6
     - 7.0 (``scan_out[3]`` out max), 4.9

Cut resistance halves most of the difference. What is left comes in both
directions port by port (at ``isernia`` in ``shift`` at SS the same model is
19.9 ps optimistic at ``scan_in[3]`` and 12.9 ps pessimistic at
``scan_en``), which points at flip-flops whose clock arrives at another time
on the two extractions, not at the port wires, whose resistance and
capacitance agree within 1% (``scan_in[3]``, ``m_result_tvalid``,
``s_build_tdata[53]``, ``clk``). This was not traced further.

Not run or open
---------------

* The layout stages (route, ECO, finish) extract with the same technology,
  so their repair, their final SPEF and the hold-wire-share check take vias
  as shorts. Sign-off times the layouts with cut resistance and passes at
  every level. Setting it in the layout stages changes every layout, so it
  is left for the next respin.
* The views of release 2.0 (commit 2ec8636) stay as they were signed off.
  No whole ``make signoff`` was run on the commit that changes the views;
  the views steps above were run on copies of the release layouts.
* The models differ from the flat block on the sign-off command's own
  extraction by up to 19.9 ps, beyond the comparison's tolerance;
  the cause is listed above as not traced.
