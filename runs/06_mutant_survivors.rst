Surviving mutants
=================

The mutant check of the recorded sign-off run caught 28 of 30 mutants over
all modules and 15 of 20 in control logic, above the bars of 85% and 70%.
Seven survived. A twelfth bench run (``test_mode``) and a check at the end
of the ``latency`` run were then added, and a run of the function checks
with that bench (folder ``build/signoff/func_new``: bench 16 of 16, coverage
and mutants passed) caught 29 of 30 and 16 of 20. The whole runs 5 and 6
(07_release_signoff.rst) ran the twelve bench runs in every simulation, the
gate-level ones included, and gave the same counts and the same five
survivors. A survivor is answered by a better test,
never by a change to the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``rtl/reset_sync.sv:18``, ``!rst_n`` stuck at 1 in the test-mode
       bypass
     - Caught by the new ``test_mode`` run, which loads and probes with
       ``test_mode`` at 1 and checks that the core follows ``rst_n`` at once.
   * - ``rtl/translate_load.sv:161``, ``port_ce[0]`` stuck at 0 in the load
       side's busy flag
     - Survives the new earliest-probe check. Reasoned, not proved: the bank
       takes the last write at the edge at which the mutant enables probing,
       so only ``s_probe_tready`` rises a cycle earlier, which the
       specification does not fix.
   * - ``rtl/rebuild.sv:125``, ``rekey_done`` stuck at 1
     - Reasoned, not proved: ``scan_index`` is read only in the scan state
       and is zero on entry to it either way, so no output changes.
   * - ``rtl/probe_window.sv:214``, the load-id write condition stuck at 1
     - Open, reasoned but not proved to be unobservable: the load id changes only while
       the window is empty, so rewriting a group's copy every cycle gives the
       same rows.
   * - ``rtl/bucket_table.sv:254``, a term of the busy flag stuck at 0
     - Caught by the check added to the ``latency`` run, which sends the last
       probe-side entry alone and probes it at the first ready cycle.
   * - ``rtl/ring_node.sv:242``, ``capture`` stuck at 1
     - Open, reasoned but not proved to be unobservable without
       metastability: the payload is
       held stable for the whole round, so capturing it in every cycle gives
       the same configuration.
   * - ``rtl/clock_gate.sv:12``, the reset inverted in one row's gate
     - Open, reasoned but not proved to be unobservable: the gate then
       opens outside reset, which costs power, and the mutant check found
       no port where it shows.

The five that remain are above the bars, and none is a miss of the
sign-off.

At the speed grade's 0.833 ns a sixth mutant survived in release 1.1,
``rtl/ring_node.sv:250`` with ``first_round`` inverted. The bench of release
1.2 catches it at both periods with a case of the ``resets`` run in which
``ring_rst_n`` falls 0 to 3 ``clk`` cycles before ``rst_n`` rises, so that
the first handshake round carries a stale key (runs/11_release_1_2.rst). The
five above survive in release 1.2 too.
