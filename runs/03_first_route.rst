First route and the macro gaps
==============================

The back end (clock tree, global and detailed routing, ECO, fill, GDS merge)
first ran on the placed design of a netlist that was older than the RTL.

.. list-table::
   :header-rows: 1

   * - Scene
     - After the tree: setup / hold (ps)
     - After routing, extracted: setup / hold (ps)
   * - func SS
     - +55.7 / +29.7
     - +49.6 / +32.1
   * - func FF
     - +213.4 / +10.0
     - +235.1 / +10.6
   * - shift SS
     - +746.6 / +29.7
     - +744.3 / +32.1
   * - shift FF
     - +849.0 / +10.0
     - +848.0 / +10.6

Before hold repair, func FF hold was -20.7 ps and shift SS -86.3 ps. The
probe arbiter's paths to the bank address pins were left without hold
buffers and ended at +54.7 ps at FF.

Two faults of the earlier stages showed up:

* Seven router violations would not clear. Five lay in gaps of 0.01 and
  0.02 um between abutting macros (code macro and X0, X1 and X2), which came
  from snapping each macro to the site grid, and two on M4 where the upper
  bitmap bank's lowest read-data pin lies 0.024 um above the lower bank.
* In a sign-off run, 1,036 port nets were only partly annotated, and hold at
  FF failed by 9 ps on input ports. The port buffers carried bus brackets in
  their instance names, which the parasitics round trip loses.

Fixes: the code macro and X0, and X1 and X2, now abut exactly, the upper
bitmap banks stand one halo (2.16 um) above the lower ones, and port buffers
take bracket-free names. The next run routed with no violation.
