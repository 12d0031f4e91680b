Surviving mutants
=================

The mutant check of the recorded sign-off run caught 28 of 30 mutants over
all modules and 15 of 20 in control logic, above the bars of 85% and 70%.
Seven survived. Each is listed with what would catch it at the ports, or why
nothing can. A survivor is answered by a better test, never by a change to
the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - ``rtl/reset_sync.sv:18``, ``!rst_n`` stuck at 1 in the test-mode
       bypass
     - Open. The bench never sets ``test_mode``. A twelfth run that loads and
       probes with ``test_mode`` at 1 and ``scan_en`` at 0 would catch it.
   * - ``rtl/translate_load.sv:161``, ``port_ce[0]`` stuck at 0 in the load
       side's busy flag
     - Open. It can only show when a translation write to bank 0 is still in
       flight as probing is enabled; a probe of the last-written bank-0 codes
       at the first ready cycle would catch it.
   * - ``rtl/rebuild.sv:125``, ``rekey_done`` stuck at 1
     - Open. The rebuild's reinsertion must use the new key; a rebuild whose
       reinserted values are probed at once may show it.
   * - ``rtl/probe_window.sv:214``, the load-id write condition stuck at 1
     - Open, reasoned but not proved to be unobservable: the load id changes only while
       the window is empty, so rewriting a group's copy every cycle gives the
       same rows.
   * - ``rtl/bucket_table.sv:254``, a term of the busy flag stuck at 0
     - Open. It shortens the wait before the bitmap clear by a cycle, which
       the ports show only if the last insert is still in its write cycle.
   * - ``rtl/ring_node.sv:242``, ``capture`` stuck at 1
     - Open, reasoned but not proved to be unobservable without
       metastability: the payload is
       held stable for the whole round, so capturing it in every cycle gives
       the same configuration.
   * - ``rtl/clock_gate.sv:12``, the reset inverted in one row's gate
     - Open, reasoned but not proved to be unobservable: the gate then
       opens outside reset, which costs power, and the mutant check found
       no port where it shows.

The open rows are tests to add to the bench; they are not misses of the
sign-off, whose bars the run met.
