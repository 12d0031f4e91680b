module probe_unit_tb;

  parameter int WINDOW_GROUPS = 8;

  localparam logic [4:0] PARTITION = 5'd19;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic [319:0] data;
    logic [39:0]  keep;
    logic         last;
    longint       accepted;
  } result_t;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [63:0]      s_probe_tdata = '0;
  logic [7:0]       s_probe_tkeep = '0;
  logic             s_probe_tlast = 1'b0;
  logic             s_probe_tvalid = 1'b0;
  logic             s_probe_tready;
  logic [319:0]     m_result_tdata;
  logic [39:0]      m_result_tkeep;
  logic             m_result_tlast;
  logic             m_result_tvalid;
  logic             m_result_tready = 1'b0;
  logic             probe_enable = 1'b0;
  logic             probe_discard = 1'b0;
  logic             load_failed = 1'b0;
  logic [3:0]       load_id = 4'd0;
  logic [4:0]       cfg_partition = PARTITION;
  logic             probe_idle;
  logic [3:0]       xlat_ce;
  logic [3:0][7:0]  xlat_addr;
  logic [3:0][31:0] xlat_rd;
  logic [3:0]       bitmap_ce;
  logic [3:0][6:0]  bitmap_addr;
  logic [3:0][63:0] bitmap_rd;

  probe_path #(
    .WINDOW_GROUPS (WINDOW_GROUPS)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .s_probe_tdata   (s_probe_tdata),
    .s_probe_tkeep   (s_probe_tkeep),
    .s_probe_tlast   (s_probe_tlast),
    .s_probe_tvalid  (s_probe_tvalid),
    .s_probe_tready  (s_probe_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tkeep  (m_result_tkeep),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .probe_enable    (probe_enable),
    .probe_open      (probe_enable),
    .probe_discard   (probe_discard),
    .load_failed     (load_failed),
    .load_id         (load_id),
    .load_partition  (cfg_partition),
    .cfg_partition   (cfg_partition),
    .probe_idle      (probe_idle),
    .xlat_ce         (xlat_ce),
    .xlat_addr       (xlat_addr),
    .xlat_rd         (xlat_rd),
    .bitmap_ce       (bitmap_ce),
    .bitmap_addr     (bitmap_addr),
    .bitmap_rd       (bitmap_rd)
  );

  always #5 clk = ~clk;

  // translation entries {match, index} by local code, bitmaps by index
  logic [9:0]  xlat_table [2048];
  logic [63:0] bitmap_table [512];
  int          matched_codes [4][4][$];
  int          unmatched_codes [4][$];

  int     errors = 0;

  // bank models: address taken at the edge, data held until the next read
  longint xlat_reads = 0;
  longint bitmap_reads = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (xlat_ce[bank]) begin
        xlat_rd[bank] <= {6'd0, xlat_table[{xlat_addr[bank], 2'(bank), 1'b1}], 6'd0, xlat_table[{xlat_addr[bank], 2'(bank), 1'b0}]};
        xlat_reads <= xlat_reads + 1;
      end
      if (bitmap_ce[bank]) begin
        bitmap_rd[bank] <= bitmap_table[{bitmap_addr[bank], 2'(bank)}];
        bitmap_reads <= bitmap_reads + 1;
      end
    end
    if (!rst && !probe_enable && (|xlat_ce || |bitmap_ce)) begin
      $error("bank read while probing is disabled");
      errors++;
    end
    if (!rst && $isunknown({s_probe_tready, m_result_tvalid, probe_idle, xlat_ce, bitmap_ce})) begin
      $error("control output unknown after reset");
      errors++;
    end
  end

  // stimulus and scoreboard state
  beat_t   source [$];
  result_t expected [$];
  longint  cycle = 0;
  int      valid_percent = 100;
  int      ready_percent = 100;
  bit      inject = 1'b0;
  int      latency_target = 8;
  int      results_seen = 0;
  bit      output_seen = 1'b0;
  longint  output_first = 0;
  int      latency_min = 1000;
  int      latency_max = 0;
  longint  latency_sum = 0;
  int      latency_count = 0;
  longint  phase_codes = 0;
  longint  phase_first = -1;
  longint  phase_last = 0;

  function automatic logic [79:0] expected_row(input logic [15:0] code, input logic keep);
    logic [9:0]  entry;
    logic        error;
    logic [79:0] row;
    row = '0;
    if (keep) begin
      error = code[15:11] != cfg_partition;
      row[79:76] = load_id;
      row[75] = load_failed;
      row[74] = error;
      if (!error && !load_failed) begin
        entry = xlat_table[code[10:0]];
        if (entry[9]) begin
          row[73] = 1'b1;
          row[72:64] = entry[8:0];
          row[63:0] = bitmap_table[entry[8:0]];
        end
      end
    end
    return row;
  endfunction

  function automatic result_t expected_result(input beat_t beat);
    result_t result;
    logic    lane_keep;
    result.data = '0;
    result.keep = '0;
    result.last = beat.last;
    result.accepted = cycle;
    for (int lane = 0; lane < 4; lane++) begin
      lane_keep = beat.keep[2 * lane] & beat.keep[2 * lane + 1];
      result.data[80 * lane +: 80] = expected_row(beat.data[16 * lane +: 16], lane_keep);
      result.keep[10 * lane +: 10] = {10{lane_keep}};
    end
    return result;
  endfunction

  // source, sink and checks, all on values before the edge
  always @(posedge clk) begin
    result_t result;
    int      latency;
    cycle <= cycle + 1;
    if (rst) begin
      if (s_probe_tready || m_result_tvalid) begin
        $error("transfer offered while in reset");
        errors++;
      end
      output_seen = 1'b0;
    end else begin
      if (s_probe_tvalid && s_probe_tready) begin
        if (!probe_discard) begin
          expected.push_back(expected_result(source[0]));
          for (int lane = 0; lane < 4; lane++) begin
            phase_codes += longint'(source[0].keep[2 * lane]);
          end
          if (phase_first < 0) begin
            phase_first = cycle;
          end
          phase_last = cycle;
        end
        void'(source.pop_front());
      end
      if (m_result_tvalid && !output_seen) begin
        output_seen = 1'b1;
        output_first = cycle;
      end
      if (m_result_tvalid && m_result_tready) begin
        output_seen = 1'b0;
        if (expected.size() == 0) begin
          $error("result beat with no beat accepted");
          errors++;
        end else begin
          result = expected.pop_front();
          if (inject && results_seen == 10) begin
            result.data[73] = ~result.data[73];
          end
          results_seen++;
          if (m_result_tdata !== result.data || m_result_tkeep !== result.keep || m_result_tlast !== result.last) begin
            $error("result %0d differs: got keep %h last %b data %h, expected keep %h last %b data %h", results_seen, m_result_tkeep, m_result_tlast, m_result_tdata, result.keep, result.last, result.data);
            errors++;
          end
          latency = int'(output_first - result.accepted) - 1;
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          latency_sum += longint'(latency);
          latency_count++;
        end
      end
    end
    if (source.size() > 0) begin
      if (s_probe_tvalid && !s_probe_tready) begin
        s_probe_tvalid <= 1'b1;
      end else begin
        s_probe_tvalid <= $urandom_range(99) < valid_percent;
      end
      {s_probe_tdata, s_probe_tkeep, s_probe_tlast} <= source[0];
    end else begin
      s_probe_tvalid <= 1'b0;
    end
    m_result_tready <= $urandom_range(99) < ready_percent;
  end

  // stimulus helpers
  function automatic logic [15:0] global_code(input int local_code);
    return {PARTITION, 11'(local_code)};
  endfunction

  function automatic int pick(input int list [$]);
    return list[$urandom_range(list.size() - 1)];
  endfunction

  task automatic send(input logic [3:0][15:0] codes, input logic [3:0] keep, input logic last);
    beat_t beat;
    beat.data = codes;
    beat.keep = {{2{keep[3]}}, {2{keep[2]}}, {2{keep[1]}}, {2{keep[0]}}};
    beat.last = last;
    source.push_back(beat);
  endtask

  task automatic drain();
    while (source.size() > 0 || s_probe_tvalid || expected.size() > 0) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
  endtask

  task automatic start_phase(input int valid, input int ready);
    @(posedge clk);
    valid_percent = valid;
    ready_percent = ready;
    latency_min = 1000;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    phase_codes = 0;
    phase_first = -1;
  endtask

  task automatic check_latency(input string name);
    $display("FIGURE %s_latency_cycles min %0d max %0d beats %0d", name, latency_min, latency_max, latency_count);
    if (latency_count == 0 || latency_min != latency_target || latency_max != latency_target) begin
      $error("%s latency is not exactly %0d cycles", name, latency_target);
      errors++;
    end
  endtask

  function automatic real codes_per_cycle();
    return real'(phase_codes) / real'(phase_last - phase_first + 1);
  endfunction

  // conflict-free beats
  task automatic send_isolated_matched(input int matched_lanes);
    logic [3:0][15:0] codes;
    int               order [4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < matched_lanes) begin
        codes[lane] = global_code(pick(matched_codes[lane][order[lane]]));
      end else begin
        codes[lane] = global_code(pick(unmatched_codes[lane]));
      end
    end
    send(codes, 4'b1111, 1'b1);
  endtask

  task automatic send_random(input int error_percent, input int null_percent);
    logic [3:0][15:0] codes;
    logic [3:0]       keep;
    for (int lane = 0; lane < 4; lane++) begin
      codes[lane] = global_code($urandom_range(2047));
      if ($urandom_range(99) < error_percent) begin
        codes[lane][15:11] = PARTITION ^ 5'($urandom_range(31, 1));
      end
      keep[lane] = $urandom_range(99) >= 10;
    end
    if ($urandom_range(99) < null_percent) begin
      keep = '0;
    end
    send(codes, keep, $urandom_range(99) < 5);
  endtask

  // main sequence
  initial begin
    int               beats;
    int               seed;
    int               index_order [512];
    int               code_order [2048];
    logic [15:0]      hot;
    longint           reads_before;
    real              uniform_rate;
    real              hot_rate;

    beats = 4096;
    seed = 1;
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("seed=%d", seed));
    inject = $test$plusargs("inject");
    void'($value$plusargs("latency=%d", latency_target));
    void'($urandom(seed));

    // a quarter of the 2,048 local codes match, each to its own index
    foreach (index_order[i]) begin
      index_order[i] = i;
    end
    foreach (code_order[i]) begin
      code_order[i] = i;
    end
    index_order.shuffle();
    code_order.shuffle();
    foreach (xlat_table[i]) begin
      xlat_table[i] = {1'b0, 9'($urandom_range(511))};
    end
    for (int i = 0; i < 512; i++) begin
      xlat_table[code_order[i]] = {1'b1, 9'(index_order[i])};
    end
    foreach (bitmap_table[i]) begin
      bitmap_table[i] = {$urandom(), $urandom()};
    end
    for (int code = 0; code < 2048; code++) begin
      if (xlat_table[code][9]) begin
        matched_codes[code[2:1]][xlat_table[code][1:0]].push_back(code);
      end else begin
        unmatched_codes[code[2:1]].push_back(code);
      end
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // discard after reset: beats are taken, no rows return
    probe_discard <= 1'b1;
    start_phase(80, 100);
    for (int i = 0; i < 20; i++) begin
      send_random(0, 0);
    end
    source[$].last = 1'b1;
    drain();
    if (results_seen != 0 || !probe_idle) begin
      $error("discard mode returned rows or left the probe side busy");
      errors++;
    end
    probe_discard <= 1'b0;
    probe_enable <= 1'b1;
    load_id <= 4'd1;

    // isolated beats of every kind, each free of bank conflicts
    start_phase(100, 100);
    for (int i = 0; i < 16; i++) begin
      send_isolated_matched(4);
      drain();
    end
    check_latency("matched");
    start_phase(100, 100);
    for (int i = 0; i < 16; i++) begin
      send_isolated_matched(0);
      drain();
      send_isolated_matched(2);
      drain();
      send('{global_code(5), global_code(6), global_code(7), global_code(8)}, 4'b0000, 1'b1);
      drain();
      send('{16'hffff, 16'h0000, global_code(pick(unmatched_codes[1])), global_code(pick(unmatched_codes[0]))}, 4'b1011, 1'b0);
      drain();
    end
    check_latency("unmatched_and_mixed");
    start_phase(100, 100);
    load_failed <= 1'b1;
    load_id <= 4'd9;
    for (int i = 0; i < 8; i++) begin
      send_isolated_matched(4);
      drain();
    end
    check_latency("load_failed");
    load_failed <= 1'b0;
    load_id <= 4'd2;

    // one hot code on every lane, back to back
    start_phase(100, 100);
    hot = global_code(pick(matched_codes[1][2]));
    reads_before = xlat_reads + bitmap_reads;
    for (int i = 0; i < 512; i++) begin
      send('{hot, hot, hot, hot}, 4'b1111, i == 511);
    end
    drain();
    hot_rate = codes_per_cycle();
    check_latency("hot_matched");
    $display("FIGURE hot_codes_per_cycle %0.3f", hot_rate);
    $display("FIGURE hot_bank_reads_per_beat %0.3f", real'(xlat_reads + bitmap_reads - reads_before) / 512.0);
    if (xlat_reads + bitmap_reads - reads_before != 1024) begin
      $error("hot code did not merge into one read per stage");
      errors++;
    end
    if (WINDOW_GROUPS >= 7 && hot_rate < 3.95) begin
      $error("hot code below four codes per cycle");
      errors++;
    end
    start_phase(100, 100);
    hot = global_code(pick(unmatched_codes[3]));
    for (int i = 0; i < 256; i++) begin
      send('{hot, hot, hot, hot}, 4'b1111, i == 255);
    end
    drain();
    check_latency("hot_unmatched");

    // uniform codes over all 2,048, full rate both sides
    start_phase(100, 100);
    for (int i = 0; i < beats; i++) begin
      send_random(0, 0);
      source[$].keep = 8'hff;
    end
    drain();
    uniform_rate = codes_per_cycle();
    $display("FIGURE uniform_codes_per_cycle %0.3f", uniform_rate);
    $display("FIGURE uniform_latency_cycles min %0d mean %0.2f max %0d", latency_min, real'(latency_sum) / real'(latency_count), latency_max);

    // random traffic with backpressure, errors, null beats and partial keep
    start_phase(70, 60);
    for (int i = 0; i < beats / 2; i++) begin
      send_random(10, 5);
    end
    drain();
    start_phase(90, 30);
    load_id <= 4'd15;
    for (int i = 0; i < beats / 4; i++) begin
      send_random(5, 2);
    end
    drain();
    start_phase(60, 80);
    load_failed <= 1'b1;
    for (int i = 0; i < beats / 8; i++) begin
      send_random(20, 5);
    end
    drain();
    load_failed <= 1'b0;

    // reset in mid-traffic, then traffic from the first cycle after it
    start_phase(90, 70);
    for (int i = 0; i < 200; i++) begin
      send_random(5, 2);
    end
    source[$].last = 1'b1;
    repeat (150) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    expected.delete();
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    if (!probe_idle) begin
      $error("probe side not idle after reset");
      errors++;
    end
    drain();
    if (!probe_idle) begin
      $error("probe side not idle after draining");
      errors++;
    end

    $display("RESULT beats %0d results %0d errors %0d window %0d", results_seen, results_seen, errors, WINDOW_GROUPS);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "probe unit test failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "time-out");
  end

endmodule
