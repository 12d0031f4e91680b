Isernia-CTJ interface
=====================

The block takes dictionary loads on a 128-bit build stream and probe codes on
a 64-bit probe stream, and returns result rows on a 320-bit result stream.
All three are AXI4-Stream interfaces in the ``clk`` domain, and a beat
transfers at a rising edge of ``clk`` at which its ``tvalid`` and ``tready``
are both high. Configuration and status are reached through a 16-bit register
ring in the ``ring_clk`` domain. This document specifies what is seen at the
ports and registers. The internal structure is described in
doc/specification.rst.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 15 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps (833 ps in the speed grade ``isernia_1200``)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``s_build_tdata``
     - in
     - 128
     - ``clk``
     - Build beat payload
   * - ``s_build_tuser``
     - in
     - 2
     - ``clk``
     - Beat kind
   * - ``s_build_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a load part
   * - ``s_build_tvalid``
     - in
     - 1
     - ``clk``
     - Build beat valid
   * - ``s_build_tready``
     - out
     - 1
     - ``clk``
     - Build beat accepted, registered
   * - ``s_probe_tdata``
     - in
     - 64
     - ``clk``
     - Four 16-bit probe codes
   * - ``s_probe_tkeep``
     - in
     - 8
     - ``clk``
     - Two bits for each lane
   * - ``s_probe_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a probe batch
   * - ``s_probe_tvalid``
     - in
     - 1
     - ``clk``
     - Probe beat valid
   * - ``s_probe_tready``
     - out
     - 1
     - ``clk``
     - Probe beat accepted, registered
   * - ``m_result_tdata``
     - out
     - 320
     - ``clk``
     - Four 80-bit result rows
   * - ``m_result_tkeep``
     - out
     - 40
     - ``clk``
     - Ten bits for each row
   * - ``m_result_tlast``
     - out
     - 1
     - ``clk``
     - Copy of the probe beat's ``tlast``
   * - ``m_result_tvalid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``m_result_tready``
     - in
     - 1
     - ``clk``
     - Result beat accepted
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring word valid from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - Ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring word valid to the next node, registered
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - Ring word to the next node, registered
   * - ``scan_in``
     - in
     - 8
     - by chain
     - Scan chain inputs. Chains 0 to 6 shift on ``clk`` and chain 7 on
       ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - by chain
     - Scan chain outputs. Driven low in the RTL, connected when scan is
       inserted in layout
   * - ``scan_en``
     - in
     - 1
     - both clocks
     - Scan shift enable, held at 0 in mission mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, where it bypasses the reset synchronizers. Held at 0 in
       mission mode

Build stream
------------

``s_build_tuser`` gives the kind of each beat.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - tuser
     - Kind
     - tdata fields
   * - 0
     - Command
     - [3:0] opcode, 1 for start and 2 for end of part. An end-of-part
       command names the part that it ends in [9:8] with that part's beat
       kind (1 build-side entries, 2 bitmap words, 3 probe-side entries)
   * - 1
     - Build-side entry
     - [63:0] value, [79:64] build code
   * - 2
     - Bitmap word
     - [63:0] filter bitmap, with bit q for query filter q, and [79:64] build
       code
   * - 3
     - Probe-side entry
     - [63:0] value, [79:64] probe code

The unused bits ([127:4] of a start command, [127:10] and [7:4] of an
end-of-part command, and [127:80] of the other kinds) are sent as zero and
ignored.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Field
     - Build code
     - Probe code
   * - Partition
     - [13:9]
     - [15:11]
   * - Build-side index or local address
     - [8:0]
     - [10:0]
   * - Must be zero
     - [15:14]
     - none

Load sequence
-------------

A load is a start command followed by three parts: build-side entries, bitmap
words and probe-side entries. The load phase is read in STATUS[2:0].

.. list-table::
   :header-rows: 1
   :widths: 8 14 34 44

   * - Phase
     - Name
     - Beats taken
     - ``s_build_tready`` can be high
   * - 0
     - Idle
     - Start command. Other beats are dropped
     - Once the configuration has reached the core, while the probe side is
       idle. The ready follows the probe side one cycle late, and a start
       command taken in that cycle waits
   * - 1
     - Build
     - Build-side entries and end-of-part commands
     - During the part
   * - 2
     - Insert
     - None
     - No, until the inserts and rebuilds have finished
   * - 3
     - Bitmap
     - Bitmap words and end-of-part commands
     - After the bitmap banks have been cleared
   * - 4
     - Translate
     - Probe-side entries and end-of-part commands
     - After the translation banks have been cleared, until the part ends
   * - 5
     - Probing
     - Start command. Other beats are dropped
     - While the probe side is idle. The ready follows the probe side one
       cycle late, and a start command taken in that cycle waits

Within these times the ready follows the rate at which the block takes
beats. After a start command or a beat with ``tlast`` is accepted, it stays
low until the block has acted on that beat.

Phase values 6 and 7 are not used. The phase moves from 1 to 2 to 3 to 4 to 5
as each part ends, and from 0 or 5 to 1 when a start command takes effect.

Parts
~~~~~

* A part ends at a beat of the phase's kind with ``tlast`` set, even when
  its entry is refused for its partition or code, or at an end-of-part
  command that names the current part, with or without ``tlast``. The
  end-of-part command is how an empty part is ended.
* An end-of-part command that names another part is dropped as an unknown
  command. A second end-of-part command sent after a part already ended by
  ``tlast`` therefore cannot end the next part.
* ``tlast`` on a wrong-kind beat or on a refused command does not end a
  part, and ``tlast`` on a start command is ignored.
* In phase 0, which lasts from a core reset to the first start command,
  every beat other than a start command is dropped.
* In phases 1, 3, 4 and 5, a beat of a kind that the phase does not take is a
  wrong-kind beat and is dropped. A start command in phases 1 to 4 is a
  wrong-kind beat.
* A command with an opcode other than 1 or 2, and an end-of-part command in
  phase 0 or 5 or naming another part, is an unknown command and is dropped.
* A build-side entry or bitmap word whose build code has a partition other
  than PARTITION, or nonzero bits [15:14], is dropped. So is a probe-side
  entry whose probe code has a partition other than PARTITION.

Each dropped beat counts once in DROPPED and sets one bit of ERRORS, the
first that applies in the order [5], [1], [0], then [2] or [3]. The bits are
described in the section Register map. The drained beats of a failed load
are the one exception, described below.

Start command
~~~~~~~~~~~~~

A start command takes effect in phase 0 or 5 once two conditions hold:

* the configuration has reached the core, which happens within 32
  ``ring_clk`` cycles after both domains leave reset, and
* the probe side is idle, which means that no probe batch is open (STATUS[13]
  is 0) and each accepted probe beat has left as a result beat, or has been
  discarded.

Once both hold, the block closes the probe port for three cycles
(``s_probe_tready`` low) and checks the probe side again. A probe beat that
the registered ``s_probe_tready`` took at the two edges after the port began
to close is treated like any other: in phase 5 the current load answers it,
its result valid at the eighth edge when no request of its group waits for
a bank, and in phase 0 it is discarded. The start command then waits for its
batch and its rows and checks again, with the port open meanwhile.

While the start command waits, no build beat behind it is accepted. When it
takes effect it copies the programmed key into the active key, adds one to
the load id, clears ENTRIES, the rebuild count and the load-failed flag,
disables probing and moves to phase 1. STATUS, ENTRIES and ACTIVE_KEY show
all of these changes from one edge on, so each read shows the state before the
start command or the state after it. ``s_probe_tready`` then stays low
until the new load reaches phase 5.

Build, bitmap and probe-entry parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted build-side entry is hashed and inserted into the table, and
counts in ENTRIES. An overflow rebuilds the table under a new key as soon as
the inserts in flight have finished, within the build part, and later
entries of the part are inserted into the rebuilt table. Phase 3 begins once
every insert and rebuild has finished. Which entries accepted behind the
overflowing one are reinserted by the rebuild, and which are inserted after
it, is free, so for a value sent twice the index returned and the rebuild
count can depend on the beat timing. STATUS[7:4] gives the number of
rebuilds of the current load, at most 8. If the eighth rebuild also
overflows, the load fails and STATUS[3] is set. The rest of a failed load is
drained. Build-side entries that arrive after the failure are not inserted
but still count in ENTRIES, so that ENTRIES does not depend on when the last
rebuild ended, and one with a build code of another partition or with bits
[15:14] set counts in DROPPED without setting an ERRORS bit. The bitmap words and probe-side
entries of a failed load end their part with ``tlast`` as usual, but are not
written, and each counts in DROPPED without setting an ERRORS bit.

Each bitmap word is written at its build-side index. A build-side index with
no bitmap word in the load has a bitmap of zero.

Each probe-side entry's value is looked up in the table, and a translation
entry is written for its probe code. The entry holds the build-side index of
the first matching value and a set match flag, or index 0 and a clear match
flag when the value is not in the table. A probe code with no probe-side entry
in the load answers as no match.

Probing is enabled when the last translation write has finished, and
STATUS[12] and phase 5 show it. Probing stays enabled, for any number of probe
batches, until the next start command takes effect.

Probe stream
------------

A probe beat carries four lanes. Lane i holds the code in
``s_probe_tdata[16i+15:16i]`` and is valid when ``s_probe_tkeep[2i+1:2i]`` is
``11``. A pair of ``00`` marks an empty lane. The pairs ``01`` and ``10`` are
not allowed, and such a lane is treated as empty. A beat whose four lanes are
empty is a null beat, which is legal and can carry ``tlast`` alone.

A probe batch runs from the first beat accepted after power-up, after both
resets or after a beat with ``tlast``, up to and including the next beat with
``tlast`` set. Discarded beats count, and a core reset alone does not end a
batch (section Core reset alone). A null beat with ``tlast`` is an empty batch,
and it also ends a batch that is open. STATUS[13] is 1 while a batch is open.

``s_probe_tready`` is high only in two cases:

* while probing is enabled, where each accepted beat gives one result beat,
  and
* after a core reset, until the first start command takes effect. Beats are
  then accepted and discarded, and give no result beat.

Result stream
~~~~~~~~~~~~~

Each probe beat accepted while probing is enabled gives exactly one result
beat, and result beats leave in the order of their probe beats. Row i of a
result beat is ``m_result_tdata[80i+79:80i]`` and answers lane i of the probe
beat. ``m_result_tkeep[10i+9:10i]`` is all ones when lane i was valid and all
zero otherwise. ``m_result_tlast`` is the probe beat's ``tlast``. A null beat
gives a result beat with ``m_result_tkeep`` zero.

A result beat becomes valid at the eighth rising edge of ``clk`` after the
edge at which its probe beat transferred, and can transfer at the ninth edge
at the earliest. It is never earlier. It is later when a request of its group
waited for a bank, when a group ahead of it was late, or when the output
slice was full.

A request waits for a bank when an older request for a different word of
the same bank is still waiting, or is granted in the same cycle. Requests for
the same word of a bank are merged into one read and do not wait. A row's
translation request goes to bank code[2:1], word code[10:3], and its bitmap
request to bank index[1:0], word index[8:2] of the matched build-side index.
A row without a match makes no bitmap request.

``m_result_tready`` may be held low for any number of cycles. No result beat
is lost, repeated or reordered, and ``s_probe_tready`` falls when the block
can hold no more probe beats. The data of a valid result beat does not change
until it transfers.

Result row
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Value
   * - [63:0]
     - Filter bitmap
     - Bitmap of the matched build-side index. Zero when match is 0
   * - [72:64]
     - Build-side index
     - Index of the first matching value. Zero when match is 0
   * - [73]
     - Match
     - 1 when the code has a translation entry with its match flag set, the
       code is in this slice's partition, and the load did not fail
   * - [74]
     - Partition error
     - 1 when code[15:11] differs from PARTITION
   * - [75]
     - Load failed
     - 1 when the load that answered failed to build its table
   * - [79:76]
     - Load id
     - Load id of the load that answered

A row with the partition error or the load-failed flag has match, index and
bitmap zero, and both flags can be set together. A row of an empty lane has
all 80 bits zero.

Register ring
-------------

The ring passes frames of two words from node to node. A frame is two
consecutive cycles with ``ring_in_valid`` high, and ``ring_in_valid`` is low
for at least one cycle between frames.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Word
     - Bits
     - Field
   * - 0
     - [15]
     - 1 for a write, 0 for a read
   * - 0
     - [14:10]
     - Hop count
   * - 0
     - [9:8]
     - Reserved, sent as zero
   * - 0
     - [7:0]
     - Register address
   * - 1
     - [15:0]
     - Write data, or read data on the way back

Each word leaves on ``ring_out_valid`` and ``ring_out_data`` one
``ring_clk`` cycle after it arrives. The header leaves with its hop count
decremented by one, modulo 32. The node that receives a frame with hop count
0 acts on it. For a write it stores the data word in the addressed register,
and for a read it replaces the data word with the register's value. A node
acts only on a complete frame.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - KEY0
     - RW
     - 0x4E5B
     - Staged key bits [15:0]
   * - 0x01
     - KEY1
     - RW
     - 0xD1CE
     - Staged key bits [31:16]
   * - 0x02
     - KEY2
     - RW
     - 0xCE66
     - Staged key bits [47:32]
   * - 0x03
     - KEY3
     - RW
     - 0x5DEE
     - Staged key bits [63:48]. A write also commits all 64 staged bits to the
       programmed key
   * - 0x04
     - PARTITION
     - RW
     - 0x0000
     - [4:0] hash partition of this slice. [15:5] read as zero
   * - 0x05
     - CONTROL
     - W
     - 0x0000
     - Writing 1 to [0] clears ERRORS and DROPPED. Reads return zero
   * - 0x10
     - STATUS
     - RO
     - 0x0000
     - Load state, fields below
   * - 0x11
     - ERRORS
     - RO
     - 0x0000
     - Sticky error bits, below
   * - 0x12
     - DROPPED
     - RO
     - 0x0000
     - Build beats dropped, saturating at 0xFFFF
   * - 0x13
     - ENTRIES
     - RO
     - 0x0000
     - Build-side entries of the current load with a good build code,
       modulo 65,536
   * - 0x14 to 0x17
     - ACTIVE_KEY0 to ACTIVE_KEY3
     - RO
     - 0x0000
     - Active key of the current load, bits [15:0] at 0x14 up to [63:48] at
       0x17. Zero until the first start command after a core reset

Reads of other addresses return zero, and writes to them or to read-only
registers are ignored. The programmed key resets to 0x5DEECE66D1CE4E5B. A
commit of a zero key is refused, so the programmed key keeps its value and
ERRORS[4] is set.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS
     - Field
   * - [2:0]
     - Load phase, as in the section Load sequence
   * - [3]
     - Load failed
   * - [7:4]
     - Rebuilds of the current load, 0 to 8
   * - [11:8]
     - Load id, the number of start commands since the core reset, modulo 16
   * - [12]
     - Probing enabled
   * - [13]
     - Probe batch open. Set when a probe beat without ``tlast`` is accepted
       and cleared when a beat with ``tlast`` is accepted, discarded beats
       included. Kept through a core reset alone and cleared by both resets
       (section Both resets)
   * - [15:14]
     - Zero

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ERRORS
     - Set by
   * - [0]
     - A wrong-kind build beat
   * - [1]
     - A command with an unknown opcode
   * - [2]
     - A build-side entry or bitmap word of another partition, or with build
       code bits [15:14] not zero
   * - [3]
     - A probe-side entry of another partition
   * - [4]
     - A refused commit of a zero key
   * - [5]
     - A build beat dropped before the first start command after a core reset
   * - [15:6]
     - Zero

ERRORS and DROPPED are cleared by a write of 1 to CONTROL[0]. A core reset
clears DROPPED and every ERRORS bit except [4], which is kept in the ring
domain and cleared by a ring reset. DROPPED counts each dropped build beat
once. ENTRIES, the rebuild count, the load-failed flag and the active key
belong to the current load and change at the next start command.

The core takes the configuration as a whole, with all 64 key bits and the
partition from one handshake round. A write reaches the core within 32
``ring_clk`` cycles after its data word arrives on ``ring_in_data``. A change
of status is readable through the ring within 32 ``ring_clk`` cycles. Each
16-bit status register is read from one round, but the four ACTIVE_KEY words
are read in four frames and can come from different rounds.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asynchronous at the pins and pass a two-stage synchronizer,
so the reset inside a domain starts and ends at the second rising edge of
its clock after the pin falls or rises. ``ring_rst_n`` also passes a second
two-stage synchronizer into the ``clk`` domain (``u_ring_active_sync``), which
serves only the clear of the probe batch state. Its two flip-flops have no
reset and follow the pin whenever ``clk`` runs. They are scan flip-flops on a
``clk`` chain, the first stage shifting into the second, and ``test_mode``
does not bypass them. While a domain is in reset its ports
accept no transfer. ``s_build_tready``, ``s_probe_tready`` and
``m_result_tvalid`` are low during a core reset, ``ring_out_valid`` is low
during a ring reset, and ``ring_in_valid`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 40 ns (43 ``clk`` cycles in ``func``), and 43 ``clk`` cycles
       (35.8 ns) in the speed grade
     - Covers the two synchronizer stages and the pipeline clear, and holds
       the core side of the ring handshake idle until the ring side has
       stopped sampling the status copy, which it may do up to three
       ``ring_clk`` edges after the acknowledge falls
   * - ``ring_rst_n``
     - 40 ns (4 ``ring_clk`` cycles)
     - Covers the two synchronizer stages, and holds the ring side of the
       handshake idle until the core has stopped sampling the configuration,
       three ``clk`` cycles plus 5 ns after the request falls

The clock of a domain must run while its reset is held for its minimum
length. ``test_mode`` bypasses the two domain reset synchronizers and no
other (section Resets in test mode), so both domains must be reset with
``test_mode`` at 0 after scan and before mission use.

Core reset alone
~~~~~~~~~~~~~~~~

* The load state returns to phase 0 with load id 0. Fill counts, the window,
  the output slice and all valid bits are cleared. Macro contents are kept but
  are not used, because fill counts are zero and the banks are cleared by the
  next load.
* Result beats in flight are lost, and so are build beats that the block has
  accepted but not yet acted on. A start command that was accepted and was
  still waiting for the probe side is among them: it does not take effect,
  and the beats behind it are dropped as beats of phase 0, so the sender
  sends the load again after the reset.
* STATUS, DROPPED, ENTRIES, the active key and ERRORS other than [4] return
  to zero, and the ring's copy shows these values after the first handshake
  round that follows the reset.
* No transfer is accepted on either stream at any edge before the fourth
  rising edge of ``clk`` after ``rst_n`` rises. From then on probe beats are
  accepted and discarded until the first start command takes effect. Build
  beats are accepted once the configuration has reached the core, and are
  dropped until the first start command.
* The ring domain keeps running. Frames are forwarded and answered, and a
  register written during the core reset reaches the core with the second
  round after the reset, because the core closes the first round without
  taking the key and partition.

A probe batch cut by a core reset stays open, and STATUS[13] stays 1 through
the reset. Its remaining beats are accepted and discarded with no result
beat, and the next start command waits until the batch's ``tlast`` has been
accepted. This holds also for a start command that was already offered on
the build stream, and not yet accepted, when the reset came. No beat of a cut
batch is answered from the next load.

The sender must finish a cut batch, either with its remaining beats or with
an empty batch (one null beat with ``tlast``). A sender that never finishes
it holds the start command, and every build beat behind it, for as long as
the batch stays open, with ``s_build_tready`` low. Software can read
STATUS[13] to find such a batch.

A start command may overtake the first beat of a probe batch. Such a batch is
then answered wholly from the new load, never partly from each, and its rows
carry the new load id. A sender that needs every batch answered from its own
load sends the next start command only after the first beat of the current
load's last batch has been accepted.

Ring reset alone
~~~~~~~~~~~~~~~~

* The ring registers return to their reset values, and frames in flight are
  lost. Ring words at the first two rising edges of ``ring_clk`` after
  ``ring_rst_n`` rises are ignored, and a frame may begin at the third.
* The core keeps running. A load in progress keeps its active key, and
  probing continues.
* With the first handshake round after the ring reset, the core takes the
  reset configuration (the programmed key 0x5DEECE66D1CE4E5B and partition 0)
  as a whole. It never takes a mixture of old and reset values. A load in
  progress keeps the partition that it took at its start command, but probe
  codes are judged under partition 0 from then on, so PARTITION must be
  written again before probing for any other partition.
* ERRORS[4] is cleared. The other ERRORS bits and DROPPED are kept, except
  that a clear written to CONTROL in the 32 ``ring_clk`` cycles before the
  ring reset may or may not take effect.
* Status registers read zero until the first round after the ring reset.
* The probe side is not affected. An open probe batch stays open, its beats
  are answered as before, and STATUS[13] shows it again from the first round
  after the ring reset. A start command that waits for the batch keeps
  waiting for its ``tlast``.

Both resets
~~~~~~~~~~~

When both pins are low, each for at least its minimum length and both
together for at least two ``clk`` cycles, the block returns to its state
after power-up, and the two pins may rise in either order.

The overlap is needed by the probe batch state, which is cleared only at a
rising edge of ``clk`` at which the core reset and the ring reset, as
synchronized into the ``clk`` domain, are both active. The second cycle
covers one synchronizer resolving an edge later than the other. This applies
at power-up too, where the batch state is unknown until it is cleared. After
a power-up with the core reset alone, or with resets that do not overlap,
STATUS[13] and the wait of a start command on the probe side are undefined.
With a shorter overlap the rest of the block is reset as described, but an
open batch can stay open. The rest of a batch that both resets cut is taken
as a new batch.

Resets close together
~~~~~~~~~~~~~~~~~~~~~

A core reset counts as alone when ``ring_rst_n`` is high from two ``clk``
cycles before ``rst_n`` falls until two ``clk`` cycles after ``rst_n`` rises.
A ring reset counts as alone when ``rst_n`` is high from two ``clk`` cycles
before ``ring_rst_n`` falls until two ``clk`` cycles after ``ring_rst_n``
rises. When the other pin changes inside that window, each domain is still
reset as its own section describes, but the probe batch state may be kept or
cleared, and STATUS[13] shows which. Where it is cleared, the rest of the
batch is taken as a new batch.

The window is needed because the two pins reach ``batch_open`` through
different synchronizers, either of which may resolve an edge late. One
cycle on each side covers that, and the second is margin.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1, ``u_core_reset`` and ``u_ring_reset`` are bypassed,
so each domain is in reset at every rising edge of its clock at which its
pin is low. ``u_ring_active_sync`` is not bypassed, so the ring reset still
reaches the probe batch state two ``clk`` edges after the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome in test mode
   * - Core reset alone
     - As in section Core reset alone, except for its timing. No transfer
       is accepted at an edge at which ``rst_n`` is low, and a probe beat
       can be taken from the second rising edge of ``clk`` after ``rst_n``
       rises. An open probe batch stays open and STATUS[13] stays 1
   * - Ring reset alone
     - As in section Ring reset alone, except that a frame may begin at the
       first rising edge of ``ring_clk`` after ``ring_rst_n`` rises. The
       probe side is not affected
   * - Both resets
     - As in section Both resets, with an overlap of at least four ``clk``
       cycles, because the core reset acts at its pin while the ring reset
       still passes the two stages of ``u_ring_active_sync``

For the same reason the window of section Resets close together is three
``clk`` cycles on each side in test mode.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Rows in the window request the same word of one bank
     - One read is made and each row receives the word. The rows are the
       same as without the merge
   * - Probe-side entries for codes 2k and 2k+1, which share a translation
       word, in any order and spacing
     - Both halves are kept, because the last written word is forwarded to
       the read of the next entry
   * - Build-side entries for the same bucket, back to back on the stream
     - Both values are kept, because the last written row is forwarded to
       the following read of the same row
   * - The same value in two build-side entries
     - A lookup returns the index of the first match in the order b1 ways 0
       to 3, then b2 ways 0 to 3, where a new value takes the less full
       bucket (b1 on a tie) and the next free way
   * - The same build-side index in two build-side entries
     - Both values are inserted and return that index. The staging copy keeps
       the later value, so after a rebuild only the later value is in the
       table, and entries after the rebuild are inserted on top
   * - Two bitmap words for one build-side index
     - The later word is kept
   * - Two probe-side entries for one probe code
     - The later entry is kept
   * - An overflow during a load
     - No entry is inserted while a rebuild runs, so ``s_build_tready`` falls
       once the block's two-beat input slice is full, and after the build part
       it stays low until the rebuilds end. Rows are as if the table had been
       built under the final active key
   * - A key write through the ring during a load
     - The load keeps its active key, which was copied at its start command.
       The new key applies from the next start command
   * - A key write and a start command at the same time
     - The order is free. The load uses the old or the new programmed key as
       a whole, and ACTIVE_KEY shows which before any rebuild
   * - A PARTITION write during a load or while probing
     - A load judges its entries under the partition that the core held at
       its start command. Probe codes are judged under the partition that the
       core holds when their beat is accepted, also where the beat then
       waits behind a stalled output, so a write while probing moves the
       partition error from some beat on. PARTITION is written before the
       start command
   * - A start command while a probe batch is open or rows are in flight
     - The command waits until the batch's ``tlast`` has been accepted and
       all its rows have left
   * - A start command waiting and the first beat of a new batch at the same
       time
     - The order is free. The whole batch is answered from one load, either
       the current one, which the start command then waits for, or the new
       one. The load id in its rows shows which
   * - Probe beats of a batch cut by a core reset
     - They are accepted and discarded with no result beat. The start command
       waits for the batch's ``tlast``, also one that was waiting when the
       reset came
   * - A ring reset while a probe batch is open
     - The batch continues and its beats are answered from the current load
   * - Both resets while a probe batch is open
     - The batch is closed, so the next start command does not wait for it
   * - A core reset and a ring reset closer together than the window of
       section Resets close together
     - The batch may stay open or be closed. STATUS[13] shows which, and the
       next start command waits for the batch only while it is open
   * - A write of 1 to CONTROL[0] and a new error or drop at the same time
     - The order is free. The new event's bit and count are either kept or
       cleared
