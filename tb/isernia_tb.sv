module isernia_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 43;
  localparam int RING_RESET_CYCLES = 4;

  localparam int SYNC_STAGES = 2;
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
  bit      trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("MISMATCH cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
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
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("MISMATCH watchdog at %0t ns, waiting for %s", $realtime, waiting_for);
        $display("BENCH FAIL (watchdog)");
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
    if (batch_open)
      fail("start command accepted while a probe batch is open");
    if (result_queue.size() != 0)
      fail($sformatf("start command accepted with %0d result beats still to leave", result_queue.size()));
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
    if (!row[74] && !row[75] && model_probe_used[code[10:0]]) begin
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

  function automatic void model_probe_beat(logic [63:0] data, logic [7:0] keep, logic last);
    result_t expected;
    logic [15:0] code;
    if (phase == PHASE_DISCARD) begin
      beats_discarded++;
      batch_open = !last;
      return;
    end
    if (phase != PHASE_READY) begin
      fail("probe beat accepted while a load is in progress");
      return;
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
  bit core_reset_previous = 1'b0;
  bit core_pin_previous = 1'b0;
  bit core_checking = 1'b0;

  function automatic void model_core_reset();
    phase = PHASE_DISCARD;
    load_id = 0;
    load_failed = 1'b0;
    batch_open = 1'b0;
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
    reset_now = !core_sync[SYNC_STAGES-1];
    ignore = !rst_n || reset_now;
    if (!rst_n && core_pin_previous)
      model_core_reset();

    // ports closed in reset
    if (core_reset_previous) begin
      if (s_build_tready !== 1'b0)
        fail("s_build_tready high while the core is in reset");
      if (s_probe_tready !== 1'b0)
        fail("s_probe_tready high while the core is in reset");
      if (m_result_tvalid !== 1'b0)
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
      if (core_checking && phase != PHASE_DISCARD && phase != PHASE_READY &&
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
    core_reset_previous = reset_now;
    core_sync = {core_sync[SYNC_STAGES-2:0], rst_n};
    core_pin_previous = rst_n;
  end

  // ring clock domain
  logic [SYNC_STAGES-1:0] ring_sync = '1;
  bit          ring_reset_previous = 1'b0;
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
    reset_now = !ring_sync[SYNC_STAGES-1];
    ignore = !ring_rst_n || reset_now;
    if (!ring_rst_n && ring_pin_previous)
      model_ring_reset();
    if (ring_reset_previous && ring_out_valid !== 1'b0)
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

    ring_reset_previous = reset_now;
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

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(core_offset());
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(core_offset());
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #(ring_offset());
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_offset());
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(core_offset());
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_offset());
        ring_rst_n = 1'b1;
      end
    join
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
    if (status[15:13] != 3'd0)
      fail($sformatf("STATUS %h has bits [15:13] set", status));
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

  task automatic test_latency();
    int worst;
    logic [15:0] codes [4];
    logic [15:0] code;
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
    $display("FIGURE probe_latency_cycles %0d", worst);

    // burst after the groups
    queue_batch(64, 5, 1'b1);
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
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    logic [4:0]  slice_partition;
    logic [63:0] key;
    logic [15:0] value;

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
        ring_rst_n = 1'b0;
      end
    join
    fork
      ring_frame(1'b1, 5'd0, REG_PARTITION, 16'(other_partition()), value, 1'b0);
    join
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    #(ring_offset());
    ring_rst_n = 1'b1;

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
  endtask

  // reset during a key transfer
  task automatic reset_in_transfer(bit core, bit ring, int offset, logic [63:0] old_key, logic [63:0] new_key);
    logic [63:0] active;
    logic [63:0] settled_key;
    ring_write(REG_KEY3, new_key[63:48]);
    if (core && !ring) begin
      repeat (offset) @(posedge clk);
      #(core_offset());
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(core_offset());
      rst_n = 1'b1;
    end else begin
      repeat (offset) @(posedge ring_clk);
      #(ring_offset());
      ring_rst_n = 1'b0;
      if (core)
        rst_n = 1'b0;
      fork
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(ring_offset());
          ring_rst_n = 1'b1;
        end
        begin
          if (core) begin
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #(core_offset());
            rst_n = 1'b1;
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
    plan_random(128, 400, 128);
    plan_load();
    wait_started();
    strict_latency = 1'b1;
    planned_probe(20, 5);
    check_registers();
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
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    flush_sources();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(core_offset());
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_offset());
        ring_rst_n = 1'b1;
      end
    join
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
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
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
      "ring_reset": test_ring_reset();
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
