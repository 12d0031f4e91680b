Isernia-CTJ specification
=========================

Isernia-CTJ is one slice of the dictionary-code join in the analytics
processor. The chip has 32 slices, and each owns one hash partition of both
dictionaries. A slice builds a hash table from up to 512 build-side codes and
their 64-bit values, translates up to 2,048 probe-side codes into build-side
indices through that table, and then answers probe codes at up to four per
cycle. Each answer is a result row with the build-side index, a match flag and
the 64-bit filter bitmap of that index, which holds one bit for each of 64
query filters.

The block is named ``isernia``. It is signed off flat in ASAP7 on a
seven-layer stack (M1 to M7) at 1.06 GHz. It holds about 50,000 standard cells
(an estimate) and ten SRAM macros. Configuration and status are reached
through the chip's register ring. The ports, beat formats, result row and
registers are specified in doc/interface.rst, and the view of the block from
the chip in doc/integration.rst.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock
     - 943 ps at SS, 0.63 V, 100 C, with 30 ps setup and 8 ps hold
       uncertainty, and 833 ps in the speed grade (section Speed grade
       isernia_1200)
   * - Ring clock
     - 10 ns, asynchronous to the core clock
   * - Modes
     - Functional, and scan shift at 100 MHz
   * - Probe latency
     - At most 10 cycles port to port without bank conflicts
   * - Throughput
     - 3 codes per cycle sustained on uniform random codes, 4 on a single hot
       code
   * - Reorder window
     - 4 to 12 groups of four rows
   * - Outline
     - Rectangle at 1.25:1 and 50% starting utilization
   * - Pin sides
     - Streams in on the west edge, results out on the east, ring on the south
   * - Layers
     - M1 to M7 only, with every third M7 track reserved and left empty
   * - Power grid
     - At most a quarter of the free M6 and M7 tracks
   * - Threshold voltage
     - SLVT cells at most 32% of all cells
   * - Static IR drop
     - At most 3% per rail, with 4 mW for each SRAM and 10 mW for the
       256x256 macro

The port delays are given in the section Port budgets.

Levels, clocks and modes
------------------------

The block is built at two levels from the same RTL and scripts:
``isernia`` at 943 ps and its speed grade ``isernia_1200`` at 833 ps
(section Speed grade isernia_1200). Each is one flat layout. At this size a
flat run lays out in minutes, so no partition is hardened and the IR-drop
limit is not divided inside the block. The periods below are those of
``isernia``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk``
     - ``clk``
     - 0.943 ns in ``func``, 10 ns in ``shift``
     - Core clock
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns in both modes
     - Asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Case analysis
     - Purpose
   * - ``func``
     - ``test_mode`` = 0 and ``scan_en`` = 0
     - Mission mode
   * - ``shift``
     - ``test_mode`` = 1, with ``scan_en`` free and timed
     - Scan shift at 100 MHz on both clocks

The resets ``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer (``reset_sync``) into its domain. All
flip-flops use a synchronous reset, because the kit's scan flip-flops have no
asynchronous reset. In ``shift``, ``test_mode`` bypasses these two
synchronizers, so both domains must be reset after scan before mission use.
Every other synchronizer is on a scan chain and is not bypassed.

The clock gate wrapper ORs the synchronized reset and ``scan_en`` into its
enable. A gated register therefore takes the reset and the shift, and a valid
bit behind a closed gate cannot survive a core reset.

The two domains exchange data only through a four-phase handshake in
``ring_node``, whose two sides both reset to idle. Each round copies the whole
configuration (key, partition and clear request) into core registers and the
whole status into a ring-domain copy. The first round after a core reset
copies only the clear request and the status, because its payload can
predate a ring reset that has not yet reached the ring side. The key and
partition are taken from the second round on. Each crossing has a
maximum-delay bound and no hold check.

Load and probe sequence
-----------------------

A load fills the slice's memories for one join, and probing then reads them.
The build stream carries four kinds of beat, selected by ``s_build_tuser``: a
command, a build-side entry, a bitmap word and a probe-side entry. A load is a
start command followed by three parts, and runs in this order:

1. The start command waits until the configuration has reached the core and
   the probe side is idle (no batch open, and the probe input register, the
   window and the output slice empty). It then closes the probe port and
   checks the probe side again three cycles later, since the registered
   ``s_probe_tready`` can take a beat at the two edges after the port began
   to close. Probing stays enabled meanwhile, so such a beat enters the
   window and is answered by the current load with the fixed latency, and
   the start command waits for it. Once it takes effect, the start command
   copies the programmed key into the active key and clears the fill counts
   and the 512-bit staged-index vector.
2. Each build-side entry is hashed under the active key and inserted into the
   table, and its value is staged in the bitmap banks at its build-side index.
   After the part ends, ``s_build_tready`` stays low until the inserts have
   finished and no overflow is pending.
3. If an insert overflowed, the table is rebuilt under a new key (section
   Rebuild).
4. The bitmap banks are cleared, and the bitmap words are then written by
   build-side index.
5. The translation banks are cleared. Each probe-side entry is then looked up
   in both of its buckets and the result is written as a translation entry at
   its probe code.
6. Once the translation writes are done, ``s_probe_tready`` rises, and probe
   codes are answered until the next start command takes effect.

Each part ends with ``tlast`` on its last accepted beat, or with an
end-of-part command, which is how an empty part is ended. Beats of the wrong
kind for the phase, entries for another partition, and beats that arrive
after a core reset and before the first start command are dropped and
counted. The exact rules are given in doc/interface.rst.

The hasher uses only the active key. The key changes at a start command and
in a rebuild, and both happen only while the hasher is empty, so all values
in one table are hashed under one key. Lookups compare only the ways below the
bucket's fill count, so values left from an earlier load never match.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Module
     - Instance
     - Function
   * - ``load_path``
     - ``u_load``
     - Holds the five load units below and the value and code macros
   * - ``build_in``
     - in ``u_load``
     - Input register slice of the build stream and the load sequencer
   * - ``hasher``
     - in ``u_load``
     - GF(2^64) multiplier of value and active key, 8 stages
   * - ``bucket_table``
     - in ``u_load``
     - Two-choice, four-way bucketed table with fill counts in flip-flops
   * - ``rebuild``
     - in ``u_load``
     - Key step and reinsertion from the staging copy
   * - ``translate_load``
     - in ``u_load``
     - Lookup of probe-side entries and the writes of translation entries
   * - ``probe_path``
     - ``u_probe``
     - Holds the three probe units below, with the parameter
       ``WINDOW_GROUPS``
   * - ``probe_in``
     - in ``u_probe``
     - Input register slice of the probe stream at the west edge
   * - ``probe_window``
     - in ``u_probe``
     - Reorder window, bank arbiters and crossbars
   * - ``result_out``
     - in ``u_probe``
     - Two-entry output slice at the east edge
   * - ``ring_node``
     - ``u_ring``
     - Frame decode and forwarding, the ring registers, and the handshake
       with the core
   * - ``reset_sync``
     - ``u_core_reset``, ``u_ring_reset``
     - Reset synchronizers
   * - ``sync_cell``, ``clock_gate``
     - where used
     - Synchronizer and clock gate wrappers
   * - ``sram_256x32``
     - ``u_xlat_ram[0:3]``
     - Translation banks
   * - ``sram_128x64``
     - ``u_bitmap_ram[0:3]``
     - Bitmap banks
   * - ``sram_256x256``, ``sram_256x64``
     - in ``u_load``
     - Value and code macros of the table

The eight bank macros are instantiated at the top. ``load_path`` drives their
ports while probing is disabled and ``probe_path`` while it is enabled. A bank
is therefore used by one phase at a time, in the order of the load sequence.

Codes map to the banks as follows. A build-side index selects one bitmap word,
and a probe code selects one half of a translation word.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Build code
     - Probe code
   * - Partition
     - code[13:9]
     - code[15:11]
   * - Index or local address
     - index = code[8:0]
     - code[10:0]
   * - Must be zero
     - code[15:14]
     - none
   * - Bank
     - bitmap bank index[1:0]
     - translation bank code[2:1]
   * - Word
     - bitmap word index[8:2]
     - translation word code[10:3]
   * - Half word
     - none
     - code[0]

Probe pipeline
--------------

All stream ports are registered at the block edge, the ready outputs
included. A registered ready counts the beat that is accepted in the same
cycle, and the result side has a two-entry output slice, so no beat is lost
when ``m_result_tready`` falls.

The probe pipeline is counted in clock edges from E0, the edge at which the
input handshake takes place.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - E0
     - Codes captured in the west-edge input register
   * - E1
     - Group written into the window
   * - E2
     - Translation arbitration and merge, with the address captured by the
       bank
   * - E3
     - Translation data registered beside the bank
   * - E4
     - Index and match written into the window
   * - E5
     - Bitmap arbitration and merge, with the address captured by the bank
       (no read for a row without a match)
   * - E6
     - Bitmap data registered beside the bank
   * - E7
     - Bitmap written into the window
   * - E8
     - Output slice loaded, and ``m_result_tvalid`` high from this edge

The latency is 8 cycles, against the limit of 10 cycles. A group
leaves no earlier than E8, and groups leave in the order they arrived. A
group without a match reads no bitmap but still waits for E8, so the latency
does not depend on the data. A group whose requests wait for a bank leaves
later, and the groups behind it wait with it.

Reorder window
~~~~~~~~~~~~~~

The window holds ``WINDOW_GROUPS`` groups of four rows. A group is written at
E1 and leaves at E8, so it holds its slot for 7 cycles. To accept a group in
each cycle the window needs at least 7 groups, and the hot-code goal of four
codes per cycle depends on that. In general the rate is bounded by
4 × ``WINDOW_GROUPS`` / R codes per cycle for a residency of R cycles. Each
register stage added for wire length raises R by one, so it needs one more
group. ``WINDOW_GROUPS`` is 8, one group above the residency, as set from
the first synthesis (section Status). The accepted range is 4 to 12.

The cycle model gives the rates below at each depth of the accepted range
(``python3 model/isernia_model.py table``, seed 1, the run of doc/models.rst
section Throughput; 8,192 beats of four codes, output always ready).

.. list-table::
   :header-rows: 1

   * - ``WINDOW_GROUPS``
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Uniform codes per cycle
     - 2.05
     - 2.46
     - 2.78
     - 3.01
     - 3.20
     - 3.34
     - 3.44
     - 3.53
     - 3.60
   * - Hot code, codes per cycle
     - 2.29
     - 2.86
     - 3.43
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00

Four groups do not reach the 2.5 codes per cycle that the requirements give
for that depth. The residency of 7 cycles limits four groups to 4 x 4 / 7 =
2.29 codes per cycle even when no two requests meet on a bank, and bank
conflicts on uniform codes lower that to 2.05. Six groups are the least depth
that gives 2.5 codes per cycle. The block is built with 8 groups, so this
is a limit of the accepted range, not of the delivered block.

For each bank an arbiter grants the oldest waiting request and merges all
waiting requests for the same word into that read. The four translation banks
are served first in the pipeline and the four bitmap banks later. The grant,
the word multiplexer, the comparison of that word with all rows and the
marking of the served rows form a loop that must close in one cycle. Built
literally over 32 rows it takes about 1,150 ps in RVT cells at SS (an
estimate), so the loop is shortened before the RTL is written. Either of two
forms is accepted:

* a same-word bit for each pair of rows, computed when a row's address is
  written, or
* an oldest-first pick for each lane and bank, followed by a four-way pick by
  age.

The arbiter and its address multiplexer use low-threshold cells within the
SLVT share. The paths from the arbiter to a bank's address take no hold
buffers, because their shortest path is about 170 ps at FF (an estimate)
against a macro hold time of 55 ps.

Hasher
------

The hasher computes h = v · K mod F(x) in GF(2^64), where v is the 64-bit
value, K the active key and F(x) = x^64 + x^4 + x^3 + x + 1, a primitive
polynomial. It is the most-significant-bit-first polynomial-basis multiplier,
in which row i forms R(i) = R(i-1) · x mod F(x) + v[64-i] · K and R(64) is
the product. The recurrence is the conventional multiplication algorithm of
Section 2 of "Low-Complexity Bit-Parallel Systolic Multipliers over GF(2^m)"
by Lee, Chen, Chen and Lu. The bit-level array follows the MSB-first cell
equation and two-dimensional array of Section 2 of "Two systolic
architectures for multiplication in GF(2^m)".

Each row is a column of AND gates and XOR gates. Because F is fixed, the
reduction feeds the previous row's bit 63 only into bits 0, 1, 3 and 4. The
references place a register after each row. At 943 ps eight rows fit in one
cycle (an estimate), so the 64 rows are cut into 8 stages of 8 rows, which
take one value per cycle with 8 cycles of latency. The key is not pipelined
along with the values, and this is why it may change only while the hasher is
empty.

Hash table
----------

The table has 256 buckets of four ways. Row b of the value macro holds the
four 64-bit values of bucket b, way w in bits [64w+63:64w], and row b of the
code macro holds their 16-bit build codes in bits [16w+15:16w]. A value has
two candidate buckets, b1 = h[7:0] and b2 = h[15:8]. A 3-bit fill count for
each bucket (256 × 3 bits in flip-flops) gives the number of ways in use.

An insert goes to the less full bucket, to b1 when both hold the same number
of values, and takes the way given by that bucket's fill count. When b1
equals b2 the value has only one bucket. An insert that finds both buckets
full is an overflow.

The macros have no write mask, so a row is written by read-modify-write. The
last written row is forwarded to a following read of the same row, so
back-to-back inserts into one bucket keep both values. A lookup reads both
buckets, compares the ways below each fill count in the order b1 ways 0 to 3,
then b2 ways 0 to 3, and returns the first match.

A translation entry is 16 bits: the build-side index in [8:0], the match flag
in [9] and zero in [15:10]. A 32-bit translation word holds two entries, half
0 in bits [15:0] and half 1 in bits [31:16]. Translation words are also
written by read-modify-write with the last written word forwarded, so two
codes of one word loaded back to back keep both halves.

Rebuild
-------

An overflow starts a rebuild once the inserts in flight have finished. The
hasher is flushed, and the active key K is replaced by K · C mod F(x), where
C = 9E3779B97F4A7C15 (hex) is a fixed constant with 38 of its 64 bits set.
The hasher forms the product itself. C enters as a value, the new key is
taken from the output, and the key register changes while the hasher is
empty again. The new key is never zero, since K and C are nonzero elements of
a field. The fill counts are then cleared, and each index marked in the
staged-index vector is reinserted in ascending order, with its value read
back from the staging copy in the bitmap banks.

The key is not stepped by multiplying it by x. That would multiply each hash
by x, which shifts h left by one place with feedback from h[63], so 15 of the
16 bucket-select bits would be old hash bits and values that collided would
mostly collide again. With key 1 and the build values 1 to 5 times 2^24, for
example, h[15:0] stays zero under all eight stepped keys, and five values fail
to load into an almost empty table. A product with a dense constant makes
each bucket-select bit depend on all 64 bits of the hash.

If the eighth rebuild also overflows, the load is marked failed. The rest of
the load is then taken part by part without writing anything, probing is
enabled, and all probe rows carry the load-failed flag.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 17 33

   * - Instance
     - Macro
     - Words × bits
     - Size (µm)
     - Content
   * - ``u_value_ram`` (in ``u_load``)
     - fakeram7_256x256
     - 256 × 256
     - 33.25 × 84.00
     - Four 64-bit values for each bucket
   * - ``u_code_ram`` (in ``u_load``)
     - fakeram_256x64
     - 256 × 64
     - 16.72 × 42.00
     - Four 16-bit build codes for each bucket
   * - ``u_xlat_ram[0:3]``
     - fakeram7_256x32
     - 256 × 32
     - 8.36 × 42.00
     - Translation entries, two in each word
   * - ``u_bitmap_ram[0:3]``
     - fakeram7_128x64
     - 128 × 64
     - 16.72 × 21.60
     - Filter bitmaps by build-side index, and the staging copy of the build
       values until the bitmap part begins

The ten macros take 6,344 µm². They are single-port and have no write mask.
The address is captured at a clock edge and read data follows 218 ps later,
and the inputs have 50 ps of setup and hold. A read during a write returns
the old data. These figures come from a typical-only view, so timing applies
a 10% derate (read data at 240 ps, setup and hold of 55 ps), and the figures
that rest on them are estimates. All signal pins lie on the west edge of
their macro in M4, and the supply pins are M4 stripes across the macro.
fakeram7_128x64 ships no simulation model, so the project provides one behind
its wrapper.

Floorplan
---------

Data flows from west to east. The outline is derived from the cell estimate
and the macro area at 50% utilization, where utilization counts standard cells
and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Derivation
     - Value
   * - Standard cells (first synthesis)
     - 41,703 cells, mean 0.149 µm²
     - 6,211 µm²
   * - Macros
     - section Memories
     - 6,344 µm²
   * - Core area at 50%
     - 2 × (6,211 + 6,344) µm²
     - 25,110 µm²
   * - Core at 1.25:1, snapped to 2.16 µm in height and 2.70 µm in width
     - width = √(1.25 × 25,110)
     - 178.20 × 142.56 µm

The core was computed from the netlist in this way until release 1.0. It is
now fixed at 178.20 × 142.56 µm for both levels, because a netlist a few per
cent larger or smaller would move the outline by a step of 2.16 µm, and every
pin with it. The floorplan script checks that the synthesized cells and the
macros take at most 51% of the core. With the planning estimate of 50,000
cells at 0.08 µm² the same rule gave 161 × 129 µm.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - ``u_value_ram``
     - Flush with the north-west corner, mirrored so that its pins face east
   * - Table logic and comparators
     - East of the value macro, between it and the code macro
   * - ``u_code_ram``
     - North edge, east of the table logic, with its pins facing the logic
   * - Hasher array
     - South of the table logic
   * - ``u_xlat_ram[0:3]``
     - North edge, east of the code macro, in two pairs. The west macro of a
       pair is mirrored, so that both pin edges face a shared channel at least
       12 µm wide for the crossbar and the hold buffers of the data inputs
   * - ``u_bitmap_ram[0:3]``
     - South edge, in two columns of two macros, the west column mirrored, with
       their pin edges facing a shared channel of the same width
   * - Probe window and arbiters
     - Between the translation and bitmap banks, so that both crossbars run
       north and south from it
   * - Result slice
     - Along the east edge
   * - Stream input slices
     - Southern half of the west edge
   * - Ring node, crossings, reset synchronizers
     - South-west corner
   * - Clock root
     - South edge, centre

Along the north edge the value, code and translation macros take 83.4 µm and
the two channels 30.2 µm, which leaves about 43 µm of the 178.2 µm for the table logic
and the east end of the window. The value macro leaves 58 µm below it for the
input slices, the ring node and the hasher. Between the translation banks and
the two rows of bitmap banks there are about 55 µm for the window.

.. list-table::
   :header-rows: 1
   :widths: 18 10 42 10 20

   * - Edge
     - Layer
     - Ports
     - Pins
     - Length at 0.192 µm
   * - West, southern half
     - M4
     - ``s_build_*``, ``s_probe_*``
     - 208
     - 40 µm
   * - East
     - M4
     - ``m_result_*``
     - 363
     - 70 µm
   * - South
     - M5
     - ring (36), scan and ``test_mode`` (18), ``clk`` and ``rst_n`` at the
       centre
     - 56
     - 11 µm

The pin lengths assume one pin on every fourth track (0.192 µm), a planning
figure that the pin placement script may tighten.

Metal stack and power grid
--------------------------

The kit's technology is cut to seven layers by the stack script. It writes
into the build folder a technology LEF, a track set-up, the global router's
layer range, the wire RC settings and the extraction rules, all without M8,
M9, V7 and V8. The kit's decks apply unchanged. All signal, clock and
supply wires stay on M1 to M7, and signals route on M2 to M7.

M7 runs vertically with a track pitch of 0.064 µm, and its first track lies
0.016 µm from the block origin. Every third track, counted from that first
track, is reserved for the chip's wires across the block, which puts the
reserved tracks at x = 0.016 + 0.192·n µm. A routing blockage covers each
reserved track over the full height of the block, and the abstract carries
the same blockages. The other two tracks in three are free.

A wire wider than 0.032 µm needs 0.072 µm of spacing on M6 and M7. A wide M7
strap would therefore make a minimum-width wire on the next track illegal,
reserved tracks included, so M7 straps are 0.032 µm wide and each takes one
free track. M6 straps may use the wider widths of the width table, and a
strap's share counts all tracks that it and its spacing clear.

.. list-table::
   :header-rows: 1
   :widths: 20 15 30 35

   * - Layer
     - Direction
     - Grid use
     - Tracks taken by one strap
   * - M1, M2
     - horizontal
     - Cell rails
     - not counted
   * - M5
     - vertical
     - Straps to the rails and the macro pins
     - not counted
   * - M6
     - horizontal
     - Straps of 0.160 or 0.288 µm
     - 5 or 7
   * - M7
     - vertical
     - Straps of 0.032 µm, and the supply pins
     - 1

The grid takes at most a quarter of the free tracks on each of M6 and M7,
which on M7 is a sixth of all tracks. At the derived outline M7 has about
2,515 tracks across the core, of which 839 are reserved and at most 419 may
carry straps. M6 has about 2,015 tracks, so the grid may clear 503 of them,
which allows up to 100 straps of 0.160 µm or 71 of 0.288 µm. These counts
move with the outline. The per-layer count of reserved, power and signal
tracks on the routed block is the measure. The supply pins ``VDD`` and
``VSS`` are the M7 straps.

Supply feed
~~~~~~~~~~~

Because M7 is the top layer, the chip can feed the grid at the block edges
only. Its M7 straps continue the block's M7 straps at the north and south
edges, and its M6 straps could continue the block's M6 straps at the west
and east edges, but these end 3.1 to 4.4 µm inside the outline today. The
strap positions are given in doc/integration.rst, section Power.

The block draws 125.7 mA on each rail, which is 88.01 mW at 0.70 V in the
sign-off power run. That run adds the macro powers of section IR drop budget
to the macros' own Liberty power, so the macros count 76.0 mW rather than
46 mW, which makes the drop figures below pessimistic. Fed from the north
and south edges, the current of a uniformly loaded block runs up to half
the height through the vertical straps, and the worst drop is about
I·R·H / (8·W), where R is the sheet resistance of the vertical straps of one
net, H is 146.88 µm and W is 182.52 µm. The M7 straps give
0.401 × 2.688 / 0.032 = 33.7 Ω/sq and the M5 straps 0.463 × 5.376 / 0.120 =
20.7 Ω/sq, 12.8 Ω/sq together, and the formula gives 162 mV, against the
126 mV measured on release 2.1 (125 mV on release 2.0, 126 mV on release
1.0), because the M6 straps also spread the load. Holding the
drop to 21 mV would need about 1.7 Ω/sq, while M7 straps on all free tracks
give 0.401 × 0.192 / 0.032 = 2.4 Ω/sq.

.. list-table::
   :header-rows: 1
   :widths: 40 18 12 30

   * - Grid
     - Feed points
     - Worst drop
     - Basis
   * - As built, M6 15.8% and M7 7.1% of the free tracks
     - M7 ends
     - 17.97%
     - sign-off IR check, ``signoff/isernia_edge_feed_m7.toml``
   * - As built, M6 straps taken to the outline
     - M7 and M6 ends
     - 10.30%
     - sign-off IR check, ``signoff/isernia_edge_feed.toml``, feed points at
       the present M6 ends
   * - M7 straps on 229 tracks of each net (24.7%), M6 as built
     - M7 and M6 ends
     - 7.00%
     - sign-off IR check on a copy of the layout with the straps added over
       the signal wires, so not a legal layout
   * - M7 as above, M6 in 26 pairs of 0.544 µm straps, the widest of the
       width table (24.5%)
     - M7 and M6 ends
     - about 5.5%
     - sheet model of the grid, scaled to the two runs above
   * - M7 straps on all free tracks, beyond the quarter, M6 as above
     - M7 and M6 ends
     - about 2.8%
     - sheet model, as above

All figures are estimates, because the macro views are typical-only and the
macro powers are those of the specification. The first two rows come from
release 2.1's layout of ``isernia`` (run 52, runs/16_release_2_1.rst;
release 2.0's layout gave 17.92% and 10.29%, release 1.0's 17.96% and
10.28%), the third from the
signed-off layout of commit 29ac56d, and the last two from a sheet model of
the grid that is not part of the repository. In each edge-fed run the worst
point lies at a bitmap bank, and these banks draw about 7 mW each. A grid
within a quarter of the free M6 and M7 tracks therefore cannot hold the drop
to 3% when the block is fed at its edges. The limit is the top of the stack,
because M7 straps are 0.032 µm wide and no thicker layer above them spreads
the current across the block. The 0.89% of the sign-off configuration holds
the M7 pins at the supply over their whole length, and is the drop below M7
alone. Meeting 3% with edge feed needs a change outside the block's grid,
such as chip supply straps on some of the reserved M7 tracks, and is open.

IR drop budget
--------------

The static drop may reach 3% of the supply on each of ``VDD`` and ``VSS``,
which is 21 mV at the typical 0.70 V at which it is checked. The block is one
level and holds its whole share, measured from its M7 pins held at the
supply over their whole length. The drop of the chip's grid up to those pins
adds to it, and a chip that can feed the pins only at the block edges adds
much more (section Supply feed).

The macros are taken at 10 mW for the value macro and 4 mW for each of the
other nine, 46 mW in all, which is 66 mA on each rail at 0.70 V. The value
macro alone draws about 14 mA, so the largest local load sits in the
north-west corner. The standard-cell power comes from the workload run on the
routed netlist. The sign-off power run adds these macro powers to the
macros' own Liberty power, about 3 mW each, so it counts 76.0 mW for the
macros and 88.01 mW in all, and its drop figure is pessimistic.

Scan and clocks
---------------

Eight scan chains are inserted in layout. Chains 0 to 6 hold the flip-flops of
``clk`` and chain 7 those of ``ring_clk``, and chain i runs from
``scan_in[i]`` to ``scan_out[i]``. Flip-flops are swapped for scan flip-flops
after the floorplan and stitched by location after global placement. No
chain ends on the first stage of a synchronizer. Shift runs at 100 MHz on
both clocks with ``test_mode`` at 1. Clock gates are ICG cells with their
test enable on ``scan_en``.

The ``clk`` tree is rooted at the south-centre pin. The SRAM clock pins get a
separate branch, which is balanced against the register tree once it is
built. The ``ring_clk`` tree serves the flip-flops of ``ring_node``. The
clock arrivals at the port registers are kept close to their mean, from which
the port budgets count.

Corners and extraction
----------------------

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), in both
modes. ASAP7 has one set of extraction rules, so both corners are timed on
the same parasitics and there is no best-case wire corner. The hold repair
margin, 15 ps at every stage from the clock tree on, must also cover the
shorter wires of such a corner.

The worst hold paths at FF are scan links between neighbouring registers.
Their data delay is almost all cell delay, the clock-to-output delay of the
launching flip-flop, and their data wire is below 1.5 ps. The clock path
that launch and capture share cancels in the slack once reconvergence
pessimism is removed, so a shorter wire moves the slack by the data wire plus
the clock wire skew, which is the wire on the launch clock's own branch less
the wire on the capture clock's own branch. On a path from an input port
nothing cancels, because the port budget counts from the clock arrival of a
reference register.

The best-case corner is taken as every extracted wire at 0.75 of its
resistance and 0.85 of its capacitance, with pin capacitance as the
libraries give it. This is an assumed spread, since the kit gives no
best-case figures, and it shortens an RC wire delay by 36%.
``make hold-wire-share`` reads every endpoint with a hold slack below 20 ps
at FF in each mode, splits each path, and times the block again on the
scaled wires, which also counts the faster drivers and the changed slews. It
fails when the largest loss exceeds the hold repair margin or a slack turns
negative. An upper bound, in which the data wire and the launch clock's own
wire vanish while the capture clock keeps its wire, is printed for each path,
but no physical corner does that.

The table gives the worst hold slack at FF and what the scaled wires take,
in ps, from ``make hold-wire-share`` on the flow's own extraction of each
layout. With the port buffers of section Status and a margin of 10 ps, a
path from ``scan_in`` lost more than the margin, so the margin was raised to
15 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst hold
     - Largest loss, register paths
     - Largest loss, port paths
     - Worst slack on scaled wires
     - Check
   * - Margin 10 ps
     - 8.87
     - 5.02
     - 10.08
     - 6.56
     - fails
   * - Margin 15 ps (released)
     - 12.86
     - 4.40
     - 9.61
     - 7.53
     - passes

On the released layout the ten worst paths all end on scan inputs of
flip-flops in ``ring_node``, the probe input register and the window's
bitmap rows. Their data cell delay is 38 to 49 ps, their data wire 0.06 to
1.4 ps and their clock wire skew −5.2 to +2.4 ps, and the scaled wires take
at most 2.1 ps from any of them. The largest loss, 9.61 ps, is on a path from
a scan input port, where the port driver speeds up on the lighter load and
the flip-flop's hold time rises with the sharper slew. Best-case extraction
rules for the stack, where they become available, need a hold run of their
own.

Port budgets
------------

The budget is the part of each path that lies outside the block, given as an
input or output delay. What is left inside is the period less the budget and
30 ps of setup uncertainty. It holds the input buffer, the wire to the edge
register and its setup, or the clock-to-output delay and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 10 32 16 20

   * - Interface
     - Edge
     - Ports
     - Budget
     - Left inside
   * - Build stream
     - west
     - ``s_build_*`` inputs and ``s_build_tready``
     - 470 ps
     - 443 ps
   * - Probe stream
     - west
     - ``s_probe_*`` inputs and ``s_probe_tready``
     - 380 ps
     - 533 ps
   * - Result stream
     - east
     - ``m_result_*`` outputs and ``m_result_tready``
     - 470 ps
     - 443 ps
   * - Register ring
     - south
     - ``ring_in_*``, ``ring_out_*``, in both modes
     - 4 ns
     - 5.97 ns
   * - Scan
     - south
     - ``scan_in``, ``scan_out``, ``scan_en``, in ``shift``
     - 4 ns
     - 5.97 ns

The ready outputs carry the budget of their interface, because the neighbour
samples them over the same wires. ``rst_n`` and ``ring_rst_n`` are
asynchronous and bounded by a maximum delay to their synchronizers.
``test_mode`` is constant in each mode.

Speed grade isernia_1200
------------------------

``isernia_1200`` is a faster grade of the released block. It has the same RTL,
testbench, ports, pin positions, macros, outline, grid and reserved tracks as
``isernia``, and the same cycle behaviour: a probe latency of 8 cycles, 3.20
codes per cycle sustained on uniform codes (8,192 beats counted from the
1,024th, section Throughput of Models; the testbench's workload run of 512
beats, counted from the first handshake, gives 3.24) and 4 on a hot code.
Its core clock is 833 ps (1.20 GHz) at SS, 0.63 V, 100 C, with the same 30
ps setup and 8 ps hold uncertainty. The port budgets keep their values in ps, the ring clock
and scan shift stay at 100 MHz, SLVT may take at most 32% of the cells, and
the static drop may reach 3% per rail with the macro powers scaled with the
clock, 11.4 mW for the value macro and 4.6 mW for each other macro.

Both levels are built from one checkout. ``LEVEL`` selects the level in
make, and the grade builds into a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``isernia``
     - ``isernia_1200``
   * - Design file, which holds the clock period
     - ``design.json``
     - ``designs/isernia_1200.json``
   * - Constraint entries
     - ``constraints/isernia_func.sdc``, ``isernia_shift.sdc``
     - ``constraints/isernia_1200_func.sdc``, ``isernia_1200_shift.sdc``
   * - Sign-off configuration
     - ``signoff/isernia.toml``
     - ``signoff/isernia_1200.toml``
   * - Build folder
     - ``build``
     - ``build/isernia_1200``
   * - Clock period, reset bound and crossing bound
     - 943 ps
     - 833 ps
   * - Repair may size scan flip-flops and clock gates
     - no
     - yes
   * - Port buffers held once placed
     - no
     - yes
   * - Macro powers of the flow's drop estimate
     - 10 and 4 mW
     - 11.4 and 4.6 mW
   * - Pin positions
     - placed against the netlist's placement
     - copied from ``isernia``'s placed block

The period of a level stands once, in its design file, from which the
testbench takes its ``+period_ns`` and the power run its activity. The entry
files name the design file, and ``constraints/isernia_period.sdc`` reads the
period from it for the clock, the reset bound and the crossing bound. The
rest of the constraints is one text for both levels. The core is fixed at
178.20 × 142.56 µm for both (section Floorplan). The grade's synthesized
cells and macros take 49.58% of it, and ``isernia``'s 49.45%.

``isernia``'s layout is that of release 1.0. Its final DEF was built again
with the scripts of both levels and is the same file. The grade's pins,
die, rows, tracks, macros and supply wiring equal those of ``isernia``'s
final DEF, so the two abstracts differ only in obstructions.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left inside at 833 ps
   * - Build stream
     - 470 ps
     - 333 ps
   * - Probe stream
     - 380 ps
     - 423 ps
   * - Result stream
     - 470 ps
     - 333 ps
   * - Register ring and scan
     - 4 ns
     - 5.97 ns

Core reset
~~~~~~~~~~

The grade's minimum core reset is 43 ``clk`` cycles, which is 35.8 ns. The
reset must hold the core side of the ring handshake idle until the ring side
has stopped sampling the status copy. Counted from the fall of ``rst_n``, the
core reset takes effect at the second rising edge of ``clk`` (1.67 ns), the
acknowledge falls and crosses within its bound of one core period (0.83 ns),
and the ring side samples it in two stages, at up to three ``ring_clk``
edges (30 ns). The ring side has therefore stopped sampling 32.5 ns after
``rst_n`` falls, and 43 cycles leave 3.3 ns. The synchronizer and the clear
of the pipeline take fewer cycles, because every flip-flop takes the
synchronized reset at the next edge. The locked testbench holds the core
reset for 43 cycles, and its reset runs pass at 0.833 ns.

Timing closure
~~~~~~~~~~~~~~

Timed at 833 ps, the released layout failed 132 endpoints by up to 52.2 ps
(runs/08_grade_baseline.rst). The worst paths came from three causes: window
flip-flops of size x1 driving up to 13 loads, which repair could not resize;
hold buffers on nets shared with setup-critical paths; and clock arrival,
with capture flip-flops clocked 45 to 65 ps ahead of their launch. The grade
takes the first two levers of the plan, synthesis at 833 ps and a Vt mix
chosen by repair, which may now also resize and re-threshold scan flip-flops
and clock gates. It also holds every port buffer once placed, because its
setup repair took some out, and copies ``isernia``'s pins. No RTL changed.
The last class of the plan, the core reset to ``m_result_tvalid`` and
``s_probe_tready``, did not fail on the released layout (+17.1 ps) and has
+75.6 ps in the grade's sign-off. Each output has a port buffer of its own,
and the path from ``reset_held`` to the port passes a few cells rather than
a leaf of the reset net.

The table gives the worst setup slack of each class at SS, in ps, from
``make path-classes`` on the slow-corner parasitics of the sign-off runs.
Before is the released layout timed at 833 ps, after the grade's layout of
runs/09_grade_layout.rst. The script's timer reads about 1 ps apart from the
sign-off command's.

.. list-table::
   :header-rows: 1

   * - Class
     - Before: failing endpoints, worst
     - After: worst
   * - Build stream input to ``u_build_in``
     - 2, -52.2
     - +34.8
   * - Window to a translation bank address
     - 36, -30.1
     - +48.9
   * - Window to a bitmap bank address
     - 32, -47.9
     - +49.7
   * - Translation write
     - 0, +18.2
     - over +150
   * - Rebuild state
     - 11, -34.6
     - +56.9
   * - Rebuild read address
     - 10, -24.9
     - +48.2
   * - Window loop
     - 28, -26.2
     - +53.7
   * - Core reset to ``m_result_tvalid`` and ``s_probe_tready``
     - 0, +17.1 and +126.5
     - +74.4 and +129.5
   * - Value macro read to ``result_index``
     - 9, -21.8
     - +44.5
   * - Hasher
     - 2, -25.7
     - +56.5
   * - Probe input ``s_probe_tvalid``
     - 1, -8.6
     - +56.1
   * - Result input to the output slice's clock gate
     - 1, -33.5
     - +39.5
   * - All
     - 132, -52.2
     - 0 failing, +34.8

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isernia``
     - ``isernia_1200``
   * - Setup at SS, hold at FF
     - +57.9 ps, +12.3 ps
     - +33.6 ps, +10.5 ps
   * - Placed cells
     - 49,251
     - 49,323
   * - RVT, LVT, SLVT cells
     - 46,743, 2,138, 370 (0.8%)
     - 44,407, 3,726, 1,190 (2.4%)
   * - Cell area
     - 7,580.5 µm²
     - 7,585.9 µm²
   * - Power, TT, workload run
     - 88.0 mW
     - 100.6 mW
   * - Current on each rail at 0.70 V
     - 125.7 mA
     - 143.7 mA
   * - Static drop, sign-off configuration
     - 0.89%
     - 0.98% (VDD), 1.02% (VSS)
   * - Static drop fed at the M7 and M6 strap ends
     - 10.28%
     - 11.90%

The grade's power and drop are estimates on the same terms as ``isernia``'s
(section Supply feed), and its power run counts 86.6 mW for the macros. The
edge-fed drop grows with the current, so the open item of section Supply
feed holds for the grade too.

Release 1.2: a change in metal
------------------------------

Release 1.2 made one functional change, the cut probe batch held through a
core reset and shown in STATUS[13] (doc/interface.rst), on ``isernia`` and
``isernia_1200`` in metal only. Spare cells were placed into release 1.1's
routed block (the base), and a patch derived from the netlist of the changed
RTL was made on the base's spares, with the base's cells and its M5 to M7
wiring kept. The synchronizer ``u_ring_active_sync`` was built from two spare
flip-flops and stood on no scan chain. The RTL of the repository stayed that
of release 1.1, and the change was a patch in eco/. Releases 1.2 to 1.4 are
built from their own commits, as the README describes. Release 2.0 writes
the change into the RTL and lays every level out anew (section Full-layer
respin, release 2.0).

Compact derivative isernia_compact
----------------------------------

``isernia_compact`` is release 1.2's function on a die 22.2% smaller, as a
level with masks of its own. It is built from the repository's RTL, runs
every bench test, and keeps ``isernia``'s clock
(0.943 ns at SS), uncertainty, port budgets, modes, port names and sides,
seven-layer stack, reserved M7 tracks, grid rule, SLVT cap, macro powers and
IR limit. Its limits are ``isernia``'s with the die area at most 20,860 µm².
``make LEVEL=isernia_compact ...`` builds it in build/isernia_compact, and
its settings are selected by level, so ``isernia`` and ``isernia_1200`` keep
their layouts.

Outline
~~~~~~~

The core is 58 by 58 steps of 2.70 µm and 2.16 µm, exactly 1.25:1, with the
same 2.16 µm margin to the die as ``isernia``:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Derivation
     - Value
   * - Standard cells (the level's own first synthesis)
     - 41,873 cells
     - 6,223.9 µm²
   * - Macros
     - section Memories
     - 6,344.3 µm²
   * - Core, 58 × 58 steps
     - 156.60 × 125.28 µm
     - 19,618.8 µm²
   * - Starting utilization
     - (6,223.9 + 6,344.3) / 19,618.8
     - 64.06%
   * - Die
     - 160.92 × 129.60 µm
     - 20,855.2 µm², 22.2% below 26,808.5
   * - Next step down, 57 × 57
     - core 153.90 × 123.12 µm, die 20,164 µm²
     - 66.3%, over the 65% bound

The floorplan check holds the starting utilization between 63% and 65% for
this level (at most 51% for the others).

Free rows and regions
~~~~~~~~~~~~~~~~~~~~~

Free rows are the core less the macros, their 2.16 µm halos and the
buffer-only bank channels. With 12 µm channels the core keeps 10,782 µm² of
free rows (``make LEVEL=isernia_compact region-density``). Release 1.2 places
7,637 µm² of cells at ``isernia``, spares included, so the mean placed density
is about 71%. The regions were sized from each unit's placed cell area in
release 1.2's routed netlist of ``isernia`` (``make LEVEL=isernia unit-areas UNIT_DEF=...`` on release 1.2's routed DEF, which
gives every cell to the unit that owns most of the registers and macros its
output reaches):

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Unit
     - Placed µm²
     - Region planned
   * - Probe window and arbiters (``u_probe.u_window``)
     - 3,439.5
     - window band between the translation and bitmap banks, and its west
       and east ends
   * - Hasher (``u_load.u_hasher``)
     - 1,310.7
     - a region of its own south-east of the value macro, planned first
   * - Table logic (``u_load.u_table``)
     - 906.9
     - between the value and code macros, and the band below them
   * - Result slice (``u_probe.u_out``)
     - 527.4
     - east strip
   * - Rebuild (``u_load.u_rebuild``)
     - 421.3
     - south band, beside the hasher
   * - Ring node (``u_ring``)
     - 300.8
     - south-west corner
   * - Build input slice (``u_load.u_build_in``)
     - 269.5
     - west edge, under the value macro
   * - Translation (``u_load.u_translate``)
     - 276.6
     - window band, at the translation channels
   * - Probe input slice (``u_probe.u_in``)
     - 82.0
     - west edge, under the value macro
   * - Cells that reach no register (spares among them), and the
       top level, reset synchronizers and hasher clock gate
     - 102.2
     - with their loads
   * - Total
     - 7,636.9
     -

The hasher region (35.64 to 83.16 µm east and 10.80 to 47.52 µm north of the
core origin, 1,744.9 µm² of free rows) holds the hasher's cells, whose
backward cone from its registers is put into it before the first global
placement; other cells may stand there too. The table below gives each
region of the plan with its free rows and the density of the placement
(second floorplan, runs/12_compact.rst). The crossbar neighbourhood is the
window region between the banks.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 13

   * - Region
     - Core box (µm)
     - Free rows (µm²)
     - Cells (µm²)
     - Density
   * - west_south
     - 0 to 35.64, 0 to 47.52
     - 1,397.6
     - 892.6
     - 63.9%
   * - south_band
     - 35.64 to 83.16, 0 to 10.80
     - 513.2
     - 320.5
     - 62.4%
   * - hasher
     - 35.64 to 83.16, 10.80 to 47.52
     - 1,744.9
     - 1,273.3
     - 73.0%
   * - banks_south
     - 83.16 to 137.80, 0 to 47.52
     - 247.3
     - 164.4
     - 66.5%
   * - window_west
     - 0 to 83.16, 47.52 to 83.28
     - 1,656.0
     - 1,147.9
     - 69.3%
   * - window
     - 83.16 to 137.80, 47.52 to 83.28
     - 1,859.2
     - 1,319.0
     - 70.9%
   * - table
     - 0 to 63.58, 83.28 to 125.28
     - 1,091.8
     - 659.1
     - 60.4%
   * - banks_north
     - 63.58 to 137.80, 83.28 to 125.28
     - 0 (macros and channels)
     - 22.1 (channel buffers)
     - 
   * - east
     - 137.80 to 156.60, 0 to 125.28
     - 2,272.1
     - 1,534.3
     - 67.5%
   * - Core
     -
     - 10,782.1
     - 7,333.2
     - 68.0%

The window region, the crossbar neighbourhood, stands 2.9 points above the
placement's mean of 68.0%, where the plan put it below the mean; the routed
block has no router violation, and the global router's tightest edges lie
there and at the east edge of the value macro (runs/12_compact.rst).

Floorplan, pins, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The topology is ``isernia``'s with every band narrower. The north row holds
the value macro (flush with the north-west corner, mirrored), the code macro
and the four translation banks in two pairs with 12.05 and 12.01 µm
channels, and leaves an east strip of about 18.8 µm. The bitmap banks stand in two
columns of two on the south edge with a 12.01 µm channel. Between the
translation banks and the bitmap stacks the window band is 37.9 µm (33.6 µm of
rows after both halos). The layout is shown in runs/layout_isernia_compact.png.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Orientation
     - Lower-left corner, die (µm)
   * - ``u_load.u_value_ram``
     - mirrored
     - 2.160, 43.440
   * - ``u_load.u_code_ram``
     - as drawn
     - 65.738, 85.440
   * - ``u_xlat_ram[0]`` to ``[3]``
     - mirrored, as drawn, mirrored, as drawn
     - 82.458, 102.870, 111.230 and 131.598 at 85.440
   * - ``u_bitmap_ram[0]`` and ``[1]``
     - mirrored
     - 88.452, 25.920 and 2.160
   * - ``u_bitmap_ram[2]`` and ``[3]``
     - as drawn
     - 117.180, 25.920 and 2.160

The pins keep their sides: 208 stream pins on the west edge (M4) below the
value macro, 363 result pins on the east edge
(M4) and 56 on the south edge (M5), placed by the same query as
``isernia``'s. Every port buffer is held and stands at the core point
nearest its pin, fixed once legal, so that no long wire lies between a port
and its first cell: a timing model times such a wire from an ideal edge at
the pin and flat timing behind the driving cell, and the two differed by up
to 6.6 ps on an 89 µm port net in the first floorplan. Since release 1.4
the model carries such a difference as pessimism on the port's arcs
(doc/integration.rst, section Timing model), and short port wires keep it
small.

The grid keeps ``isernia``'s rule (M5, M6 and M7 straps, within a quarter of
the free M6 and M7 tracks) on the new outline: 428 of 3,701 free M6 and M7
tracks (11.6%), and 838 reserved M7 tracks left empty. The clock tree is
built for the new floorplan: sign-off reads 20.2 ps of skew, and the clock
reaches the 610 registers behind the stream ports 230.3 to 251.0 ps after
the clock port at SS (mean 242.1 ps, skew 20.8 ps), ``make port-clock``.

Spare cells
~~~~~~~~~~~

Spares are part of the layout from the start. The clusters and names are
those of section Spare cells, on a grid of 13 by 10 sites with a
6 µm edge margin and five sites around each of the two focuses; the flow
puts them down with the logic before legalization, with their inputs tied
low. The routed block holds 44 clusters, 484 spare cells (0.97% of its
49,753 other cells), counted apart by their ``spare_NN_KIND`` names.

Full-layer respin, release 2.0
------------------------------

Release 2.0 lays all three levels out anew from one RTL, which holds release
1.2's function as written source, as do the testbench, the reference model
and the four-state reset bench. Function, ports, probe latency (8 cycles),
throughput, clocks, modes, port budgets, outlines, pin positions and the
limits stay those of release 1.4, and every mask is new.

Synchronizers and scan
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` bypasses the two domain reset synchronizers, ``u_core_reset``
and ``u_ring_reset``, and nothing else. Every other synchronizer
(``u_ring.u_req_sync``, ``u_ring.u_ack_sync`` and ``u_ring_active_sync``) is
on a scan chain and is not bypassed. ``u_ring_active_sync`` stays a
``sync_cell`` of ``ring_rst_n`` into ``clk`` with its register names. Its two
flip-flops have no reset and its output clears one register, so scan
controls and observes it through the chain, and capture tests the logic
between its second stage and ``batch_open``. A bypass would select the pin in
every capture, and a bypass inside ``sync_cell`` would also bypass the ring
handshake's synchronizers. The bound on the crossing into its first stage
stands in the common constraints, so both modes carry it.

At every level the two flip-flops are scan flip-flops on a ``clk`` chain, the
first stage shifting straight into the second. The chain lengths are given
in doc/integration.rst, section Scan.

Resets and the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

doc/interface.rst, section Resets, gives the window inside which a reset no
longer counts as alone and the overlap and window in test mode. A zero-delay
simulation never resolves a synchronizer late, so the testbench can make one
first stage resolve an edge late (``+late=core`` or ``+late=ring``). It
moves that synchronizer's pin one ``clk`` period later, because the bench
drives only the ports and runs unchanged on the netlists. ``rst_n`` feeds
only ``u_core_reset``, and the move of ``ring_rst_n`` is kept between two
``ring_clk`` edges, where the ring domain cannot see it. In test mode only
``ring_rst_n`` is moved, since ``rst_n`` then reaches the core directly.

The ``resets`` run ends with the cases at the edges of these rules, each
with the synchronizer late on which it depends: both resets overlapping by
two cycles with either pin falling last, and a ring, a core, a ring and a
core reset in turn, two cycles apart, once with each synchronizer late. The
``test_mode`` run adds a core reset alone, a ring reset alone and both resets
in mid-batch, each followed by an access at the first edge that can take it,
and the overlap and window of test mode with the ring synchronizer late.
Each case reads STATUS[13] through the ring before any probe beat can change
it. ``make check-reset-edges-bad`` runs each case once shortened below its
rule, the overlaps and the window of test mode by one cycle, and checks that
it fails with its own message. The window cases of mission mode run with no
cycle between the pins, because one cycle still gives the outcome of a reset
alone.

Pins and outline
~~~~~~~~~~~~~~~~

The chip has placed the block by release 1.4's pins, so a new netlist must
not move them. Each level's signal pins are placed and fixed at the floorplan
from a table of release 1.4's positions (flow/pins/LEVEL.txt, the layer and
box of each port with the die and the core), which scripts/pin_table.py
wrote from the level's routed DEF. Each 2.0 layout and abstract is compared
with its table and outline in sign-off, and the placed block in CI.

Spare cells
~~~~~~~~~~~

Spare cells give later fixes gates and flip-flops that can be wired in metal
alone. Each cluster holds two flip-flops (``DFFHQNx1``, without scan), two
NAND2, two NOR2, two inverters, one AO21 and one BUFx2, all RVT, and one tie
cell (``TIELOx1``) that holds every input low. Outputs are left open.
Clusters stand on an even grid over the core and on five more sites around
each of two focuses, the probe input's registers (``u_probe.u_in``) and the
ring node (``u_ring``), where changes to the probe protocol and the status
are most likely. A site is dropped if its cluster would reach into a macro's
halo, a channel between banks or the edge margin where the port buffers
stand. The flow puts the clusters down with the logic before legalization,
so they count in every region's density. Spares are named ``spare_NN_KIND``
(for example ``spare_41_dff0``) and are counted apart from the function's
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Edge margin
     - Clusters
     - Spare cells, tie cells included
     - Share of the function's cells at placement
   * - ``isernia``
     - 12 by 9
     - 10 µm
     - 44
     - 484
     - 1.05%
   * - ``isernia_1200``
     - 12 by 9
     - 10 µm
     - 45
     - 495
     - 1.08%
   * - ``isernia_compact``
     - 13 by 10
     - 6 µm
     - 45
     - 495
     - 1.08%

Routing rule
~~~~~~~~~~~~

Global routing must end with no gcell edge over its adjusted capacity before
detailed routing starts, at every level. The levels aim at it by floorplan
and placement, never by the router's capacity or derating. ``isernia`` keeps
its floorplan and macro positions, and pads every cell that the first
placement puts in its window band between the bank rows (x 92.88 to 156.60
µm) by one site. The speed grade shares them, pads the band from 100.44 µm,
puts its port buffers at their pins as the compact level does, because its
pins are ``isernia``'s and do not follow its own placement, and keeps a 2.16
µm buffer-only strip along the value macro's pin edge, where its 512 data
pins escape. The compact level keeps the same strip, pads every cell that the
first placement puts in its band between the bank rows from 68.04 µm to the
core's east edge by one site, and by two sites those over the west bitmap
stack and the mouth of the bitmap channel (x 84.24 to 115.56 µm, y 47.52 to
60.48 µm). In release 2.2 the compact level misses the rule by one edge, one
track over, after three attempts, and detailed routing clears it. The
attempts and their figures are recorded in runs/14_release_2_0.rst,
runs/16_release_2_1.rst and runs/17_release_2_2.rst.

Reference model results
-----------------------

The reference model, its throughput table for 4 to 12 window groups, and the
figures that set ``WINDOW_GROUPS`` are given in doc/models.rst.

Status
------

The RTL is frozen at commit 29ac56d. ``WINDOW_GROUPS`` is 8, set from the
first synthesis (41,703 cells at 8 groups, 32,840 at 4 and 51,967 at 12),
because 8 groups give the count nearest the estimate of 50,000 placed cells
and are the least depth that meets the throughput goals with margin.

The frozen outline, derived from 50% utilization of the synthesized cells
and the macros at 1.25:1 and snapped to whole rows and sites, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 182.52
     - 146.88
     - 26,808.5
   * - Core
     - 178.20
     - 142.56
     - 25,404.2

The synthesized cells average 0.147 um2 rather than the 0.08 um2 first
assumed, yet the outline comes close to the planned 176 x 141 um, because
the cell count is lower than the estimate. Later changes to the RTL are made
as ECOs on the frozen design.

Two changes to the layout scripts followed the freeze, and neither touches
the RTL or the outline. Every output port now has a port buffer of its own,
because synthesis drove the ten equal ``m_result_tkeep`` bits of each lane
from one port's net, and the timing model then carried that port's load into
the others' arcs (doc/integration.rst, section Timing model). The hold repair
margin was raised from 10 to 15 ps (section Corners and extraction). Release
1.0 is built with both.

Release 1.1 adds the speed grade ``isernia_1200`` (section Speed grade
isernia_1200) with no change to the RTL, and fixes the core at the frozen
outline for both levels. ``isernia``'s layout stays that of release 1.0.

Release 1.2 changed the function in metal only, on a base with spare cells
(section Release 1.2: a change in metal). Release 2.0 writes that change
into the RTL, which is otherwise the frozen RTL, and lays all three levels
out anew (section Full-layer respin, release 2.0). Release 2.1 mends four
faults of that RTL at the ports and registers (doc/interface.rst, sections
Resets, Start command and Build, bitmap and probe-entry parts) and lays all
three levels out anew again. Release 2.2 mends the latency of a probe beat
taken at the two edges after a start command (section Load and probe
sequence) and lays all three levels out anew once more.
