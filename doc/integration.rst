Isernia-CTJ integration notes
=============================

``isernia`` is delivered as a hard block for the seven-layer stack (M1 to
M7), one instance for each of the 32 join slices. It uses no layer above M7,
leaves every third M7 track empty for the chip's wiring, and takes its supply
at the north and south ends of its M7 straps. Its outline, pin placement and budgets are derived in
doc/specification.rst, and its ports and registers are specified in
doc/interface.rst. A speed grade of the same block, ``isernia_1200``, runs
its core clock at 833 ps and drops into the same place (section Speed grade
isernia_1200).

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
     - Timing model of the block for each corner (SS, TT and FF), each
       written in a session of its own from constraints without
       ``set_driving_cell`` (section Timing model)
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
       routed block (section Track count)

Timing model
------------

The Liberty model of each corner is compared with the flat timing of the
routed block by ``make model-compare``. It reads the models that
``make views`` writes and the final netlist and parasitics of the routed
block, times both with the ``func`` constraints, the cell libraries of the
corner, a BUFx2 driver on each input and 5 fF on each output, and writes
``build/views/model_compare.txt``. SS is 0.63 V and 100 C, TT 0.70 V and
25 C, and FF 0.77 V and 0 C.

Every figure is taken between the pins of the block, after the input
drivers, and leaves out the clock uncertainty. A setup or hold figure is the
time before or after the rising edge at the clock pin by which the data must
be at the port, and a clock-to-output figure runs from that edge to the
output port. Each row gives the worst port of its group. The model figures
are interpolated in the model's tables at the slews and loads of the flat
block. The model's delay tables carry no derate, so a timer applies the cell
derate of the constraints (1.05 late, 0.95 early) to them, and the model
figures below include it. Its setup and hold tables already include the
block's derates. The largest difference is the model figure less the flat
figure, at the port where the two differ most over the three corners. All
figures are in ps and come from the run of ``make model-compare`` on the
layout recorded in runs/07_release_signoff.rst.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 14 14 14 10

   * - Group
     - Figure
     - Ports
     - SS model / flat
     - TT model / flat
     - FF model / flat
     - Largest difference
   * - Build
     - hold
     - 84
     - 144.4 / 143.1
     - 115.4 / 113.8
     - 99.9 / 99.1
     - 2.6
   * - Build
     - setup
     - 84
     - 138.2 / 138.1
     - 76.6 / 76.6
     - 43.6 / 43.6
     - 1.0
   * - Build
     - clock to output, max
     - 1
     - 477.9 / 477.3
     - 336.2 / 335.6
     - 257.2 / 256.7
     - 0.6
   * - Build
     - clock to output, min
     - 1
     - 394.3 / 394.5
     - 282.8 / 282.6
     - 219.4 / 219.1
     - 0.3
   * - Probe
     - hold
     - 74
     - 144.9 / 145.4
     - 116.9 / 117.5
     - 100.2 / 100.5
     - 0.7
   * - Probe
     - setup
     - 74
     - 176.1 / 175.7
     - 97.7 / 97.7
     - 56.2 / 56.2
     - 9.5
   * - Probe
     - clock to output, max
     - 1
     - 544.1 / 544.3
     - 385.0 / 384.8
     - 298.7 / 298.2
     - 0.5
   * - Probe
     - clock to output, min
     - 1
     - 420.5 / 420.7
     - 300.1 / 299.8
     - 232.0 / 231.8
     - 0.4
   * - Result
     - clock to output, max
     - 362
     - 555.5 / 555.3
     - 393.1 / 393.0
     - 304.0 / 303.7
     - 0.9
   * - Result
     - clock to output, min
     - 362
     - 309.6 / 309.4
     - 222.8 / 222.5
     - 173.3 / 173.1
     - 0.5
   * - Result
     - hold
     - 1
     - 130.9 / 130.6
     - 108.3 / 107.9
     - 94.9 / 94.6
     - 0.4
   * - Result
     - setup
     - 1
     - 120.1 / 120.2
     - 71.5 / 71.7
     - 45.3 / 45.5
     - 0.2
   * - Ring
     - hold
     - 17
     - 60.8 / 60.4
     - 50.9 / 50.4
     - 44.9 / 44.3
     - 13.7
   * - Ring
     - setup
     - 17
     - 555.5 / 555.3
     - 356.7 / 356.5
     - 244.6 / 244.6
     - 0.5
   * - Ring
     - clock to output, max
     - 17
     - 308.2 / 307.6
     - 213.9 / 213.3
     - 161.6 / 161.0
     - 0.7
   * - Ring
     - clock to output, min
     - 17
     - 255.3 / 255.1
     - 180.0 / 179.6
     - 136.9 / 136.5
     - 0.4
   * - Scan
     - clock to output, max
     - 8
     - 634.7 / 633.6
     - 443.0 / 442.0
     - 338.7 / 338.1
     - 1.1
   * - Scan
     - clock to output, min
     - 8
     - 303.8 / 303.6
     - 210.0 / 209.6
     - 156.8 / 156.5
     - 0.4

No port path passes through an SRAM macro, because every port is
registered, so no figure in the table rests on the typical-only macro views.
The model agrees with the flat block within 1.1 ps on every port except
three. ``s_probe_tlast`` differs by up to 9.5 ps at SS, 6.4 ps at TT and 4.9 ps
at FF, and ``s_build_tvalid`` by up to 2.6 ps. The layout tool that writes
the model times the AO33x2 and OA33x2 cells on those paths some ps apart
from the sign-off timer, and the model follows the layout tool.
``ring_in_data[6]`` needs 13.7 ps more hold in the model than in the flat
block at SS, and 6.4 and 6.7 ps more at TT and FF. Its paths run through
AO32x1 cells of the same family, but the difference was not traced further.
In each case the model asks more of the chip than the flat block does.

The resets are not in the table. The block bounds
``rst_n`` and ``ring_rst_n`` by a maximum delay of one core period from the
port, which a Liberty model can't hold. The model gives a setup arc to the
clock in its place and no hold arc, so the chip keeps its own bound on the
resets. ``scan_out`` is untimed in ``func``, but the model is written without
that false path and carries its arcs, so its flat figures in the table are
the arrivals at the port. ``s_build_tdata[80..127]``, ``scan_in``,
``scan_en`` and ``test_mode`` have no arc in the model.

Since release 1.3 the comparison also gives, for each group, the model's
worst optimism and its port: how much less setup or hold the model asks of
an input, or how much later its latest or earlier its earliest output
comes, than the flat block. It fails beyond 1.0 ps. About half of such small
differences comes from reading the tables between their index points and
half from the two timers: at ``s_probe_tdata[54]`` the model asks 0.6 ps less
hold than the block behind the BUFx2 driver and 0.3 ps less at 20 ps of
data and clock slew, an index point of both tables. The outputs of gates
with an input held constant by case analysis or a tie cell take the slews
that the sign-off timer gives them (flow/constant_slews.tcl), because the
timer that writes the model leaves a constant input's arc out of a gate's
output slew.

An earlier layout drove 36 of the ``m_result_tkeep`` outputs from buffers on
the nets of four other ``m_result_tkeep`` ports, because synthesis shares one
register among the ten equal bits of each lane. The model then carried the
load of those four ports into the others' arcs and gave clock-to-output
delays up to 409 ps slower than the flat block at SS. Every output now has a
port buffer of its own, which removed the difference.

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

M7 is the top layer of the stack, so the chip cannot reach the block's grid
from above, and ``VDD`` and ``VSS`` are fed at the block edges, where the
chip's straps continue the block's straps on the same layer. The M7 straps
are the supply pins. They run the full height of the block and end on the
north and south edges, where the chip's M7 straps meet them end to end. The
M6 straps run east and west but end inside the outline, 3.12 µm from the
west edge and 4.43 µm from the east edge (3.31 and 4.37 µm for ``VSS``), so
the chip's M6 straps can meet them only once the block's grid carries them
to the outline. That change is open.

The table gives the centre line of each strap from the block origin, with
the block in R0 and n counted from 0. It is printed by
``scripts/supply_straps.py`` from the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 24 8 10 28

   * - Net
     - Layer
     - Edges
     - Centre (µm)
     - Count
     - Width (µm)
     - Extent (µm)
   * - ``VDD``
     - M7
     - north, south
     - x = 3.344 + 2.688·n
     - 66
     - 0.032
     - y = 0 to 146.880
   * - ``VSS``
     - M7
     - north, south
     - x = 3.408 + 2.688·n
     - 66
     - 0.032
     - y = 0 to 146.880
   * - ``VDD``
     - M6
     - west, east
     - y = 3.216 + 5.376·n
     - 27
     - 0.288
     - x = 3.120 to 178.091
   * - ``VSS``
     - M6
     - west, east
     - y = 3.600 + 5.376·n
     - 27
     - 0.288
     - x = 3.312 to 178.155

The M7 pitch is 14 reserved pitches, so in a block placed as section Reserved
tracks requires, the M7 straps fall on free tracks of the chip. In MX the M6
centres move to 146.880 µm − y, and the M7 centres stay.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Item
     - Value
     - Basis
   * - M7 sheet resistance
     - 0.401 Ω/sq
     - 12.53 Ω/µm at the 0.032 µm default width, from the stack's wire RC
       settings
   * - M6 sheet resistance
     - 0.380 Ω/sq
     - 11.86 Ω/µm at the 0.032 µm default width, from the same settings
   * - One M7 strap, end to end
     - 1,841 Ω
     - 146.880 µm long, 0.032 µm wide
   * - One M6 strap, end to end
     - 231 Ω
     - 174.971 µm long, 0.288 µm wide
   * - Current on each rail
     - 125.7 mA
     - 88.01 mW at 0.70 V, the sign-off power of the workload at TT

The sign-off IR check holds each M7 pin at the supply over its whole length,
so its figure is the drop below M7 alone. Fed at the strap ends, the drop is
several times the specification's 3%. The figures below come from the
sign-off IR check on the routed block with its feed points moved to the
strap ends (``signoff run signoff/isernia_edge_feed_m7.toml --only ir`` and
``signoff/isernia_edge_feed.toml``, each with its own output folder, on the
layout of runs/07_release_signoff.rst). They are estimates, because the
macro views are typical-only and the macro powers are those of the
specification. The row with M6 feed points puts them at the present ends of
the M6 straps and so stands for straps carried to the outline, which would
add 4 to 6 Ω at each end.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Feed points
     - ``VDD``
     - ``VSS``
   * - Whole length of the M7 pins (the sign-off configuration)
     - 0.86% (6.0 mV)
     - 0.89% (6.2 mV)
   * - Both ends of the M7 straps (the block as built)
     - 17.94% (126 mV)
     - 17.96% (126 mV)
   * - Both ends of the M7 and M6 straps
     - 10.23% (71.6 mV)
     - 10.28% (72.0 mV)

The drop of the chip's grid up to the block edges adds to these figures. The
grid, its share of the tracks and the drop that a denser grid could reach are
derived in doc/specification.rst, section Metal stack and power grid.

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

Track count
-----------

The per-layer count of reserved, power and signal tracks on the routed block
is written by ``make check-layout-targets`` to
``build/views/track_count.txt``. Tracks are counted across the die in each
layer's own direction. A power track is one that a supply strap or rail
along it clears with its spacing, and the M1 rails, which run across the M1
tracks, are not counted. The figures below come from the layout of
runs/07_release_signoff.rst.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (µm)
     - Tracks
     - Reserved
     - Power
     - Signal
   * - M1
     - vertical
     - 0.036
     - 5,070
     - 0
     - 0
     - 5,070
   * - M2
     - horizontal
     - 0.039
     - 3,807
     - 0
     - 529
     - 3,278
   * - M3
     - vertical
     - 0.036
     - 5,070
     - 0
     - 0
     - 5,070
   * - M4
     - horizontal
     - 0.048
     - 3,060
     - 0
     - 0
     - 3,060
   * - M5
     - vertical
     - 0.048
     - 3,803
     - 0
     - 513
     - 3,290
   * - M6
     - horizontal
     - 0.064
     - 2,295
     - 0
     - 351
     - 1,944
   * - M7
     - vertical
     - 0.064
     - 2,852
     - 951
     - 132
     - 1,769

Speed grade isernia_1200
------------------------

The speed grade is the same block timed at an 833 ps core clock. Its pins,
outline, macros, supply straps, reserved tracks and track count are those
of ``isernia``, so it drops into the same place in the chip, and its abstract
differs from ``isernia``'s only in the obstructions over its cells. It is
built with ``make LEVEL=isernia_1200 views`` into build/isernia_1200/views,
with the same kinds of view, each named ``isernia_1200`` (for example
``isernia_1200_slow.lib``). The cell in every view is ``isernia``, since
the ports are the same.

The port budgets are the same in ps, so less is left inside the block (333
ps for the build and result streams, 423 ps for the probe stream). The
minimum core reset is 43 ``clk`` cycles (doc/interface.rst). The block
draws 143.7 mA on each rail, against 125.7 mA for ``isernia``, and fed at the
strap ends alone its drop is 11.90% (doc/specification.rst, section Speed
grade isernia_1200).

``make LEVEL=isernia_1200 model-compare`` compares the grade's models with
its flat timing as in section Timing model. On the layout recorded in
runs/09_grade_layout.rst the largest differences are hold at
``ring_in_data[2]`` (17.5 ps at SS, 12.4 at TT, 9.3 at FF), hold at
``s_build_tlast`` (10.0 ps at SS) and setup at ``s_build_tdata`` (9.1 ps at
SS), and in each of these the model asks more of the chip than the flat
block does. Until release 1.3 the model's latest clock-to-output of
``m_result_tvalid`` was 2.0 ps shorter than the flat block's at SS, because
the timer that writes the model left out the slew of a NAND2 input held
constant by ``test_mode``, which the sign-off timer counts; the model now
takes those slews from the sign-off timer (section Timing model), and the
arc is 0.9 ps pessimistic. On the optimistic side, the grade's model asks
6.1 ps less hold at ``s_build_tdata[23]`` than its flat timing at SS (5.6 ps
at TT, 6.0 ps at FF), so the chip should keep 6.1 ps of hold margin at
``s_build_*`` inputs of the grade. That port's wire runs 61 µm from the pin
to its first cell, and the model times it from an ideal edge at the pin
where flat timing puts the constraints' BUFx2 in front of it; the grade's
layout is frozen, so this stays open.

Release 1.2
-----------

Release 1.2 changes the function in metal only, at both levels. The pins,
outline, macros, grid, reserved tracks and every layer from M5 up are those
of release 1.1, so the abstract's pins and blockages and the chip's straps
are unchanged. Its views are built by ``make signoff`` (or
``make change-views``) into build/change/views, and build/isernia_1200/change/views
for the grade, with the names of release 1.1.

The chip sees two changes. STATUS[13] shows a probe batch that is still open,
and a batch cut by a core reset alone stays open, so the next start command
waits for its ``tlast`` (an empty batch, one null beat with ``tlast``, closes
it). At power-up both reset pins must be low together for at least two
``clk`` cycles (doc/interface.rst, section Resets), which the chip's reset
sequence must guarantee. ``ring_rst_n`` now also reaches a synchronizer in
the ``clk`` domain, whose first stage is bound like the other reset inputs.
The exported constraints of each mode are those of release 1.1, whose
bound on every path from ``ring_rst_n`` already covers it.

Compact derivative isernia_compact
----------------------------------

``isernia_compact`` is release 1.2's function on a die of 160.92 × 129.60 µm
(20,855.2 µm², 22.2% below ``isernia``), as a block with masks of its own
(doc/specification.rst, section Compact derivative isernia_compact). It does
not drop into ``isernia``'s place: the outline, pin positions, macros and
straps are its own, while the port names, pin sides and layers, the clock,
the modes, the port budgets in ps and the reserved M7 tracks (every third
track, 838 of them) follow ``isernia``'s rules. It is built with
``make LEVEL=isernia_compact views`` into build/isernia_compact/views, with
the same kinds of view named ``isernia_compact`` (for example
``isernia_compact_slow.lib``); the cell in every view is ``isernia``. Its
exported constraints of both modes are those of its own RTL, so they name
the ring reset synchronizer ``u_ring_active_sync`` and bound its first stage
like the other reset inputs, as release 1.2's change does.

Every port buffer of this level stands at its pin, so the wire between a port
and its first cell is at most 8.7 µm long. The clock reaches the registers
behind the stream ports 230.3 to 251.0 ps after ``clk`` at SS in mission
mode (mean 242.1 ps, 20.8 ps apart), and those behind the ring ports 122.6
to 124.4 ps after ``ring_clk`` (``make LEVEL=isernia_compact port-clock``,
run 19 of runs/runs.rst). Measured the same way on ``isernia``'s release 1.2
layout, the clock reaches its 610 stream port registers 228.2 to 257.9 ps
after ``clk`` (mean 241.6 ps, 29.7 ps apart) and its ring port registers
148.4 to 151.5 ps after ``ring_clk``, so a chip balanced for ``isernia``'s
mean stream arrival sees the compact block within 0.5 ps of it.

``make LEVEL=isernia_compact model-compare`` compares the level's models with
its flat timing as in section Timing model. On the layout of run 19 the model
is nowhere more than 0.4 ps optimistic at any corner (at FF, on the earliest
clock-to-output of ``s_build_tready``, ``m_result_tkeep[18]``,
``ring_out_data[14]`` and ``scan_out[7]``), within the comparison's 1.0 ps
tolerance, and the largest differences, on the side that asks more of the
chip, are hold at ``s_probe_tvalid`` and setup at ``s_build_tlast`` (5.5 ps
each at SS).

The block draws 125.8 mA on each rail (88.04 mW at 0.70 V in the sign-off
power run). With the M7 pins held at the supply the drop is 0.88%. Fed at the
strap ends alone, the sign-off IR check with the feed points of
``signoff/isernia_compact_edge_feed_m7.toml`` and
``signoff/isernia_compact_edge_feed.toml`` (each in an output folder of its
own, on the layout of run 19) gives:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Feed points
     - ``VDD``
     - ``VSS``
   * - Whole length of the M7 pins (the sign-off configuration)
     - 0.86% (6.0 mV)
     - 0.88% (6.2 mV)
   * - Both ends of the M7 straps (the block as built)
     - 18.29% (128 mV)
     - 18.51% (130 mV)
   * - Both ends of the M7 and M6 straps
     - 10.38% (72.7 mV)
     - 10.47% (73.3 mV)

These stand beside ``isernia``'s 17.94% and 10.23% (section Power): the
edge-fed drop depends on the current and the outline's aspect ratio, not on
its size, so the smaller block drops about as much, and the open item of
edge feed stays open for this level too. The M7 straps keep ``isernia``'s
pitch of 2.688 µm from 3.344 µm (``VDD``) and 3.408 µm (``VSS``); the M6
straps stop 3.12 µm short of the west edge and 4.33 µm short of the east
edge (3.31 and 4.27 µm for ``VSS``). ``python3 scripts/supply_straps.py`` prints the strap positions from
the level's routed DEF.
