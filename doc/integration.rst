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
     - Timing model of the block for each mode (``func`` and ``shift``) and
       corner (SS, TT and FF), each written in a session of its own from
       constraints without ``set_driving_cell``, with each port's wire timed
       as behind the constraints' driver (section Timing model)
   * - Netlist
     - Verilog netlist of the routed block with the scan chains stitched
   * - SPEF
     - Parasitics of the routed block, from the kit's single set of
       extraction rules, with each via at the cut resistance of the stack's
       RC file (17.2 Ω on V1 to V3, 11.8 Ω on V4 and V5, 8.2 Ω on V6;
       release 2.0's views took vias as shorts)
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``, and each
       sign-off corner, SS and FF, read back against the block's own
       (section Exported constraints)
   * - Stack script
     - The script that cuts the kit's technology to M1 to M7, so that the
       chip can use the same seven-layer set-up
   * - Track count
     - The number of reserved, power and signal tracks on each layer of the
       routed block (section Track count)

Timing model
------------

The block has a Liberty model for each mode and corner, each written in a
session of its own from the routed block and the parasitics of the hand-off
SPEF, under that mode's constraints without ``set_driving_cell``. SS is
0.63 V and 100 C, TT 0.70 V and 25 C, and FF 0.77 V and 0 C. The ``func``
model (``isernia_slow.lib``, ``isernia_typical.lib``, ``isernia_fast.lib``)
is the mission-mode view, in which scan is held off, so ``scan_in``,
``scan_en`` and ``test_mode`` have no arc. The ``shift`` model
(``isernia_shift_slow.lib`` and so on) serves the chip's scan timing and is
described under Scan shift model below. Every timing of the views, the flat
comparison included, reads the SPEF that the views step extracts from the
final database, because the layout's own final SPEF is extracted within the
finishing session and need not match it. The views step gives each cut
layer the resistance of the stack's RC file before it extracts, since the
stack's technology LEF gives the cut layers none. The sign-off command's own
extraction of the same block reads about 8% less capacitance, and against
the flat block timed on it the models differ port by port in both
directions by more than the comparison's tolerance
(runs/15_views_cut_resistance.rst), so a chip that signs off on that
extraction should time the block flat, from its netlist and that SPEF,
rather than from the models.

The model assumes what the block's own constraints assume at its pins: each
input driven by a BUFx2_ASAP7_75t_R from an ideal edge, and each output
loaded with 5 fF. An input pin's capacitance is that of the whole port net,
the wire from the pin to the first cells and their pins, for example 8.27 fF
at the grade's ``s_build_tdata[23]``, whose wire runs 61 µm, and the chip's
driver sees that lumped load. An output pin's capacitance is likewise the
wire inside the block (21.3 fF at the grade's ``m_result_tdata[216]``), and
its arcs are tabled against the whole load from that value up, so a timer
adds the chip's load to it.

The timer that writes the model drives every pin from an ideal edge. Behind
the BUFx2 of flat timing a port wire has almost no delay of its own, while
from an ideal edge the same wire gets its whole wire delay and a slower slew
at the first cell. At the grade's ``s_build_tdata[23]`` the falling data
reached its first cell 5.2 ps after the pin with a slew of 70.9 ps, where
behind the driver it had no delay of its own and a slew of 57.3 ps (SS), so
the model asked 6.1 ps less hold than the flat block.
``flow/port_wires.tcl`` therefore times the routed block in the sign-off
timer twice for each corner, once behind the constraints' driver and once
from ideal edges at the slews that the driver gives at each pin, and writes
each port's setup and hold needs and clock-to-output times at the pin.
``flow/model_ports.py`` gives every arc that the ideal edge made optimistic
the difference as pessimism, port by port: it raises the setup or hold
tables of an input by it, and gives each output a copy of its clock-to-output
arcs lowered by it, which a timer reads for the earliest output only, because
the latest output takes the largest arc. Where the ideal edge is the more
pessimistic, as for setup behind a long port wire and for the latest
outputs, the arc stays as written. The model as the timer wrote it is kept
in views/raw.

The clock pins have a wire too. From an ideal edge at ``clk`` every clock
arrival is about 0.3 ps later than behind the driver, which makes the
earliest outputs and the setup needs optimistic by that much at every port.
At the three levels the correction adds at most:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Arcs
     - ``isernia``
     - ``isernia_1200``
     - ``isernia_compact``
   * - Setup
     - 0.27 ps (``ring_in_data[6]``), 107 to 114 ports
     - 0.27 ps (``ring_in_data[8]``), 78 to 85 ports
     - 0.24 ps, 144 to 151 ports
   * - Hold
     - 0.57 ps (``s_probe_tdata[54]``), 28 to 31 ports
     - 7.08 ps (``s_build_tdata[23]``), 56 to 61 ports
     - 0.02 ps (``s_build_tdata[68]``), one port at SS
   * - Earliest output
     - 0.38 ps, every output
     - 0.39 ps, every output
     - 0.36 ps, every output

A chip that drives a pin with another cell, or through a long wire of its
own, should time the pin's wire from the block's SPEF, since no Liberty arc
can follow the driver's strength into the block.

``make model-compare`` compares each mode's model at each corner with the
flat timing of the routed block in the same mode. It reads the final netlist
and the hand-off SPEF, times the block with the mode's constraints, and reads
the model's tables at the slews and
loads that the flat block has at its pins. Every figure is taken between the
pins of the block, after the input drivers, and leaves out the clock
uncertainty. A setup or hold figure is the time before or after the rising
edge at the clock pin by which the data must be at the port, and a
clock-to-output figure runs from that edge to the output port. The model's
delay tables carry no derate, so a timer applies the cell derate of the
constraints (1.05 late, 0.95 early) to them, and the model figures below
include it. Its setup and hold tables already include the block's derates.
Each row gives the worst port of its group. The model is optimistic where it
asks less setup or hold of an input, or gives an output later at its latest
or earlier at its earliest than the flat block. The largest pessimism and
the worst optimism are taken over the three corners, and a negative
optimism means that every port of the group is pessimistic by at least that
much. The comparison fails on optimism beyond 1.0 ps. The figures below are
those of the ``func`` model of release 1.4 at ``isernia``, in ps, from run 23
(runs/13_port_wires.rst). The worst optimism and largest pessimism of each
level and mode are given for release 2.0 in runs/14_release_2_0.rst, for
release 2.1 in runs/16_release_2_1.rst and for release 2.2 in
runs/17_release_2_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 14 14 14 10 10

   * - Group
     - Figure
     - Ports
     - SS model / flat
     - TT model / flat
     - FF model / flat
     - Largest pessimism
     - Worst optimism
   * - Build
     - hold
     - 84
     - 144.4 / 143.1
     - 115.4 / 113.8
     - 99.9 / 99.1
     - 2.6
     - -0.3
   * - Build
     - setup
     - 84
     - 138.4 / 138.3
     - 76.8 / 76.8
     - 43.8 / 43.8
     - 1.3
     - +0.1
   * - Build
     - clock to output, max
     - 1
     - 478.0 / 477.4
     - 336.2 / 335.7
     - 257.3 / 256.7
     - 0.6
     - -0.5
   * - Build
     - clock to output, min
     - 1
     - 394.0 / 394.5
     - 282.6 / 282.6
     - 219.1 / 219.1
     - 0.5
     - -0.0
   * - Probe
     - hold
     - 74
     - 145.4 / 145.4
     - 117.5 / 117.5
     - 100.5 / 100.5
     - 0.7
     - +0.1
   * - Probe
     - setup
     - 74
     - 176.2 / 175.8
     - 97.9 / 97.9
     - 56.5 / 56.5
     - 9.4
     - +0.1
   * - Probe
     - clock to output, max
     - 1
     - 544.9 / 544.4
     - 385.3 / 384.9
     - 299.0 / 298.2
     - 0.8
     - -0.4
   * - Probe
     - clock to output, min
     - 1
     - 420.6 / 421.1
     - 300.0 / 299.9
     - 231.6 / 231.8
     - 0.5
     - +0.0
   * - Result
     - clock to output, max
     - 362
     - 556.3 / 555.3
     - 393.5 / 393.0
     - 304.3 / 303.7
     - 1.0
     - -0.3
   * - Result
     - clock to output, min
     - 362
     - 309.3 / 309.4
     - 222.5 / 222.5
     - 173.0 / 173.1
     - 0.8
     - -0.0
   * - Result
     - hold
     - 1
     - 131.0 / 130.6
     - 108.3 / 107.9
     - 94.9 / 94.6
     - 0.4
     - -0.3
   * - Result
     - setup
     - 1
     - 120.3 / 120.2
     - 71.6 / 71.7
     - 45.5 / 45.5
     - 0.0
     - -0.0
   * - Ring
     - hold
     - 17
     - 60.8 / 60.4
     - 50.9 / 50.4
     - 44.9 / 44.3
     - 13.7
     - -0.3
   * - Ring
     - setup
     - 17
     - 556.0 / 555.6
     - 356.9 / 356.6
     - 244.8 / 244.6
     - 0.7
     - -0.1
   * - Ring
     - clock to output, max
     - 17
     - 308.2 / 307.7
     - 214.0 / 213.4
     - 161.7 / 161.0
     - 0.7
     - -0.5
   * - Ring
     - clock to output, min
     - 17
     - 255.1 / 255.1
     - 179.6 / 179.7
     - 136.5 / 136.5
     - 0.1
     - -0.0
   * - Scan
     - clock to output, max
     - 8
     - 635.0 / 634.0
     - 443.2 / 442.3
     - 338.8 / 338.3
     - 1.2
     - -0.2
   * - Scan
     - clock to output, min
     - 8
     - 303.5 / 303.6
     - 209.6 / 209.6
     - 156.4 / 156.5
     - 0.7
     - -0.0

No port path passes through an SRAM macro, because every port is
registered, so no figure in the table rests on the typical-only macro views.
The largest pessimism is at ``s_probe_tlast`` (setup, 9.4 ps at SS, 6.3 ps at
TT and 4.9 ps at FF), ``s_build_tvalid`` (hold, 2.6 ps) and ``ring_in_data[6]``
(hold, 13.7 ps at SS and 6.4 and 6.7 ps at TT and FF). The layout tool that
writes the model times the AO33x2 and OA33x2 cells on the first two paths
some ps apart from the sign-off timer, and the model follows the layout
tool. The ring paths run through AO32x1 cells of the same family, but the
difference was not traced further.

The optimism left after the port wire correction is at most 0.1 ps at
``isernia`` (setup at ``s_probe_tdata[59]``, FF), 0.3 ps at ``isernia_1200``
(latest output of ``m_result_tdata[216]``, SS) and 0.1 ps at
``isernia_compact`` (hold at ``s_probe_tdata[19]``, SS).
``python3 scripts/model_residue.py VIEWS`` splits each group's worst case into
the port wire, the pessimism added for it and the rest, which is the model's
timer against the sign-off timer and the reading of the tables between their
index points. At ``m_result_tdata[216]`` the rest is 0.8 ps, of which the
clock pin's wire hides 0.45 ps. That output's wire inside the block is 21.3
fF, the model's pin capacitance, and its delay tables step from 23.04 to
46.08 fF, so the comparison reads them at 26.3 fF. Timed by the sign-off
timer from ideal edges at a clock slew of 20 ps, an index point, the latest
output comes 0.06 ps later than the model at 23.04 fF and 0.16 ps earlier at
46.08 fF, and 0.79 ps later than the model's linear reading at 26.3 fF, so
the rest is the reading of the tables between their index points, and the
two timers agree within 0.2 ps. Every other rest is at most 0.15 ps and was
not traced further.

The outputs of gates with an input held constant by case analysis or a tie
cell take the slews that the sign-off timer gives them
(flow/constant_slews.tcl), because the timer that writes the model leaves a
constant input's arc out of a gate's output slew.

The resets are not in the table. The block bounds ``rst_n`` and
``ring_rst_n`` by a maximum delay of one core period from the port, which a
Liberty model can't hold. The model gives a setup arc to the clock in its
place and no hold arc, so the chip keeps its own bound on the resets.
``scan_out`` is untimed in ``func``, but the model is written without that
false path and carries its arcs, so its flat figures in the table are the
arrivals at the port. ``s_build_tdata[80..127]``, ``scan_in``, ``scan_en``
and ``test_mode`` have no arc in the model.

An earlier layout drove 36 of the ``m_result_tkeep`` outputs from buffers on
the nets of four other ``m_result_tkeep`` ports, because synthesis shares one
register among the ten equal bits of each lane. The model then carried the
load of those four ports into the others' arcs and gave clock-to-output
delays up to 409 ps slower than the flat block at SS. Every output now has a
port buffer of its own, which removed the difference.

Scan shift model
~~~~~~~~~~~~~~~~

The ``shift`` model is written under the ``shift`` constraints, with
``test_mode`` held at 1 and ``scan_en`` free, and both clocks at 100 MHz. It
is corrected for the port wires like the ``func`` model and compared with the
flat block in ``shift`` mode at SS, TT and FF against the same tolerance of
1.0 ps. Its arcs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Arcs
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - Setup and hold, and clock-to-output, on ``clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - Setup and hold, and clock-to-output, on ``ring_clk``
   * - ``scan_en``
     - Setup and hold on both ``clk`` and ``ring_clk``, compared clock by
       clock
   * - Ring ports
     - Setup and hold, and clock-to-output, on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - A setup arc in place of the block's 6 ns bound, as in ``func``
   * - ``m_result_tvalid``, ``s_probe_tready``
     - A combinational arc from ``rst_n`` through the reset bypass, beside
       their clock-to-output arcs
   * - Stream inputs, ``test_mode``
     - None. The tester holds the stream ports still during shift, and
       ``test_mode`` is a constant

The stream outputs keep their clock-to-output arcs, although the ``shift``
constraints do not time them. Their flat figures are the arrivals at the
port. The combinational arcs from ``rst_n`` are compared for the latest
output only, since the block's constraints take hold from the resets out of
timing.

``make model-compare-bad`` lowers the clock-to-output tables of
``m_result_tvalid`` in a copy of the ``func`` model at SS, and those of
``scan_out[0]`` in a copy of the ``shift`` model, until each is 3 ps
optimistic against the block, and the comparison must fail on both.

Exported constraints
--------------------

The constraints of each mode are handed off once for each sign-off corner,
``isernia_func_slow.sdc``, ``isernia_func_fast.sdc``,
``isernia_shift_slow.sdc`` and ``isernia_shift_fast.sdc``. The port budgets
count from the register whose clock arrival is nearest the mean of the
block's registers, and the constraints pick that register in the session
that reads them. The layout tool picks another register than the sign-off
timer, and the slow and fast corners pick different ones, so a single file
written by the layout tool gave up to 4.4 ps more setup slack on ``clk`` at
FF than the block's own constraints. Each file is therefore written by the
sign-off timer with its corner alone loaded (flow/export_sdc.tcl), and names
the register that sign-off uses there.

The views step reads each file back into the sign-off timer with the routed
block and its SPEF, beside the level's own constraints of that mode, one
session for each side, mode and corner (scripts/sdc_readback.tcl). It fails
unless the worst setup and hold slack of every path group, each clock and
the group of the maximum-delay bounds, agree within 0.01 ps, and the number
of endpoints in each group is the same.

The read-back also holds the first stage of each synchronizer
(``u_ring_active_sync``, ``u_ring.u_req_sync`` and ``u_ring.u_ack_sync``) to
the same slack on both sides, and fails unless the exported file names it in
a ``set_max_delay`` and in a ``set_false_path -hold``. The bound on the
crossing from ``ring_rst_n`` into ``u_ring_active_sync`` stands in the
constraints common to both modes, so the exports of ``func`` and ``shift``
both name it. The bound has the same value as the general bound on every
path from ``ring_rst_n``, so a file that lost it would still give the same
slacks, and only the names show it.

``make views-readback-bad`` runs the read-back on three damaged copies of
the exports, and it must fail on each: a ``func`` copy without the bound on
the ``u_ring.u_req_sync`` crossing, a ``func`` copy without ``ring_clk``, and
a ``shift`` copy without the bound into ``u_ring_active_sync``.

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

Every signal pin of each level stands where release 1.4 placed it, because
the chip has placed the block by those positions. The level's table in
flow/pins gives the die and the core, then the layer and box of each signal
port in µm. The tables were written by scripts/pin_table.py from release
1.4's routed DEFs and are committed, and ``make pin-tables PIN_SOURCE=FOLDER``
writes them again from such DEFs. The floorplan places every pin as fixed
from the table and stops if the block's die or core differs from it.

At sign-off the frozen check of the sign-off configuration, kept to pins and
outline, compares the routed block with the table, which ``make pins-start``
writes as a DEF. scripts/pin_compare.py compares the placed DEF in CI, and the
routed DEF and the abstract in ``make signoff``, with the same table. Every
signal pin must lie on the same layer with the same box, no other signal pin
may exist, and the die, the core and the abstract's size must be equal, with
the abstract's boxes taken from its lower left corner. The comparison is seen
to fail on copies of the real files with one M4 pin of the east edge or one
M5 pin of the south edge moved by one track (0.048 µm), with the die widened
by one site, and with the top row of the core dropped.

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
synchronized inside the block. Their minimum lengths, what each reset alone
does, and the window in which a reset counts as alone are given in
doc/interface.rst. Both pins low together must overlap by two ``clk`` cycles
in mission mode and by four in test mode, where the core reset synchronizer
is bypassed and the ring reset synchronizer into ``clk`` is not. No reset or
clock leaves the block.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Chain
     - Clock
     - Input
     - Output
     - Length in releases 2.1 and 2.2 (all three levels)
   * - 0 to 5
     - ``clk``
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 1,237
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,238
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 369

The chains hold 9,029 flip-flops at every level. Release 2.0 held 8,989:
the partition bits of the probe input's two code registers, 40 flip-flops,
are kept since release 2.1, because the window compares them with the
load's partition. The two flip-flops of ``u_ring_active_sync`` are on a
``clk`` chain at every level, the first stage shifting into the second
(in release 2.2 chain 3 at ``isernia`` and ``isernia_1200``, chain 1 at
``isernia_compact``). The chain of each flip-flop is listed in the layout's
scan report (layout/reports/scan_chains.txt).

Shift runs at 100 MHz on both clocks, with ``test_mode`` at 1 throughout the
test and ``scan_en`` high while shifting. ``test_mode`` bypasses the two
domain reset synchronizers and no other synchronizer. After test, both
domains are reset with ``test_mode`` at 0 before mission use.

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
     - 87.98 mW at 0.70 V, the sign-off power of the workload at TT

The sign-off IR check holds each M7 pin at the supply over its whole length,
so its figure is the drop below M7 alone. Fed at the strap ends, the drop is
several times the specification's 3%. The figures below come from the
sign-off IR check on the routed block with its feed points moved to the
strap ends (``signoff run signoff/isernia_edge_feed_m7.toml --only ir`` and
``signoff/isernia_edge_feed.toml``, each with its own output folder, on
release 2.1's layout in run 52 of runs/16_release_2_1.rst; release 2.0's
layout gave 17.92% and 10.29%, release 1.0's 17.96% and 10.28%). They are estimates, because the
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
     - 17.95% (126 mV)
     - 17.97% (126 mV)
   * - Both ends of the M7 and M6 straps
     - 10.26% (71.8 mV)
     - 10.30% (72.1 mV)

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
draws 143.6 mA on each rail, against 125.7 mA for ``isernia``, and fed at the
ends of its M7 and M6 straps its drop is 11.72% on release 2.1's layout
(run 52 of runs/16_release_2_1.rst; 11.72% on release 2.0's and 11.90% on
release 1.1's, doc/specification.rst, section Speed grade isernia_1200).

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
arc is 0.9 ps pessimistic. Until release 1.4 the grade's model asked 6.1 ps
less hold at ``s_build_tdata[23]`` than its flat timing at SS (5.6 ps at TT,
6.0 ps at FF), because that port's wire runs 61 µm from the pin to its first
cell and the model's timer drove it from an ideal edge. The model now carries
7.08 ps more hold there at SS (6.56 and 6.39 ps at TT and FF, section Timing
model), its worst optimism is 0.3 ps, and the grade's layout is unchanged.

Release 2.2
-----------

Release 2.2 is a new mask set of all three levels, from RTL that mends the
latency of a probe beat taken at the two edges after a start command.
Ports, pin positions, outlines, clocks, modes, port budgets, the scan chains
and the reserved M7 tracks are those of release 2.1. The chip sees these
changes:

* A probe beat that ``s_probe_tready`` takes at the first or second edge
  after a start command is answered by the current load at the fixed
  latency (result valid at the eighth edge without a bank conflict), where
  release 2.1 gave the eleventh or tenth edge. While a start command checks
  the probe side, ``s_probe_tready`` is low for three cycles; if the check
  finds a beat taken, probing goes on and the start command waits
  (doc/interface.rst, section Start command).
* Every cell placement, the clock tree and the wiring are new. The clock
  reaches the 650 registers behind the stream ports of ``isernia`` 228.4 to
  252.2 ps after ``clk`` at SS (mean 241.2 ps, 23.7 ps apart), those of the
  grade 205.9 to 218.8 ps (650 registers, mean 212.7 ps) and those of the
  compact level 227.5 to 257.7 ps (651 registers, mean 248.6 ps), ``make
  port-clock``. The models carry these latencies.

Release 2.1
-----------

Release 2.1 is a new mask set of all three levels, from RTL that mends four
faults at the ports and registers. Ports, pin positions, outlines, clocks,
modes, port budgets, probe latency and the reserved M7 tracks are those of
release 2.0. The chip sees these changes:

* ``s_build_tready`` is low from the first edge at which a core reset is in
  effect, and ``ring_out_valid`` from the first edge at which a ring reset
  is, where release 2.0 let each stay high for one more edge. Both now pass
  a gate behind the domain's reset, as ``s_probe_tready`` and
  ``m_result_tvalid`` did, so in test mode the ``shift`` model has arcs from
  ``rst_n`` to ``s_build_tready`` and from ``ring_rst_n`` to
  ``ring_out_valid`` through the bypassed synchronizers.
* STATUS shows every change of a start command at one edge, and a probe
  code of PARTITION outside the load's partition answers as no match
  (doc/interface.rst, sections Start command and Build, bitmap and
  probe-entry parts).
* The scan chains hold 9,029 flip-flops, 40 more than in release 2.0
  (section Scan).
* Every cell placement, the clock tree and the wiring are new. The clock
  reaches the 650 registers behind the stream ports of ``isernia`` 219.8 to
  252.0 ps after ``clk`` at SS (mean 244.8 ps, 32.2 ps apart), those of the grade
  222.3 to 232.3 ps (648 registers, mean 226.6 ps)
  and those of the compact level 234.1 to 268.1 ps (649 registers, mean
  248.7 ps), ``make port-clock``. The
  models carry these latencies.

Release 2.0
-----------

Release 2.0 is a new mask set of all three levels from one RTL. Ports, pin
positions, outlines, clocks, modes, port budgets, probe latency and the
reserved M7 tracks are those of release 1.4, and the pin comparison (section
Pins) holds each layout and abstract to them. The chip sees these changes:

* The scan chains hold 8,989 flip-flops at every level, two more at
  ``isernia`` and ``isernia_1200`` than in release 1.4, because the ring reset
  synchronizer ``u_ring_active_sync`` is now on a ``clk`` chain (section
  Scan).
* ``test_mode`` bypasses the two domain reset synchronizers only. A reset of
  both domains in test mode needs the pins low together for four ``clk``
  cycles, and a reset alone needs the other pin high for three ``clk``
  cycles on each side (doc/interface.rst, section Resets).
* Each level has a timing model of the ``shift`` mode beside that of
  ``func`` (section Timing model), for the chip's scan timing.
* Every cell placement, the clock tree and the wiring are new, so the
  abstract's obstructions, the SPEF and the clock arrivals differ. The clock
  reaches the 610 registers behind the stream ports of ``isernia`` 222.8 to
  250.0 ps after ``clk`` at SS (mean 238.1 ps, 27.3 ps apart), against a
  mean of 241.6 ps in release 1.4, those of the grade 209.5 to 228.9 ps
  (608 registers, mean 222.2 ps) and those of the compact level 232.2 to
  251.0 ps (mean 243.9 ps), ``make port-clock``. The models carry these
  latencies.

Release 1.2
-----------

Release 1.2 changed the function in metal only, at both levels. The pins,
outline, macros, grid, reserved tracks and every layer from M5 up are those
of release 1.1, so the abstract's pins and blockages and the chip's straps
are unchanged. Its views were built by ``make signoff`` of release 1.2's
commit, with the names of release 1.1.

The chip sees two changes. STATUS[13] shows a probe batch that is still open,
and a batch cut by a core reset alone stays open, so the next start command
waits for its ``tlast`` (an empty batch, one null beat with ``tlast``, closes
it). At power-up both reset pins must be low together for at least two
``clk`` cycles (doc/interface.rst, section Resets), which the chip's reset
sequence must guarantee. ``ring_rst_n`` now also reaches a synchronizer in
the ``clk`` domain, whose first stage is bound like the other reset inputs.
Since release 1.4 the change is exported with its own constraints in both
modes, which name that crossing (section Exported constraints); release
1.1's bound on every path from ``ring_rst_n`` already covered it.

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
was up to 0.4 ps optimistic at FF on the earliest clock-to-output of every
output, which the clock pin's wire caused. With the port wire correction of
release 1.4 it is nowhere more than 0.1 ps optimistic (hold at
``s_probe_tdata[19]``, SS), and the largest differences, on the side that
asks more of the chip, are setup at ``s_build_tlast`` (5.7 ps at SS) and
hold at ``s_probe_tvalid`` (5.5 ps at SS).

The block draws 126.0 mA on each rail (88.21 mW at 0.70 V in the sign-off
power run). With the M7 pins held at the supply the drop is 0.88%. Fed at the
strap ends alone, the sign-off IR check with the feed points of
``signoff/isernia_compact_edge_feed_m7.toml`` and
``signoff/isernia_compact_edge_feed.toml`` (each in an output folder of its
own, on release 2.1's layout in run 52 of runs/16_release_2_1.rst; on
release 2.0's layout 18.48% and 10.44%, on release 1.3's, run 19, 18.51%
and 10.47%) gives:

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
     - 18.30% (128 mV)
     - 18.53% (130 mV)
   * - Both ends of the M7 and M6 straps
     - 10.38% (72.6 mV)
     - 10.47% (73.3 mV)

These stand beside ``isernia``'s 17.95% and 10.26% (section Power): the
edge-fed drop depends on the current and the outline's aspect ratio, not on
its size, so the smaller block drops about as much, and the open item of
edge feed stays open for this level too. The M7 straps keep ``isernia``'s
pitch of 2.688 µm from 3.344 µm (``VDD``) and 3.408 µm (``VSS``); the M6
straps stop 3.12 µm short of the west edge and 4.33 µm short of the east
edge (3.31 and 4.27 µm for ``VSS``). ``python3 scripts/supply_straps.py`` prints the strap positions from
the level's routed DEF.
