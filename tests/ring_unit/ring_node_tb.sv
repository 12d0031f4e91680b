`timescale 1ns/1ps

module ring_node_tb;

  localparam int NODES = 3;
  localparam logic [63:0] KEY_RESET = 64'h5DEE_CE66_D1CE_4E5B;
  localparam real RING_PERIOD = 10.0;

  // clocks
  real clk_period = 0.943;
  real reset_ns = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #($urandom_range(999) / 1000.0);
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #($urandom_range(9999) / 1000.0);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // resets through the design's own synchronizers
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (1'b0),
    .rst       (ring_rst)
  );

  // three nodes in a chain
  logic                ring_valid [0:NODES];
  logic [15:0]         ring_data  [0:NODES];
  logic [NODES-1:0]    cfg_valid;
  logic [63:0]         cfg_key       [0:NODES-1];
  logic [4:0]          cfg_partition [0:NODES-1];
  logic [NODES-1:0]    cfg_clear;
  logic [7:0][15:0]    status_words  [0:NODES-1];

  for (genvar n = 0; n < NODES; n++) begin : g_node
    ring_node u_node (
      .ring_clk       (ring_clk),
      .ring_rst       (ring_rst),
      .ring_in_valid  (ring_valid[n]),
      .ring_in_data   (ring_data[n]),
      .ring_out_valid (ring_valid[n+1]),
      .ring_out_data  (ring_data[n+1]),
      .clk            (clk),
      .rst            (rst),
      .scan_en        (1'b0),
      .cfg_valid      (cfg_valid[n]),
      .cfg_key        (cfg_key[n]),
      .cfg_partition  (cfg_partition[n]),
      .cfg_clear      (cfg_clear[n]),
      .status_words   (status_words[n])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  // status seen by each node: word i is base + i * 0x1111, so a mix of two
  // snapshots shows as words that disagree on the base
  logic [15:0] status_base [0:NODES-1];
  bit status_frozen = 1'b0;
  bit started = 1'b0;

  for (genvar n = 0; n < NODES; n++) begin : g_status
    always_comb begin
      for (int i = 0; i < 8; i++)
        status_words[n][i] = status_base[n] + 16'(i * 16'h1111);
    end

    always @(posedge clk) begin
      if (!status_frozen)
        status_base[n] <= status_base[n] + 16'd1 + 16'(n);
    end

    always @(negedge ring_clk) begin
      for (int i = 1; i < 8 && started; i++) begin
        if (g_node[n].u_node.status_shadow[i] - 16'(i * 16'h1111) != g_node[n].u_node.status_shadow[0]
            && g_node[n].u_node.status_shadow != '0)
          fail($sformatf("node %0d status shadow mixes two snapshots: %h", n, g_node[n].u_node.status_shadow));
      end
    end
  end

  // register model of each node
  logic [15:0] model_staged    [0:NODES-1][0:3];
  logic [63:0] model_key       [0:NODES-1];
  logic [4:0]  model_partition [0:NODES-1];
  bit          model_refused   [0:NODES-1];
  bit          allowed [logic [70:0]];

  function automatic void allow(input int n, input logic [68:0] pair);
    allowed[{2'(n), pair}] = 1'b1;
  endfunction

  function automatic void model_reset();
    for (int n = 0; n < NODES; n++) begin
      for (int i = 0; i < 4; i++)
        model_staged[n][i] = KEY_RESET[16*i +: 16];
      model_key[n] = KEY_RESET;
      model_partition[n] = '0;
      model_refused[n] = 1'b0;
      allow(n, {KEY_RESET, 5'd0});
    end
  endfunction

  function automatic void model_write(input int n, input logic [9:0] address, input logic [15:0] data);
    logic [63:0] candidate;
    case (address)
      10'h000, 10'h001, 10'h002:
        model_staged[n][address[1:0]] = data;
      10'h003: begin
        model_staged[n][3] = data;
        candidate = {data, model_staged[n][2], model_staged[n][1], model_staged[n][0]};
        if (candidate != '0)
          model_key[n] = candidate;
        else
          model_refused[n] = 1'b1;
      end
      10'h004:
        model_partition[n] = data[4:0];
      10'h005:
        if (data[0])
          model_refused[n] = 1'b0;
      default: ;
    endcase
    allow(n, {model_key[n], model_partition[n]});
  endfunction

  function automatic bit pair_allowed(input int n, input logic [68:0] pair);
    return allowed.exists({2'(n), pair});
  endfunction

  // core-side configuration: never zero, never torn, valid only after a round
  int clear_pulses [0:NODES-1];
  logic rst_seen = 1'b0;
  bit reset_config_only = 1'b0;
  string reset_case;

  always @(posedge clk)
    rst_seen <= rst;

  // a round takes at least one ring_clk period, so cfg_valid must still be
  // low some nanoseconds after the core leaves reset
  always @(negedge rst) begin
    #(5.0);
    if (started && cfg_valid != '0)
      fail("cfg_valid rose before a round completed");
  end

  for (genvar n = 0; n < NODES; n++) begin : g_core_check
    always @(negedge clk) begin
      if (!started)
        ;
      else if (cfg_key[n] == '0)
        fail($sformatf("node %0d cfg_key is zero", n));
      else if (!pair_allowed(n, {cfg_key[n], cfg_partition[n]}))
        fail($sformatf("node %0d cfg_key %h partition %0d was never programmed", n, cfg_key[n], cfg_partition[n]));
      if (rst && rst_seen && cfg_valid[n])
        fail($sformatf("node %0d cfg_valid high in reset", n));
      if (reset_config_only && !rst && cfg_valid[n] && (cfg_key[n] != KEY_RESET || cfg_partition[n] != 0)) begin
        fail($sformatf("node %0d took key %h partition %0d from before both resets (%s)", n, cfg_key[n],
                       cfg_partition[n], reset_case));
        reset_config_only = 1'b0;
      end
      if (cfg_clear[n])
        clear_pulses[n]++;
    end
  end

  // ring driver and monitor
  logic [31:0] out_frames [$];
  logic        out_header_seen = 1'b0;
  logic [15:0] out_header;

  initial begin
    ring_valid[0] = 1'b0;
    ring_data[0] = '0;
  end

  always @(negedge ring_clk) begin
    if (ring_valid[NODES]) begin
      if (!out_header_seen) begin
        out_header = ring_data[NODES];
        out_header_seen = 1'b1;
      end else begin
        out_frames.push_back({out_header, ring_data[NODES]});
        out_header_seen = 1'b0;
      end
    end else begin
      out_header_seen = 1'b0;
    end
  end

  // inputs change 4 ns after the edge, as the ring's input delay, which also
  // keeps them clear of the edge where Verilator lets a task's nonblocking
  // assignment reach the flip-flops at once
  task automatic drive_frame(input bit write, input int hop, input logic [9:0] address, input logic [15:0] data,
                             input bit at_once = 1'b0);
    if (!at_once)
      @(posedge ring_clk);
    #4;
    ring_valid[0] = 1'b1;
    ring_data[0] = {write, 5'(hop), address};
    @(posedge ring_clk);
    #4;
    ring_data[0] = data;
    @(posedge ring_clk);
    #4;
    ring_valid[0] = 1'b0;
    ring_data[0] = 16'($urandom);
  endtask

  // one frame through the chain; returns the data word that leaves the last node
  task automatic ring_access(input bit write, input int hop, input logic [9:0] address,
                             input logic [15:0] data, output logic [15:0] result, input bit at_once = 1'b0);
    logic [15:0] header;
    out_frames.delete();
    drive_frame(write, hop, address, data, at_once);
    if (write && hop < NODES)
      model_write(hop, address, data);
    repeat (NODES + 2) @(posedge ring_clk);
    #1;
    if (out_frames.size() != 1) begin
      fail($sformatf("%0d frames left the chain, expected 1", out_frames.size()));
      result = 'x;
      return;
    end
    header = out_frames[0][31:16];
    result = out_frames[0][15:0];
    if (header != {write, 5'(hop - NODES), address})
      fail($sformatf("header %h left the chain for hop %0d", header, hop));
  endtask

  task automatic ring_write(input int hop, input logic [9:0] address, input logic [15:0] data,
                            input bit at_once = 1'b0);
    logic [15:0] result;
    ring_access(1'b1, hop, address, data, result, at_once);
    if (result != data)
      fail($sformatf("write data %h came back as %h", data, result));
  endtask

  function automatic logic [15:0] model_read(input int n, input logic [9:0] address);
    logic [15:0] word;
    case (address)
      10'h000, 10'h001, 10'h002, 10'h003:
        return model_staged[n][address[1:0]];
      10'h004:
        return {11'd0, model_partition[n]};
      10'h011: begin
        word = status_words[n][1];
        word[4] = word[4] | model_refused[n];
        return word;
      end
      10'h010, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017:
        return status_words[n][address[2:0]];
      default:
        return '0;
    endcase
  endfunction

  // status registers compare exactly only while the status is frozen
  task automatic ring_check(input int hop, input logic [9:0] address);
    logic [15:0] result;
    logic [15:0] expected;
    ring_access(1'b0, hop, address, 16'hA5C3, result);
    expected = hop < NODES ? model_read(hop, address) : 16'hA5C3;
    if (result !== expected)
      fail($sformatf("read hop %0d address %h gave %h, expected %h", hop, address, result, expected));
  endtask

  task automatic write_key(input int n, input logic [63:0] key);
    for (int i = 0; i < 4; i++)
      ring_write(n, 10'(i), key[16*i +: 16]);
  endtask

  // measurements on node 0
  realtime req_rise_last = 0;
  realtime take_last = 0;
  realtime capture_last = 0;
  realtime round_min = 1e9;
  realtime round_max = 0;
  realtime round_sum = 0;
  int      round_count = 0;
  realtime refresh_max = 0;
  realtime age_max = 0;
  realtime commit_time = 0;
  realtime latency_min = 1e9;
  realtime latency_max = 0;
  bit      measuring = 1'b0;
  bit      commit_pending = 1'b0;
  logic [63:0] commit_key;

  always @(posedge g_node[0].u_node.req) begin
    if (measuring && req_rise_last > 0) begin
      round_min = $realtime - req_rise_last < round_min ? $realtime - req_rise_last : round_min;
      round_max = $realtime - req_rise_last > round_max ? $realtime - req_rise_last : round_max;
      round_sum += $realtime - req_rise_last;
      round_count++;
    end
    req_rise_last = $realtime;
  end

  always @(posedge g_node[0].u_node.ack)
    capture_last = $realtime;

  always @(posedge ring_clk) begin
    if (g_node[0].u_node.take_status && !ring_rst) begin
      if (measuring && take_last > 0 && $realtime - take_last > refresh_max)
        refresh_max = $realtime - take_last;
      if (measuring && $realtime - capture_last > age_max)
        age_max = $realtime - capture_last;
      take_last = $realtime;
    end
  end

  always @(posedge ring_clk) begin
    if (g_node[0].u_node.register_write && g_node[0].u_node.frame_address == 10'h003)
      commit_time = $realtime;
  end

  always @(negedge clk) begin
    if (commit_pending && cfg_key[0] == commit_key) begin
      commit_pending = 1'b0;
      if ($realtime - commit_time < latency_min)
        latency_min = $realtime - commit_time;
      if ($realtime - commit_time > latency_max)
        latency_max = $realtime - commit_time;
    end
  end

  // held data must be stable for STABLE_NS before the other domain samples it
  localparam real STABLE_NS = 5.0;
  realtime payload_change [0:NODES-1];
  realtime status_change  [0:NODES-1];
  realtime stable_min_payload = 1e9;
  realtime stable_min_status = 1e9;

  for (genvar n = 0; n < NODES; n++) begin : g_stable
    always @(posedge g_node[n].u_node.payload_clk)
      payload_change[n] = $realtime;

    always @(posedge g_node[n].u_node.status_clk)
      status_change[n] = $realtime;

    always @(posedge clk) begin
      if (g_node[n].u_node.capture && !rst && started) begin
        if ($realtime - payload_change[n] < stable_min_payload)
          stable_min_payload = $realtime - payload_change[n];
        if ($realtime - payload_change[n] < STABLE_NS)
          fail($sformatf("node %0d core sampled the payload %.3f ns after it changed", n, $realtime - payload_change[n]));
      end
    end

    always @(posedge ring_clk) begin
      if (g_node[n].u_node.take_status && !ring_rst && started) begin
        if ($realtime - status_change[n] < stable_min_status)
          stable_min_status = $realtime - status_change[n];
        if ($realtime - status_change[n] < STABLE_NS)
          fail($sformatf("node %0d ring sampled the status %.3f ns after it changed", n, $realtime - status_change[n]));
      end
    end
  end

  // handshake phase at each reset, as (launch, req, req_sync, ack, ack_sync)
  int ring_reset_phases [bit [4:0]];
  int core_reset_phases [bit [4:0]];

  function automatic bit [4:0] node0_phase();
    return {g_node[0].u_node.launch, g_node[0].u_node.req, g_node[0].u_node.req_sync,
            g_node[0].u_node.ack, g_node[0].u_node.ack_sync};
  endfunction

  always @(posedge ring_rst)
    ring_reset_phases[node0_phase()]++;

  always @(posedge rst)
    core_reset_phases[node0_phase()]++;

  // waits for every node to hold the configuration of its model
  task automatic settle(input string where);
    realtime start = $realtime;
    bit done;
    do begin
      @(negedge clk);
      done = 1'b1;
      for (int n = 0; n < NODES; n++)
        if (!cfg_valid[n] || cfg_key[n] != model_key[n] || cfg_partition[n] != model_partition[n])
          done = 1'b0;
    end while (!done && $realtime - start < 400.0);
    if (!done)
      fail($sformatf("%s: the core did not take the ring configuration within 400 ns", where));
  endtask

  function automatic logic [63:0] random_key();
    logic [63:0] key;
    key = {$urandom, $urandom};
    return key == '0 ? 64'd1 : key;
  endfunction

  task automatic program_all(input string where);
    for (int n = 0; n < NODES; n++) begin
      write_key(n, random_key());
      ring_write(n, 10'h004, 16'($urandom_range(31)));
    end
    settle(where);
  endtask

  task automatic pulse_reset(ref logic pin);
    pin = 1'b0;
    #(reset_ns);
    pin = 1'b1;
  endtask

  // start-up
  realtime valid_after_reset;
  real stale_lags [] = '{0.0, 12.0, 24.0, 31.0, 38.0};

  initial begin
    for (int n = 0; n < NODES; n++)
      status_base[n] = 16'($urandom);
    model_reset();
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge rst);
    started = 1'b1;
    valid_after_reset = $realtime;
    wait (cfg_valid == '1);
    valid_after_reset = $realtime - valid_after_reset;
    if (cfg_key[0] != KEY_RESET || cfg_partition[0] != 0)
      fail("the first round did not carry the reset configuration");

    // register map and hop counts
    $display("%.1f ns: register map and hop counts", $realtime);
    status_frozen = 1'b1;
    repeat (40) @(posedge ring_clk);
    for (int hop = 0; hop < NODES; hop++) begin
      foreach (model_staged[0][i])
        ring_check(hop, 10'(i));
      for (int address = 'h10; address <= 'h17; address++)
        ring_check(hop, 10'(address));
      ring_check(hop, 10'h004);
      ring_check(hop, 10'h005);
      ring_check(hop, 10'h006);
      ring_check(hop, 10'h104);
      ring_check(hop, 10'h3FF);
    end
    for (int hop = 0; hop < NODES; hop++)
      ring_write(hop, 10'h004, 16'(hop * 7 + 3));
    ring_write(1, 10'h104, 16'h001F);
    ring_write(2, 10'h006, 16'hFFFF);
    ring_write(0, 10'h010, 16'h1234);
    foreach (model_partition[n])
      ring_check(n, 10'h004);
    for (int hop = NODES; hop < 32; hop += 5)
      ring_write(hop, 10'h004, 16'h0011);
    ring_check(31, 10'h004);
    ring_check(NODES, 10'h004);
    foreach (model_partition[n])
      ring_check(n, 10'h004);

    // key commit, zero key refused, clear
    $display("%.1f ns: key commit", $realtime);
    measuring = 1'b1;
    for (int round = 0; round < 12; round++) begin
      logic [63:0] key;
      key = random_key();
      ring_write(0, 10'h000, key[15:0]);
      ring_write(0, 10'h001, key[31:16]);
      ring_write(0, 10'h002, key[47:32]);
      commit_key = key;
      commit_pending = 1'b1;
      ring_write(0, 10'h003, key[63:48]);
      settle("key commit");
      @(negedge clk);
      if (commit_pending)
        fail("the committed key was not seen on node 0");
    end
    status_base[0] = 16'h0203 - 16'h1111;
    repeat (40) @(posedge ring_clk);
    write_key(0, 64'd0);
    write_key(1, 64'h0001_0000_0000_0000);
    settle("zero key");
    for (int n = 0; n < NODES; n++)
      ring_check(n, 10'h011);
    if (cfg_key[0] == '0 || cfg_key[1] != 64'h0001_0000_0000_0000)
      fail("zero key not refused, or a key with a zero low word refused");
    foreach (clear_pulses[n])
      clear_pulses[n] = 0;
    ring_write(0, 10'h005, 16'hFFFE);
    repeat (30) @(posedge ring_clk);
    ring_check(0, 10'h011);
    ring_write(0, 10'h005, 16'h0001);
    ring_write(2, 10'h005, 16'h0001);
    ring_write(2, 10'h005, 16'h0001);
    repeat (30) @(posedge ring_clk);
    ring_check(0, 10'h011);
    if (clear_pulses[0] != 1 || clear_pulses[1] != 0 || clear_pulses[2] < 1 || clear_pulses[2] > 2)
      fail($sformatf("cfg_clear pulses %0d %0d %0d, expected 1 0 and 1 or 2",
                     clear_pulses[0], clear_pulses[1], clear_pulses[2]));
    measuring = 1'b0;
    status_frozen = 1'b0;
    program_all("before resets");

    // ring reset alone, across every phase of a round, with a frame in flight
    $display("%.1f ns: ring reset alone", $realtime);
    for (real offset = 0.0; offset < 95.0; offset += 1.37) begin
      @(posedge g_node[0].u_node.req);
      #(offset);
      foreach (allowed[n])
        allow(n, {KEY_RESET, 5'd0});
      fork
        drive_frame(1'b0, 1, 10'h010, 16'h0000);
        pulse_reset(ring_rst_n);
      join
      @(negedge ring_rst);
      for (int n = 0; n < NODES; n++) begin
        for (int i = 0; i < 4; i++)
          model_staged[n][i] = KEY_RESET[16*i +: 16];
        model_key[n] = KEY_RESET;
        model_partition[n] = '0;
        model_refused[n] = 1'b0;
      end
      for (int n = 0; n < NODES; n++)
        if (!cfg_valid[n])
          fail("a ring reset alone cleared cfg_valid");
      ring_write(0, 10'h004, 16'(offset), 1'b1);
      ring_check(0, 10'h004);
      ring_check(0, 10'h000);
      settle("after ring reset");
      program_all("ring reset, reprogrammed");
    end

    // core reset alone, across every phase of a round, with ring writes in flight
    $display("%.1f ns: core reset alone", $realtime);
    for (real offset = 0.0; offset < 95.0; offset += 1.37) begin
      @(posedge g_node[0].u_node.req);
      #(offset);
      fork
        ring_write(2, 10'h004, 16'($urandom_range(31)));
        begin
          pulse_reset(rst_n);
          @(negedge rst);
          if (cfg_valid != '0 || cfg_key[0] != KEY_RESET || cfg_partition[0] != 0)
            fail("a core reset did not return the configuration to its reset values");
        end
      join
      ring_check(0, 10'h004);
      ring_check(1, 10'h000);
      settle("after core reset");
    end

    // both resets together
    $display("%.1f ns: both resets", $realtime);
    for (real offset = 0.0; offset < 95.0; offset += 7.3) begin
      @(posedge g_node[0].u_node.req);
      #(offset);
      foreach (allowed[n])
        allow(n, {KEY_RESET, 5'd0});
      fork
        pulse_reset(rst_n);
        pulse_reset(ring_rst_n);
      join
      @(negedge ring_rst);
      model_reset();
      settle("after both resets");
      program_all("both resets, reprogrammed");
    end

    // both resets a few ring cycles after a key commit, the ring pin falling
    // up to 38 ns after the core pin, so that the core can leave its reset
    // before the ring side enters its own with a round of the new key in flight
    $display("%.1f ns: both resets after a key write", $realtime);
    foreach (stale_lags[lag]) begin
      for (int delay = 0; delay < 12; delay++) begin
        logic [63:0] key;
        key = random_key();
        for (int i = 0; i < 3; i++)
          ring_write(0, 10'(i), key[16*i +: 16]);
        fork
          drive_frame(1'b1, 0, 10'h003, key[63:48]);
        join_none
        model_write(0, 10'h003, key[63:48]);
        @(posedge ring_clk iff (g_node[0].u_node.register_write && g_node[0].u_node.frame_address == 10'h003));
        repeat (delay) @(posedge ring_clk);
        #(1.0 + $urandom_range(8000) / 1000.0);
        reset_case = $sformatf("%0d ring cycles after the commit, ring pin %.0f ns later", delay, stale_lags[lag]);
        fork
          pulse_reset(rst_n);
          begin
            #(stale_lags[lag]);
            pulse_reset(ring_rst_n);
          end
          begin
            @(posedge rst);
            reset_config_only = 1'b1;
          end
        join
        @(negedge ring_rst);
        model_reset();
        settle("both resets after a key write");
        repeat (20) @(posedge ring_clk);
        reset_config_only = 1'b0;
        program_all("both resets after a key write, reprogrammed");
      end
    end

    // a core reset shorter than its minimum lets the status copy change
    // while the ring may still sample it, which the stability check reports
    if ($test$plusargs("short_core_reset")) begin
      for (real offset = 0.0; offset < 95.0; offset += 3.1) begin
        @(posedge g_node[0].u_node.req);
        #(offset);
        rst_n = 1'b0;
        #(2.0 * clk_period);
        rst_n = 1'b1;
        settle("after a short core reset");
      end
    end

    $display("FIGURE payload_stable_before_capture_ns_min %.2f", stable_min_payload);
    $display("FIGURE status_stable_before_capture_ns_min %.2f", stable_min_status);
    $display("FIGURE handshake_round_ns_min %.2f", round_min);
    $display("FIGURE handshake_round_ns_mean %.2f", round_sum / round_count);
    $display("FIGURE handshake_round_ns_max %.2f", round_max);
    $display("FIGURE status_refresh_interval_ns_max %.2f", refresh_max);
    $display("FIGURE status_age_at_update_ns_max %.2f", age_max);
    $display("FIGURE key_commit_latency_ns_min %.2f", latency_min);
    $display("FIGURE key_commit_latency_ns_max %.2f", latency_max);
    $display("FIGURE cfg_valid_after_reset_ns %.2f", valid_after_reset);
    $display("ring resets hit %0d handshake phases, core resets %0d", ring_reset_phases.num(), core_reset_phases.num());
    foreach (ring_reset_phases[phase])
      $display("  ring reset at launch,req,req_sync,ack,ack_sync = %b: %0d", phase, ring_reset_phases[phase]);
    foreach (core_reset_phases[phase])
      $display("  core reset at launch,req,req_sync,ack,ack_sync = %b: %0d", phase, core_reset_phases[phase]);
    if (ring_reset_phases.num() < 6 || core_reset_phases.num() < 6)
      fail("the resets did not reach every phase of the handshake");
    if (errors == 0)
      $display("RING_UNIT PASS");
    else
      $display("RING_UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
    $display("RING_UNIT FAIL watchdog");
    $finish;
  end

endmodule
