Models
======

The slice has a reference model in Python and two Murphi models of its
protocols. The reference model gives the row that every probe code must
return, and its cycle model of the probe path sets ``WINDOW_GROUPS``. The
Murphi models check the load sequence and the probe window in every reachable
state, at the smallest size at which their requests collide.

Reference model
---------------

The reference model is ``model/isernia_model.py``. It needs Python 3 and its
standard library only.

==========================================================  ==================================================
Command                                                     Output
==========================================================  ==================================================
``python3 model/isernia_model.py table``                    throughput and latency for 4 to 12 groups
``python3 model/isernia_model.py selftest``                 the model's own checks, ending in ``SELFTEST PASS``
``python3 model/isernia_model.py rebuild``                  the rebuilds of the structured dictionary
``python3 model/isernia_model.py rebuild --key-step x``     the same dictionary under the old key step
``python3 model/isernia_model.py selftest --corrupt row``   a run that must end in ``SELFTEST FAIL``
==========================================================  ==================================================

Functional part
~~~~~~~~~~~~~~~

The functional part takes the build stream beat by beat and the probe stream
beat by beat. A value is hashed as value x key mod F(x), with
F(x) = x^64 + x^4 + x^3 + x + 1, most significant bit of the value first, as
the hasher's array does it. The table has 256 buckets of four ways with a fill
count each. An insert goes to the less full of b1 = h[7:0] and b2 = h[15:8],
to b1 on a tie, and overflows when both are full. A lookup compares only the
ways below the fill count, in the order b1 ways 0 to 3, then b2 ways 0 to 3.

In the block an overflow rebuilds the table as soon as the inserts in flight
have finished, within the build part, and later entries of the part are
inserted into the rebuilt table; phase 3 begins once every insert and
rebuild has finished. The model stops inserting at an overflow and rebuilds
at the end of the build part, with every staged index. Its rows are the
block's where no value or index is sent twice and neither fails the load,
but its rebuild count can differ from the block's, which can depend on the
beat timing. At each rebuild the active key becomes
key x C mod F(x) with C = 0x9E3779B97F4A7C15, the fill counts are cleared,
and the staged indices are reinserted in ascending order, each with the value
staged last for it. The ninth overflow of a load marks it failed, and the rest
of the load is then accepted and discarded part by part.

Translation entries, bitmap words and the 80-bit result rows follow the
addressing and the row format of the specification, and so do the load
phases, the end-of-part command, the dropped beats with their error bits, and
the registers of the ring (``KEY0`` to ``KEY3``, ``PARTITION``, ``CONTROL``,
``STATUS``, ``ERRORS``, ``DROPPED``, ``ENTRIES`` and ``ACTIVE_KEY0`` to
``ACTIVE_KEY3``). Probing stays enabled for any number of batches, and a start
command waits while a batch is open.

Cycle part
~~~~~~~~~~

The cycle part advances the probe path one clock edge at a time, from the
handshake edge E0 to the output slice at E8. Its rules are the following.

* The probe input register slice holds two beats. ``s_probe_tready`` for the
  next cycle is high when at most one beat is held after the edge, counting
  the beat taken at that edge.
* The oldest beat in the slice is written into the window at the next edge if
  a group slot is free, counting the slot of a group that leaves at that edge.
* In each bank, the arbiter grants the waiting request of the oldest group,
  the lowest lane first, and every waiting request for the same word joins
  that read. A request can be granted from the edge after its address was
  written. Read data is registered beside the bank one edge after the grant
  and written into the window one edge later.
* A row with no match makes no bitmap request, and a row of another
  partition or of a failed load makes no request at all, but its group still
  waits for its age.
* The oldest group leaves when it has spent seven edges in the window, all
  its rows are complete and the output slice held at most one beat before the
  edge. ``m_result_tready`` therefore moves only the head of the two-entry
  output slice.

With no bank conflict and the output slice free, a group leaves at E8, and the
latency is 8 cycles. A conflict holds the younger request until its bank is
free, and its group can then leave after E8. The latency is
therefore exactly 8 cycles only without bank conflicts and without a wait in
the input register slice, and the aggregator must follow ``m_result_tvalid``
in every other case.

The model leaves out the cycle timing of the load side (hasher latency, the
read-modify-write of the table and of the translation words, bank clearing),
the transfer of configuration through the ring, which takes effect at once,
the build stream's ready, and the wait of a start command for the probe path
to empty. The load-sequence model below covers these at the level of
messages.

Throughput
----------

The table below was printed by ``python3 model/isernia_model.py table``. A
uniform run loads a full slice (512 build codes, 2,048 probe codes of which
512 match, partition 3) and sends 8,192 beats of four codes drawn uniformly
over the 2,048 probe codes. The hot run sends one matching code on all four
lanes for 8,192 beats. The output is always ready. Throughput is measured from
the 1,024th beat to the last, and latency from the input handshake edge to the
edge from which ``m_result_tvalid`` is high.

=============  ===================  ===============  ===========  ====================  ===================
WINDOW_GROUPS  uniform codes/cycle  hot codes/cycle  hot latency  uniform mean latency  uniform max latency
=============  ===================  ===============  ===========  ====================  ===================
4              2.05                 2.29             8 to 11      10.69                 17
5              2.46                 2.86             8 to 10      10.40                 17
6              2.78                 3.43             8 to 9       10.53                 18
7              3.01                 4.00             8            10.94                 19
8              3.20                 4.00             8            11.48                 19
9              3.34                 4.00             8            12.17                 19
10             3.44                 4.00             8            12.94                 20
11             3.53                 4.00             8            13.73                 22
12             3.60                 4.00             8            14.55                 23
=============  ===================  ===============  ===========  ====================  ===================

Seeds 2 and 3 (``--seed``) give uniform figures within 0.03 of these. A group
holds its slot for seven cycles, so the hot code is bound by 4 x
``WINDOW_GROUPS`` / 7 codes per cycle below seven groups, and beats then wait
in the input register slice for up to three cycles. On uniform codes the
specification's three codes per cycle need seven groups, which leave no
margin, and the planned eight groups give 3.20. Four groups give 2.05 codes
per cycle, so the specification's 2.5 codes per cycle at four groups cannot be
met by this window, and it needs six groups.

Load-sequence model
-------------------

``model/murphi/load_sequence.m`` has the build-stream sender, the load
sequencer, the hasher and table, the probe-stream sender, the probe path as
queues (input register slice, window, output slice), the aggregator and the
four-phase handshake between the ring and the core. Each rule is one message
or one step, in any order. A table answer that the sequencer's phase does not
expect is an error.

Its size is two loads, at most two build entries, one bitmap word and one
probe-side entry in a load, one probe batch of one or two beats for each load,
a hasher of depth two, one window group, one rebuild before a load fails, one
core reset, one ring reset and one write of the key. Every part of a load can
be empty and is then ended by the end-of-part command. The table may overflow
on any insert. After a core reset the partitioner finishes a cut batch, the
build-stream sender restarts a lost load, and the next batch begins after the
next start command, as the specification requires of them.

It checks the following:

* ownership: no bank is written while a probe group can still read it, and the
  bitmap banks are not cleared while a rebuild may still read the staged
  values;
* data: every probe row is answered from the dictionary of the load that its
  batch was sent for, and never a batch from two loads, every hashed value
  reaches the table under the active key, and no ring round closes without a
  copy in the core;
* order: result beats arrive in the order of their probe beats, with none
  lost, and no beat of a live batch is discarded;
* deadlock: from every state the joins can still finish (a liveness property).

Cover properties confirm that the model reaches an empty build part ended by
the end-of-part command, a start command waiting while the last probe beat is
in the input register, a start command waiting for the ``tlast`` of an open
batch and while the load before is still answered, a stale probe beat on the
port after a core reset, a rebuild, a failed load answering its batch and a
ring reset in the middle of a round.

The model leaves out values, keys and bank addresses, which are tags, the
cycle timing of every unit, the error registers and counters, and beats of the
wrong kind from the sender, which are dropped by a rule that the reference
model checks.

The model's core copies the payload in every round, and its ring reset takes
effect at once. It therefore misses a fault that the top-level bench found:
with both resets overlapping, the core could leave its reset while the ring
side still held the request of a round loaded before the ring reset, and
take the key written just before the resets. The ring node now discards the
key and partition of the first round after a core reset. The model does not
hold this rule, so its property that every closed round leaves a copy in the
core is stronger than the design, and the fix is covered by the bench's
``resets`` run and the ring node's unit bench, not by the model.

Probe-window model
------------------

``model/murphi/probe_window.m`` is cycle accurate. One rule firing is one
clock edge, and it follows the rules of the cycle part above. The window has
two groups of two lanes, and there are two translation banks and two bitmap
banks of two words. The model keeps the request table of every row, the age
of every group, the address and data registers beside each bank, and a
same-word bit for each pair of waiting rows, which is written when a row's
address is written. Rows written in the same edge are compared through a
bypass.

The codes of a group are chosen when it is written into the window, because
nothing before the window reads them, and the output slice keeps only the
order of its beats, because the rows are checked as they leave the window.
Five codes of the slice give a merge of two halves of one word, a conflict in
every translation and bitmap bank, and a miss. A sixth code is of another
partition.

It checks the following:

* order: result beats leave in the order in which their probe beats were
  taken, and no beat is lost in the input register slice or the output slice;
* data: every row equals the bank contents for its code, and bank data goes
  only to rows that asked for it;
* the same-word bits equal the comparison of the waiting rows' addresses;
* latency: no group leaves less than eight edges after its handshake, and
  every group has all its rows by E8;
* deadlock: Rumur's check that every state has a successor other than itself.

Cover properties confirm that one read serves two groups, that one read
serves both halves of a word, that a group can still be reading at its fixed
age, and that both the input register slice and the output slice fill.

The model leaves out ``tkeep``, ``tlast``, the load id, the enable and
discard of the probe stream, and failed loads, whose rows behave as rows of
another partition.

Running the protocol models
---------------------------

``model/run_models.sh`` generates each checker with Rumur, compiles it with
``-O2 -mcx16`` and runs it on four threads in ``build/model``. It fails when a
model finds an error, when a step cannot run and when a check takes more than
five minutes. ``model/run_models.sh MODEL NAME=VALUE`` checks one model with
changed constants in a folder of its own, which reproduces the counterexamples
below.

The figures below are from one run on four threads. The state counts are
exact, and the times vary by a few seconds from run to run.

==============  =======  ===========  =====
Model           States   Rules fired  Time
==============  =======  ===========  =====
load_sequence   501,046  2,151,649    5 s
probe_window    486,948  6,917,956    95 s
==============  =======  ===========  =====

The first probe-window model chose every code when its beat was taken and kept
whole beats in both slices. It had explored 28 million states after 30
minutes without an end, so it was cut down to the form above.

Findings and decisions
----------------------

The models found the following.

* The specification lets any number of probe batches follow a load until the
  next start command, which takes effect once no batch is open. A start
  command sent before the first beat of the load's last batch has transferred
  can therefore take effect first, and that batch is then answered from the
  next dictionary. The specification allows this and the load id shows it.
  With ``SENDER_WAITS_FOR_BATCH`` false the model passes (725,572 states) and
  reaches such a batch, and no batch is ever answered from two loads. A
  sender that needs every batch answered from its own load must send the next
  start command only after the first beat of the current load's last batch
  has transferred, and the model checks that property under this rule.
* Under that rule a start command can wait on the build stream while a core
  reset cuts a batch. It is then taken before the rest of the cut batch has
  arrived, and that rest is answered from the new dictionary. The
  build-stream sender must withdraw such a start command and send it again
  after the cut batch has ended, as the specification's rule for a cut batch
  implies. Without the rule of the first finding the checker reports
  "result beat out of order" for the same case.
* The design review's cases of an empty part, of a start command beside the
  last probe beat and of a stale batch after a core reset all fail on the
  plan's first rules, and so do the rebuild that loses staged values and the
  ring reset in the middle of a round.
* At two groups and two lanes every group has all its rows by E8 and leaves at
  E8 or E9 when the output slice is free.
* Four groups give 2.05 codes per cycle on uniform codes, against the
  specification's 2.5.
* Under the old key step the structured dictionary (key 1 and the values
  i x 2^24 for i = 1 to 5) fails all eight rebuilds, because every bucket
  select bit stays zero. Under the new step it loads after one rebuild.

The writer of the models decided the following, where the specification
leaves the choice open.

* The probe input register slice holds two beats, and the exit of a group
  depends on the output slice count before the edge, so ``m_result_tready``
  drives only the output slice.
* A group's age is counted from its window write, so a wait in the input
  register slice adds to the latency.
* Same-word merging spans groups, and requests of one group are granted lowest
  lane first.

Counterexamples and bench runs
------------------------------

Each counterexample below is reproduced by ``model/run_models.sh MODEL
NAME=false`` with the model and constant of its first column, or by the
command given there, and names the run of the testbench that must cover it.
The testbench has every case but one: no run yet applies a core reset while a
start command waits behind an open batch. Its run two_joins also sends the
second start command as soon as the first beat of the first batch has
transferred, the earliest moment that the first finding above allows. The hot run prints its rate but
does not fail on a low one, so a lost merge shows only in its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Model and constant
     - Checker's message
     - Bench run
     - Case the run must contain
   * - load_sequence ``START_WAITS_FOR_INPUT_REGISTER``
     - bitmap bank written while a probe group can still read it
     - two_joins
     - the last probe beat, with ``tlast``, sent after a gap while the next
       start command already waits
   * - load_sequence ``END_OF_PART_COMMAND``
     - liveness property "every join finishes" violated
     - protocol
     - a load whose build, bitmap and probe-entry parts are each only an
       end-of-part command
   * - load_sequence ``DISCARD_STALE_PROBES``
     - liveness property "every join finishes" violated
     - core_reset
     - a core reset in mid-batch with the partitioner going on, then a new load
   * - load_sequence ``SENDER_WITHDRAWS_START``
     - rows answered from another load's dictionary
     - core_reset
     - a core reset while a start command waits behind an open batch, the
       start command withdrawn and sent again after the cut batch
   * - load_sequence ``BUILD_WAITS_FOR_INSERTS``
     - staged values cleared before the table was final
     - rebuild
     - an overflow on the last build entry, followed at once by bitmap words
   * - load_sequence ``RING_WAITS_FOR_IDLE_ACK``
     - round closed without a copy in the core
     - ring_reset
     - a ring reset in the middle of a handshake round
   * - probe_window ``SAME_WORD_BYPASS``
     - invariant "same-word bits follow the addresses" failed
     - hot
     - four lanes of one code served by one read, at four codes per cycle
   * - ``python3 model/isernia_model.py rebuild --key-step x``
     - rebuilds 8, load failed
     - rebuild
     - key 1 and the values i x 2^24 for i = 1 to 5, loading after a rebuild

Each check of the probe-window model was also seen to fail on a copy with one
rule changed: a group leaving at age six gives "group left before its fixed
latency" (run latency), a ready that allows three held beats gives "probe beat
lost at the input" and an exit that ignores a full output slice gives "result
beat lost at the output" (run backpressure), a bitmap read of the wrong bank
gives "result row differs from the bank contents" (run workload), and
youngest-first grants give "group without its rows after its fixed age" (run
workload). In the same way the load-sequence model gives "value hashed under
another key than the active one" when the active key follows a key written
through the ring during a load, which the run key_midload must show does not
happen.
