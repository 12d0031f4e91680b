`timescale 1ns/1ps

module reset_x_bench #(
  parameter bit  CORE_LAST = 1'b0,
  parameter real RING_PHASE = 0.0
) (
  output bit done
);

  localparam int CORE_RESET_CYCLES = 43;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 2000;
  localparam int QUIET_PROBE_CYCLES = 600;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         m_result_tready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  isernia dut (.*);

  // clk at 943 ps, ring_clk at 10 ns
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  // Traffic is a loop of small loads on the build stream, probe batches and
  // random output backpressure. Ring frames read registers and write only
  // the staged key words, so that the partition stays 0.
  bit traffic = 1'b0;
  bit probe_traffic = 1'b0;
  int build_part = 0;
  int build_left = 0;
  int probe_left = 0;
  bit build_taken;
  bit probe_taken;

  always @(posedge clk) begin
    build_taken = s_build_tvalid && s_build_tready;
    probe_taken = s_probe_tvalid && s_probe_tready;
  end

  function automatic logic [79:0] build_entry(int kind);
    logic [15:0] code;
    code = kind == 3 ? {5'd0, 11'($urandom_range(15))} : {7'd0, 9'($urandom)};
    return {code, 32'd0, 32'($urandom_range(31))};
  endfunction

  always @(negedge clk) begin
    if (!traffic) begin
      s_build_tvalid <= 1'b0;
    end else if (!s_build_tvalid || build_taken) begin
      s_build_tvalid <= 1'b1;
      s_build_tlast  <= 1'b0;
      s_build_tdata  <= '0;
      s_build_tuser  <= 2'(build_part);
      case (build_part)
        0: begin
          s_build_tdata[3:0] <= 4'd1;
          build_part = 1;
          build_left = $urandom_range(12, 1);
        end
        1, 2, 3: begin
          s_build_tdata[79:0] <= build_entry(build_part);
          build_left--;
          if (build_left == 0) begin
            s_build_tlast <= 1'b1;
            build_part++;
            build_left = build_part == 4 ? $urandom_range(200, 20) : $urandom_range(12, 1);
          end
        end
        default: begin
          s_build_tvalid <= 1'b0;
          build_left--;
          if (build_left == 0)
            build_part = 0;
        end
      endcase
    end
  end

  always @(negedge clk) begin
    if (!traffic || !probe_traffic) begin
      s_probe_tvalid <= 1'b0;
    end else if (!s_probe_tvalid || probe_taken) begin
      s_probe_tvalid <= $urandom_range(3) != 0;
      s_probe_tkeep  <= {{2{1'($urandom)}}, {2{1'($urandom)}}, {2{1'($urandom)}}, {2{1'($urandom)}}};
      for (int lane = 0; lane < 4; lane++)
        s_probe_tdata[16 * lane +: 16] <= {5'd0, 11'($urandom_range(15))};
      if (probe_left == 0)
        probe_left = $urandom_range(16, 1);
      probe_left--;
      s_probe_tlast <= probe_left == 0;
    end
  end

  always @(negedge clk) begin
    m_result_tready <= !traffic || $urandom_range(3) != 0;
  end

  // ring frames: a header word and a data word, then at least one idle word
  int ring_word = 0;

  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b0;
    if (ring_word == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= 16'($urandom);
      ring_word     <= 0;
    end else if (traffic && $urandom_range(2) == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= $urandom_range(1) ? {1'b1, 5'($urandom), 8'd0, 2'($urandom_range(2))}
                                         : {1'b0, 5'($urandom), 7'd0, 3'($urandom)} | 16'h0010;
      ring_word     <= 1;
    end
  end

  // checks of the control outputs, in the middle of each clock's cycle
  bit      core_checked = 1'b0;
  bit      ring_checked = 1'b0;
  longint  samples = 0;
  longint  unknown = 0;
  int      resets = 0;
  string   first_unknown = "";

  task automatic note_unknown(string name, string value);
    unknown++;
    if (unknown <= 10)
      $display("%0.3f ns: %m %s is %s", $realtime, name, value);
    if (first_unknown == "")
      first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      samples++;
      if ($isunknown(s_build_tready))
        note_unknown("s_build_tready", $sformatf("%b", s_build_tready));
      if ($isunknown(s_probe_tready))
        note_unknown("s_probe_tready", $sformatf("%b", s_probe_tready));
      if ($isunknown(m_result_tvalid))
        note_unknown("m_result_tvalid", $sformatf("%b", m_result_tvalid));
      if ($isunknown(m_result_tlast))
        note_unknown("m_result_tlast", $sformatf("%b", m_result_tlast));
      if ($isunknown(m_result_tkeep))
        note_unknown("m_result_tkeep", $sformatf("%b", m_result_tkeep));
      if ($isunknown(scan_out[6:0]))
        note_unknown("scan_out[6:0]", $sformatf("%b", scan_out[6:0]));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      samples++;
      if ($isunknown(ring_out_valid))
        note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(scan_out[7]))
        note_unknown("scan_out[7]", $sformatf("%b", scan_out[7]));
    end
  end

  // resets at their minimum lengths, pins driven between clock edges
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    resets++;
  endtask

  // Both pins are held for their minimum lengths. With core_last set, the
  // core pin falls late enough to rise after the ring pin.
  task automatic both_resets(bit core_last);
    fork
      ring_reset();
      begin
        if (core_last) begin
          wait (!ring_rst_n);
          #(RING_RESET_CYCLES * 10 - CORE_RESET_CYCLES * 0.943 + 2);
        end
        core_reset();
      end
    join
  endtask

  // from an all-unknown state, with the pins high and both clocks running
  initial begin
    repeat (20) @(negedge clk);
    both_resets(CORE_LAST);
    core_checked = 1'b1;
    ring_checked = 1'b1;

    // The probe stream stays quiet until the build port has opened, because a probe tlast would
    // clear a batch state that the power-up resets had left unknown.
    traffic = 1'b1;
    repeat (QUIET_PROBE_CYCLES) @(negedge clk);
    probe_traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    core_reset();
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    ring_reset();
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    both_resets(!CORE_LAST);
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    done = 1'b1;
  end

endmodule
