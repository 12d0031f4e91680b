module isernia_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 43;
  localparam int RING_RESET_CYCLES = 4;

  localparam int SYNC_STAGES = 2;
  localparam int FIRST_ACCESS_EDGE = 4;
  localparam int LATENCY = 8;
  localparam int SETTLE_RING_CYCLES = 34;
  localparam longint PARTITION_SETTLE_CYCLES = 600;
  localparam int MAX_REBUILDS = 8;
  localparam int MAX_PRINTED = 40;
  localparam int MAX_ERRORS = 200;

  localparam logic [63:0] RESET_KEY = 64'h5DEE_CE66_D1CE_4E5B;
  localparam logic [63:0] REKEY_CONSTANT = 64'h9E37_79B9_7F4A_7C15;

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_BUILD = 2'd1;
  localparam logic [1:0] KIND_BITMAP = 2'd2;
  localparam logic [1:0] KIND_PROBE = 2'd3;
  localparam logic [3:0] OP_START = 4'd1;
  localparam logic [3:0] OP_END_OF_PART = 4'd2;

  localparam logic [7:0] REG_KEY0 = 8'h00;
  localparam logic [7:0] REG_KEY3 = 8'h03;
  localparam logic [7:0] REG_PARTITION = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h11;
  localparam logic [7:0] REG_DROPPED = 8'h12;
  localparam logic [7:0] REG_ENTRIES = 8'h13;
  localparam logic [7:0] REG_ACTIVE_KEY0 = 8'h14;

  localparam int ERR_WRONG_KIND = 0;
  localparam int ERR_UNKNOWN_COMMAND = 1;
  localparam int ERR_BUILD_ENTRY = 2;
  localparam int ERR_PROBE_ENTRY = 3;
  localparam int ERR_ZERO_KEY = 4;
  localparam int ERR_BEFORE_START = 5;

  // design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_build_tdata = '0;
  logic [1:0]   s_build_tuser = '0;
  logic         s_build_tlast = 1'b0;
  logic         s_build_tvalid = 1'b0;
  logic         s_build_tready;
  logic [63:0]  s_probe_tdata = '0;
  logic [7:0]   s_probe_tkeep = '0;
  logic         s_probe_tlast = 1'b0;
  logic         s_probe_tvalid = 1'b0;
  logic         s_probe_tready;
  logic [319:0] m_result_tdata;
  logic [39:0]  m_result_tkeep;
  logic         m_result_tlast;
  logic         m_result_tvalid;
  logic         m_result_tready = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  isernia dut (.*);

  // run control
  string   test_name = "workload";
  int      seed = 1;
  int      errors = 0;
  longint  cycle = 0;
  longint  ring_cycle = 0;
  real     period_ns = 0.943;
  real     watchdog_ns = 100000.0;
  string   waiting_for = "start";
  string   late_name = "";
  bit      trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $error("MISMATCH cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL (%0d mismatches, run stopped)", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ring clock, unrelated phase
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS = 3.217;

  initial begin
    #(RING_START_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL (watchdog)");
        $error("MISMATCH watchdog at %0t ns, waiting for %s", $realtime, waiting_for);
        $finish;
      end
    end
  end

  // hash arithmetic in GF(2^64)
  function automatic logic [63:0] gf_multiply(logic [63:0] a, logic [63:0] b);
    logic [63:0] product;
    product = '0;
    for (int i = 63; i >= 0; i--) begin
      product = {product[62:0], 1'b0} ^ (product[63] ? 64'h1B : 64'h0);
      if (b[i])
        product = product ^ a;
    end
    return product;
  endfunction

  function automatic logic [63:0] gf_inverse(logic [63:0] a);
    logic [63:0] result;
    result = 64'd1;
    for (int i = 63; i >= 0; i--) begin
      result = gf_multiply(result, result);
      if (i != 0)
        result = gf_multiply(result, a);
    end
    return result;
  endfunction

  function automatic logic [63:0] rekeyed(logic [63:0] key, int rebuilds);
    logic [63:0] result;
    result = key;
    for (int i = 0; i < rebuilds; i++)
      result = gf_multiply(result, REKEY_CONSTANT);
    return result;
  endfunction

  // load plan
  logic [63:0] plan_values [$];
  int          plan_indices [$];
  int          plan_probe_locals [$];
  logic [63:0] plan_probe_values [$];
  int          plan_match_locals [$];

  // table fill, overflow and lookup
  function automatic int table_build(logic [63:0] values [$], int indices [$], logic [63:0] key,
                                     bit ascending = 1'b0, bit lookup = 1'b0, logic [63:0] lookup_value = '0);
    logic [63:0] bucket_values [256][4];
    int          bucket_indices [256][4];
    int          fill [256];
    logic [63:0] hash;
    int          order [$];
    int          first;
    int          second;
    int          target;
    int          item;
    foreach (fill[b])
      fill[b] = 0;
    for (int i = 0; i < values.size(); i++)
      order.push_back(i);
    if (ascending)
      order.sort() with (indices[item]);
    for (int i = 0; i < order.size(); i++) begin
      item = order[i];
      hash = gf_multiply(values[item], key);
      first = int'(hash[7:0]);
      second = int'(hash[15:8]);
      target = (fill[first] <= fill[second]) ? first : second;
      if (fill[target] == 4)
        return lookup ? -1 : i;
      bucket_values[target][fill[target]] = values[item];
      bucket_indices[target][fill[target]] = indices[item];
      fill[target]++;
    end
    if (!lookup)
      return -1;
    hash = gf_multiply(lookup_value, key);
    first = int'(hash[7:0]);
    second = int'(hash[15:8]);
    for (int way = 0; way < fill[first]; way++)
      if (bucket_values[first][way] == lookup_value)
        return bucket_indices[first][way];
    for (int way = 0; way < fill[second]; way++)
      if (bucket_values[second][way] == lookup_value)
        return bucket_indices[second][way];
    return -1;
  endfunction

  // rebuild count, -1 where the insert order matters
  function automatic int predict_rebuilds(logic [63:0] values [$], int indices [$], logic [63:0] key);
    logic [63:0] step_key;
    bit          ascending_fits;
    bit          stream_fits;
    step_key = key;
    if (table_build(values, indices, step_key) < 0)
      return 0;
    for (int rebuild = 1; rebuild <= MAX_REBUILDS; rebuild++) begin
      step_key = gf_multiply(step_key, REKEY_CONSTANT);
      stream_fits = (table_build(values, indices, step_key) < 0);
      ascending_fits = (table_build(values, indices, step_key, 1'b1) < 0);
      if (ascending_fits && stream_fits)
        return rebuild;
      if (ascending_fits || stream_fits)
        return -1;
    end
    return MAX_REBUILDS + 1;
  endfunction

  // load sequence reference
  typedef struct {
    logic [319:0] data;
    logic [319:0] alternate;
    bit           has_alternate;
    logic [39:0]  keep;
    logic         last;
    longint       accepted;
    bit           strict;
  } result_t;

  result_t result_queue [$];

  typedef enum int {PHASE_DISCARD, PHASE_BUILD, PHASE_BITMAP, PHASE_PROBE, PHASE_READY} phase_t;

  phase_t      phase = PHASE_DISCARD;
  int          load_id = 0;
  bit          load_failed = 1'b0;
  int          load_rebuilds = -1;
  int          start_predictions [$];
  bit          batch_open = 1'b0;
  bit          batch_cut = 1'b0;
  longint      core_release_cycle = 0;
  bit          first_access_after_reset = 1'b0;
  logic [63:0] start_key = RESET_KEY;
  logic [4:0]  load_partition = '0;
  logic [15:0] model_errors = '0;
  bit          zero_key_error = 1'b0;
  int          model_dropped = 0;
  int          model_entries = 0;
  longint      start_cycle = 0;
  int          starts_seen = 0;
  int          starts_since_reset = 0;
  int          starts_queued = 0;

  // A start command taken on the build stream takes effect once the probe side
  // is idle, which can be after probe beats taken behind it. Those beats are
  // answered by the load before it: its phase, id, failure flag and partition
  // are kept here, and its dictionary stays until the first build-stream beat
  // after the start command, which the block takes only once the start has
  // taken effect.
  bit          start_waiting = 1'b0;
  phase_t      waiting_phase = PHASE_DISCARD;
  int          waiting_load_id = 0;
  bit          waiting_failed = 1'b0;
  logic [4:0]  waiting_partition = '0;
  longint      last_probe_cycle = 0;
  bit          last_probe_waiting = 1'b0;

  logic [63:0] model_bitmap [512];
  bit          model_probe_used [2048];
  logic [63:0] model_probe_value [2048];
  int          model_value_index [logic [63:0]];
  bit          model_value_duplicate [logic [63:0]];
  int          duplicate_answer [logic [63:0]];

  // ring-side configuration
  logic [15:0] staged_key [4];
  logic [63:0] programmed_key = RESET_KEY;
  logic [4:0]  partition = '0;
  logic [4:0]  previous_partition = '0;
  longint      partition_changed = -100000;

  function automatic void clear_dictionary();
    foreach (model_bitmap[i])
      model_bitmap[i] = '0;
    foreach (model_probe_used[i]) begin
      model_probe_used[i] = 1'b0;
      model_probe_value[i] = '0;
    end
    model_value_index.delete();
    model_value_duplicate.delete();
  endfunction

  function automatic void model_drop(int reason);
    model_errors[reason] = 1'b1;
    if (model_dropped < 65535)
      model_dropped++;
  endfunction

  function automatic void model_start();
    if (batch_cut)
      fail("start command accepted while a probe batch cut by a core reset is open");
    start_waiting = 1'b1;
    waiting_phase = phase;
    waiting_load_id = load_id;
    waiting_failed = load_failed;
    waiting_partition = load_partition;
    load_id = (load_id + 1) % 16;
    starts_seen++;
    starts_since_reset++;
    phase = PHASE_BUILD;
    load_failed = 1'b0;
    load_rebuilds = (start_predictions.size() != 0) ? start_predictions.pop_front() : -1;
    model_entries = 0;
    start_key = programmed_key;
    load_partition = partition;
    start_cycle = cycle;
  endfunction

  // the start command has taken effect by the first build-stream beat behind it
  function automatic void model_start_effect();
    if (batch_open)
      fail("first build-stream beat after a start command taken while a probe batch is open");
    if (result_queue.size() != 0)
      fail($sformatf("first build-stream beat after a start command taken with %0d result beats still to leave",
                     result_queue.size()));
    start_waiting = 1'b0;
    clear_dictionary();
  endfunction

  function automatic void model_end_part();
    case (phase)
      PHASE_BUILD: begin
        phase = PHASE_BITMAP;
        load_failed = (load_rebuilds > MAX_REBUILDS);
      end
      PHASE_BITMAP: phase = PHASE_PROBE;
      default: phase = PHASE_READY;
    endcase
  endfunction

  function automatic logic [1:0] phase_kind();
    case (phase)
      PHASE_BUILD: return KIND_BUILD;
      PHASE_BITMAP: return KIND_BITMAP;
      PHASE_PROBE: return KIND_PROBE;
      default: return KIND_COMMAND;
    endcase
  endfunction

  function automatic void model_build_beat(logic [1:0] kind, logic [127:0] data, logic last);
    logic [3:0]  opcode;
    logic [15:0] code;
    logic [63:0] value;
    bit          bad_build_code;
    opcode = data[3:0];
    code = data[79:64];
    value = data[63:0];
    bad_build_code = (code[15:14] != 2'b00 || code[13:9] != load_partition);
    if (start_waiting)
      model_start_effect();
    if (kind == KIND_COMMAND && opcode == OP_START) begin
      if (phase == PHASE_DISCARD || phase == PHASE_READY)
        model_start();
      else
        model_drop(ERR_WRONG_KIND);
      return;
    end
    if (phase == PHASE_DISCARD) begin
      model_drop(ERR_BEFORE_START);
      return;
    end
    if (kind == KIND_COMMAND) begin
      if (opcode == OP_END_OF_PART && phase != PHASE_READY && data[9:8] == phase_kind())
        model_end_part();
      else
        model_drop(ERR_UNKNOWN_COMMAND);
      return;
    end
    if (phase == PHASE_READY || kind != phase_kind()) begin
      model_drop(ERR_WRONG_KIND);
      return;
    end

    // drained beats of a failed load
    if (load_failed) begin
      if (model_dropped < 65535)
        model_dropped++;
    end else begin
      case (phase)
        PHASE_BUILD: begin
          if (bad_build_code) begin
            model_drop(ERR_BUILD_ENTRY);
          end else begin
            if (model_value_index.exists(value))
              model_value_duplicate[value] = 1'b1;
            else
              model_value_index[value] = int'(code[8:0]);
            model_entries++;
          end
        end
        PHASE_BITMAP: begin
          if (bad_build_code)
            model_drop(ERR_BUILD_ENTRY);
          else
            model_bitmap[code[8:0]] = value;
        end
        default: begin
          if (code[15:11] != load_partition) begin
            model_drop(ERR_PROBE_ENTRY);
          end else begin
            model_probe_used[code[10:0]] = 1'b1;
            model_probe_value[code[10:0]] = value;
          end
        end
      endcase
    end
    if (last)
      model_end_part();
  endfunction

  function automatic logic [79:0] expected_row(logic [15:0] code, logic [4:0] slice_partition);
    logic [79:0] row;
    logic [63:0] value;
    int          index;
    row = '0;
    row[79:76] = 4'(load_id);
    row[74] = (code[15:11] != slice_partition);
    row[75] = load_failed;
    // probe-side entries are taken only for the load's partition, so a code
    // of another partition has none, whatever PARTITION holds now
    if (!row[74] && !row[75] && code[15:11] == load_partition && model_probe_used[code[10:0]]) begin
      value = model_probe_value[code[10:0]];
      if (model_value_index.exists(value)) begin
        index = model_value_index[value];
        if (model_value_duplicate.exists(value)) begin
          if (duplicate_answer.exists(value))
            index = duplicate_answer[value];
          else
            fail("bench probed a duplicate build value without a predicted answer");
        end
        row[73] = 1'b1;
        row[72:64] = 9'(index);
        row[63:0] = model_bitmap[index];
      end
    end
    return row;
  endfunction

  bit      strict_latency = 1'b1;
  bit      pipeline_late = 1'b0;
  longint  strict_beats = 0;
  longint  probe_first_handshake = -1;
  longint  probe_last_handshake = -1;
  longint  codes_accepted = 0;
  longint  beats_accepted = 0;
  longint  beats_discarded = 0;
  int      last_latency = 0;
  bit      last_strict = 1'b0;
  int      worst_latency = 0;

  function automatic void measure_reset();
    probe_first_handshake = -1;
    probe_last_handshake = -1;
    codes_accepted = 0;
    worst_latency = 0;
  endfunction

  // bank conflicts within a group
  function automatic bit bank_conflict(logic [63:0] data, logic [7:0] keep, logic [319:0] rows);
    logic [15:0] code_a;
    logic [15:0] code_b;
    logic [79:0] row_a;
    logic [79:0] row_b;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        if (keep[2*a +: 2] != 2'b11 || keep[2*b +: 2] != 2'b11)
          continue;
        code_a = data[16*a +: 16];
        code_b = data[16*b +: 16];
        if (code_a[2:1] == code_b[2:1] && code_a[10:3] != code_b[10:3])
          return 1'b1;
        row_a = rows[80*a +: 80];
        row_b = rows[80*b +: 80];
        if (row_a[73] && row_b[73] && row_a[65:64] == row_b[65:64] && row_a[72:66] != row_b[72:66])
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // the bypassed synchronizer opens the ports two edges earlier in test mode
  function automatic int first_access_edge();
    return test_mode ? FIRST_ACCESS_EDGE - SYNC_STAGES : FIRST_ACCESS_EDGE;
  endfunction

  function automatic void model_probe_beat(logic [63:0] data, logic [7:0] keep, logic last);
    result_t expected;
    logic [15:0] code;
    phase_t      answer_phase;
    int          next_load_id;
    bit          next_failed;
    logic [4:0]  next_partition;
    answer_phase = start_waiting ? waiting_phase : phase;
    last_probe_cycle = cycle;
    last_probe_waiting = start_waiting;
    if (answer_phase == PHASE_DISCARD) begin
      beats_discarded++;
      if (first_access_after_reset && cycle != core_release_cycle + first_access_edge())
        fail($sformatf("first probe beat after the core reset taken at edge %0d after rst_n rose, expected %0d",
                       cycle - core_release_cycle, first_access_edge()));
      first_access_after_reset = 1'b0;
      batch_open = !last;
      if (last)
        batch_cut = 1'b0;
      return;
    end
    if (answer_phase != PHASE_READY) begin
      fail("probe beat accepted while a load is in progress");
      return;
    end
    if (batch_cut)
      fail("probe beat of a batch cut by a core reset answered from the next load");
    // a beat taken while a start command waits is answered by the load before it
    next_load_id = load_id;
    next_failed = load_failed;
    next_partition = load_partition;
    if (start_waiting) begin
      load_id = waiting_load_id;
      load_failed = waiting_failed;
      load_partition = waiting_partition;
    end
    expected.data = '0;
    expected.alternate = '0;
    expected.keep = '0;
    for (int lane = 0; lane < 4; lane++) begin
      code = data[16*lane +: 16];
      if (keep[2*lane +: 2] == 2'b11) begin
        expected.data[80*lane +: 80] = expected_row(code, partition);
        expected.alternate[80*lane +: 80] = expected_row(code, previous_partition);
        expected.keep[10*lane +: 10] = '1;
        codes_accepted++;
      end
    end
    load_id = next_load_id;
    load_failed = next_failed;
    load_partition = next_partition;
    expected.has_alternate = (cycle - partition_changed) < PARTITION_SETTLE_CYCLES;
    expected.last = last;
    expected.accepted = cycle;

    // fixed latency unless a group waited
    expected.strict = strict_latency && !pipeline_late && !bank_conflict(data, keep, expected.data);
    if (!expected.strict)
      pipeline_late = 1'b1;
    if (expected.strict)
      strict_beats++;
    result_queue.push_back(expected);
    beats_accepted++;
    if (probe_first_handshake < 0)
      probe_first_handshake = cycle;
    probe_last_handshake = cycle;
    batch_open = !last;
    if (last)
      batch_cut = 1'b0;
  endfunction

  function automatic string row_text(logic [79:0] row);
    return $sformatf("load %0d failed %b partition %b match %b index %0d bitmap %h",
                     row[79:76], row[75], row[74], row[73], row[72:64], row[63:0]);
  endfunction

  // result checks
  bit           result_held = 1'b0;
  logic [319:0] held_data = '0;
  logic [39:0]  held_keep = '0;
  logic         held_last = 1'b0;
  bit           result_seen = 1'b0;
  longint       result_first_valid = 0;

  function automatic void compare_result(result_t expected);
    bit data_ok;
    data_ok = (m_result_tdata === expected.data) ||
              (expected.has_alternate && m_result_tdata === expected.alternate);
    if (!data_ok || m_result_tkeep !== expected.keep || m_result_tlast !== expected.last) begin
      fail($sformatf("result beat of the probe beat accepted at cycle %0d: keep %h last %b, expected keep %h last %b",
                     expected.accepted, m_result_tkeep, m_result_tlast, expected.keep, expected.last));
      for (int lane = 0; lane < 4; lane++)
        if (m_result_tdata[80*lane +: 80] !== expected.data[80*lane +: 80])
          $display("  lane %0d seen     %s\n  lane %0d expected %s", lane, row_text(m_result_tdata[80*lane +: 80]),
                   lane, row_text(expected.data[80*lane +: 80]));
    end
  endfunction

  function automatic void check_result();
    result_t expected;
    int      latency;
    if (result_held) begin
      if (m_result_tvalid !== 1'b1)
        fail("m_result_tvalid fell before its beat was taken");
      else if (m_result_tdata !== held_data || m_result_tkeep !== held_keep || m_result_tlast !== held_last)
        fail("result beat changed while m_result_tready was low");
    end
    if (m_result_tvalid === 1'b1) begin
      if (!result_seen) begin
        result_seen = 1'b1;
        result_first_valid = cycle;
        if (result_queue.size() == 0)
          fail("result beat without an accepted probe beat");
      end
      if (m_result_tready && result_queue.size() != 0) begin
        expected = result_queue.pop_front();
        compare_result(expected);
        latency = int'(result_first_valid - 1 - expected.accepted);
        last_latency = latency;
        last_strict = expected.strict;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency < LATENCY)
          fail($sformatf("result beat valid %0d cycles after its probe beat, earlier than %0d", latency, LATENCY));
        if (expected.strict && latency != LATENCY)
          fail($sformatf("result beat valid %0d cycles after its probe beat at cycle %0d, expected %0d",
                         latency, expected.accepted, LATENCY));
      end
      if (m_result_tready)
        result_seen = 1'b0;
    end
    if (result_queue.size() == 0)
      pipeline_late = 1'b0;
    else if (!m_result_tready)
      pipeline_late = 1'b1;
    result_held = (m_result_tvalid === 1'b1) && !m_result_tready;
    held_data = m_result_tdata;
    held_keep = m_result_tkeep;
    held_last = m_result_tlast;
  endfunction

  // stream sources
  typedef struct packed {
    logic [1:0]   kind;
    logic [127:0] data;
    logic         last;
  } build_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } probe_beat_t;

  build_beat_t build_queue [$];
  probe_beat_t probe_queue [$];
  int          build_gap_percent = 0;
  int          probe_gap_percent = 0;
  int          ready_percent = 100;
  bit          ready_stalls = 1'b0;
  int          build_gap = 0;
  int          probe_gap = 0;
  int          ready_low_run = 0;
  longint      build_handshakes = 0;
  bit          flush_requested = 1'b0;
  longint      probe_handshakes = 0;

  function automatic int random_percent();
    return int'($urandom % 100);
  endfunction

  task automatic drive_sources();
    if (flush_requested) begin
      flush_requested = 1'b0;
      s_build_tvalid <= 1'b0;
      s_probe_tvalid <= 1'b0;
      return;
    end
    if (s_build_tvalid && s_build_tready) begin
      if (build_queue.size() != 0)
        void'(build_queue.pop_front());
      build_handshakes++;
      if (build_gap_percent > 0 && random_percent() < build_gap_percent)
        build_gap = 1 + int'($urandom % 4);
    end
    if (!s_build_tvalid || s_build_tready) begin
      if (build_gap > 0) begin
        build_gap--;
        s_build_tvalid <= 1'b0;
      end else if (build_queue.size() != 0) begin
        s_build_tvalid <= 1'b1;
        s_build_tuser <= build_queue[0].kind;
        s_build_tdata <= build_queue[0].data;
        s_build_tlast <= build_queue[0].last;
      end else begin
        s_build_tvalid <= 1'b0;
      end
    end

    if (s_probe_tvalid && s_probe_tready) begin
      if (probe_queue.size() != 0)
        void'(probe_queue.pop_front());
      probe_handshakes++;
      if (probe_gap_percent > 0 && random_percent() < probe_gap_percent)
        probe_gap = 1 + int'($urandom % 4);
    end
    if (!s_probe_tvalid || s_probe_tready) begin
      if (probe_gap > 0) begin
        probe_gap--;
        s_probe_tvalid <= 1'b0;
      end else if (probe_queue.size() != 0) begin
        s_probe_tvalid <= 1'b1;
        s_probe_tdata <= probe_queue[0].data;
        s_probe_tkeep <= probe_queue[0].keep;
        s_probe_tlast <= probe_queue[0].last;
      end else begin
        s_probe_tvalid <= 1'b0;
      end
    end

    if (ready_percent >= 100) begin
      m_result_tready <= 1'b1;
    end else if (ready_low_run > 0) begin
      ready_low_run--;
      m_result_tready <= 1'b0;
    end else begin
      if (ready_stalls && random_percent() < 2)
        ready_low_run = 8 + int'($urandom % 24);
      m_result_tready <= (random_percent() < ready_percent);
    end
  endtask

  // core clock domain
  logic [SYNC_STAGES-1:0] core_sync = '1;
  bit core_pin_previous = 1'b0;
  bit core_checking = 1'b0;
  logic [SYNC_STAGES-1:0] ring_pin_sync = '1;

  // an open batch is kept through a core reset alone
  function automatic void model_core_reset();
    phase = PHASE_DISCARD;
    start_waiting = 1'b0;
    load_id = 0;
    load_failed = 1'b0;
    batch_cut = batch_open;
    model_errors = '0;
    model_dropped = 0;
    model_entries = 0;
    starts_since_reset = 0;
    load_rebuilds = -1;
    clear_dictionary();
    result_queue.delete();
  endfunction

  always @(posedge clk) begin
    bit reset_now;
    bit ignore;
    cycle = cycle + 1;
    reset_now = test_mode ? !rst_n : !core_sync[SYNC_STAGES-1];
    ignore = !rst_n || reset_now;
    if (!rst_n && core_pin_previous)
      model_core_reset();

    // both resets at once close the batch
    if (reset_now && !ring_pin_sync[SYNC_STAGES-1]) begin
      batch_open = 1'b0;
      batch_cut = 1'b0;
    end

    // Ports closed in reset, from the first edge at which the design's reset
    // is in effect: the third rising edge after rst_n falls, or in test mode
    // every edge with rst_n low. A beat transferred at such an edge is lost
    // by the block and fails here.
    if (reset_now) begin
      if (s_build_tvalid && s_build_tready === 1'b1)
        fail("build beat transferred at an edge at which the core is in reset");
      else if (s_build_tready !== 1'b0)
        fail("s_build_tready high while the core is in reset");
      if (s_probe_tvalid && s_probe_tready === 1'b1)
        fail("probe beat transferred at an edge at which the core is in reset");
      else if (s_probe_tready !== 1'b0)
        fail("s_probe_tready high while the core is in reset");
      if (m_result_tvalid !== 1'b0 && m_result_tready)
        fail("result beat transferred at an edge at which the core is in reset");
      else if (m_result_tvalid !== 1'b0)
        fail("m_result_tvalid high while the core is in reset");
    end

    if (ignore) begin
      result_queue.delete();
      result_held = 1'b0;
      result_seen = 1'b0;
      pipeline_late = 1'b0;
    end else begin
      if (core_checking && $isunknown({s_build_tready, s_probe_tready, m_result_tvalid}))
        fail("a control output of the core is unknown after reset");
      if (core_checking && phase != PHASE_DISCARD && phase != PHASE_READY && !start_waiting &&
          cycle > start_cycle + 3 && s_probe_tready === 1'b1)
        fail("s_probe_tready high during a load");
      if (trace && s_build_tvalid && s_build_tready === 1'b1)
        $display("cycle %0d build beat kind %0d last %b data %h, phase %s", cycle, s_build_tuser, s_build_tlast,
                 s_build_tdata[79:0], phase.name());
      if (trace && s_probe_tvalid && s_probe_tready === 1'b1)
        $display("cycle %0d probe beat keep %h last %b data %h", cycle, s_probe_tkeep, s_probe_tlast, s_probe_tdata);
      if (s_build_tvalid && s_build_tready === 1'b1)
        model_build_beat(s_build_tuser, s_build_tdata, s_build_tlast);
      if (s_probe_tvalid && s_probe_tready === 1'b1)
        model_probe_beat(s_probe_tdata, s_probe_tkeep, s_probe_tlast);
      check_result();
      core_checking = 1'b1;
    end

    drive_sources();
    core_sync = {core_sync[SYNC_STAGES-2:0], rst_n};
    ring_pin_sync = {ring_pin_sync[SYNC_STAGES-2:0], ring_rst_n};
    core_pin_previous = rst_n;
  end

  // ring clock domain
  logic [SYNC_STAGES-1:0] ring_sync = '1;
  bit          ring_pin_previous = 1'b0;
  bit          ring_checking = 1'b0;
  bit          ring_expect_valid = 1'b0;
  logic [15:0] ring_expect_data = '0;
  bit          ring_expect_read = 1'b0;
  bit          ring_in_previous = 1'b0;
  bit          frame_acts = 1'b0;
  bit          frame_reads = 1'b0;
  logic [15:0] ring_read_value = '0;
  int          ring_read_count = 0;
  bit          staged_known [4];

  function automatic void model_ring_reset();
    programmed_key = RESET_KEY;
    foreach (staged_known[i]) begin
      staged_key[i] = RESET_KEY[16*i +: 16];
      staged_known[i] = 1'b1;
    end
    zero_key_error = 1'b0;
    previous_partition = partition;
    partition = '0;
    partition_changed = cycle;
  endfunction

  always @(posedge ring_clk) begin
    bit reset_now;
    bit ignore;
    ring_cycle = ring_cycle + 1;
    reset_now = test_mode ? !ring_rst_n : !ring_sync[SYNC_STAGES-1];
    ignore = !ring_rst_n || reset_now;
    if (!ring_rst_n && ring_pin_previous)
      model_ring_reset();
    // ring_out_valid low from the first edge at which the node's reset is in
    // effect: the third rising edge after ring_rst_n falls, or in test mode
    // every edge with ring_rst_n low
    if (reset_now && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring node is in reset");

    if (ignore) begin
      ring_expect_valid = 1'b0;
      ring_expect_read = 1'b0;
      ring_in_previous = 1'b0;
    end else begin
      if (ring_checking) begin
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid unknown after reset");
        else if (ring_out_valid != ring_expect_valid)
          fail($sformatf("ring_out_valid %b, expected %b one ring cycle after ring_in_valid", ring_out_valid, ring_expect_valid));
        else if (ring_expect_valid && ring_expect_read) begin
          ring_read_value = ring_out_data;
          ring_read_count++;
        end else if (ring_expect_valid && ring_out_data !== ring_expect_data)
          fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expect_data));
      end
      ring_checking = 1'b1;
      ring_expect_valid = ring_in_valid;
      ring_expect_read = 1'b0;
      if (ring_in_valid && !ring_in_previous) begin
        ring_expect_data = {ring_in_data[15], ring_in_data[14:10] - 5'd1, ring_in_data[9:0]};
        frame_acts = (ring_in_data[14:10] == 5'd0);
        frame_reads = !ring_in_data[15];
      end else if (ring_in_valid) begin
        ring_expect_data = ring_in_data;
        ring_expect_read = frame_acts && frame_reads;
      end
      ring_in_previous = ring_in_valid;
    end

    ring_sync = {ring_sync[SYNC_STAGES-2:0], ring_rst_n};
    ring_pin_previous = ring_rst_n;
  end

  function automatic void model_ring_write(logic [7:0] address, logic [15:0] data);
    logic [63:0] key;
    case (address)
      8'h00, 8'h01, 8'h02: begin
        staged_key[address[1:0]] = data;
        staged_known[address[1:0]] = 1'b1;
      end
      8'h03: begin
        staged_key[3] = data;
        staged_known[3] = 1'b1;
        key = {staged_key[3], staged_key[2], staged_key[1], staged_key[0]};
        if (!(staged_known[0] && staged_known[1] && staged_known[2]))
          fail("bench committed a key with unknown staged words");
        if (key == '0)
          zero_key_error = 1'b1;
        else
          programmed_key = key;
      end
      8'h04: begin
        previous_partition = partition;
        partition = data[4:0];
        partition_changed = cycle;
      end
      8'h05: begin
        if (data[0]) begin
          model_errors = '0;
          zero_key_error = 1'b0;
          model_dropped = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // Ring words change 1 ns after the edge, because Verilator can let a nonblocking assignment made
  // by a task reach the flip-flops at that same edge. One process drives every frame.
  int          ring_requests = 0;
  int          ring_completions = 0;
  logic        request_write = 1'b0;
  logic [4:0]  request_hop = '0;
  logic [7:0]  request_address = '0;
  logic [15:0] request_data = '0;
  bit          request_checked = 1'b1;
  logic [15:0] request_value = '0;

  initial begin
    int reads_before;
    forever begin
      @(posedge ring_clk);
      if (ring_requests == ring_completions)
        continue;
      reads_before = ring_read_count;
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = {request_write, request_hop, 2'b00, request_address};
      @(posedge ring_clk);
      #1.0;
      ring_in_data = request_data;
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
      request_value = '0;
      if (!request_write && request_hop == 5'd0) begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        if (request_checked && ring_read_count != reads_before + 1)
          fail($sformatf("no data returned for a read of register %h", request_address));
        request_value = ring_read_value;
      end
      if (request_write && request_hop == 5'd0 && request_checked)
        model_ring_write(request_address, request_data);
      ring_completions++;
    end
  end

  // one frame, unchecked where a reset cuts it
  task automatic ring_frame(logic write, logic [4:0] hop, logic [7:0] address, logic [15:0] data,
                            output logic [15:0] value, input bit checked = 1'b1);
    wait (ring_requests == ring_completions);
    request_write = write;
    request_hop = hop;
    request_address = address;
    request_data = data;
    request_checked = checked;
    ring_requests++;
    wait (ring_requests == ring_completions);
    value = request_value;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    ring_frame(1'b1, 5'd0, address, data, unused);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_frame(1'b0, 5'd0, address, 16'($urandom), value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic write_key(logic [63:0] key);
    for (int word = 0; word < 4; word++)
      ring_write(REG_KEY0 + 8'(word), key[16*word +: 16]);
  endtask

  task automatic read_active_key(output logic [63:0] key);
    logic [15:0] word_value;
    for (int word = 0; word < 4; word++) begin
      ring_read(REG_ACTIVE_KEY0 + 8'(word), word_value);
      key[16*word +: 16] = word_value;
    end
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic settle();
    wait_ring_cycles(SETTLE_RING_CYCLES);
  endtask

  task automatic wait_build_sent();
    waiting_for = "the build stream";
    while (build_queue.size() != 0 || s_build_tvalid)
      @(posedge clk);
  endtask

  // a start has taken effect once s_probe_tready falls
  task automatic wait_started();
    waiting_for = "a start command";
    while (starts_seen < starts_queued)
      @(posedge clk);
    while (s_probe_tready !== 1'b0 && phase != PHASE_READY)
      @(posedge clk);
  endtask

  task automatic wait_loaded();
    waiting_for = "the end of a load";
    while (phase != PHASE_READY || s_probe_tready !== 1'b1)
      @(posedge clk);
  endtask

  task automatic wait_results();
    waiting_for = "result beats";
    while (probe_queue.size() != 0 || s_probe_tvalid || result_queue.size() != 0)
      @(posedge clk);
    wait_cycles(4);
  endtask

  // resets
  function automatic real core_offset();
    return period_ns * (0.1 + 0.8 * ($urandom % 1000) / 1000.0);
  endfunction

  function automatic real ring_offset();
    return 1.0 + 8.0 * ($urandom % 1000) / 1000.0;
  endfunction

  // late synchronizers
  bit late_core = 1'b0;
  bit late_ring = 1'b0;
  bit run_late_core = 1'b0;
  bit run_late_ring = 1'b0;

  // time since the last rising edge of ring_clk
  function automatic real ring_position(realtime instant);
    real since;
    since = instant - RING_START_NS - RING_PERIOD_NS / 2.0;
    return since - RING_PERIOD_NS * $floor(since / RING_PERIOD_NS);
  endfunction

  // no ring_clk edge from the instant to one clk period later
  function automatic bit ring_clear(realtime instant);
    real position;
    position = ring_position(instant);
    return position > 0.01 && position + period_ns < RING_PERIOD_NS - 0.01;
  endfunction

  function automatic void set_core_pin(logic value);
    rst_n = value;
    if (value)
      core_release_cycle = cycle;
  endfunction

  // A synchronizer that resolves one edge late is modelled at its pin, which then changes one clk
  // period later. In test mode rst_n also reaches the core directly, so it is never moved there.
  task automatic drive_core_pin(logic value);
    if (late_core && !test_mode) begin
      fork
        begin
          #(period_ns);
          set_core_pin(value);
        end
      join_none
    end else begin
      set_core_pin(value);
    end
  endtask

  // The ring pin also feeds the ring domain, which sees no difference only while the move crosses no
  // ring_clk edge.
  task automatic drive_ring_pin(logic value);
    if (late_ring) begin
      if (!ring_clear($realtime))
        fail("bench would move the ring reset pin of a late synchronizer across a ring_clk edge");
      fork
        begin
          #(period_ns);
          ring_rst_n = value;
        end
      join_none
    end else begin
      ring_rst_n = value;
    end
  endtask

  // A pin rises no earlier than its whole number of cycles after it fell, so that a pulse is never
  // shorter than the minimum even when the release lands earlier in its cycle than the fall.
  task automatic release_core_reset(realtime fall, int cycles);
    repeat (cycles) @(posedge clk);
    #(core_offset());
    if ($realtime < fall + cycles * period_ns)
      #(fall + cycles * period_ns - $realtime);
    drive_core_pin(1'b1);
  endtask

  task automatic release_ring_reset(realtime fall, int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(ring_offset());
    if ($realtime < fall + cycles * RING_PERIOD_NS)
      #(fall + cycles * RING_PERIOD_NS - $realtime);
    drive_ring_pin(1'b1);
  endtask

  task automatic core_reset_pulse(int cycles);
    realtime fall;
    @(posedge clk);
    #(core_offset());
    drive_core_pin(1'b0);
    fall = $realtime;
    release_core_reset(fall, cycles);
  endtask

  task automatic ring_reset_pulse(int cycles);
    realtime fall;
    @(posedge ring_clk);
    #(ring_offset());
    drive_ring_pin(1'b0);
    fall = $realtime;
    release_ring_reset(fall, cycles);
  endtask

  // both pins fall together and each rises after its own minimum
  task automatic both_resets();
    realtime fall;
    drive_core_pin(1'b0);
    drive_ring_pin(1'b0);
    fall = $realtime;
    fork
      release_core_reset(fall, CORE_RESET_CYCLES);
      release_ring_reset(fall, RING_RESET_CYCLES);
    join
  endtask

  task automatic reset_all();
    both_resets();
    wait_ring_cycles(SYNC_STAGES + 1);
  endtask

  // host side reset with the block
  function automatic void flush_sources();
    build_queue.delete();
    probe_queue.delete();
    start_predictions.delete();
    starts_queued = starts_seen;
    build_gap = 0;
    probe_gap = 0;
    flush_requested = 1'b1;
  endfunction

  // beats
  function automatic logic [15:0] build_code(int index);
    return {2'b00, partition, 9'(index)};
  endfunction

  function automatic logic [15:0] probe_code(int local_address);
    return {partition, 11'(local_address)};
  endfunction

  function automatic logic [4:0] other_partition();
    return partition ^ 5'(1 + $urandom % 31);
  endfunction

  function automatic void push_build(logic [1:0] kind, logic [127:0] data, logic last);
    build_beat_t beat;
    beat.kind = kind;
    beat.data = data;
    beat.last = last;
    build_queue.push_back(beat);
  endfunction

  function automatic void push_command(logic [3:0] opcode, logic last, logic [1:0] part = 2'd0);
    push_build(KIND_COMMAND, {118'd0, part, 4'd0, opcode}, last);
  endfunction

  // predicted rebuilds, above MAX_REBUILDS for a failure
  function automatic void push_start(int rebuilds);
    push_command(OP_START, 1'b0);
    start_predictions.push_back(rebuilds);
    starts_queued++;
  endfunction

  function automatic void push_end_of_part(logic [1:0] part, logic last = 1'b1);
    push_command(OP_END_OF_PART, last, part);
  endfunction

  function automatic void push_entry(logic [1:0] kind, logic [15:0] code, logic [63:0] value, logic last);
    push_build(kind, {48'd0, code, value}, last);
  endfunction

  function automatic void push_empty_load();
    push_start(0);
    push_end_of_part(KIND_BUILD);
    push_end_of_part(KIND_BITMAP, 1'b0);
    push_end_of_part(KIND_PROBE);
  endfunction

  function automatic void push_probe(logic [15:0] code0, logic [15:0] code1, logic [15:0] code2, logic [15:0] code3,
                                     logic [3:0] lanes, logic last);
    probe_beat_t beat;
    beat.data = {code3, code2, code1, code0};
    beat.keep = {{2{lanes[3]}}, {2{lanes[2]}}, {2{lanes[1]}}, {2{lanes[0]}}};
    beat.last = last;
    probe_queue.push_back(beat);
  endfunction

  // dictionaries
  bit value_taken [logic [63:0]];

  function automatic logic [63:0] random_value();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] fresh_value();
    logic [63:0] value;
    do
      value = random_value();
    while (value_taken.exists(value));
    value_taken[value] = 1'b1;
    return value;
  endfunction

  function automatic logic [63:0] random_key();
    logic [63:0] key;
    do
      key = random_value();
    while (key == '0);
    return key;
  endfunction

  function automatic void shuffle(ref int items [$]);
    int other;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = int'($urandom % (i + 1));
      swap = items[i];
      items[i] = items[other];
      items[other] = swap;
    end
  endfunction

  function automatic void range_list(ref int items [$], input int count);
    items.delete();
    for (int i = 0; i < count; i++)
      items.push_back(i);
  endfunction

  function automatic void plan_clear();
    plan_values.delete();
    plan_indices.delete();
    plan_probe_locals.delete();
    plan_probe_values.delete();
    plan_match_locals.delete();
  endfunction

  // random build values
  function automatic void plan_build_random(int count);
    int indices [$];
    range_list(indices, 512);
    shuffle(indices);
    for (int i = 0; i < count; i++) begin
      plan_values.push_back(fresh_value());
      plan_indices.push_back(indices[i]);
    end
  endfunction

  // random probe entries
  function automatic void plan_probe_random(int count, int match_count, bit code_order = 1'b0);
    int locals [$];
    int sources [$];
    range_list(locals, 2048);
    shuffle(locals);
    while (locals.size() > count)
      void'(locals.pop_back());
    if (code_order)
      locals.sort();
    range_list(sources, plan_values.size());
    shuffle(sources);
    for (int i = 0; i < count; i++) begin
      plan_probe_locals.push_back(locals[i]);
      if (i < match_count) begin
        plan_probe_values.push_back(plan_values[sources[i]]);
        plan_match_locals.push_back(locals[i]);
      end else begin
        plan_probe_values.push_back(fresh_value());
      end
    end
  endfunction

  // one probe entry per build value
  function automatic void plan_probe_all(int extra);
    int locals [$];
    range_list(locals, 2048);
    shuffle(locals);
    for (int i = 0; i < plan_values.size() + extra; i++) begin
      plan_probe_locals.push_back(locals[i]);
      if (i < plan_values.size()) begin
        plan_probe_values.push_back(plan_values[i]);
        plan_match_locals.push_back(locals[i]);
      end else begin
        plan_probe_values.push_back(fresh_value());
      end
    end
  endfunction

  function automatic void plan_load();
    int order [$];
    push_start(predict_rebuilds(plan_values, plan_indices, programmed_key));
    for (int i = 0; i < plan_values.size(); i++)
      push_entry(KIND_BUILD, build_code(plan_indices[i]), plan_values[i], i == plan_values.size() - 1);
    if (plan_values.size() == 0)
      push_end_of_part(KIND_BUILD);
    range_list(order, plan_indices.size());
    shuffle(order);
    for (int i = 0; i < order.size(); i++)
      push_entry(KIND_BITMAP, build_code(plan_indices[order[i]]), random_value(), i == order.size() - 1);
    if (order.size() == 0)
      push_end_of_part(KIND_BITMAP);
    for (int i = 0; i < plan_probe_locals.size(); i++)
      push_entry(KIND_PROBE, probe_code(plan_probe_locals[i]), plan_probe_values[i], i == plan_probe_locals.size() - 1);
    if (plan_probe_locals.size() == 0)
      push_end_of_part(KIND_PROBE);
  endfunction

  // matching bank 0 entries at the end of the part, each in a word of its own
  function automatic void plan_bank_zero_tail(int count);
    bit word_used [256];
    int word;
    int local_address;
    foreach (word_used[w])
      word_used[w] = 1'b0;
    foreach (plan_probe_locals[i])
      if (plan_probe_locals[i][2:1] == 2'd0)
        word_used[plan_probe_locals[i] >> 3] = 1'b1;
    for (int i = 0; i < count; i++) begin
      do
        word = int'($urandom % 256);
      while (word_used[word]);
      word_used[word] = 1'b1;
      local_address = (word << 3) | int'($urandom % 2);
      plan_probe_locals.push_back(local_address);
      plan_probe_values.push_back(plan_values[i]);
      plan_match_locals.push_back(local_address);
    end
  endfunction

  function automatic void plan_random(int build_count, int probe_count, int match_count);
    plan_clear();
    plan_build_random(build_count);
    plan_probe_random(probe_count, match_count);
  endfunction

  task automatic queue_random_load(int build_count, int probe_count, int match_count);
    plan_random(build_count, probe_count, match_count);
    queue_plan_load();
  endtask

  // probe code choice
  function automatic logic [15:0] pick_code(int foreign_percent);
    if (foreign_percent > 0 && random_percent() < foreign_percent)
      return {other_partition(), 11'($urandom)};
    if (plan_probe_locals.size() != 0 && random_percent() < 80)
      return probe_code(plan_probe_locals[$urandom % plan_probe_locals.size()]);
    return probe_code(int'($urandom % 2048));
  endfunction

  function automatic logic [3:0] random_lanes(int null_percent);
    logic [3:0] lanes;
    if (random_percent() < null_percent)
      return 4'b0000;
    lanes = 4'($urandom);
    return (lanes == 4'b0000) ? 4'b1111 : lanes;
  endfunction

  function automatic void queue_batch(int beats, int foreign_percent, bit random_keep);
    for (int i = 0; i < beats; i++)
      push_probe(pick_code(foreign_percent), pick_code(foreign_percent), pick_code(foreign_percent),
                 pick_code(foreign_percent), random_keep ? random_lanes(4) : 4'b1111, i == beats - 1);
  endfunction

  function automatic void queue_uniform_batch(int beats);
    for (int i = 0; i < beats; i++)
      push_probe(probe_code(int'($urandom % 2048)), probe_code(int'($urandom % 2048)),
                 probe_code(int'($urandom % 2048)), probe_code(int'($urandom % 2048)), 4'b1111, i == beats - 1);
  endfunction

  // every planned entry once
  function automatic void queue_planned_codes(bit last);
    logic [15:0] codes [4];
    int count;
    count = plan_probe_locals.size();
    for (int i = 0; i < count; i += 4) begin
      for (int lane = 0; lane < 4; lane++)
        codes[lane] = (i + lane < count) ? probe_code(plan_probe_locals[i + lane]) : 16'd0;
      push_probe(codes[0], codes[1], codes[2], codes[3],
                 (i + 4 <= count) ? 4'b1111 : 4'((1 << (count - i)) - 1), last && (i + 4 >= count));
    end
  endfunction

  task automatic configure(logic [4:0] slice_partition, logic [63:0] key);
    ring_write(REG_PARTITION, 16'(slice_partition));
    write_key(key);
    settle();
  endtask

  task automatic clear_errors();
    ring_write(REG_CONTROL, 16'h0001);
    settle();
  endtask

  // register check process
  int check_requests = 0;
  int check_completions = 0;
  int check_minimum = 0;

  task automatic check_registers(int minimum_rebuilds = 0);
    check_minimum = minimum_rebuilds;
    check_requests++;
    wait (check_requests == check_completions);
  endtask

  initial begin
    forever begin
      wait (check_requests != check_completions);
      register_check(check_minimum);
      check_completions++;
    end
  end

  task automatic register_check(int minimum_rebuilds);
    logic [15:0] status;
    logic [15:0] value;
    logic [63:0] active;
    logic [15:0] errors_expected;
    int          rebuilds;
    int          expected_phase;
    settle();
    ring_read(REG_STATUS, status);
    rebuilds = int'(status[7:4]);
    expected_phase = (phase == PHASE_READY) ? 5 : (phase == PHASE_DISCARD) ? 0 : -1;
    if (expected_phase >= 0 && status[2:0] != 3'(expected_phase))
      fail($sformatf("STATUS phase %0d, expected %0d", status[2:0], expected_phase));
    if (status[15:14] != 2'd0)
      fail($sformatf("STATUS %h has bits [15:14] set", status));
    if (status[13] != batch_open)
      fail($sformatf("STATUS batch open %b, expected %b", status[13], batch_open));
    if (status[11:8] != 4'(load_id))
      fail($sformatf("STATUS load id %0d, expected %0d", status[11:8], load_id));
    if (status[12] != (phase == PHASE_READY))
      fail($sformatf("STATUS probing enabled %b, expected %b", status[12], phase == PHASE_READY));
    if (status[3] != load_failed)
      fail($sformatf("STATUS load failed %b, expected %b", status[3], load_failed));
    if (starts_since_reset == 0 && rebuilds != 0)
      fail($sformatf("STATUS rebuilds %0d before any load", rebuilds));
    if (starts_since_reset != 0 && load_failed && rebuilds != MAX_REBUILDS)
      fail($sformatf("STATUS rebuilds %0d after a failed load, expected %0d", rebuilds, MAX_REBUILDS));
    if (starts_since_reset != 0 && load_rebuilds >= 0 && load_rebuilds <= MAX_REBUILDS && rebuilds != load_rebuilds)
      fail($sformatf("STATUS rebuilds %0d, expected %0d", rebuilds, load_rebuilds));
    if (starts_since_reset != 0 && rebuilds < minimum_rebuilds)
      fail($sformatf("STATUS rebuilds %0d, expected at least %0d", rebuilds, minimum_rebuilds));
    errors_expected = model_errors;
    errors_expected[ERR_ZERO_KEY] = zero_key_error;
    ring_read(REG_ERRORS, value);
    if (value !== errors_expected)
      fail($sformatf("ERRORS %h, expected %h", value, errors_expected));
    ring_read(REG_DROPPED, value);
    if (value !== 16'(model_dropped))
      fail($sformatf("DROPPED %0d, expected %0d", value, model_dropped));
    ring_read(REG_ENTRIES, value);
    if (value !== 16'(model_entries))
      fail($sformatf("ENTRIES %0d, expected %0d", value, model_entries));
    read_active_key(active);
    if (starts_since_reset == 0 && active !== 64'd0)
      fail($sformatf("ACTIVE_KEY %h before any load, expected zero", active));
    if (starts_since_reset != 0 && active !== rekeyed(start_key, rebuilds))
      fail($sformatf("ACTIVE_KEY %h, expected %h (start key %h after %0d rebuilds)",
                     active, rekeyed(start_key, rebuilds), start_key, rebuilds));
  endtask

  task automatic planned_probe(int extra_beats, int foreign_percent);
    queue_planned_codes(1'b0);
    queue_batch(extra_beats, foreign_percent, 1'b0);
    wait_results();
  endtask

  // These helpers run in one process, because Verilator inlines a task at every call.
  typedef enum int {SERVICE_PLAN_LOAD, SERVICE_PLANNED_PROBE, SERVICE_RESET_IN_TRANSFER, SERVICE_RANDOM_TRAFFIC,
                    SERVICE_RECOVER} service_t;

  int          service_requests = 0;
  int          service_completions = 0;
  service_t    service_kind = SERVICE_PLAN_LOAD;
  logic [63:0] service_arguments [5];

  task automatic service(service_t kind, logic [63:0] argument0 = '0, logic [63:0] argument1 = '0,
                         logic [63:0] argument2 = '0, logic [63:0] argument3 = '0, logic [63:0] argument4 = '0);
    wait (service_requests == service_completions);
    service_kind = kind;
    service_arguments[0] = argument0;
    service_arguments[1] = argument1;
    service_arguments[2] = argument2;
    service_arguments[3] = argument3;
    service_arguments[4] = argument4;
    service_requests++;
    wait (service_requests == service_completions);
  endtask

  initial begin
    @(posedge clk);
    void'($urandom(seed + 1));
    forever begin
      wait (service_requests != service_completions);
      case (service_kind)
        SERVICE_PLAN_LOAD: plan_load();
        SERVICE_PLANNED_PROBE: planned_probe(int'(service_arguments[0]), int'(service_arguments[1]));
        SERVICE_RESET_IN_TRANSFER: reset_in_transfer(service_arguments[0][0], service_arguments[1][0],
                                                     int'(service_arguments[2]), service_arguments[3],
                                                     service_arguments[4]);
        SERVICE_RANDOM_TRAFFIC: random_traffic(int'(service_arguments[0]));
        default: recover(5'(service_arguments[0]), service_arguments[1], service_arguments[2][0]);
      endcase
      service_completions++;
    end
  end

  task automatic queue_plan_load();
    service(SERVICE_PLAN_LOAD);
  endtask

  task automatic probe_planned_and_check(int extra_beats = 32, int foreign_percent = 0);
    service(SERVICE_PLANNED_PROBE, 64'(extra_beats), 64'(foreign_percent));
  endtask

  task automatic stepped_reset(bit core, bit ring, int offset, logic [63:0] old_key, logic [63:0] new_key);
    service(SERVICE_RESET_IN_TRANSFER, 64'(core), 64'(ring), 64'(offset), old_key, new_key);
  endtask

  task automatic random_state(int limit);
    service(SERVICE_RANDOM_TRAFFIC, 64'(limit));
  endtask

  task automatic recover_and_check(logic [4:0] slice_partition, logic [63:0] key, bit reprogram);
    service(SERVICE_RECOVER, 64'(slice_partition), key, 64'(reprogram));
  endtask

  // uniform workload
  task automatic test_workload();
    logic [4:0] slice_partition;
    real rate;
    slice_partition = 5'(1 + $urandom % 31);
    configure(slice_partition, random_key());
    queue_random_load(512, 2048, 512);
    wait_started();
    measure_reset();
    queue_uniform_batch(512);
    wait_results();
    rate = real'(codes_accepted) / real'(probe_last_handshake - probe_first_handshake + 1);
    $display("FIGURE uniform_codes_per_cycle %0.3f", rate);
    $display("uniform workload: %0d codes from cycle %0d to %0d, worst latency %0d",
             codes_accepted, probe_first_handshake, probe_last_handshake, worst_latency);
    check_registers();
  endtask

  // hot code
  task automatic test_hot();
    logic [15:0] code;
    real rate;
    configure(5'(1 + $urandom % 31), random_key());
    queue_random_load(64, 256, 64);
    wait_started();
    code = probe_code(plan_match_locals[0]);
    measure_reset();
    for (int i = 0; i < 400; i++)
      push_probe(code, code, code, code, 4'b1111, i == 399);
    wait_results();
    rate = real'(codes_accepted) / real'(probe_last_handshake - probe_first_handshake + 1);
    $display("FIGURE hot_codes_per_cycle %0.3f", rate);

    // unmatched hot code
    code = probe_code(plan_probe_locals[plan_probe_locals.size() - 1]);
    for (int i = 0; i < 64; i++)
      push_probe(code, code, code, code, 4'b1111, i == 63);
    wait_results();
    check_registers();
  endtask

  // isolated groups
  task automatic send_isolated(logic [15:0] code0, logic [15:0] code1, logic [15:0] code2, logic [15:0] code3,
                               logic [3:0] lanes, logic last, inout int worst);
    push_probe(code0, code1, code2, code3, lanes, last);
    wait_results();
    if (!last_strict)
      fail("bench sent an isolated group with a bank conflict");
    if (last_latency > worst)
      worst = last_latency;
  endtask

  // answering build index
  function automatic int answer_index(int local_address);
    if (!model_probe_used[local_address] || !model_value_index.exists(model_probe_value[local_address]))
      return -1;
    return model_value_index[model_probe_value[local_address]];
  endfunction

  // conflict-free group
  function automatic void pick_conflict_free(bit matched, int rotation, output logic [15:0] codes [4]);
    int index;
    int found;
    for (int lane = 0; lane < 4; lane++) begin
      found = -1;
      for (int tries = 0; tries < 4000 && found < 0; tries++) begin
        int local_address;
        local_address = int'($urandom % 2048);
        index = answer_index(local_address);
        if (local_address[2:1] != lane[1:0] || (index >= 0) != matched)
          continue;
        if (matched && index[1:0] != 2'(lane + rotation))
          continue;
        found = local_address;
      end
      if (found < 0)
        fail("bench found no conflict-free group");
      codes[lane] = probe_code(found < 0 ? 0 : found);
    end
  endfunction

  // A start command and a lone probe beat with one valid lane and tlast, in
  // phase 5 with the probe side idle, the beat offered from four cycles before
  // to four cycles after the start command. Both streams are released in one
  // time step, so the gap counters alone set the cycles between the offers.
  // Each lane's code has a match in the current load. A beat that the current
  // load answers, also one taken after the start command, has its result valid
  // at the eighth edge (the fixed-latency check in check_result); one that
  // waits at the port is answered by the next load, also at the eighth edge.
  task automatic start_offsets(inout int worst);
    logic [15:0] code;
    longint      offset;
    int          taken_behind;
    taken_behind = 0;
    for (int offer = -4; offer <= 4; offer++) begin
      wait_loaded();
      wait_results();
      code = probe_code(plan_match_locals[$urandom % plan_match_locals.size()]);
      // both streams are held while they are filled, which can take a cycle
      build_gap = 1000;
      probe_gap = 1000;
      queue_random_load(64, 256, 64);
      push_probe(code, 16'd0, 16'd0, 16'd0, 4'b0001, 1'b1);
      build_gap = (offer < 0) ? -offer : 0;
      probe_gap = (offer > 0) ? offer : 0;
      wait_build_sent();
      wait_loaded();
      wait_results();
      if (!last_strict)
        fail("bench sent a lone probe beat around a start command without a fixed latency");
      if (last_latency > worst)
        worst = last_latency;
      offset = last_probe_cycle - start_cycle;
      if (last_probe_waiting && offset > 0)
        taken_behind++;
      $display("start offset %0d: start command taken at cycle %0d, probe beat at cycle %0d (%0d), answered by the %s load, valid %0d edges after its transfer",
               offer, start_cycle, last_probe_cycle, offset,
               (last_probe_waiting || offset < 0) ? "current" : "next", last_latency);
    end
    if (taken_behind == 0)
      fail("no probe beat was taken behind a start command and answered by the current load");
  endtask

  task automatic test_latency();
    int worst;
    logic [15:0] codes [4];
    logic [15:0] code;
    build_beat_t held_beat;
    worst = 0;
    configure(5'(1 + $urandom % 31), random_key());
    queue_random_load(256, 1024, 256);
    wait_started();
    wait_loaded();

    for (int i = 0; i < 8; i++) begin
      pick_conflict_free(1'b1, i, codes);
      send_isolated(codes[0], codes[1], codes[2], codes[3], 4'b1111, 1'b0, worst);
      pick_conflict_free(1'b0, i, codes);
      send_isolated(codes[0], codes[1], codes[2], codes[3], 4'b1111, 1'b0, worst);
    end

    // one code, partial keep, null beat
    code = probe_code(plan_match_locals[0]);
    send_isolated(code, code, code, code, 4'b1111, 1'b0, worst);
    pick_conflict_free(1'b1, 0, codes);
    send_isolated(codes[0], 16'hFFFF, codes[2], 16'hFFFF, 4'b0101, 1'b0, worst);
    send_isolated(16'd0, 16'd0, 16'd0, codes[3], 4'b1000, 1'b0, worst);
    send_isolated(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b0, worst);
    pick_conflict_free(1'b0, 0, codes);
    send_isolated({other_partition(), codes[0][10:0]}, codes[1], {other_partition(), codes[2][10:0]}, codes[3],
                  4'b1111, 1'b1, worst);
    start_offsets(worst);
    $display("FIGURE probe_latency_cycles %0d", worst);

    // burst after the groups
    queue_batch(64, 5, 1'b1);
    wait_results();
    check_registers();

    // The last entry is held back until the one before it has left the table, and its code is
    // probed as soon as s_probe_tready rises, so that probing must wait for its own write.
    plan_clear();
    plan_build_random(64);
    plan_probe_random(96, 32);
    plan_bank_zero_tail(4);
    queue_plan_load();
    held_beat = build_queue.pop_back();
    wait_started();
    for (int lane = 0; lane < 4; lane++)
      codes[lane] = probe_code(plan_probe_locals[plan_probe_locals.size() - 4 + lane]);
    push_probe(codes[0], codes[1], codes[2], codes[3], 4'b1111, 1'b1);
    wait_build_sent();
    wait_cycles(12);
    build_queue.push_back(held_beat);
    wait_results();
    queue_planned_codes(1'b1);
    wait_results();
    check_registers();
  endtask

  // random ready and gaps
  task automatic test_backpressure();
    configure(5'(1 + $urandom % 31), random_key());
    build_gap_percent = 30;
    queue_random_load(300, 1200, 300);
    wait_started();
    strict_latency = 1'b0;
    probe_gap_percent = 35;
    ready_percent = 50;
    ready_stalls = 1'b1;
    for (int batch = 0; batch < 5; batch++)
      queue_batch(40 + int'($urandom % 120), 8, 1'b1);
    wait_results();

    // source faster than sink
    probe_gap_percent = 0;
    ready_percent = 15;
    queue_batch(120, 0, 1'b0);
    wait_results();
    ready_percent = 100;
    ready_stalls = 1'b0;
    build_gap_percent = 0;
    check_registers();
  endtask

  // rebuilds, duplicates and zero key
  task automatic test_rebuild();
    logic [63:0] key;
    logic [63:0] inverse;
    logic [63:0] value;
    logic [63:0] hash;
    logic [7:0]  bucket;
    logic [4:0]  slice_partition;
    int          overflow;
    int          indices [$];
    int          answer;

    // overflow at entry 509 of 512
    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    inverse = gf_inverse(key);
    if (gf_multiply(inverse, key) != 64'd1)
      fail("bench field inverse is wrong");
    bucket = 8'($urandom);
    plan_clear();
    range_list(indices, 512);
    shuffle(indices);
    for (int position = 0; position < 512; position++) begin
      if (position >= 505 && position <= 509) begin
        value = random_value();
        value = gf_multiply({value[63:16], bucket, bucket}, inverse);
        value_taken[value] = 1'b1;
      end else begin
        do begin
          value = fresh_value();
          hash = gf_multiply(value, key);
        end while (hash[7:0] == bucket || hash[15:8] == bucket);
      end
      plan_values.push_back(value);
      plan_indices.push_back(indices[position]);
    end
    overflow = table_build(plan_values, plan_indices, key);
    if (overflow != 509)
      fail($sformatf("bench placed the first overflow at entry %0d, not 509", overflow));
    plan_probe_all(100);
    queue_plan_load();
    wait_started();
    probe_planned_and_check();
    check_registers(1);

    // structured values under key 1
    write_key(64'd1);
    settle();
    plan_clear();
    for (int i = 1; i <= 5; i++) begin
      plan_values.push_back(64'(i) << 24);
      plan_indices.push_back(100 + 7 * i);
    end
    if (table_build(plan_values, plan_indices, 64'd1) != 4)
      fail("bench expected the fifth structured value to overflow under key 1");
    for (int i = 0; i < 5; i++) begin
      plan_probe_locals.push_back(1000 + 3 * i);
      plan_probe_values.push_back(plan_values[i]);
      plan_match_locals.push_back(1000 + 3 * i);
    end
    for (int i = 6; i <= 9; i++) begin
      plan_probe_locals.push_back(1020 + i);
      plan_probe_values.push_back(64'(i) << 24);
    end
    queue_plan_load();
    wait_started();
    probe_planned_and_check(8);
    if (load_rebuilds != 1)
      fail($sformatf("bench predicted %0d rebuilds for the structured values, expected 1", load_rebuilds));
    check_registers(1);

    // Five copies of one value fit into its two buckets, so the load succeeds and the first match
    // decides.
    value = fresh_value();
    do begin
      key = random_key();
      hash = gf_multiply(value, key);
      plan_clear();
      for (int i = 0; i < 16; i++) begin
        plan_values.push_back((i % 3 == 1 && i < 15) ? value : fresh_value());
        plan_indices.push_back(200 + 5 * i);
      end
    end while (hash[7:0] == hash[15:8] || table_build(plan_values, plan_indices, key) != -1);
    answer = table_build(plan_values, plan_indices, key, 1'b0, 1'b1, value);
    duplicate_answer[value] = answer;
    write_key(key);
    settle();
    plan_probe_all(20);
    queue_plan_load();
    wait_started();
    probe_planned_and_check(16);
    check_registers();
    duplicate_answer.delete();

    // nine copies fail the load
    plan_clear();
    for (int i = 0; i < 15; i++) begin
      plan_values.push_back((i < 9) ? value : fresh_value());
      plan_indices.push_back(300 + 11 * i);
    end
    plan_probe_all(30);
    queue_plan_load();
    if (start_predictions[$] != MAX_REBUILDS + 1)
      fail("bench did not predict a failed load for nine copies");
    wait_started();
    probe_planned_and_check(24, 10);
    check_registers();

    // zero key refused
    write_key(64'd0);
    settle();
    queue_random_load(100, 300, 100);
    wait_started();
    probe_planned_and_check(16);
    if (start_key !== key)
      fail("bench key model lost the programmed key");
    check_registers();
  endtask

  // key writes during loads
  task automatic test_key_midload();
    logic [63:0] first_key;
    logic [63:0] second_key;
    logic [63:0] third_key;
    logic [63:0] inverse;
    logic [63:0] value;
    logic [63:0] hash;
    logic [7:0]  bucket;
    int          indices [$];

    first_key = random_key();
    second_key = random_key();
    third_key = random_key();
    configure(5'(1 + $urandom % 31), first_key);

    // overflow in mid-part
    inverse = gf_inverse(first_key);
    bucket = 8'($urandom);
    plan_clear();
    range_list(indices, 512);
    shuffle(indices);
    for (int position = 0; position < 512; position++) begin
      if (position >= 296 && position <= 300) begin
        value = random_value();
        value = gf_multiply({value[63:16], bucket, bucket}, inverse);
        value_taken[value] = 1'b1;
      end else begin
        do begin
          value = fresh_value();
          hash = gf_multiply(value, first_key);
        end while (hash[7:0] == bucket || hash[15:8] == bucket);
      end
      plan_values.push_back(value);
      plan_indices.push_back(indices[position]);
    end
    plan_probe_all(200);
    build_gap_percent = 20;
    queue_plan_load();
    wait_started();
    wait_cycles(60);
    write_key(second_key);
    if (phase != PHASE_BUILD)
      fail("bench key write did not land inside the build part");
    probe_planned_and_check();
    check_registers(1);

    // key write in the probe-entry part
    plan_clear();
    plan_build_random(300);
    plan_probe_random(1024, 300);
    queue_plan_load();
    wait_started();
    waiting_for = "the probe-entry part";
    while (phase != PHASE_PROBE)
      @(posedge clk);
    write_key(third_key);
    if (phase != PHASE_PROBE)
      fail("bench key write did not land inside the probe-entry part");
    probe_planned_and_check();
    if (start_key !== second_key)
      fail("bench key model did not take the second key");
    check_registers();

    push_empty_load();
    wait_started();
    wait_loaded();
    build_gap_percent = 0;
    check_registers();
    if (start_key !== third_key)
      fail("bench key model did not take the third key");
  endtask

  // two joins
  task automatic test_two_joins();
    logic [63:0] first_values [$];
    int          first_locals [$];
    int          late_locals [4];
    logic [15:0] late [4];
    int          order [$];

    configure(5'(1 + $urandom % 31), random_key());
    queue_random_load(400, 1024, 400);
    first_values = plan_values;
    first_locals = plan_probe_locals;
    wait_started();
    strict_latency = 1'b0;
    ready_percent = 40;
    ready_stalls = 1'b1;
    probe_gap_percent = 10;
    queue_batch(300, 3, 1'b1);
    waiting_for = "the first beat of the first batch";
    while (beats_accepted == 0)
      @(posedge clk);

    // second dictionary
    plan_clear();
    for (int i = 0; i < 60; i++) begin
      plan_values.push_back((i < 20) ? first_values[i] : fresh_value());
      plan_indices.push_back(i < 4 ? i : 60 + 7 * i);
    end
    range_list(order, 2048);
    shuffle(order);
    for (int i = 0; i < 400; i++) begin
      plan_probe_locals.push_back(order[i]);
      if (i < 60) begin
        plan_probe_values.push_back(plan_values[i]);
        plan_match_locals.push_back(order[i]);
      end else if (i < 300) begin
        plan_probe_values.push_back(first_values[20 + i]);
      end else begin
        plan_probe_values.push_back(fresh_value());
      end
    end
    for (int i = 0; i < 4; i++)
      late_locals[i] = order[i];
    queue_plan_load();
    wait_started();
    if (probe_queue.size() != 0)
      fail("second load started before the first batch was sent");

    // late single last beat
    queue_batch(150, 3, 1'b1);
    for (int i = 0; i < 150; i++)
      push_probe(probe_code(first_locals[$urandom % first_locals.size()]),
                 probe_code(first_locals[$urandom % first_locals.size()]),
                 pick_code(0), pick_code(0), 4'b1111, 1'b0);
    waiting_for = "the second batch";
    while (probe_queue.size() != 0)
      @(posedge clk);
    ready_percent = 100;
    ready_stalls = 1'b0;
    probe_gap_percent = 0;
    wait_results();

    plan_clear();
    for (int i = 0; i < 100; i++) begin
      plan_values.push_back(fresh_value());
      plan_indices.push_back(i < 4 ? i : 100 + 3 * i);
    end
    plan_probe_random(300, 100);
    queue_plan_load();
    wait_cycles(30);
    if (phase != PHASE_READY)
      fail("third load started while the second batch was open");
    for (int lane = 0; lane < 4; lane++)
      late[lane] = probe_code(late_locals[lane]);
    push_probe(late[0], late[1], late[2], late[3], 4'b1111, 1'b1);
    wait_results();
    wait_started();
    probe_planned_and_check(32, 3);
    check_registers();
  endtask

  // protocol faults
  task automatic test_protocol();
    logic [4:0]  slice_partition;
    logic [15:0] value;
    logic [15:0] code;
    int          locals [$];

    slice_partition = 5'(1 + $urandom % 31);
    configure(slice_partition, random_key());

    // beats before the first start
    push_entry(KIND_BUILD, build_code(3), fresh_value(), 1'b0);
    push_entry(KIND_BITMAP, build_code(4), random_value(), 1'b1);
    push_entry(KIND_PROBE, probe_code(5), fresh_value(), 1'b0);
    push_command(4'd7, 1'b1);
    push_end_of_part(KIND_BUILD);
    queue_batch(3, 0, 1'b1);
    wait_build_sent();
    wait_results();
    if (beats_discarded != 3)
      fail($sformatf("%0d probe beats discarded before the first start, expected 3", beats_discarded));
    check_registers();
    clear_errors();
    check_registers();

    // build part with faults
    plan_clear();
    plan_build_random(100);
    push_start(predict_rebuilds(plan_values, plan_indices, programmed_key));
    for (int i = 0; i < 100; i++) begin
      push_entry(KIND_BUILD, build_code(plan_indices[i]), plan_values[i], 1'b0);
      case (i)
        10: push_entry(KIND_BITMAP, build_code(plan_indices[0]), random_value(), 1'b1);
        20: push_entry(KIND_PROBE, probe_code(7), fresh_value(), 1'b0);
        30: push_command(4'd0, 1'b0);
        40: push_command(4'd3, 1'b1);
        45: push_command(OP_START, 1'b1);
        50: push_command(4'd15, 1'b0);
        55: push_end_of_part(KIND_BITMAP);
        60: push_entry(KIND_BUILD, {2'b00, other_partition(), 9'd7}, fresh_value(), 1'b0);
        70: push_entry(KIND_BUILD, {2'b01, slice_partition, 9'd8}, fresh_value(), 1'b0);
        80: push_entry(KIND_BUILD, {2'b10, slice_partition, 9'd9}, fresh_value(), 1'b0);
        90: push_entry(KIND_BUILD, {2'b11, slice_partition, 9'd10}, fresh_value(), 1'b0);
        default: ;
      endcase
    end
    push_entry(KIND_BUILD, {2'b00, other_partition(), 9'd11}, fresh_value(), 1'b1);

    // bitmap part with faults
    for (int i = 0; i < 100; i++) begin
      push_entry(KIND_BITMAP, build_code(plan_indices[i]), random_value(), 1'b0);
      case (i)
        30: push_entry(KIND_BUILD, build_code(plan_indices[1]), fresh_value(), 1'b1);
        40: push_entry(KIND_BITMAP, {2'b00, other_partition(), 9'(plan_indices[2])}, random_value(), 1'b0);
        50: push_entry(KIND_BITMAP, {2'b10, slice_partition, 9'(plan_indices[3])}, random_value(), 1'b0);
        60: push_entry(KIND_PROBE, probe_code(9), fresh_value(), 1'b1);
        70: push_command(4'd9, 1'b0);
        80: push_end_of_part(KIND_PROBE);
        default: ;
      endcase
    end
    push_end_of_part(KIND_BITMAP, 1'b0);

    // probe entries in code order
    plan_probe_random(512, 100, 1'b1);
    for (int i = 0; i < 512; i++) begin
      push_entry(KIND_PROBE, probe_code(plan_probe_locals[i]), plan_probe_values[i], i == 511);
      if (i == 200)
        push_entry(KIND_PROBE, {other_partition(), 11'(plan_probe_locals[3])}, plan_values[0], 1'b0);
      if (i == 300)
        push_entry(KIND_BITMAP, build_code(plan_indices[2]), random_value(), 1'b1);
    end

    // end of part after tlast
    push_end_of_part(KIND_PROBE);
    wait_started();
    for (int i = 0; i < 512; i += 4)
      push_probe(probe_code(plan_probe_locals[i]), probe_code(plan_probe_locals[i+1]),
                 probe_code(plan_probe_locals[i+2]), probe_code(plan_probe_locals[i+3]), 4'b1111, 1'b0);
    for (int i = 0; i < 64; i++)
      push_probe(probe_code(4*i), probe_code(4*i+1), probe_code(4*i+2), probe_code(4*i+3), 4'b1111, 1'b0);
    queue_batch(40, 30, 1'b1);
    wait_results();
    check_registers();

    // wrong-kind beats while probing
    push_entry(KIND_BUILD, build_code(11), fresh_value(), 1'b1);
    push_entry(KIND_BITMAP, build_code(12), random_value(), 1'b0);
    push_entry(KIND_PROBE, probe_code(13), fresh_value(), 1'b1);
    push_command(4'd12, 1'b0);
    wait_build_sent();
    check_registers();

    // all parts empty
    plan_clear();
    push_empty_load();
    wait_started();
    queue_batch(20, 10, 1'b1);
    wait_results();
    check_registers();

    // empty build part
    plan_clear();
    push_start(0);
    push_end_of_part(KIND_BUILD);
    for (int i = 0; i < 10; i++)
      push_entry(KIND_BITMAP, build_code(i * 9), random_value(), i == 9);
    range_list(locals, 2048);
    shuffle(locals);
    for (int i = 0; i < 50; i++) begin
      plan_probe_locals.push_back(locals[i]);
      push_entry(KIND_PROBE, probe_code(locals[i]), fresh_value(), 1'b0);
    end
    push_end_of_part(KIND_PROBE);
    wait_started();
    queue_planned_codes(1'b1);
    wait_results();

    // empty bitmap part
    plan_clear();
    plan_build_random(20);
    plan_probe_random(60, 20);
    push_start(predict_rebuilds(plan_values, plan_indices, programmed_key));
    for (int i = 0; i < 20; i++)
      push_entry(KIND_BUILD, build_code(plan_indices[i]), plan_values[i], 1'b0);
    push_end_of_part(KIND_BUILD, 1'b0);
    push_end_of_part(KIND_BITMAP);
    for (int i = 0; i < 60; i++)
      push_entry(KIND_PROBE, probe_code(plan_probe_locals[i]), plan_probe_values[i], i == 59);
    wait_started();
    queue_planned_codes(1'b1);
    wait_results();
    check_registers();

    // frames for other nodes
    ring_frame(1'b1, 5'd3, REG_PARTITION, 16'(other_partition()), value);
    ring_frame(1'b0, 5'd7, REG_STATUS, 16'hA5C3, value);
    ring_frame(1'b1, 5'd31, REG_CONTROL, 16'h0001, value);
    ring_frame(1'b1, 5'd1, REG_KEY3, 16'h0000, value);
    expect_register(REG_PARTITION, 16'(slice_partition), "PARTITION");
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY0 + 8'(word), staged_key[word], "KEY");

    // unused and unmapped registers
    ring_write(REG_PARTITION, 16'hFFE0 | 16'(slice_partition));
    expect_register(REG_PARTITION, 16'(slice_partition), "PARTITION upper bits");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL");
    ring_write(8'h30, 16'hFFFF);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_ENTRIES, 16'hFFFF);
    expect_register(8'h30, 16'h0000, "unmapped register 0x30");
    expect_register(8'h20, 16'h0000, "unmapped register 0x20");
    expect_register(8'hFF, 16'h0000, "unmapped register 0xFF");
    expect_register(8'h06, 16'h0000, "unmapped register 0x06");
    expect_register(8'h18, 16'h0000, "unmapped register 0x18");

    // CONTROL bit 0 only
    ring_write(REG_CONTROL, 16'hFFFE);
    check_registers();
    clear_errors();
    check_registers();

    // partition change while probing
    ring_write(REG_PARTITION, 16'(other_partition()));
    wait_cycles(int'(PARTITION_SETTLE_CYCLES));
    code = {slice_partition, 11'd17};
    push_probe(code, probe_code(17), code, probe_code(18), 4'b1111, 1'b1);
    wait_results();

    // STATUS read back to back across start commands, and a probe code of
    // PARTITION outside the load's partition
    start_status_reads();
    partition_probe();
  endtask

  // A batch cut by a core reset is closed by the sender with an empty batch.
  task automatic close_batch();
    if (batch_open) begin
      push_probe(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b1);
      wait_results();
    end
  endtask

  task automatic wait_probe_sent();
    waiting_for = "the probe stream";
    while (probe_queue.size() != 0 || s_probe_tvalid)
      @(posedge clk);
  endtask

  task automatic expect_batch_flag(logic [15:0] status, bit expected, string when);
    if (status[13] !== expected)
      fail($sformatf("STATUS[13] %b %s, expected %b", status[13], when, expected));
  endtask

  // head and rest of one batch, drawn from the current load's codes
  probe_beat_t cut_rest [$];

  function automatic void queue_cut_head(int sent, int total);
    probe_beat_t beat;
    cut_rest.delete();
    for (int i = 0; i < total; i++) begin
      beat.data = {pick_code(0), pick_code(0), pick_code(0), pick_code(0)};
      beat.keep = '1;
      beat.last = (i == total - 1);
      if (i < sent)
        probe_queue.push_back(beat);
      else
        cut_rest.push_back(beat);
    end
  endfunction

  typedef enum int {CUT_START_FIRST, CUT_START_WAITING, CUT_REST_FIRST, CUT_EMPTY_BATCH} cut_order_t;

  // One batch cut by a core reset after sent of total beats. The order says whether the start
  // command of the next load goes ahead of the rest of the batch, was already waiting when the reset
  // came, or follows it, or whether the sender closes the batch with an empty batch.
  task automatic cut_batch(int sent, int total, cut_order_t order);
    logic [15:0] status;
    longint      discarded;
    int          starts;
    int          rest;

    queue_cut_head(sent, total);
    wait_probe_sent();
    if (sent > 1) begin
      wait_results();
      check_registers();
    end
    if (order == CUT_START_WAITING) begin
      queue_random_load(32, 96, 32);
      wait_cycles(60);
      if (starts_seen != starts_queued - 1)
        fail("start command taken while a probe batch is open");
    end

    core_reset_pulse(CORE_RESET_CYCLES);
    discarded = beats_discarded;
    starts = starts_seen;
    rest = (order == CUT_EMPTY_BATCH) ? 1 : cut_rest.size();

    // first cycle after the reset
    if (order == CUT_START_FIRST) begin
      queue_random_load(32, 96, 32);
    end else begin
      first_access_after_reset = 1'b1;
      if (order == CUT_EMPTY_BATCH)
        push_probe(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b1);
      else
        probe_queue = {probe_queue, cut_rest};
    end
    ring_read(REG_STATUS, status);
    if (sent > 1)
      expect_batch_flag(status, 1'b1, "in the first ring cycle after the core reset");

    if (order == CUT_START_FIRST) begin
      check_registers();
      if (starts_seen != starts)
        fail("start command taken before the cut batch ended");
      probe_queue = {probe_queue, cut_rest};
    end else begin
      wait_probe_sent();
      if (first_access_after_reset)
        fail("no probe beat taken after the core reset");
      if (order != CUT_START_WAITING)
        check_registers();
      if (order != CUT_START_WAITING)
        queue_random_load(32, 96, 32);
    end
    wait_started();
    wait_loaded();
    if (beats_discarded != discarded + rest)
      fail($sformatf("%0d beats of the cut batch discarded, expected %0d", beats_discarded - discarded, rest));
    check_registers();
    probe_planned_and_check(4, 0);
  endtask

  // probe batches cut by a core reset
  task automatic test_cut_batch();
    logic [4:0]  slice_partition;
    logic [63:0] key;
    longint      discarded;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    queue_random_load(64, 256, 64);
    wait_started();
    wait_loaded();

    // beats sent, beats in all and order of each cut, where 5 of 6 leaves only the tlast beat
    for (int step = 0; step < 6; step++) begin
      int sent [6] = '{1, 3, 5, 3, 3, 2};
      int total [6] = '{4, 6, 6, 6, 6, 5};
      cut_order_t order [6] = '{CUT_START_FIRST, CUT_START_FIRST, CUT_START_FIRST, CUT_START_WAITING,
                                CUT_REST_FIRST, CUT_EMPTY_BATCH};
      cut_batch(sent[step], total[step], order[step]);
    end

    // reset between batches
    queue_batch(4, 0, 1'b0);
    wait_results();
    check_registers();
    discarded = beats_discarded;
    core_reset_pulse(CORE_RESET_CYCLES);
    queue_random_load(32, 96, 32);
    wait_started();
    wait_loaded();
    if (beats_discarded != discarded)
      fail("probe beats discarded after a reset between batches");
    check_registers();
    probe_planned_and_check(8, 0);
  endtask

  // core reset alone
  task automatic test_core_reset();
    logic [4:0]  slice_partition;
    logic [63:0] key;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    queue_random_load(256, 1024, 256);
    wait_started();

    // reset in mid-batch
    probe_gap_percent = 20;
    queue_batch(100, 0, 1'b0);
    waiting_for = "forty probe beats";
    while (beats_accepted < 40)
      @(posedge clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    @(posedge clk);
    @(negedge clk);
    push_entry(KIND_BUILD, build_code(1), fresh_value(), 1'b0);
    push_entry(KIND_BITMAP, build_code(2), random_value(), 1'b1);
    push_entry(KIND_PROBE, probe_code(3), fresh_value(), 1'b0);
    wait_build_sent();
    wait_results();
    if (batch_open)
      fail("the interrupted batch did not drain");
    check_registers();
    expect_register(REG_PARTITION, 16'(slice_partition), "PARTITION after core reset");
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY0 + 8'(word), key[16*word +: 16], "KEY after core reset");

    // load after the reset
    queue_random_load(200, 600, 200);
    wait_started();
    probe_planned_and_check(40, 5);
    check_registers();

    // reset in mid-load
    clear_errors();
    queue_random_load(300, 600, 300);
    wait_started();
    waiting_for = "the bitmap part";
    while (phase != PHASE_BITMAP)
      @(posedge clk);
    wait_cycles(int'($urandom % 40));
    core_reset_pulse(CORE_RESET_CYCLES);
    queue_batch(10, 0, 1'b0);
    wait_build_sent();
    wait_results();
    queue_plan_load();
    wait_started();
    probe_planned_and_check(20);
    check_registers();

    // reset with results held
    strict_latency = 1'b0;
    ready_percent = 0;
    queue_batch(30, 0, 1'b0);
    wait_cycles(40);
    flush_sources();
    core_reset_pulse(CORE_RESET_CYCLES);
    ready_percent = 100;
    push_probe(probe_code(1), probe_code(2), probe_code(3), probe_code(4), 4'b1111, 1'b1);
    wait_results();
    wait_cycles(20);
    queue_plan_load();
    wait_started();
    strict_latency = 1'b1;
    probe_planned_and_check(20);
    check_registers();

    // a start command offered from the first edge of a core reset
    reset_first_edge_start();

    test_cut_batch();
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    logic [4:0]  slice_partition;
    logic [63:0] key;
    logic [15:0] value;
    realtime     fall;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    queue_random_load(256, 1024, 256);
    wait_started();
    probe_gap_percent = 30;
    queue_batch(400, 5, 1'b1);
    waiting_for = "sixty probe beats";
    while (beats_accepted < 60)
      @(posedge clk);

    // The pin falls just before the frame, so that the synchronized reset cuts it between its words.
    fork
      begin
        @(posedge ring_clk);
        #9.5;
        ring_frame(1'b0, 5'd0, REG_STATUS, 16'h0000, value, 1'b0);
      end
      begin
        @(posedge ring_clk);
        #(ring_offset());
        drive_ring_pin(1'b0);
      end
    join
    fork
      ring_frame(1'b1, 5'd0, REG_PARTITION, 16'(other_partition()), value, 1'b0);
    join
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    #(ring_offset());
    drive_ring_pin(1'b1);

    // read in the first cycle after reset
    @(posedge ring_clk);
    expect_register(REG_PARTITION, 16'h0000, "PARTITION after ring reset");
    for (int word = 0; word < 4; word++)
      expect_register(REG_KEY0 + 8'(word), RESET_KEY[16*word +: 16], "KEY after ring reset");
    wait_results();
    probe_gap_percent = 0;
    configure(slice_partition, key);

    // probing continues
    queue_planned_codes(1'b1);
    wait_results();
    check_registers();

    // load with the new key
    queue_random_load(100, 300, 100);
    wait_started();
    probe_planned_and_check(20, 5);
    check_registers();

    // The batch stays open through a ring reset alone, its rest is answered from the current load, and
    // a start command waits for its tlast.
    queue_cut_head(3, 6);
    wait_probe_sent();
    wait_results();
    check_registers();
    push_empty_load();
    wait_cycles(60);
    @(posedge ring_clk);
    #(ring_offset());
    drive_ring_pin(1'b0);
    fall = $realtime;
    probe_queue.push_back(cut_rest.pop_front());
    release_ring_reset(fall, RING_RESET_CYCLES);
    @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    if (value !== 16'h0000)
      expect_batch_flag(value, 1'b1, "in the first ring cycle after the ring reset");
    wait_results();
    configure(slice_partition, key);
    check_registers();
    if (starts_seen != starts_queued - 1)
      fail("start command taken while a probe batch is open across a ring reset");
    probe_queue = {probe_queue, cut_rest};
    wait_results();
    wait_started();
    wait_loaded();
    check_registers();

    // ring words at the first edge of a ring reset
    ring_reset_first_edge(slice_partition, key);
  endtask

  // reset during a key transfer
  task automatic reset_in_transfer(bit core, bit ring, int offset, logic [63:0] old_key, logic [63:0] new_key);
    logic [63:0] active;
    logic [63:0] settled_key;
    realtime     fall;
    ring_write(REG_KEY3, new_key[63:48]);
    if (core && !ring) begin
      repeat (offset) @(posedge clk);
      #(core_offset());
      drive_core_pin(1'b0);
      release_core_reset($realtime, CORE_RESET_CYCLES);
    end else begin
      repeat (offset) @(posedge ring_clk);
      #(ring_offset());
      drive_ring_pin(1'b0);
      if (core)
        drive_core_pin(1'b0);
      fall = $realtime;
      fork
        release_ring_reset(fall, RING_RESET_CYCLES);
        begin
          if (core) begin
            release_core_reset(fall, CORE_RESET_CYCLES);
          end else begin
            // start during the ring reset
            repeat (2) @(posedge ring_clk);
            push_empty_load();
          end
        end
      join
    end

    // The first load may start before the write reaches the core.
    if (core)
      push_empty_load();
    wait_started();
    wait_loaded();
    settle();
    read_active_key(active);
    settled_key = ring ? RESET_KEY : new_key;
    if (core && ring && active !== RESET_KEY)
      fail($sformatf("both resets %0d ring cycles after a key write: ACTIVE_KEY %h, expected the reset key %h",
                     offset, active, RESET_KEY));
    if (core && !ring && active !== old_key && active !== new_key)
      fail($sformatf("core reset %0d cycles after a key write: ACTIVE_KEY %h, expected %h or %h",
                     offset, active, old_key, new_key));
    if (!core && active !== old_key && active !== new_key && active !== RESET_KEY)
      fail($sformatf("ring reset %0d ring cycles after a key write: ACTIVE_KEY %h, expected %h, %h or %h",
                     offset, active, old_key, new_key, RESET_KEY));

    // settled configuration
    push_empty_load();
    wait_started();
    wait_loaded();
    settle();
    read_active_key(active);
    if (active !== settled_key)
      fail($sformatf("reset %0d cycles into a key transfer (core %b, ring %b): settled ACTIVE_KEY %h, expected %h",
                     offset, core, ring, active, settled_key));
    if (ring) begin
      expect_register(REG_PARTITION, 16'h0000, "PARTITION after ring reset");
      write_key(new_key);
      settle();
    end
  endtask

  // resets from random states
  task automatic random_traffic(int limit);
    plan_random(64 + int'($urandom % 200), 256, 64);
    plan_load();
    build_gap_percent = int'($urandom % 40);
    wait_cycles(int'($urandom % limit));
    if (phase == PHASE_READY) begin
      strict_latency = 1'b0;
      ready_percent = 30 + int'($urandom % 70);
      probe_gap_percent = int'($urandom % 30);
      queue_batch(60, 5, 1'b1);
      wait_cycles(int'($urandom % 60));
    end
  endtask

  task automatic recover(logic [4:0] slice_partition, logic [63:0] key, bit reprogram);
    build_gap_percent = 0;
    probe_gap_percent = 0;
    ready_percent = 100;
    ready_stalls = 1'b0;
    if (reprogram)
      configure(slice_partition, key);
    wait_results();
    close_batch();
    plan_random(128, 400, 128);
    plan_load();
    wait_started();
    strict_latency = 1'b1;
    planned_probe(20, 5);
    check_registers();
  endtask

  task automatic core_reset_pulse_late_ring(int delay);
    realtime fall;
    @(posedge clk);
    #(core_offset());
    drive_core_pin(1'b0);
    fall = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    push_empty_load();
    @(posedge ring_clk);
    #1.0;
    drive_ring_pin(1'b0);
    fork
      release_ring_reset($realtime, RING_RESET_CYCLES);
      begin
        repeat (delay) @(posedge clk);
        #(core_offset());
        drive_core_pin(1'b1);
      end
    join
  endtask

  task automatic test_resets();
    logic [4:0]  slice_partition;
    logic [63:0] key;
    logic [63:0] new_key;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);

    // both resets together
    random_state(2500);
    flush_sources();
    both_resets();
    @(posedge ring_clk);
    expect_register(REG_PARTITION, 16'h0000, "PARTITION after both resets");
    check_registers();
    recover_and_check(slice_partition, key, 1'b1);

    // core reset alone
    random_state(2500);
    flush_sources();
    core_reset_pulse(CORE_RESET_CYCLES);
    recover_and_check(slice_partition, key, 1'b0);

    // ring reset alone while probing
    random_state(2500);
    wait_build_sent();
    wait_loaded();
    strict_latency = 1'b0;
    ready_percent = 30 + int'($urandom % 70);
    queue_batch(80, 5, 1'b1);
    wait_cycles(int'($urandom % 60));
    ring_reset_pulse(RING_RESET_CYCLES);

    // The ring node ignores the words at the first two ring_clk edges after the reset.
    wait_ring_cycles(SYNC_STAGES);
    wait_results();
    recover_and_check(slice_partition, key, 1'b1);

    // Core reset across a key transfer. The offsets cover more than one handshake round.
    for (int offset = 0; offset < 96; offset++) begin
      new_key = {16'($urandom | 1), key[47:0]};
      stepped_reset(1'b1, 1'b0, offset, key, new_key);
      key = new_key;
    end

    // ring and both resets across a key transfer
    for (int offset = 0; offset < 12; offset++) begin
      new_key = {16'($urandom | 1), key[47:0]};
      stepped_reset(1'b0, 1'b1, offset, key, new_key);
      key = new_key;
      new_key = {16'($urandom | 1), key[47:0]};
      stepped_reset(1'b1, 1'b1, offset, key, new_key);
      key = new_key;
    end
    recover_and_check(slice_partition, key, 1'b1);

    // The ring pin falls late in a core reset, just before rst_n rises. The core's first round then
    // carries the payload of the round that the ring side had launched before its reset, which must not
    // be taken, so the start command waiting on the build stream gets the reset key.
    for (int delay = 0; delay < 4; delay++) begin
      configure(slice_partition, key);
      flush_sources();
      core_reset_pulse_late_ring(delay);
      wait_started();
      wait_loaded();
      check_registers();
      expect_register(REG_PARTITION, 16'h0000, "PARTITION after a ring reset late in a core reset");
    end
    configure(slice_partition, key);
    recover_and_check(slice_partition, key, 1'b0);

    // Both resets close a batch, so the next start command is taken with no probe beat.
    queue_cut_head(3, 6);
    wait_probe_sent();
    wait_results();
    check_registers();
    both_resets();
    @(posedge ring_clk);
    expect_register(REG_STATUS, 16'h0000, "STATUS after both resets in mid-batch");
    check_registers();
    configure(slice_partition, key);
    queue_random_load(32, 96, 32);
    wait_started();
    wait_loaded();
    check_registers();
    probe_planned_and_check(4, 0);

    test_reset_edges();
  endtask

  // Pin changes of one case fall on one clk phase, so that changes n cycles apart have exactly n rising
  // edges of clk between them.
  real pin_phase = 0.0;

  task automatic next_pin_time();
    @(posedge clk);
    #(pin_phase);
  endtask

  // the first pin time at or after earliest from which a ring pin change ahead cycles later is clear of
  // ring_clk edges
  task automatic pin_time_after(realtime earliest, int ahead);
    next_pin_time();
    while ($realtime < earliest - 0.001 || !ring_clear($realtime + ahead * period_ns))
      next_pin_time();
  endtask

  // Both resets overlap by exactly overlap cycles, each pin held for its minimum. With core_last, rst_n
  // falls overlap cycles before ring_rst_n rises, otherwise ring_rst_n falls overlap cycles before rst_n
  // rises.
  task automatic overlapping_resets(bit core_last, int overlap);
    realtime fall;
    pin_phase = core_offset();
    if (core_last) begin
      pin_time_after(0.0, 0);
      drive_ring_pin(1'b0);
      fall = $realtime;
      pin_time_after(fall + RING_RESET_CYCLES * RING_PERIOD_NS - overlap * period_ns, overlap);
      drive_core_pin(1'b0);
      repeat (overlap) next_pin_time();
      drive_ring_pin(1'b1);
      repeat (CORE_RESET_CYCLES - overlap) next_pin_time();
      drive_core_pin(1'b1);
    end else begin
      next_pin_time();
      drive_core_pin(1'b0);
      fall = $realtime;
      pin_time_after(fall + (CORE_RESET_CYCLES - overlap) * period_ns, 0);
      drive_ring_pin(1'b0);
      fall = $realtime;
      repeat (overlap) next_pin_time();
      drive_core_pin(1'b1);
      pin_time_after(fall + RING_RESET_CYCLES * RING_PERIOD_NS, 0);
      drive_ring_pin(1'b1);
    end
  endtask

  // A ring, a core, a ring and a core reset in turn, so that the first core reset and the second ring
  // reset each have the other pin changing at both edges of their window: ring_rst_n rises ring_core
  // cycles before rst_n falls, and rst_n rises core_ring cycles before ring_rst_n falls.
  task automatic resets_in_turn(int ring_core, int core_ring);
    realtime fall;
    pin_phase = core_offset();
    pin_time_after(0.0, 0);
    drive_ring_pin(1'b0);
    fall = $realtime;
    pin_time_after(fall + RING_RESET_CYCLES * RING_PERIOD_NS, 0);
    drive_ring_pin(1'b1);
    repeat (ring_core) next_pin_time();
    drive_core_pin(1'b0);
    fall = $realtime;
    pin_time_after(fall + CORE_RESET_CYCLES * period_ns, core_ring);
    drive_core_pin(1'b1);
    repeat (core_ring) next_pin_time();
    drive_ring_pin(1'b0);
    fall = $realtime;
    pin_time_after(fall + RING_RESET_CYCLES * RING_PERIOD_NS, 0);
    drive_ring_pin(1'b1);
    repeat (ring_core) next_pin_time();
    drive_core_pin(1'b0);
    repeat (CORE_RESET_CYCLES) next_pin_time();
    drive_core_pin(1'b1);
  endtask

  typedef enum int {EDGE_CORE_LAST, EDGE_RING_LAST, EDGE_IN_TURN} edge_case_t;

  // One case on a batch cut after three of six beats, with one synchronizer late. The batch state is read
  // through the ring before any probe beat can change it. A closed batch lets the next start command in at
  // once, and its rest is answered as a new batch. An open one holds the start command until its rest has
  // been discarded.
  task automatic reset_edge_case(edge_case_t kind, int first, int second, bit core_late,
                                 logic [4:0] slice_partition, logic [63:0] key);
    logic [15:0] status;
    longint      discarded;
    int          starts;
    string       when;

    queue_cut_head(3, 6);
    wait_probe_sent();
    wait_results();
    check_registers();
    late_core = core_late;
    late_ring = !core_late;
    case (kind)
      EDGE_CORE_LAST: begin
        overlapping_resets(1'b1, first);
        when = $sformatf("after both resets overlapping by %0d clk cycles with rst_n falling last", first);
      end
      EDGE_RING_LAST: begin
        overlapping_resets(1'b0, first);
        when = $sformatf("after both resets overlapping by %0d clk cycles with ring_rst_n falling last", first);
      end
      default: begin
        resets_in_turn(first, second);
        when = $sformatf("after resets alone in turn with %0d clk cycles from ring_rst_n up to rst_n down and %0d from rst_n up to ring_rst_n down",
                         first, second);
      end
    endcase
    wait_cycles(2);
    late_core = run_late_core;
    late_ring = run_late_ring;
    when = {when, core_late ? " (core" : " (ring", " synchronizer late", test_mode ? " in test mode)" : ")"};

    settle();
    ring_read(REG_STATUS, status);
    expect_batch_flag(status, kind == EDGE_IN_TURN, when);
    configure(slice_partition, key);
    check_registers();
    starts = starts_seen;
    discarded = beats_discarded;
    queue_random_load(32, 96, 32);
    if (status[13]) begin
      check_registers();
      if (starts_seen != starts)
        fail({"start command taken before the cut batch ended ", when});
      probe_queue = {probe_queue, cut_rest};
      wait_started();
      wait_loaded();
      if (beats_discarded != discarded + cut_rest.size())
        fail($sformatf("%0d beats of the cut batch discarded %s, expected %0d", beats_discarded - discarded, when,
                       cut_rest.size()));
    end else begin
      wait_started();
      wait_loaded();
      probe_queue = {probe_queue, cut_rest};
      wait_results();
    end
    check_registers();
    probe_planned_and_check(4, 0);
  endtask

  // cycles of the edge cases, which the bad runs take one or two from
  int overlap_core_last = 2;
  int overlap_ring_last = 2;
  int gap_ring_core = 2;
  int gap_core_ring = 2;
  int test_overlap = 4;
  int test_gap = 3;

  // Resets at the edges of their timing rules, each case with the synchronizer late that the case depends
  // on: the minimum overlap of both resets in either order, and resets alone at both edges of their window.
  task automatic test_reset_edges();
    logic [4:0]  slice_partition;
    logic [63:0] key;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    queue_random_load(64, 256, 64);
    wait_started();
    wait_loaded();
    reset_edge_case(EDGE_CORE_LAST, overlap_core_last, 0, 1'b1, slice_partition, key);
    reset_edge_case(EDGE_RING_LAST, overlap_ring_last, 0, 1'b0, slice_partition, key);
    reset_edge_case(EDGE_IN_TURN, gap_ring_core, gap_core_ring, 1'b0, slice_partition, key);
    reset_edge_case(EDGE_IN_TURN, gap_ring_core, gap_core_ring, 1'b1, slice_partition, key);
  endtask

  // A ring frame with its header at the first ring_clk edge after ring_rst_n rises, at least the minimum
  // after fall. Only in test mode does the ring node take it.
  task automatic release_ring_with_read(realtime fall, output logic [15:0] value);
    do
      @(posedge ring_clk);
    while ($realtime < fall + (RING_RESET_CYCLES - 1) * RING_PERIOD_NS);
    #0.5;
    fork
      ring_read(REG_STATUS, value);
      begin
        @(posedge ring_clk);
        #(ring_offset());
        drive_ring_pin(1'b1);
      end
    join
  endtask

  // The batch stays open through a ring reset alone, and a start command waits for its tlast.
  task automatic ring_reset_in_test_mode(logic [4:0] slice_partition, logic [63:0] key);
    logic [15:0] value;
    realtime     fall;

    queue_cut_head(3, 6);
    wait_probe_sent();
    wait_results();
    check_registers();
    push_empty_load();
    wait_cycles(60);
    @(posedge ring_clk);
    #(ring_offset());
    drive_ring_pin(1'b0);
    fall = $realtime;
    probe_queue.push_back(cut_rest.pop_front());
    release_ring_with_read(fall, value);
    if (value !== 16'h0000)
      expect_batch_flag(value, 1'b1, "in the first ring cycle after a ring reset in test mode");
    wait_results();
    configure(slice_partition, key);
    check_registers();
    if (starts_seen != starts_queued - 1)
      fail("start command taken while a probe batch is open across a ring reset in test mode");
    probe_queue = {probe_queue, cut_rest};
    wait_results();
    wait_started();
    wait_loaded();
    check_registers();
  endtask

  // Both pins fall together, rst_n rises first and ring_rst_n later, and each is followed by an access at
  // the first edge that may take it: an empty batch on the probe stream and a STATUS read on the ring.
  task automatic both_resets_in_test_mode(logic [4:0] slice_partition, logic [63:0] key);
    logic [15:0] value;
    realtime     fall;

    queue_cut_head(3, 6);
    wait_probe_sent();
    wait_results();
    check_registers();
    @(posedge ring_clk);
    #(ring_offset());
    drive_core_pin(1'b0);
    drive_ring_pin(1'b0);
    fall = $realtime;
    release_core_reset(fall, CORE_RESET_CYCLES);
    first_access_after_reset = 1'b1;
    push_probe(16'd0, 16'd0, 16'd0, 16'd0, 4'b0000, 1'b1);
    release_ring_with_read(fall, value);
    if (first_access_after_reset)
      fail("no probe beat taken after both resets in test mode");
    if (value !== 16'h0000)
      expect_batch_flag(value, 1'b0, "in the first ring cycle after both resets in test mode");
    configure(slice_partition, key);
    check_registers();
    queue_random_load(32, 96, 32);
    wait_started();
    wait_loaded();
    probe_queue = {probe_queue, cut_rest};
    wait_results();
    check_registers();
  endtask

  // A start command offered from the first edge at which a core reset is in
  // effect (the third rising edge after rst_n falls, or in test mode the
  // first one with rst_n low), with the load finished and the probe side
  // idle, so that s_build_tready is high up to the reset. The command must
  // wait on the stream and start a load once the reset has ended.
  task automatic reset_first_edge_start();
    realtime fall;
    wait_results();
    wait_loaded();
    wait_cycles(4);
    if (s_build_tready !== 1'b1)
      fail("s_build_tready low with the load finished and the probe side idle");
    // the source drives a queued beat at the next edge, and it is offered at the edge after
    if (test_mode) begin
      @(posedge clk);
      #(period_ns / 4.0);
      push_empty_load();
      @(posedge clk);
      #(period_ns / 3.0);
      drive_core_pin(1'b0);
      fall = $realtime;
    end else begin
      @(posedge clk);
      #(period_ns / 3.0);
      drive_core_pin(1'b0);
      fall = $realtime;
      @(posedge clk);
      #(period_ns / 4.0);
      push_empty_load();
    end
    release_core_reset(fall, CORE_RESET_CYCLES);
    wait_started();
    wait_loaded();
    if (load_id != 1)
      fail($sformatf("load id %0d after the start command that waited through the core reset, expected 1", load_id));
    check_registers();
  endtask

  // Ring words in every cycle, two-word frames for other nodes, while
  // ring_rst_n falls between two ring_clk edges. No word may leave from the
  // first edge at which the node's reset is in effect (the third rising edge
  // after the pin falls, or in test mode the first one with the pin low).
  // The words stop before the reset can end, so that no frame is cut at its
  // end.
  task automatic ring_reset_first_edge(logic [4:0] slice_partition, logic [63:0] key);
    realtime fall;
    wait (ring_requests == ring_completions);
    @(posedge ring_clk);
    #1.0;
    fork
      begin
        for (int word = 0; word < 4; word++) begin
          ring_in_valid = 1'b1;
          ring_in_data = (word % 2 == 0) ? {1'b1, 5'(1 + $urandom % 30), 10'($urandom)} : 16'($urandom);
          @(posedge ring_clk);
          #1.0;
        end
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom);
      end
      begin
        @(posedge ring_clk);
        #(ring_offset());
        drive_ring_pin(1'b0);
        fall = $realtime;
        release_ring_reset(fall, RING_RESET_CYCLES);
      end
    join
    settle();
    expect_register(REG_PARTITION, 16'h0000, "PARTITION after a ring reset cut through words in every cycle");
    configure(slice_partition, key);
    check_registers();
  endtask

  // STATUS read through the ring as fast as it allows while loads with a few
  // entries follow one another. A start command changes STATUS at one edge,
  // so every read shows the state before it or after it: probing enabled
  // exactly in phase 5, phases in order within a load, a load id that grows
  // by at most one between reads, and phase 0 only before the first load.
  bit status_reads_done = 1'b0;

  task automatic read_status_in_turn();
    logic [15:0] value;
    int          loads;
    int          first_loads;
    int          last_id;
    int          last_phase;
    int          reads;
    // from the model's state, with the block idle; the load before the first
    // start command may show rebuilds or a failure
    loads = starts_since_reset;
    first_loads = loads;
    last_id = load_id;
    last_phase = (phase == PHASE_READY) ? 5 : 0;
    reads = 0;
    while (!status_reads_done) begin
      ring_read(REG_STATUS, value);
      reads++;
      if (value[15:14] != 2'd0 || value[2:0] > 3'd5) begin
        fail($sformatf("STATUS %h read across start commands is not a state of the block", value));
        continue;
      end
      if (value[12] != (value[2:0] == 3'd5))
        fail($sformatf("STATUS %h read across start commands: probing enabled %b in phase %0d", value, value[12],
                       value[2:0]));
      if (int'(value[11:8]) == (last_id + 1) % 16)
        loads++;
      else if (int'(value[11:8]) != last_id)
        fail($sformatf("STATUS %h read across start commands: load id %0d after %0d", value, value[11:8], last_id));
      else if (int'(value[2:0]) < last_phase)
        fail($sformatf("STATUS %h read across start commands: phase %0d after phase %0d of the same load", value,
                       value[2:0], last_phase));
      if ((loads == 0) != (value[2:0] == 3'd0))
        fail($sformatf("STATUS %h read across start commands: phase %0d after %0d loads since the core reset",
                       value, value[2:0], loads));
      if (loads != first_loads && value[7:3] != 5'd0)
        fail($sformatf("STATUS %h read across start commands shows rebuilds or a failure in loads with neither",
                       value));
      last_id = int'(value[11:8]);
      last_phase = int'(value[2:0]);
    end
    if (reads < 100)
      fail($sformatf("only %0d STATUS reads across the start commands", reads));
    $display("STATUS read %0d times up to %0d loads since the core reset", reads, loads);
  endtask

  task automatic start_status_reads();
    logic [4:0] slice_partition;
    slice_partition = 5'(1 + $urandom % 31);
    configure(slice_partition, random_key());
    status_reads_done = 1'b0;
    fork
      read_status_in_turn();
      begin
        // one load queued per cycle, far ahead of the block, so that the
        // simulator's active region is not asked to settle 150 handshakes
        for (int load = 0; load < 150; load++) begin
          queue_random_load(1 + $urandom % 4, 1 + $urandom % 4, 1);
          @(posedge clk);
        end
        wait_build_sent();
        wait_loaded();
        wait_ring_cycles(20);
        status_reads_done = 1'b1;
      end
    join
    check_registers();
  endtask

  // A probe code whose partition is PARTITION but not the load's, after a
  // PARTITION write and after a ring reset alone: the load has no probe-side
  // entry for it, so its row has no match, index and bitmap zero, and no
  // partition error once PARTITION has reached the core.
  task automatic partition_probe();
    logic [63:0] value;
    configure(5'd27, random_key());
    value = fresh_value();
    push_start(0);
    push_entry(KIND_BUILD, 16'h36DE, value, 1'b0);
    push_end_of_part(KIND_BUILD);
    push_entry(KIND_BITMAP, 16'h36DE, random_value(), 1'b1);
    push_entry(KIND_PROBE, 16'hDBEA, value, 1'b1);
    wait_started();
    wait_loaded();
    push_probe(16'hDBEA, 16'd0, 16'd0, 16'd0, 4'b0001, 1'b1);
    wait_results();
    ring_write(REG_PARTITION, 16'd6);
    wait_cycles(int'(PARTITION_SETTLE_CYCLES));
    push_probe(16'h33EA, 16'd0, 16'd0, 16'd0, 4'b0001, 1'b1);
    wait_results();
    ring_reset_pulse(RING_RESET_CYCLES);
    settle();
    wait_cycles(int'(PARTITION_SETTLE_CYCLES));
    push_probe(16'h03EA, 16'd0, 16'd0, 16'd0, 4'b0001, 1'b1);
    wait_results();
    check_registers();
  endtask

  // reset synchronizers bypassed
  task automatic test_reset_bypass();
    logic [4:0]  slice_partition;
    logic [63:0] key;

    slice_partition = 5'(1 + $urandom % 31);
    key = random_key();
    configure(slice_partition, key);
    queue_random_load(40, 120, 40);
    wait_started();
    wait_loaded();
    wait_cycles(4);
    if (s_build_tready !== 1'b1 || s_probe_tready !== 1'b1)
      fail("readies not both high while probing with the probe side idle");
    @(negedge clk);
    test_mode = 1'b1;
    expect_register(REG_PARTITION, 16'(slice_partition), "PARTITION in test mode");

    // the core reset takes effect at the first edge with rst_n low, where a start command is offered
    reset_first_edge_start();

    // load and probe as in mission mode
    queue_batch(3, 0, 1'b1);
    wait_results();
    queue_random_load(40, 120, 40);
    wait_started();
    probe_planned_and_check(8);
    check_registers();

    // core reset alone in mid-batch, with the start command sent first and with the rest sent at once
    cut_batch(3, 6, CUT_START_FIRST);
    cut_batch(3, 6, CUT_REST_FIRST);

    // ring words at the first edge with ring_rst_n low
    ring_reset_first_edge(slice_partition, key);

    // ring reset alone and both resets in mid-batch
    ring_reset_in_test_mode(slice_partition, key);
    both_resets_in_test_mode(slice_partition, key);

    // The core reset acts at the pin while the ring reset still passes u_ring_active_sync, so the overlap
    // and the window are longer than in mission mode.
    reset_edge_case(EDGE_RING_LAST, test_overlap, 0, 1'b0, slice_partition, key);
    reset_edge_case(EDGE_IN_TURN, test_gap, test_gap, 1'b0, slice_partition, key);

    // both resets in mission mode
    @(negedge clk);
    test_mode = 1'b0;
    reset_all();
    expect_register(REG_PARTITION, 16'h0000, "PARTITION after both resets");
    check_registers();
    recover_and_check(slice_partition, key, 1'b1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");

    // synchronizer resolving late, and the cycles of the reset edge cases
    if ($value$plusargs("late=%s", late_name)) begin
      run_late_core = (late_name == "core");
      run_late_ring = (late_name == "ring");
      if (!run_late_core && !run_late_ring)
        fail($sformatf("unknown synchronizer %s in +late", late_name));
      late_core = run_late_core;
      late_ring = run_late_ring;
    end
    void'($value$plusargs("overlap_core_last=%d", overlap_core_last));
    void'($value$plusargs("overlap_ring_last=%d", overlap_ring_last));
    void'($value$plusargs("gap_ring_core=%d", gap_ring_core));
    void'($value$plusargs("gap_core_ring=%d", gap_core_ring));
    void'($value$plusargs("test_overlap=%d", test_overlap));
    void'($value$plusargs("test_gap=%d", test_gap));

    void'($urandom(seed));
    foreach (staged_key[i]) begin
      staged_key[i] = RESET_KEY[16*i +: 16];
      staged_known[i] = 1'b1;
    end
    reset_all();
    case (test_name)
      "workload": test_workload();
      "hot": test_hot();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "rebuild": test_rebuild();
      "key_midload": test_key_midload();
      "two_joins": test_two_joins();
      "protocol": test_protocol();
      "core_reset": test_core_reset();
      "cut_batch": test_cut_batch();
      "reset_edges": test_reset_edges();
      "ring_reset": test_ring_reset();
      "test_mode": test_reset_bypass();
      "resets": begin
        watchdog_ns = 800000.0;
        test_resets();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_results();
    if (build_queue.size() != 0)
      fail($sformatf("%0d build beats never taken", build_queue.size()));
    $display("run %s: %0d core cycles, %0d probe beats (%0d with a fixed latency), %0d build beats", test_name, cycle,
             probe_handshakes, strict_beats, build_handshakes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  end

endmodule
