Clean-checkout runs of release 1.1
==================================

Both levels were built and signed off from one fresh clone of commit
f8b0b6e, with an empty build folder and an empty HOME, on 8 threads pinned to
eight cores, one whole run at a time. Each whole run was
``make signoff SIGNOFF_ARGS=--record`` for its level, and each was followed
by ``signoff run signoff/NAME.toml --release`` on the same build, in a
folder of its own.

Run 12, isernia
---------------

The whole run took 1,565 s and rebuilt ``isernia``'s final DEF byte for byte
(MD5 03871f358423250f1147f17224037116, that of release 1.0). The recorded
figures equalled those of runs/signoff.csv, which did not change::

  figures: ... cell_area_um2=7580.5 ... power_mw=88.009 period_ns=0.943 setup_slack_ns=0.057876 hold_slack_ns=0.012326 ...
  SIGNOFF PASS isernia: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed (``reset-x``, ``scan-shift`` on the routed
netlist, ``layout-targets``, ``hold-wire-share``, ``views``,
``model-compare``, ``pictures``). The release run took 922 s::

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS isernia: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 13, isernia_1200
--------------------

The whole ``make LEVEL=isernia_1200 signoff`` took 1,417 s. Its final DEF
equals that of run 11 (MD5 969a6981a7ddcd16ee2a7c658e2dbce1), and its
figures equalled the recorded ones::

  figures: ... cell_area_um2=7585.9 wire_length_um=4.1859e+05 power_mw=100.61 period_ns=0.833 setup_slack_ns=0.033581 hold_slack_ns=0.010471 ...
  SIGNOFF PASS isernia_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed: ``reset-x``, ``scan-shift`` on the routed
netlist, ``layout-targets`` (SLVT 2.4%, 1,190 of 49,323 cells),
``hold-wire-share`` (at most 5.64 ps taken, 9.06 ps left), ``views``,
``model-compare`` and ``pictures``. The release run took 877 s::

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS isernia_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars failed no item at either level, so signoff/pending and
tb/pending stay empty. The commit that names the release differs from
f8b0b6e only in documents and run records.
