Isernia-CTJ integration notes
=============================

``isernia`` is delivered as a hard block for the seven-layer stack (M1 to
M7), one instance for each of the 32 join slices. It uses no layer above M7,
leaves every third M7 track empty for the chip's wiring, and takes its supply
on M7. Its outline, pin placement and budgets are derived in
doc/specification.rst, and its ports and registers are specified in
doc/interface.rst.

Hand-off views
--------------

The Makefile builds the views from a clean checkout of the repository with
``make views``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Final layout of the routed block. The kit's fakeram macros have no
       layout, so each is an empty cell of its name, to be replaced by the
       memory's layout at chip assembly
   * - Abstract LEF
     - Outline, signal and supply pins, obstructions on M1 to M7, and a
       routing blockage on each reserved M7 track
   * - Liberty
     - Timing model of the block for each corner (SS, TT and FF). The macro
       arcs inside rest on typical-only views with a 10% derate, so the
       models are estimates for paths through the macros
   * - Netlist
     - Verilog netlist of the routed block with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block, from the kit's single set of
       extraction rules
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``
   * - Stack script
     - The script that cuts the kit's technology to M1 to M7, so that the
       chip can use the same seven-layer set-up
   * - Track count
     - The number of reserved, power and signal tracks on each layer of the
       routed block

Pins
----

Signal pins lie on the block edge, on the layer given below. Stream pins use
M4, whose tracks run east and west, and the south-edge pins use M5.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Edge
     - Layer
     - Ports
   * - West, southern half
     - M4
     - ``s_build_*`` and ``s_probe_*``
   * - East
     - M4
     - ``m_result_*``
   * - South
     - M5
     - ``ring_*``, ``scan_*``, ``test_mode``, and ``clk`` and ``rst_n`` at
       the centre
   * - Whole block
     - M7
     - ``VDD`` and ``VSS``

Neighbours
----------

Each port path is split between the block and its neighbour. The budget in
the table is the neighbour's part, counted from the clock edge at the block's
port registers. The block takes the rest of the period, less the clock
uncertainty. The block's constraints assume a BUFx2 (RVT) driver on each
input and 5 fF on each output, and a stronger load or weaker driver at the
chip must be timed with the Liberty model.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Neighbour
     - Ports
     - Budget
   * - Partitioner, abutting on the west
     - ``s_probe_*``
     - 380 ps for inputs and for ``s_probe_tready``
   * - DMA, across the die on the west
     - ``s_build_*``
     - 470 ps for inputs and for ``s_build_tready``
   * - Aggregator, two slices east
     - ``m_result_*``
     - 470 ps for outputs and for ``m_result_tready``
   * - Previous and next ring nodes
     - ``ring_in_*``, ``ring_out_*``
     - 4 ns of the 10 ns ring period, in both modes
   * - Chip test access
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 4 ns of the 10 ns shift period

All stream ports are registered at the block edge, the ready outputs
included, so no combinational path runs through the block between ports. The
aggregator can rely on the probe latency only where there are no bank
conflicts. Rows always leave in order, and ``m_result_tvalid`` marks each
result beat.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter at the south edge and are asynchronous to each
other. The block's clock insertion delay is part of its Liberty model, and
the chip balances the block's clock pin against the neighbours' with that
delay included, because the budgets above count from the mean clock
arrival at the block's port registers.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Their minimum lengths, and what each reset
alone does, are given in doc/interface.rst. No reset or clock leaves the
block.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``

Shift runs at 100 MHz on both clocks, with ``test_mode`` at 1 throughout the
test and ``scan_en`` high while shifting. ``test_mode`` bypasses the reset
synchronizers. After test, both domains are reset with ``test_mode`` at 0
before mission use. The chain lengths are reported with the netlist.

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps, 0.032 µm wide on free tracks,
and the chip connects to them on M7. The block's IR-drop share is measured
from these pins, and the drop of the chip's grid up to the pins adds to it.
The share, the macro powers that it assumes and the limit on the grid's
tracks are derived in doc/specification.rst, sections Metal stack and power
grid and IR drop budget. The track count view gives the measured use.

Reserved tracks
---------------

Every third M7 track of the block is reserved for the chip, starting with the
first M7 track, which lies 0.016 µm from the block origin. The reserved
tracks are at x = 0.016 + 0.192·n µm from the origin, and run the full height
of the block. The block places no wire, via or pin on them, and the abstract
carries a blockage on each.

The chip must place the block with its origin 0.016 µm west of one of the
chip's reserved M7 tracks. The block's first M7 track then falls on that
track, and the block's reserved tracks line up with the chip's. The block
is placed in R0 or MX, because a mirror about the vertical axis moves the
pattern by an amount that depends on the block width.
