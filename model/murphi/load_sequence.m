-- load sequence of the slice, one rule for each message or step

const
  LOADS: 2;
  BUILD_ENTRIES: 2;
  BATCH_BEATS: 2;
  HASHER_DEPTH: 2;
  INPUT_DEPTH: 2;
  WINDOW_GROUPS: 1;
  OUTPUT_DEPTH: 2;
  MAX_REBUILDS: 1;
  CORE_RESETS: 1;
  RING_RESETS: 1;
  RING_WRITES: 1;

  -- false restores the earlier rule, to reproduce its counterexample
  START_WAITS_FOR_INPUT_REGISTER: true;
  END_OF_PART_COMMAND: true;
  DISCARD_STALE_PROBES: true;
  BUILD_WAITS_FOR_INSERTS: true;
  RING_WAITS_FOR_IDLE_ACK: true;

  -- the next start command is sent once the last batch has begun, and a
  -- start command that waits when a core reset cuts a batch is withdrawn
  SENDER_WAITS_FOR_BATCH: true;
  SENDER_WITHDRAWS_START: true;

type
  Tag: 0..LOADS;
  Entries: 0..BUILD_ENTRIES;
  BeatIndex: 0..BATCH_BEATS-1;
  Key: 0..3;
  BeatKind: enum { START, END_OF_PART, BUILD_ENTRY, BITMAP_WORD, PROBE_ENTRY };
  Part: enum { SEND_START, SEND_BUILD, SEND_BITMAP, SEND_PROBE, SEND_DONE };
  Phase: enum { WAIT_START, BUILD, BUILD_DRAIN, REBUILD, BITMAP, PROBE_ENTRIES, PROBE_DRAIN, PROBING };
  Operation: enum { INSERT, LOOKUP };
  Response: enum { NO_RESPONSE, INSERTED, OVERFLOWED, LOOKED_UP };
  RingState: enum { RING_IDLE, RING_WAIT_ACK, RING_WAIT_RELEASE };

  Hashing: record
    operation: Operation;
    key: Key;
  end;

  ProbeGroup: record
    tag: Tag;
    index: BeatIndex;
    last: boolean;
    answer: Tag;
  end;

var
  -- build stream and its sender
  build_valid: boolean;
  build_kind: BeatKind;
  build_last: boolean;
  build_tag: Tag;
  sender_tag: Tag;
  sender_part: Part;
  sender_count: Entries;

  -- load sequencer
  phase: Phase;
  discard: boolean;
  failed: boolean;
  overflow: boolean;
  rebuilds: 0..MAX_REBUILDS;
  staged: Entries;
  reinserted: Entries;
  load_tag: Tag;
  active_key: Key;
  started: array [Tag] of boolean;
  probe_enable: boolean;
  batch_open: boolean;

  -- hasher and table
  hasher: array [0..HASHER_DEPTH-1] of Hashing;
  hasher_count: 0..HASHER_DEPTH;
  response: Response;

  -- load whose entries the banks hold in full, 0 while they are written
  xlat_tag: Tag;
  bitmap_tag: Tag;

  -- probe stream and its sender
  probe_valid: boolean;
  probe_last: boolean;
  probe_tag: Tag;
  probe_index: BeatIndex;
  partitioner_tag: Tag;
  partitioner_count: 0..BATCH_BEATS;
  partitioner_stale: boolean;
  partitioner_taken: boolean;

  -- probe path
  input: array [0..INPUT_DEPTH-1] of ProbeGroup;
  input_count: 0..INPUT_DEPTH;
  window: array [0..WINDOW_GROUPS-1] of ProbeGroup;
  window_count: 0..WINDOW_GROUPS;
  output: array [0..OUTPUT_DEPTH-1] of ProbeGroup;
  output_count: 0..OUTPUT_DEPTH;
  received_tag: Tag;
  received_index: BeatIndex;
  received_last: boolean;
  received_answer: Tag;
  answered_by_next: boolean;

  -- register ring and its handshake with the core
  ring_key: 0..1;
  ring_payload: 0..1;
  ring_request: boolean;
  ring_state: RingState;
  core_acknowledge: boolean;
  core_copied: boolean;
  cfg_valid: boolean;
  cfg_key: 0..1;
  core_resets: 0..CORE_RESETS;
  ring_resets: 0..RING_RESETS;
  ring_writes: 0..RING_WRITES;

-- conditions

function pipeline_empty(): boolean;
begin
  return (input_count = 0 | !START_WAITS_FOR_INPUT_REGISTER)
         & window_count = 0 & output_count = 0;
end;

function start_allowed(): boolean;
begin
  return (phase = WAIT_START | phase = PROBING) & cfg_valid & pipeline_empty() & !batch_open;
end;

function probe_ready(): boolean;
begin
  return (discard & DISCARD_STALE_PROBES) | (probe_enable & input_count < INPUT_DEPTH);
end;

function probe_reads_pending(): boolean;
begin
  return input_count > 0
         | exists group: 0..WINDOW_GROUPS-1 do
             group < window_count & window[group].answer = 0
           end;
end;

function table_final(): boolean;
begin
  return hasher_count = 0 & response = NO_RESPONSE & !overflow;
end;

function next_tag(): Tag;
begin
  if sender_tag = 0 then
    return 1;
  elsif !started[sender_tag] then
    return sender_tag;
  elsif sender_tag < LOADS then
    return sender_tag + 1;
  else
    return 0;
  end;
end;

function finished(): boolean;
begin
  return sender_part = SEND_DONE & !build_valid & !probe_valid
         & partitioner_tag = 0 & !partitioner_stale
         & (phase = WAIT_START | phase = PROBING)
         & input_count = 0 & window_count = 0 & output_count = 0;
end;

-- bank writes of the load side

procedure write_bitmap_banks(clearing: boolean);
begin
  assert !probe_reads_pending() "bitmap bank written while a probe group can still read it";
  if clearing then
    assert table_final() | failed "staged values cleared before the table was final";
  end;
  bitmap_tag := 0;
end;

procedure write_xlat_banks();
begin
  assert !probe_reads_pending() "translation bank written while a probe group can still read it";
  xlat_tag := 0;
end;

procedure send_to_hasher(operation: Operation);
begin
  assert hasher_count < HASHER_DEPTH "hasher overrun";
  hasher[hasher_count].operation := operation;
  hasher[hasher_count].key := active_key;
  hasher_count := hasher_count + 1;
end;

procedure enter_bitmap_part();
begin
  if !failed then
    write_bitmap_banks(true);
  end;
  phase := BITMAP;
end;

procedure close_part();
begin
  switch phase
    case BUILD:
      if BUILD_WAITS_FOR_INSERTS then
        phase := BUILD_DRAIN;
      else
        enter_bitmap_part();
      end;
    case BITMAP:
      if !failed then
        bitmap_tag := load_tag;
        write_xlat_banks();
      end;
      phase := PROBE_ENTRIES;
    case PROBE_ENTRIES:
      phase := PROBE_DRAIN;
  else
    error "part closed outside a load";
  end;
end;

-- after the inserts of a pass: another rebuild, a failed load or the bitmaps
procedure close_pass();
begin
  if overflow then
    if rebuilds = MAX_REBUILDS then
      failed := true;
      overflow := false;
      enter_bitmap_part();
    else
      assert hasher_count = 0 "key stepped with values in the hasher";
      rebuilds := rebuilds + 1;
      active_key := active_key + 2;
      overflow := false;
      reinserted := 0;
      phase := REBUILD;
    end;
  else
    enter_bitmap_part();
  end;
end;

procedure tidy();
begin
  if !build_valid then
    undefine build_kind;
    undefine build_last;
    undefine build_tag;
  end;
  if !probe_valid then
    undefine probe_last;
    undefine probe_tag;
    undefine probe_index;
  end;
  for slot: 0..HASHER_DEPTH-1 do
    if slot >= hasher_count then
      undefine hasher[slot];
    end;
  end;
  for slot: 0..INPUT_DEPTH-1 do
    if slot >= input_count then
      undefine input[slot];
    end;
  end;
  for slot: 0..WINDOW_GROUPS-1 do
    if slot >= window_count then
      undefine window[slot];
    end;
  end;
  for slot: 0..OUTPUT_DEPTH-1 do
    if slot >= output_count then
      undefine output[slot];
    end;
  end;
  if ring_state = RING_IDLE then
    undefine ring_payload;
  end;
  if !cfg_valid then
    undefine cfg_key;
  end;
  if phase != REBUILD then
    undefine reinserted;
  end;
  if phase = WAIT_START | phase = PROBING then
    undefine staged;
    undefine overflow;
    undefine rebuilds;
    undefine active_key;
  end;
end;

startstate
begin
  build_valid := false;
  sender_tag := 0;
  sender_part := SEND_START;
  sender_count := 0;
  phase := WAIT_START;
  discard := true;
  failed := false;
  load_tag := 0;
  for tag: Tag do
    started[tag] := false;
  end;
  probe_enable := false;
  batch_open := false;
  hasher_count := 0;
  response := NO_RESPONSE;
  xlat_tag := 0;
  bitmap_tag := 0;
  probe_valid := false;
  partitioner_tag := 1;
  partitioner_count := 0;
  partitioner_stale := false;
  partitioner_taken := false;
  input_count := 0;
  window_count := 0;
  output_count := 0;
  received_tag := 0;
  received_index := 0;
  received_last := true;
  received_answer := 0;
  answered_by_next := false;
  ring_key := 0;
  ring_request := false;
  ring_state := RING_IDLE;
  core_acknowledge := false;
  core_copied := false;
  cfg_valid := false;
  core_resets := 0;
  ring_resets := 0;
  ring_writes := 0;
  tidy();
end;

-- build stream sender

rule "sender presents a start command"
  !build_valid & sender_part = SEND_START & sender_tag < LOADS & !partitioner_stale
  & (!SENDER_WAITS_FOR_BATCH | sender_tag = 0 | partitioner_tag = 0 | partitioner_tag > sender_tag
     | (partitioner_tag = sender_tag & partitioner_taken))
==>
begin
  sender_tag := sender_tag + 1;
  build_valid := true;
  build_kind := START;
  build_last := false;
  build_tag := sender_tag;
  sender_part := SEND_BUILD;
  sender_count := 0;
  tidy();
end;

ruleset last: boolean do
rule "sender presents a build entry"
  !build_valid & sender_part = SEND_BUILD & sender_count < BUILD_ENTRIES
  & (last | END_OF_PART_COMMAND | sender_count + 1 < BUILD_ENTRIES)
==>
begin
  build_valid := true;
  build_kind := BUILD_ENTRY;
  build_last := last;
  build_tag := sender_tag;
  sender_count := sender_count + 1;
  if last then
    sender_part := SEND_BITMAP;
    sender_count := 0;
  end;
  tidy();
end;
end;

rule "sender presents a bitmap word"
  !build_valid & sender_part = SEND_BITMAP
==>
begin
  build_valid := true;
  build_kind := BITMAP_WORD;
  build_last := true;
  build_tag := sender_tag;
  sender_part := SEND_PROBE;
  tidy();
end;

rule "sender presents a probe-side entry"
  !build_valid & sender_part = SEND_PROBE
==>
begin
  build_valid := true;
  build_kind := PROBE_ENTRY;
  build_last := true;
  build_tag := sender_tag;
  sender_part := (sender_tag = LOADS ? SEND_DONE : SEND_START);
  tidy();
end;

rule "sender ends a part with the end-of-part command"
  !build_valid & END_OF_PART_COMMAND
  & (sender_part = SEND_BUILD | sender_part = SEND_BITMAP | sender_part = SEND_PROBE)
==>
begin
  build_valid := true;
  build_kind := END_OF_PART;
  build_last := true;
  build_tag := sender_tag;
  switch sender_part
    case SEND_BUILD: sender_part := SEND_BITMAP;
    case SEND_BITMAP: sender_part := SEND_PROBE;
  else
    sender_part := (sender_tag = LOADS ? SEND_DONE : SEND_START);
  end;
  sender_count := 0;
  tidy();
end;

rule "sender skips an empty part"
  !build_valid & !END_OF_PART_COMMAND & sender_count = 0
  & (sender_part = SEND_BUILD | sender_part = SEND_BITMAP | sender_part = SEND_PROBE)
==>
begin
  switch sender_part
    case SEND_BUILD: sender_part := SEND_BITMAP;
    case SEND_BITMAP: sender_part := SEND_PROBE;
  else
    sender_part := (sender_tag = LOADS ? SEND_DONE : SEND_START);
  end;
  tidy();
end;

-- load sequencer

rule "sequencer takes a start command"
  build_valid & build_kind = START & start_allowed()
==>
begin
  build_valid := false;
  phase := BUILD;
  discard := false;
  probe_enable := false;
  failed := false;
  overflow := false;
  rebuilds := 0;
  staged := 0;
  load_tag := build_tag;
  started[build_tag] := true;
  active_key := cfg_key;
  tidy();
end;

rule "sequencer drops a beat outside a load"
  build_valid & build_kind != START & (phase = WAIT_START | phase = PROBING)
==>
begin
  build_valid := false;
  tidy();
end;

rule "sequencer takes a beat of a part"
  build_valid & (phase = BUILD | phase = BITMAP | phase = PROBE_ENTRIES)
  & !((build_kind = BUILD_ENTRY & phase = BUILD & !overflow & !failed
       | build_kind = PROBE_ENTRY & phase = PROBE_ENTRIES & !failed)
      & hasher_count = HASHER_DEPTH)
==>
var
  expected: BeatKind;
begin
  switch phase
    case BUILD: expected := BUILD_ENTRY;
    case BITMAP: expected := BITMAP_WORD;
  else
    expected := PROBE_ENTRY;
  end;
  build_valid := false;

  if build_kind = expected & !failed then
    switch build_kind
      case BUILD_ENTRY:
        write_bitmap_banks(false);
        staged := staged + 1;
        if !overflow then
          send_to_hasher(INSERT);
        end;
      case BITMAP_WORD:
        write_bitmap_banks(false);
      case PROBE_ENTRY:
        send_to_hasher(LOOKUP);
    end;
  end;

  -- a beat of the wrong kind is dropped, and its tlast ends nothing
  if build_last & (build_kind = expected | (build_kind = END_OF_PART & END_OF_PART_COMMAND)) then
    close_part();
  end;
  tidy();
end;

rule "sequencer closes the build part"
  phase = BUILD_DRAIN & hasher_count = 0 & response = NO_RESPONSE
==>
begin
  close_pass();
  tidy();
end;

rule "rebuild reinserts a staged entry"
  phase = REBUILD & !overflow & reinserted < staged & hasher_count < HASHER_DEPTH
==>
begin
  send_to_hasher(INSERT);
  reinserted := reinserted + 1;
  tidy();
end;

rule "rebuild ends a pass"
  phase = REBUILD & (overflow | reinserted = staged) & hasher_count = 0 & response = NO_RESPONSE
==>
begin
  close_pass();
  tidy();
end;

rule "sequencer enables probing"
  phase = PROBE_DRAIN & hasher_count = 0 & response = NO_RESPONSE
==>
begin
  if !failed then
    xlat_tag := load_tag;
  end;
  phase := PROBING;
  probe_enable := true;
  tidy();
end;

-- hasher and table

ruleset overflows: boolean do
rule "table answers the oldest hashed value"
  hasher_count > 0 & response = NO_RESPONSE
  & (hasher[0].operation = INSERT | !overflows)
==>
begin
  assert hasher[0].key = active_key "value hashed under another key than the active one";
  if hasher[0].operation = LOOKUP then
    response := LOOKED_UP;
  elsif overflows then
    response := OVERFLOWED;
  else
    response := INSERTED;
  end;
  for slot: 0..HASHER_DEPTH-1 do
    if slot + 1 < hasher_count then
      hasher[slot] := hasher[slot + 1];
    end;
  end;
  hasher_count := hasher_count - 1;
  tidy();
end;
end;

rule "sequencer takes the table's answer"
  response != NO_RESPONSE
==>
begin
  switch response
    case INSERTED:
      if !(phase = BUILD | phase = BUILD_DRAIN | phase = REBUILD) then
        error "insert answered outside the build and rebuild phases";
      end;
    case OVERFLOWED:
      if !(phase = BUILD | phase = BUILD_DRAIN | phase = REBUILD) then
        error "overflow answered outside the build and rebuild phases";
      end;
      overflow := true;
      hasher_count := 0;
    case LOOKED_UP:
      if !(phase = PROBE_ENTRIES | phase = PROBE_DRAIN) then
        error "lookup answered outside the probe-entry part";
      end;
      write_xlat_banks();
  end;
  response := NO_RESPONSE;
  tidy();
end;

-- probe stream sender

ruleset last: boolean do
rule "partitioner presents a probe beat"
  !probe_valid & partitioner_tag != 0
  & (partitioner_stale | partitioner_count > 0 | started[partitioner_tag])
  & (last | partitioner_count + 1 < BATCH_BEATS)
==>
begin
  probe_valid := true;
  probe_last := last;
  probe_tag := partitioner_tag;
  probe_index := partitioner_count;
  partitioner_count := partitioner_count + 1;
  tidy();
end;
end;

-- probe path

rule "probe input takes a beat"
  probe_valid & probe_ready()
==>
var
  stale: boolean;
begin
  stale := partitioner_stale;
  probe_valid := false;
  partitioner_taken := !probe_last & !stale;
  batch_open := !probe_last;
  if discard & DISCARD_STALE_PROBES then
    assert stale "probe beat of a live batch discarded";
  else
    input[input_count].tag := probe_tag;
    input[input_count].index := probe_index;
    input[input_count].last := probe_last;
    input[input_count].answer := 0;
    input_count := input_count + 1;
  end;
  if probe_last then
    partitioner_count := 0;
    if stale then
      partitioner_stale := false;
      partitioner_tag := next_tag();
    else
      partitioner_tag := (partitioner_tag < LOADS ? partitioner_tag + 1 : 0);
    end;
  end;
  tidy();
end;

rule "window takes a group"
  input_count > 0 & window_count < WINDOW_GROUPS
==>
begin
  window[window_count] := input[0];
  window_count := window_count + 1;
  for slot: 0..INPUT_DEPTH-1 do
    if slot + 1 < input_count then
      input[slot] := input[slot + 1];
    end;
  end;
  input_count := input_count - 1;
  tidy();
end;

ruleset group: 0..WINDOW_GROUPS-1 do
rule "group reads the banks"
  group < window_count & window[group].answer = 0
==>
begin
  if !failed then
    assert xlat_tag = load_tag & bitmap_tag = load_tag
      "probe group read banks that hold no complete load";
  end;
  window[group].answer := load_tag;
  tidy();
end;
end;

rule "group leaves the window"
  window_count > 0 & window[0].answer != 0 & output_count < OUTPUT_DEPTH
==>
begin
  output[output_count] := window[0];
  output_count := output_count + 1;
  for slot: 0..WINDOW_GROUPS-1 do
    if slot + 1 < window_count then
      window[slot] := window[slot + 1];
    end;
  end;
  window_count := window_count - 1;
  tidy();
end;

rule "aggregator takes a result beat"
  output_count > 0
==>
begin
  -- without the senders' rule the order of a start command and a new batch is
  -- free, and only a batch answered from two loads is an error
  if SENDER_WAITS_FOR_BATCH then
    assert output[0].answer = output[0].tag "rows answered from another load's dictionary";
  end;
  if received_last then
    assert output[0].index = 0 & output[0].tag > received_tag "result beat out of order";
  else
    assert output[0].tag = received_tag & output[0].index = received_index + 1
      "result beat out of order";
    assert output[0].answer = received_answer "rows of one batch answered from two loads";
  end;
  if output[0].answer != output[0].tag then
    answered_by_next := true;
  end;
  received_answer := output[0].answer;
  received_tag := output[0].tag;
  received_index := output[0].index;
  received_last := output[0].last;
  for slot: 0..OUTPUT_DEPTH-1 do
    if slot + 1 < output_count then
      output[slot] := output[slot + 1];
    end;
  end;
  output_count := output_count - 1;
  tidy();
end;

-- register ring handshake

rule "ring launches a round"
  ring_state = RING_IDLE & (!core_acknowledge | !RING_WAITS_FOR_IDLE_ACK)
==>
begin
  ring_request := true;
  ring_payload := ring_key;
  core_copied := false;
  ring_state := RING_WAIT_ACK;
  tidy();
end;

rule "core copies the configuration"
  ring_request & !core_acknowledge
==>
begin
  cfg_key := ring_payload;
  cfg_valid := true;
  core_copied := true;
  core_acknowledge := true;
  tidy();
end;

rule "ring closes the round"
  ring_state = RING_WAIT_ACK & core_acknowledge
==>
begin
  assert core_copied "round closed without a copy in the core";
  ring_request := false;
  ring_state := RING_WAIT_RELEASE;
  tidy();
end;

rule "core releases the acknowledge"
  !ring_request & core_acknowledge
==>
begin
  core_acknowledge := false;
  tidy();
end;

rule "ring sees the release"
  ring_state = RING_WAIT_RELEASE & !core_acknowledge
==>
begin
  ring_state := RING_IDLE;
  tidy();
end;

rule "ring writes the key"
  ring_writes < RING_WRITES
==>
begin
  ring_writes := ring_writes + 1;
  ring_key := 1 - ring_key;
  tidy();
end;

-- resets

rule "ring reset"
  ring_resets < RING_RESETS
==>
begin
  ring_resets := ring_resets + 1;
  ring_key := 0;
  ring_request := false;
  ring_state := RING_IDLE;
  tidy();
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;

  -- a batch with a beat on the port or taken is drained by the partitioner
  if probe_valid | partitioner_count > 0 then
    partitioner_stale := true;
    partitioner_taken := false;
  end;

  -- a start command that waits would be taken before that batch has
  -- drained, so the sender withdraws it and presents it again afterwards
  if build_valid & build_kind = START & partitioner_stale & SENDER_WITHDRAWS_START then
    build_valid := false;
    sender_tag := sender_tag - 1;
    sender_part := SEND_START;
  end;

  -- a load whose start was taken is lost, and the sender restarts it
  if sender_tag != 0 & started[sender_tag] then
    sender_part := (sender_tag = LOADS ? SEND_DONE : SEND_START);
    sender_count := 0;
  end;

  if !partitioner_stale & partitioner_tag != 0 & started[partitioner_tag] then
    partitioner_tag := next_tag();
  end;

  phase := WAIT_START;
  discard := true;
  failed := false;
  load_tag := 0;
  probe_enable := false;
  batch_open := false;
  hasher_count := 0;
  response := NO_RESPONSE;
  input_count := 0;
  window_count := 0;
  output_count := 0;
  received_last := true;
  core_acknowledge := false;
  cfg_valid := false;
  tidy();
end;

liveness "every join finishes"
  finished();

cover "empty build part ended by the end-of-part command"
  !END_OF_PART_COMMAND | (build_valid & build_kind = END_OF_PART & phase = BUILD & staged = 0);

cover "start command waits while the last probe beat is in the input register"
  build_valid & build_kind = START & phase = PROBING & input_count > 0 & !batch_open;

cover "start command waits for the tlast of an open batch"
  build_valid & build_kind = START & phase = PROBING & batch_open;

cover "start command waits while the load before is still answered"
  build_valid & build_kind = START & phase = PROBING & window_count > 0;

cover "stale probe beat on the port after a core reset"
  discard & probe_valid & partitioner_stale;

cover "rebuild under way"
  phase = REBUILD;

cover "failed load answers its batch"
  failed & window_count > 0;

cover "ring reset in the middle of a round"
  ring_state = RING_IDLE & core_acknowledge;

cover "batch answered from the next load without the senders' rule"
  SENDER_WAITS_FOR_BATCH | answered_by_next;
