First whole sign-off run
========================

The first whole run of ``signoff run signoff/isernia.toml`` on the routed
block (folder ``build/signoff/full1``) ended in SIGNOFF FAIL with 21 checks
passed. Layout, timing and the decks were clean at the first attempt::

  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      2 of 2 items passed

The misses, their causes and the fixes that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - structure
     - 48 unread inputs
     - ``s_build_tdata[127:80]`` carries no field. Listed under
       ``[[allow]]`` with that reason.
   * - crossings
     - 202 crossings in ``func`` and 3,068 in ``shift`` with no entry
     - The handshake bits, the two payloads and the resets were listed, and
       the stream ports and resets in scan shift as held still by the tester.
   * - electrical
     - ``rst_n`` and ``ring_rst_n`` met logic with no buffer
     - Repair after placement removed their buffers, which only a maximum
       delay times. They are now kept by the placement stage.
   * - rtl
     - 32 registers differed from the RTL
     - The layout was older than the RTL (the ENTRIES count had changed).
       The flow was run again.
   * - mutants
     - the bench failed on the RTL as Yosys reads it
     - A variable part-select in the bucket table's write merge was lost in
       that view. Written as fixed slices.
   * - coverage
     - 83.9% of branches
     - Only the workload run was listed in the design file. With all eleven
       runs branches and lines pass.
   * - goals, record
     - no hot-code or latency figure, no recorded row
     - Same cause as coverage, and the first recording came with the next
       run.

Main figures of this run: setup slack +40.1 ps (func, SS), hold slack +8.5 ps
(shift, FF), clock skew 21 ps, 0 router violations, 0 DRC violations beyond
the 25,151 markers of rules that stock blocks also break, static IR drop
0.89% with the specification's macro powers, power 88.0 mW on the uniform
workload (macros 76.0 mW, an estimate, since their views are typical only).
