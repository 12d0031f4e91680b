Release 1.2: spare cells and the change in metal
================================================

Release 1.2 gives both levels spare cells on release 1.1's routed block (the
base) and then makes the change of STATUS[13] and the cut probe batch in
metal only on that base (doc/specification.rst, section Release 1.2). This
record gives the change's routing attempts, the clean-checkout runs of both
levels (runs 14 and 15, and runs 16 and 17 from the commit that both levels
are released from) and the mutant that had survived at 833 ps.

Holding M5 to M7
----------------

The logic of the patch was the same in every attempt at ``isernia``: two spare
flip-flops for ``u_ring_active_sync``, an inverter between them, an AO21 on
``batch_open``'s reset term and an inverter from ``batch_open``'s QN to
``up_status[13]``'s D. The attempts differ in how the touched nets were
routed. Each was judged by the frozen check against the base with the layers
M5 to M7 and their vias.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing of the touched nets
     - Result
   * - A
     - every touched net loses its wires, and the router's signal and clock
       layers are set to M2 to M4 for the session
     - 40,947 router violations left after 64 iterations (shorts and
       end-of-line rules on M2 and M3): the layer range applies to every net,
       so the router took the base's upper wiring as out of range. Dropped
   * - B
     - every touched net loses its wires and is routed again with no layer
       range
     - clean route, but M5 to M7 changed: 6 shapes on M5, 4 on M6, 2 on M7
       and their vias, on ``batch_open``'s QN net, the reset net
       ``net2738``, a clock leaf and two new nets
   * - C
     - nets wired on M5 to M7 in the base keep their wires and the router
       mends them; the others lose theirs and are routed on M2 to M4 by a
       range on those nets alone; a clock leaf wired below M5 is taken;
       a cell that taps an upper net goes close to one of its pins; and of
       the nets that carry a needed function, one wired below M5 comes first
     - clean route, no wiring fault, and M5 to M7 unchanged at both levels

Attempt C was reached in steps. With the range set on the kept nets too,
the router rewired them and removed five vias between M4 and M7. Without
it, one new via to M5 remained on ``batch_open``'s QN net at ``isernia``,
which went away once the inverter stood beside that net's driver. At the
grade, the AO21 and the first synchronizer stage still tapped two nets
through new vias to M5 and M6 (a reset copy and ``ring_rst_n``'s port net).
Taking a reset copy wired below M5, and the inverted ``ring_rst_n`` of the
ring-side synchronizer through a spare inverter, cleared them. No mask from
M5 up changes at either level.

Clean-checkout runs
-------------------

In runs 14 and 15, both levels were built and signed off in one fresh clone, with an empty
build folder and an empty HOME, on 8 threads pinned to eight cores, one
whole sign-off at a time: ``isernia`` at commit 6c20601, and
``isernia_1200`` after the clone was brought to commit 82f8856, which
changes only the make rules of release 1.2's hand-off views and documents. Each whole run was
``make signoff SIGNOFF_ARGS=--record`` for its level, which builds release
1.1's routed block, the base and the change and signs off the base and the
change, and each was followed by ``signoff run signoff/NAME_eco.toml
--release`` in a folder of its own. In both levels the routed block of
release 1.1 was rebuilt byte for byte (MD5 03871f358423250f1147f17224037116
for ``isernia`` and 969a6981a7ddcd16ee2a7c658e2dbce1 for ``isernia_1200``).

Run 14, isernia
~~~~~~~~~~~~~~~

The whole run took 3,996 s. Both sign-off runs passed::

  figures: ... cell_area_um2=7636.9 wire_length_um=3.6362e+05 power_mw=88.009 ... setup_slack_ns=0.056375 hold_slack_ns=0.012329 ...
  SIGNOFF PASS isernia_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=41863 ... wire_length_um=3.6375e+05 power_mw=88.012 ... setup_slack_ns=0.057732 hold_slack_ns=0.012328 ...
  SIGNOFF PASS isernia_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's frozen check against release 1.1 counted 506 cells added and
none moved, removed or resized, with 93 nets rerouted (the 46 tie nets and
neighbours that the router moved on M1 to M4). The change's frozen check
against the base passed every item, M5 to M7 included, with 13 nets
rerouted. It counts two cells added and two removed, which are the two
spare flip-flops under the register names that they take.

Every project check of the run passed except one: ``reset-x`` on release
1.1's RTL and on the changed RTL, ``cut-batch`` on the changed RTL and on
release 1.1's RTL (caught, 29 mismatches), ``scan-shift`` on both routed
netlists (8 chains, 8,987 registers), ``layout-targets`` on both (SLVT 0.7%,
370 of 49,757 cells), ``hold-wire-share`` (a best-case wire corner takes at
most 9.61 ps on the base and 10.32 ps on the change, within the 15 ps
margin) and the pictures. The hand-off views failed: their second make call
overrode the final database's name, which made the spare stage's inputs
look changed, and the spare stage then ran on the change's database and
stopped. The views are now written by rules of their own from the change's
files (commit 82f8856), and ``make change-views`` was run again in the same
build on that commit: the views and the timing model against the flat block at the three corners passed, and the routed block was the same (MD5 b17ef63a87bc1421bc9241da2bb9f644). The release run took 1,179 s::

  PASS  lock         1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS isernia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 15, isernia_1200
~~~~~~~~~~~~~~~~~~~~

The base signed off: SIGNOFF PASS isernia_1200_base, 29 passed, with 495
cells added, none moved, and 106 nets rerouted. The change failed::

  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 8989 registers' next states differ from the synthesised netlist: u_probe.u_in.batch_open
  FAIL  gatesim      23 of 24 items passed
        fail final/test=ring_reset: ... MISMATCH cycle 8935 ring cycle 744: start command accepted while a probe batch is open
  SIGNOFF FAIL isernia_1200_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl

Its frozen check had passed, M5 to M7 included. The cause was the rule that
prefers a net wired below M5: of the nets whose random words equalled the
reset net ``net3217``, it took ``_43049_``, which is the reset ANDed with
the complement of a wide AND of window flags (``_11104_``). That term is
almost never 1 on random words, so the simulation took the two nets as
equal. The patch now takes a net for a function only if it also depends on
exactly the same registers and ports. With that rule ``isernia``'s patch is
byte for byte the same, and the grade's AO21 taps ``_14496_``, the reset
net's own source ahead of its buffer. The new grade patch passed
``--only frozen,equiv`` (14 nets rerouted, M5 to M7 unchanged), and its
whole sign-off is run 16.

Runs 16 and 17: release 1.2 from one commit
-------------------------------------------

Runs 16 and 17 build and sign off both levels from commit a2d929a, each in
a fresh clone of its own with an empty build folder and an empty HOME, on 8
threads pinned to eight cores, one whole sign-off at a time. Commit a2d929a
differs from 82f8856 in the patch rule of commit 04724f7 and in documents,
and takes the grade's three pending rows out, since the sign-off command
fails a pending row under which nothing fails (seen with a probe row on the
design check: "nothing fails under the pending row ...: remove the row").

Run 16, isernia_1200
~~~~~~~~~~~~~~~~~~~~

``make LEVEL=isernia_1200 THREADS=8 SIGNOFF_ARGS=--record signoff`` took
2,983 s and passed all 14 of its steps. Release 1.1's routed block was
rebuilt byte for byte (MD5 969a6981a7ddcd16ee2a7c658e2dbce1). The base gave
the figures of run 15::

  figures: ... synth_cells=42022 ... cell_area_um2=7641 wire_length_um=4.1887e+05 power_mw=100.61 period_ns=0.833 setup_slack_ns=0.034165 hold_slack_ns=0.010472 ...
  SIGNOFF PASS isernia_1200_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check against release 1.1 counted 495 cells added, none moved,
removed or resized, and 106 nets rerouted. The change signed off::

  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  figures: ... synth_cells=41906 ... cell_area_um2=7641 wire_length_um=4.1902e+05 power_mw=100.61 period_ns=0.833 setup_slack_ns=0.034081 hold_slack_ns=0.010472 ...
  SIGNOFF PASS isernia_1200_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the base passed base layers, pins, outline and
each of M5, V5, M6, V6 and M7 with 0 changes; it counts 2 cells added and 2
removed (the two spare flip-flops under their register names), none moved
or resized, and 14 nets rerouted. V4, which the frozen check does not
list, was read apart: the base and change DEFs of runs 16 and 17 hold the
same VIA45 vias at the same positions (56,457 at the grade, 48,637 at
``isernia``), by a one-off reading that is not a project check. Equivalence proved 8,989 of 8,989
registers' next states, 381 of 381 outputs and 810 of 810 macro inputs
equal to the netlist of the changed RTL, and the crossings check found the
new reset crossing (``reset/ring_rst_n``, 1 crossing). The change took
``spare_14_dff0`` and ``spare_14_dff1`` for the synchronizer,
``spare_14_inv0``, ``spare_14_inv1`` and ``spare_15_inv1``, and
``spare_14_ao0`` on ``batch_open``'s reset term. The worst setup path at SS
is ``s_build_tvalid`` to ``u_load.u_build_in.ready`` (+34.1 ps), and the
worst hold at FF is ``u_load.u_build_in.port_data[2]`` into
``u_bitmap_ram[1]`` (+10.5 ps), the same endpoints as in the base.

The project's checks passed on both layouts: ``reset-x`` on release 1.1's
RTL and the changed RTL, ``cut-batch`` on the changed RTL and, where it
must fail, on release 1.1's, ``scan-shift``, ``layout-targets`` (SLVT 2.4%,
1,190 of 49,818 cells; 0 of 951 reserved M7 tracks hit),
``hold-wire-share`` (a best-case wire corner takes at most 6.00 ps on the
base and 5.55 ps on the change, within the 15 ps margin), the hand-off
views with the timing model against the flat block, and the pictures. The
release run took 1,028 s::

  PASS  lock         1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS isernia_1200_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 17, isernia
~~~~~~~~~~~~~~~

``make LEVEL=isernia THREADS=8 SIGNOFF_ARGS=--record signoff`` took
2,714 s and passed all 14 of its steps. Release 1.1's routed block was
rebuilt byte for byte (MD5 03871f358423250f1147f17224037116), and the
change's final DEF is byte for byte that of run 14 (MD5
b17ef63a87bc1421bc9241da2bb9f644), so every figure of run 14 stands::

  figures: ... synth_cells=41678 ... cell_area_um2=7636.9 wire_length_um=3.6362e+05 power_mw=88.009 period_ns=0.943 setup_slack_ns=0.056375 hold_slack_ns=0.012329 ...
  SIGNOFF PASS isernia_base: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=41863 ... cell_area_um2=7636.9 wire_length_um=3.6375e+05 power_mw=88.012 period_ns=0.943 setup_slack_ns=0.057732 hold_slack_ns=0.012328 ...
  SIGNOFF PASS isernia_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's frozen check counted 506 cells added, none moved, removed or
resized, and 93 nets rerouted; the change's counted 2 cells added and 2
removed (the renamed spare flip-flops), none moved or resized, 13 nets
rerouted, and 0 changes on the base layers, pins, outline, M5, V5, M6, V6
and M7. The change took ``spare_41_dff0`` and ``spare_41_dff1``,
``spare_41_inv0``, ``spare_41_inv1`` and ``spare_41_ao0``. The worst setup
path at SS is ``s_build_tdata[2]`` to ``u_load.u_build_in.hold``
(+57.7 ps), and the worst hold at FF ends on ``u_ring.up_status[13]``'s
scan input (+12.3 ps), both as in the base. Every project check passed,
the hand-off views and their timing model against the flat block included
(SLVT 0.7%, 370 of 49,757 cells; a best-case wire corner takes at most
9.61 ps of hold on the base and 10.32 ps on the change). The release run
took 942 s::

  PASS  lock         1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS isernia_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults


Figures
-------

Release 1.1's columns come from runs 12 and 13, and the bases and changes
from runs 17 (``isernia``) and 16 (``isernia_1200``), both at commit a2d929a.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia`` 1.1
     - base
     - change
     - ``isernia_1200`` 1.1
     - base
     - change
   * - Setup slack at SS (ps)
     - +57.9
     - +56.4
     - +57.7
     - +33.6
     - +34.2
     - +34.1
   * - Hold slack at FF (ps)
     - +12.3
     - +12.3
     - +12.3
     - +10.5
     - +10.5
     - +10.5
   * - Cells (function and spares, without fill and taps)
     - 49,251
     - 49,757
     - 49,757
     - 49,323
     - 49,818
     - 49,818
   * - Wire length (um)
     - 363,346
     - 363,624
     - 363,747
     - 418,588
     - 418,875
     - 419,017
   * - Power at TT (mW, estimate)
     - 88.0
     - 88.0
     - 88.0
     - 100.6
     - 100.6
     - 100.6
   * - Static IR drop (estimate)
     - 0.89%
     - 0.89%
     - 0.89%
     - 1.02%
     - 1.02%
     - 1.02%

Mutants
-------

The bench of release 1.2 catches 29 of 30 mutants and 16 of 20 in control
logic at both periods. The mutant of the new logic (``!ring_active`` held
at 1 in ``probe_in.sv``, which is finding D5) is caught by ``core_reset``.
Survivor 94 of release 1.1 (``rtl/ring_node.sv:250``, ``first_round``
inverted), which survived at 833 ps, is caught at both periods by
``resets``: at 833 ps by its new case in which ``ring_rst_n`` falls 0 to 3
``clk`` cycles before ``rst_n`` rises, so that the first handshake round
carries a stale key; at 943 ps an earlier check of the same run fails first
(``s_probe_tready`` high during a load), which was not traced. The five
other survivors are those of runs/06_mutant_survivors.rst.

Not checked
-----------

The reset overlap at power-up is derived from the RTL, and its second cycle,
which covers a late synchronizer, is not simulated. Both resets in test mode
are not simulated, and the synchronizer's flip-flops are outside scan. The
edge-fed IR drop was not run again on release 1.2.
