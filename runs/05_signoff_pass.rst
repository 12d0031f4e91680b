Whole sign-off run that passed
==============================

After the fixes of the first run, the flow was run again from synthesis
(``make gds views``, 8 threads) and the whole sign-off run with
``--record`` (folder ``build/signoff/full2``) ended::

  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS isernia: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout came from commit 29ac56d (the RTL, constraints and flow scripts of
that commit). The project's own checks on the same layout:
``layout-targets: PASS, 6 of 6 targets met``, ``scan-shift: PASS, 8
chains of 1231 1231 1231 1231 1231 1231 1232 369 registers``, and
``reset-x: PASS``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (full1)
     - This run (full2)
   * - Setup slack, func SS
     - +40.1 ps
     - +51.2 ps
   * - Hold slack, worst (shift and func, FF)
     - +8.5 ps
     - +9.6 ps
   * - Clock skew, clk
     - 21 ps
     - 38 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Static IR drop
     - 0.89%
     - 0.89%
   * - Power (uniform workload)
     - 88.0 mW
     - 88.0 mW
   * - Line and branch coverage
     - 91.0%, 83.9% (one run)
     - 99.3%, 98.3%
   * - Mutants caught
     - not run
     - 28 of 30, 15 of 20 in control logic
   * - Synthesized cells, placed cells
     - 41,693, 48,665
     - 41,678, 48,852

The five worst setup paths at SS::

  51.2 ps  s_build_tuser[0] -> u_load.u_build_in.ready
  57.1 ps  u_probe.u_window.xlat_pending[95] -> u_xlat_ram[3].u_macro (addr_in)
  63.4 ps  s_build_tuser[0] -> u_load.u_build_in.hold
  69.1 ps  u_probe.u_window.xlat_pending[95] -> u_xlat_ram[1].u_macro (addr_in)
  73.3 ps  u_probe.u_window.bitmap_pending[4] -> u_bitmap_ram[2].u_macro (addr_in)

The worst hold paths (+9.6 ps at FF) are scan-chain links between registers
of the output slice and of the window rows. The arbiter's paths to the bank
address pins carry no hold buffer, as review finding R10 asks.

Not judged by this run and noted: the SRAM paths, power and IR drop rest on
typical-only macro views and are estimates; ASAP7 has one set of extraction
rules, so the slow and fast corners share parasitics; DRC ran on 57 of the
die's 285 windows; metastability is not simulated; the crossings listed as
scheme other for scan shift are taken on their reason.
