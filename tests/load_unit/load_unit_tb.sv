module load_unit_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_LOADS = 4;

  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [127:0]     s_build_tdata = '0;
  logic [1:0]       s_build_tuser = '0;
  logic             s_build_tlast = 1'b0;
  logic             s_build_tvalid = 1'b0;
  logic             s_build_tready;
  logic             cfg_valid = 1'b0;
  logic [63:0]      cfg_key;
  logic [4:0]       cfg_partition;
  logic             cfg_clear = 1'b0;
  logic             probe_idle = 1'b1;
  logic             probe_enable;
  logic             probe_open;
  logic             probe_discard;
  logic             load_failed;
  logic [3:0]       load_id;
  logic [127:0]     status_words;
  logic [3:0]       xlat_ce;
  logic [3:0]       xlat_we;
  logic [3:0][7:0]  xlat_addr;
  logic [3:0][31:0] xlat_wd;
  logic [3:0][31:0] xlat_rd;
  logic [3:0]       bitmap_ce;
  logic [3:0]       bitmap_we;
  logic [3:0][6:0]  bitmap_addr;
  logic [3:0][63:0] bitmap_wd;
  logic [3:0][63:0] bitmap_rd;

  load_path u_dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .s_build_tdata  (s_build_tdata),
    .s_build_tuser  (s_build_tuser),
    .s_build_tlast  (s_build_tlast),
    .s_build_tvalid (s_build_tvalid),
    .s_build_tready (s_build_tready),
    .cfg_valid      (cfg_valid),
    .cfg_key        (cfg_key),
    .cfg_partition  (cfg_partition),
    .cfg_clear      (cfg_clear),
    .probe_idle     (probe_idle),
    .probe_enable   (probe_enable),
    .probe_open     (probe_open),
    .probe_discard  (probe_discard),
    .load_failed    (load_failed),
    .load_id        (load_id),
    .status_words   (status_words),
    .xlat_ce        (xlat_ce),
    .xlat_we        (xlat_we),
    .xlat_addr      (xlat_addr),
    .xlat_wd        (xlat_wd),
    .xlat_rd        (xlat_rd),
    .bitmap_ce      (bitmap_ce),
    .bitmap_we      (bitmap_we),
    .bitmap_addr    (bitmap_addr),
    .bitmap_wd      (bitmap_wd),
    .bitmap_rd      (bitmap_rd)
  );

  // bank models, owned by the load side while probing is disabled
  logic [31:0] xlat_memory [4][256];
  logic [63:0] bitmap_memory [4][128];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (xlat_ce[b] && !probe_enable) begin
        xlat_rd[b] <= xlat_memory[b][xlat_addr[b]];
        if (xlat_we[b]) begin
          xlat_memory[b][xlat_addr[b]] <= xlat_wd[b];
        end
      end
      if (bitmap_ce[b] && !probe_enable) begin
        bitmap_rd[b] <= bitmap_memory[b][bitmap_addr[b]];
        if (bitmap_we[b]) begin
          bitmap_memory[b][bitmap_addr[b]] <= bitmap_wd[b];
        end
      end
    end
  end

  // case files
  logic [83:0]  beats [MAX_BEATS];
  logic [63:0]  config_words [6];
  logic [23:0]  expected_status [MAX_LOADS];
  logic [31:0]  expected_xlat [MAX_LOADS*1024];
  logic [63:0]  expected_bitmap [MAX_LOADS*512];
  int           beat_count;
  int           load_count;
  string        case_name;
  string        prefix;
  int           errors = 0;
  int           loads_done = 0;
  int           cycle = 0;
  bit           gaps;
  bit           idle_random;
  bit           corrupt;
  bit           key_noise;
  bit           sending_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case=NAME given");
    end
    if (!$value$plusargs("cases=%s", prefix)) begin
      prefix = "tests/cases";
    end
    gaps = $test$plusargs("gaps");
    idle_random = $test$plusargs("idle_random");
    corrupt = $test$plusargs("corrupt");
    key_noise = $test$plusargs("key_noise");
    $readmemh({prefix, "/load_", case_name, ".config"}, config_words);
    $readmemh({prefix, "/load_", case_name, ".beats"}, beats);
    $readmemh({prefix, "/load_", case_name, ".status"}, expected_status);
    $readmemh({prefix, "/load_", case_name, ".xlat"}, expected_xlat);
    $readmemh({prefix, "/load_", case_name, ".bitmap"}, expected_bitmap);
    beat_count = int'(config_words[5]);
    load_count = int'(config_words[2]);
    if (beat_count == 0 || beat_count > MAX_BEATS || load_count == 0 || load_count > MAX_LOADS) begin
      $fatal(1, "case %s: unreadable files (%0d beats, %0d loads)", case_name, beat_count, load_count);
    end
    if (corrupt) begin
      expected_xlat[5] = expected_xlat[5] ^ 32'h0000_0200;
    end
    cfg_key = config_words[0];
    cfg_partition = config_words[1][4:0];
    $display("case %s: %0d beats, %0d loads", case_name, beat_count, load_count);
  end

  // stimulus and checks act on the falling edge, where the inputs and outputs
  // of the next rising edge have settled
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (30) @(negedge clk);
    cfg_valid = 1'b1;
  end

  initial begin
    bit accepted;
    @(negedge clk);
    while (rst) begin
      @(negedge clk);
    end
    for (int i = 0; i < beat_count; i++) begin
      while (gaps && $urandom_range(3) == 0) begin
        s_build_tvalid = 1'b0;
        @(negedge clk);
      end
      s_build_tvalid = 1'b1;
      s_build_tdata = {48'd0, beats[i][79:0]};
      s_build_tuser = beats[i][81:80];
      s_build_tlast = beats[i][82];
      do begin
        accepted = s_build_tready;
        @(negedge clk);
      end while (!accepted);
    end
    s_build_tvalid = 1'b0;
    sending_done = 1'b1;
  end

  always @(negedge clk) begin
    if (idle_random) begin
      probe_idle = $urandom_range(1) == 1;
    end
  end

  // ring writes to the key during a load must not reach the active key
  always @(negedge clk) begin
    if (key_noise && !rst) begin
      if (u_dut.u_build_in.state >= u_dut.u_build_in.BUILD) begin
        cfg_key = {$urandom, $urandom};
      end else begin
        cfg_key = config_words[0];
      end
    end
  end

  // sequence trace with +verbose
  logic [3:0] sequencer_before = '0;
  logic [2:0] rebuild_before = '0;

  always @(negedge clk) begin
    if ($test$plusargs("verbose") && !rst) begin
      if (u_dut.u_build_in.state != sequencer_before || u_dut.u_rebuild.state != rebuild_before) begin
        $display("cycle %0d: sequencer %s, rebuild %s, slice %0d, ready %0d", cycle, u_dut.u_build_in.state.name(), u_dut.u_rebuild.state.name(), u_dut.u_build_in.fifo_count, s_build_tready);
      end
    end
    sequencer_before = u_dut.u_build_in.state;
    rebuild_before = u_dut.u_rebuild.state;
  end

  // checks at every cycle
  always @(negedge clk) begin
    cycle++;
    if (cycle > 2 && rst && s_build_tready) begin
      fail("s_build_tready high in reset");
    end
    if (!rst && $isunknown({s_build_tready, probe_enable, probe_open, probe_discard, load_failed, load_id, status_words, xlat_ce, xlat_we, bitmap_ce, bitmap_we})) begin
      fail("control output unknown after reset");
    end
    if (!rst && s_build_tvalid && s_build_tready && status_words[2:0] == 3'd2) begin
      fail("build beat accepted while inserts or rebuilds are pending");
    end
    if (!rst && loads_done == 0 && status_words[2:0] == 3'd0 && !probe_discard && u_dut.u_build_in.state != u_dut.u_build_in.ARM &&
        u_dut.u_build_in.state != u_dut.u_build_in.START) begin
      fail("probe beats not discarded before the first start");
    end
    if (!rst && probe_enable && (probe_discard || status_words[2:0] != 3'd5)) begin
      fail("probe_enable high outside probing");
    end
    if (!rst && probe_open && (!probe_enable || u_dut.u_build_in.state == u_dut.u_build_in.ARM)) begin
      fail("probe port open without probing, or while a start command checks the probe side");
    end
    if (!rst && u_dut.u_translate.merge_write && u_dut.u_translate.lookup_read) begin
      fail("translation read and write in the same cycle");
    end
    if (!rst && u_dut.read_valid && (u_dut.stage_valid || u_dut.u_build_in.bitmap_write || u_dut.u_build_in.state == u_dut.u_build_in.BITMAP_CLEAR)) begin
      fail("bitmap read and write in the same cycle");
    end
    // probing may also resume after a start that found the probe side busy
    if (!rst && probe_enable && load_id == 4'(loads_done + 1)) begin
      check_load(loads_done);
      loads_done++;
    end
    if (cycle > TIMEOUT) begin
      fail("time-out");
      finish_run();
    end
  end

  task automatic check_load(input int load);
    logic [23:0] status;
    int mismatches;
    status = expected_status[load];
    mismatches = 0;
    if (load >= load_count) begin
      fail($sformatf("load %0d completed, only %0d expected", load + 1, load_count));
      return;
    end
    if (status_words[3] != status[20]) begin
      fail($sformatf("load %0d: load failed %0d, expected %0d", load + 1, status_words[3], status[20]));
    end
    if (load_failed != status[20]) begin
      fail($sformatf("load %0d: load_failed output %0d", load + 1, load_failed));
    end
    if (status[19:16] != 4'hF && status_words[7:4] != status[19:16]) begin
      fail($sformatf("load %0d: %0d rebuilds, expected %0d", load + 1, status_words[7:4], status[19:16]));
    end
    if (status[15:0] != 16'hFFFF && status_words[63:48] != status[15:0]) begin
      fail($sformatf("load %0d: %0d entries, expected %0d", load + 1, status_words[63:48], status[15:0]));
    end
    if (status_words[11:8] != 4'(load + 1) || load_id != 4'(load + 1)) begin
      fail($sformatf("load %0d: load id %0d", load + 1, load_id));
    end
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 256; w++) begin
        if (xlat_memory[b][w] !== expected_xlat[load*1024 + b*256 + w]) begin
          mismatches++;
          fail($sformatf("load %0d: translation bank %0d word %0d is %08h, expected %08h", load + 1, b, w, xlat_memory[b][w], expected_xlat[load*1024 + b*256 + w]));
        end
      end
      for (int w = 0; w < 128; w++) begin
        if (bitmap_memory[b][w] !== expected_bitmap[load*512 + b*128 + w]) begin
          mismatches++;
          fail($sformatf("load %0d: bitmap bank %0d word %0d is %016h, expected %016h", load + 1, b, w, bitmap_memory[b][w], expected_bitmap[load*512 + b*128 + w]));
        end
      end
    end
    $display("load %0d done at cycle %0d: failed %0d, rebuilds %0d, entries %0d, %0d bank words differ", load + 1, cycle, status_words[3], status_words[7:4], status_words[63:48], mismatches);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS case %s", case_name);
      $finish;
    end else begin
      $fatal(1, "FAIL case %s: %0d errors", case_name, errors);
    end
  endtask

  // sticky errors, drop count and their clear at the end of a case
  initial begin
    wait (sending_done && loads_done == load_count);
    repeat (20) @(negedge clk);
    if (status_words[21:16] != config_words[3][5:0]) begin
      fail($sformatf("ERRORS %02h, expected %02h", status_words[21:16], config_words[3][5:0]));
    end
    if (config_words[4] != '1 && status_words[47:32] != config_words[4][15:0]) begin
      fail($sformatf("DROPPED %0d, expected %0d", status_words[47:32], config_words[4][15:0]));
    end
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    @(negedge clk);
    if (status_words[47:16] != '0) begin
      fail("ERRORS and DROPPED not cleared");
    end
    finish_run();
  end

endmodule
