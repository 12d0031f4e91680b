-- probe window of the slice, one rule firing per clock edge

const
  GROUPS: 2;
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  RESIDENCY: 7;
  SKID_DEPTH: 2;
  OUTPUT_DEPTH: 2;
  SEQUENCES: 8;
  FOREIGN: 5;
  FIXED_LATENCY: 8;
  LATENCY_LIMIT: 7;

  -- false leaves rows written in the same edge unmerged
  SAME_WORD_BYPASS: true;

type
  Slot: 0..GROUPS-1;
  Count: 0..GROUPS;
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Code: 0..FOREIGN;
  Address: 0..7;
  Index: 0..3;
  Sequence: 0..SEQUENCES-1;
  Age: 1..RESIDENCY;
  Latency: 1..LATENCY_LIMIT;
  Stage: enum { XL_WAIT, XL_READ, BM_WAIT, BM_READ, DONE };

  Result: record
    partition_error: boolean;
    match: boolean;
    index: Index;
    bitmap: Index;
  end;

  Beat: record
    sequence: Sequence;
    codes: array [Lane] of Code;
  end;

  Row: record
    stage: Stage;
    bank: Bank;
    word: Word;
    result: Result;
  end;

  Group: record
    age: Age;
    latency: Latency;
    beat: Beat;
    rows: array [Lane] of Row;
  end;

  RowSet: array [Slot] of array [Lane] of boolean;
  Pairs: array [Slot] of array [Lane] of RowSet;

  Read: record
    valid: boolean;
    word: Word;
    rows: RowSet;
  end;

var
  ready: boolean;
  skid: array [0..SKID_DEPTH-1] of Sequence;
  skid_count: 0..SKID_DEPTH;
  window: array [Slot] of Group;
  head: Slot;
  count: Count;
  xlat_same: Pairs;
  bitmap_same: Pairs;
  xlat_address: array [Bank] of Read;
  xlat_data: array [Bank] of Read;
  bitmap_address: array [Bank] of Read;
  bitmap_data: array [Bank] of Read;
  output: array [0..OUTPUT_DEPTH-1] of Sequence;
  output_count: 0..OUTPUT_DEPTH;
  in_flight: Sequence;

-- bank contents: five codes of this slice give a merge of two halves, a
-- conflict in every bank and a miss, and the sixth is of another partition
function address(code: Code): Address;
begin
  switch code
    case 0: return 0;
    case 1: return 1;
    case 2: return 4;
    case 3: return 2;
  else
    return 7;
  end;
end;

function xlat_match(word_address: Address): boolean;
begin
  return word_address = 0 | word_address = 2 | word_address = 4 | word_address = 7;
end;

function xlat_index(word_address: Address): Index;
begin
  switch word_address
    case 2: return 1;
    case 4: return 2;
    case 7: return 3;
  else
    return 0;
  end;
end;

function bitmap_value(index: Index): Index;
begin
  return 3 - index;
end;

function expected(code: Code): Result;
var
  result: Result;
begin
  result.partition_error := code = FOREIGN;
  result.match := false;
  result.index := 0;
  result.bitmap := 0;
  if code != FOREIGN & xlat_match(address(code)) then
    result.match := true;
    result.index := xlat_index(address(code));
    result.bitmap := bitmap_value(result.index);
  end;
  return result;
end;

-- window order

function position(slot: Slot): Count;
begin
  return (slot + GROUPS - head) % GROUPS;
end;

function occupied(slot: Slot): boolean;
begin
  return position(slot) < count;
end;

function older(slot: Slot; lane: Lane; other_slot: Slot; other_lane: Lane): boolean;
begin
  return position(slot) < position(other_slot)
       | (slot = other_slot & lane < other_lane);
end;

function complete(slot: Slot): boolean;
begin
  return forall lane: Lane do window[slot].rows[lane].stage = DONE end;
end;

function waiting(slot: Slot; lane: Lane; stage: Stage): boolean;
begin
  return occupied(slot) & window[slot].rows[lane].stage = stage;
end;

-- oldest-first grant with same-word merge, one bank

procedure arbitrate(bank: Bank; wait_stage: Stage; read_stage: Stage;
                    var same: Pairs; var read: Read);
var
  found: boolean;
  winner_slot: Slot;
  winner_lane: Lane;
begin
  found := false;
  for slot: Slot do
    for lane: Lane do
      if waiting(slot, lane, wait_stage) & window[slot].rows[lane].bank = bank then
        if !found | older(slot, lane, winner_slot, winner_lane) then
          found := true;
          winner_slot := slot;
          winner_lane := lane;
        end;
      end;
    end;
  end;

  clear read;
  if found then
    read.valid := true;
    read.word := window[winner_slot].rows[winner_lane].word;
    for slot: Slot do
      for lane: Lane do
        if waiting(slot, lane, wait_stage)
           & ((slot = winner_slot & lane = winner_lane)
              | same[winner_slot][winner_lane][slot][lane]) then
          read.rows[slot][lane] := true;
          window[slot].rows[lane].stage := read_stage;
        end;
      end;
    end;
  else
    undefine read.word;
    undefine read.rows;
  end;
end;

-- same-word bits of a row whose address is written now: against the rows that
-- were already waiting, and through a bypass against the rows written in the
-- same edge

procedure mark_same(slot: Slot; lane: Lane; stage: Stage; written: RowSet; var same: Pairs);
var
  match: boolean;
begin
  for other_slot: Slot do
    for other_lane: Lane do
      if !(other_slot = slot & other_lane = lane)
         & (waiting(other_slot, other_lane, stage) | written[other_slot][other_lane]) then
        match := window[other_slot].rows[other_lane].bank = window[slot].rows[lane].bank
               & window[other_slot].rows[other_lane].word = window[slot].rows[lane].word
               & (SAME_WORD_BYPASS | !written[other_slot][other_lane]);
        same[slot][lane][other_slot][other_lane] := match;
        same[other_slot][other_lane][slot][lane] := match;
      end;
    end;
  end;
end;

procedure tidy();
begin
  for slot: Slot do
    if !occupied(slot) then
      undefine window[slot];
    else
      for lane: Lane do
        if window[slot].rows[lane].stage = DONE | window[slot].rows[lane].stage = XL_READ
           | window[slot].rows[lane].stage = BM_READ then
          undefine window[slot].rows[lane].bank;
          undefine window[slot].rows[lane].word;
        end;
      end;
    end;
    for lane: Lane do
      for other_slot: Slot do
        for other_lane: Lane do
          if !(waiting(slot, lane, XL_WAIT) & waiting(other_slot, other_lane, XL_WAIT)) then
            undefine xlat_same[slot][lane][other_slot][other_lane];
          end;
          if !(waiting(slot, lane, BM_WAIT) & waiting(other_slot, other_lane, BM_WAIT)) then
            undefine bitmap_same[slot][lane][other_slot][other_lane];
          end;
        end;
      end;
    end;
  end;
  for entry: 0..SKID_DEPTH-1 do
    if entry >= skid_count then
      undefine skid[entry];
    end;
  end;
  for entry: 0..OUTPUT_DEPTH-1 do
    if entry >= output_count then
      undefine output[entry];
    end;
  end;
end;

startstate
begin
  ready := true;
  skid_count := 0;
  head := 0;
  count := 0;
  output_count := 0;
  in_flight := 0;
  for bank: Bank do
    xlat_address[bank].valid := false;
    xlat_data[bank].valid := false;
    bitmap_address[bank].valid := false;
    bitmap_data[bank].valid := false;
  end;
  tidy();
end;

-- a window write happens at this edge
function writes(): boolean;
var
  exits: boolean;
begin
  exits := false;
  if count > 0 then
    exits := window[head].age = RESIDENCY & complete(head) & output_count <= 1;
  end;
  return skid_count > 0 & (count < GROUPS | exits);
end;

procedure renumber();
begin
  for entry: 0..OUTPUT_DEPTH-1 do
    if entry < output_count then
      output[entry] := output[entry] - 1;
    end;
  end;
  for slot: Slot do
    if occupied(slot) then
      window[slot].beat.sequence := window[slot].beat.sequence - 1;
    end;
  end;
  for entry: 0..SKID_DEPTH-1 do
    if entry < skid_count then
      skid[entry] := skid[entry] - 1;
    end;
  end;
  in_flight := in_flight - 1;
end;

-- the codes of a group are chosen when it is written into the window, because
-- nothing before the window reads them
ruleset input_valid: boolean; code0: Code; code1: Code; output_ready: boolean do
rule "clock edge"
  (writes() | (code0 = 0 & code1 = 0))
  & (ready | !input_valid)
  & (output_count > 0 | !output_ready)
==>
var
  exiting: boolean;
  leaving: Sequence;
  written: RowSet;
  read: Read;
  entry_match: boolean;
  index: Index;
  slot: Slot;
  want: Result;
  output_before: 0..OUTPUT_DEPTH;
begin
  -- output handshake
  output_before := output_count;
  if output_ready & output_count > 0 then
    assert output[0] = 0 "result beat out of order";
    if output_count = 2 then
      output[0] := output[1];
    end;
    output_count := output_count - 1;
    renumber();
  end;

  -- exit in order at the fixed age, on the slice count before this edge
  exiting := false;
  if count > 0 then
    exiting := window[head].age = RESIDENCY & complete(head) & output_before <= 1;
  end;
  if exiting then
    for lane: Lane do
      want := expected(window[head].beat.codes[lane]);
      assert window[head].rows[lane].result.partition_error = want.partition_error
           & window[head].rows[lane].result.match = want.match
           & window[head].rows[lane].result.index = want.index
           & window[head].rows[lane].result.bitmap = want.bitmap
        "result row differs from the bank contents";
    end;
    assert window[head].latency + 1 >= FIXED_LATENCY "group left before its fixed latency";
    leaving := window[head].beat.sequence;
    head := (head + 1) % GROUPS;
    count := count - 1;
  end;

  -- bitmap banks: data into the window, read, grant
  for bank: Bank do
    if bitmap_data[bank].valid then
      for s: Slot do
        for lane: Lane do
          if bitmap_data[bank].rows[s][lane] then
            assert occupied(s) & window[s].rows[lane].stage = BM_READ
              "bitmap data for a row that did not ask for it";
            window[s].rows[lane].result.bitmap := bitmap_value(bitmap_data[bank].word * 2 + bank);
            window[s].rows[lane].stage := DONE;
          end;
        end;
      end;
    end;
    bitmap_data[bank] := bitmap_address[bank];
    arbitrate(bank, BM_WAIT, BM_READ, bitmap_same, read);
    bitmap_address[bank] := read;
  end;

  -- translation banks: data into the window, read, grant
  clear written;
  for bank: Bank do
    if xlat_data[bank].valid then
      for s: Slot do
        for lane: Lane do
          if xlat_data[bank].rows[s][lane] then
            assert occupied(s) & window[s].rows[lane].stage = XL_READ
              "translation data for a row that did not ask for it";
            index := xlat_index(xlat_data[bank].word * 4 + bank * 2 + address(window[s].beat.codes[lane]) % 2);
            entry_match := xlat_match(xlat_data[bank].word * 4 + bank * 2 + address(window[s].beat.codes[lane]) % 2);
            window[s].rows[lane].result.match := entry_match;
            if entry_match then
              window[s].rows[lane].result.index := index;
              window[s].rows[lane].bank := index % 2;
              window[s].rows[lane].word := index / 2;
              window[s].rows[lane].stage := BM_WAIT;
              written[s][lane] := true;
            else
              window[s].rows[lane].stage := DONE;
            end;
          end;
        end;
      end;
    end;
  end;
  for s: Slot do
    for lane: Lane do
      if written[s][lane] then
        mark_same(s, lane, BM_WAIT, written, bitmap_same);
      end;
    end;
  end;
  for bank: Bank do
    xlat_data[bank] := xlat_address[bank];
    arbitrate(bank, XL_WAIT, XL_READ, xlat_same, read);
    xlat_address[bank] := read;
  end;

  -- ages of the groups already in the window
  for s: Slot do
    if occupied(s) then
      if window[s].age < RESIDENCY then
        window[s].age := window[s].age + 1;
      else
        assert complete(s) "group without its rows after its fixed age";
      end;
      if window[s].latency < LATENCY_LIMIT then
        window[s].latency := window[s].latency + 1;
      end;
    end;
  end;

  -- window write from the input register slice
  if skid_count > 0 & count < GROUPS then
    slot := (head + count) % GROUPS;
    window[slot].beat.sequence := skid[0];
    window[slot].latency := 1;
    window[slot].beat.codes[0] := code0;
    window[slot].beat.codes[1] := code1;
    if skid_count = 2 then
      skid[0] := skid[1];
    end;
    skid_count := skid_count - 1;
    count := count + 1;
    window[slot].age := 1;
    clear written;
    for lane: Lane do
      window[slot].rows[lane].result.partition_error := window[slot].beat.codes[lane] = FOREIGN;
      window[slot].rows[lane].result.match := false;
      window[slot].rows[lane].result.index := 0;
      window[slot].rows[lane].result.bitmap := 0;
      if window[slot].beat.codes[lane] = FOREIGN then
        window[slot].rows[lane].stage := DONE;
      else
        window[slot].rows[lane].stage := XL_WAIT;
        window[slot].rows[lane].bank := (address(window[slot].beat.codes[lane]) / 2) % 2;
        window[slot].rows[lane].word := address(window[slot].beat.codes[lane]) / 4;
        written[slot][lane] := true;
      end;
    end;
    for lane: Lane do
      if written[slot][lane] then
        mark_same(slot, lane, XL_WAIT, written, xlat_same);
      end;
    end;
  end;

  -- input handshake and the registered ready
  if ready & input_valid then
    assert skid_count < SKID_DEPTH "probe beat lost at the input";
    skid[skid_count] := in_flight;
    skid_count := skid_count + 1;
    in_flight := in_flight + 1;
  end;
  ready := skid_count <= 1;

  -- output slice load
  if exiting then
    assert output_count < OUTPUT_DEPTH "result beat lost at the output";
    output[output_count] := leaving;
    output_count := output_count + 1;
  end;

  tidy();
end;
end;

invariant "same-word bits follow the addresses"
  forall slot: Slot do forall lane: Lane do
    forall other_slot: Slot do forall other_lane: Lane do
      (waiting(slot, lane, XL_WAIT) & waiting(other_slot, other_lane, XL_WAIT)
       & !(slot = other_slot & lane = other_lane)
       -> xlat_same[slot][lane][other_slot][other_lane]
          = (window[slot].rows[lane].bank = window[other_slot].rows[other_lane].bank
             & window[slot].rows[lane].word = window[other_slot].rows[other_lane].word))
      & (waiting(slot, lane, BM_WAIT) & waiting(other_slot, other_lane, BM_WAIT)
         & !(slot = other_slot & lane = other_lane)
         -> bitmap_same[slot][lane][other_slot][other_lane]
            = (window[slot].rows[lane].bank = window[other_slot].rows[other_lane].bank
               & window[slot].rows[lane].word = window[other_slot].rows[other_lane].word))
    end end
  end end;

invariant "rows in a bank read are marked as reading"
  forall bank: Bank do
    forall slot: Slot do forall lane: Lane do
      (xlat_address[bank].valid & xlat_address[bank].rows[slot][lane]
       -> occupied(slot) & window[slot].rows[lane].stage = XL_READ)
      & (xlat_data[bank].valid & xlat_data[bank].rows[slot][lane]
         -> occupied(slot) & window[slot].rows[lane].stage = XL_READ)
      & (bitmap_address[bank].valid & bitmap_address[bank].rows[slot][lane]
         -> occupied(slot) & window[slot].rows[lane].stage = BM_READ)
      & (bitmap_data[bank].valid & bitmap_data[bank].rows[slot][lane]
         -> occupied(slot) & window[slot].rows[lane].stage = BM_READ)
    end end
  end;

cover "one read serves two groups"
  exists bank: Bank do
    xlat_address[bank].valid
    & (exists lane: Lane do xlat_address[bank].rows[0][lane] end)
    & (exists lane: Lane do xlat_address[bank].rows[1][lane] end)
  end;

cover "one read serves both halves of a word"
  exists bank: Bank do exists slot: Slot do
    xlat_address[bank].valid & xlat_address[bank].rows[slot][0] & xlat_address[bank].rows[slot][1]
    & address(window[slot].beat.codes[0]) != address(window[slot].beat.codes[1])
  end end;

cover "group still reading at its fixed age"
  count > 0 & window[head].age = RESIDENCY & !complete(head);

cover "input register slice holds two beats"
  skid_count = 2;

cover "output slice holds two beats"
  output_count = 2;
