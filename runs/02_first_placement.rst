First placement at 943 ps
=========================

The first run of the layout flow on the real netlist (44,217 synthesized
cells) went through floorplan, scan swap, power grid, global placement and
scan stitching in about 13 s of tool time.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core and die
     - 178.20 x 142.56 um and 182.52 x 146.88 um
   * - Utilization at the floorplan
     - 50.63% (cells 6,517 um2, macros 6,344 um2)
   * - Scan
     - 8,732 flip-flops swapped, chains 0 to 6 of 1,194 or 1,195 on clk, chain 7
       of 369 on ring_clk
   * - Setup at SS, ideal clocks, 30 ps uncertainty
     - worst slack +77.4 ps, no failing endpoint
   * - Global-route estimate
     - 20.3% usage, 8 overflowing tracks
   * - Grid share of the free M6 and M7 tracks
     - 11.8%

The worst paths at placement::

  77.4 ps  u_load.u_translate.stage_address[34] -> port_data[9]
  82.6 ps  u_load.u_rebuild.scan_index[0] -> state[2:0]
  86.9 ps  u_probe.u_window.bitmap_pending[*] -> bitmap_issued[*]
  93.5 ps  u_core_reset.reset_held -> m_result_tvalid

The arbitration loop of the window, which the design review expected at
about 1,150 ps if written literally, ends at +87 ps once shortened. The
result meets the trial's bar of 5% of the period with margin, so no RTL
change was made for timing.

The floorplan's own IR estimate (activity 0.2 and the specification's macro
powers) read 3.16% on VDD and 3.23% on VSS at one clock gate of the hasher
before the clock tree existed. The sign-off's drop on the routed block is
recorded in the later runs.
