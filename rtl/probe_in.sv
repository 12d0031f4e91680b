module probe_in #(
  parameter int WINDOW_GROUPS = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ring_active,
  input  logic             scan_en,

  input  logic [63:0]      s_probe_tdata,
  input  logic [7:0]       s_probe_tkeep,
  input  logic             s_probe_tlast,
  input  logic             s_probe_tvalid,
  output logic             s_probe_tready,

  input  logic             probe_open,
  input  logic             probe_discard,
  input  logic [4:0]       cfg_partition,
  input  logic [3:0]       window_young,

  output logic             group_valid,
  output logic [3:0][15:0] group_code,
  output logic [3:0]       group_keep,
  output logic [3:0]       group_error,
  output logic             group_last,
  input  logic             group_ready,

  output logic             idle,
  output logic             batch_open
);

  logic             ready;
  logic             accept;
  logic             store;
  logic             take;
  logic             head_free;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;
  logic             head_valid;
  logic [63:0]      head_code;
  logic [3:0]       head_keep;
  logic [3:0]       head_error;
  logic             head_last;
  logic             spare_valid;
  logic [63:0]      spare_code;
  logic [3:0]       spare_keep;
  logic [3:0]       spare_error;
  logic             spare_last;
  logic [3:0]       lane_keep;
  logic [3:0]       lane_error;
  logic [4:0]       partition;
  logic [1:0]       count;
  logic [1:0]       count_stay;
  logic [1:0]       count_accept;
  logic [4:0]       claim_stay;
  logic [4:0]       claim_accept;
  logic             ready_stay;
  logic             ready_accept;
  logic             ready_next;

  // no transfer is taken while the logic behind the port is in reset
  assign s_probe_tready = ready & ~rst;
  assign accept = s_probe_tvalid & s_probe_tready;
  assign store = accept & ~probe_discard;

  // the head is emptied without a window write while discarding
  assign take = head_valid & (group_ready | probe_discard);
  assign head_free = ~head_valid | take;

  // a local copy of the partition, compared as the beat is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      partition <= '0;
    end else begin
      partition <= cfg_partition;
    end
  end

  // a lane is valid when both of its keep bits are set
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_keep[lane] = s_probe_tkeep[2 * lane] & s_probe_tkeep[2 * lane + 1];
      lane_error[lane] = lane_keep[lane] & (s_probe_tdata[16 * lane + 11 +: 5] != partition);
    end
  end

  // head register and spare entry
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid | store;
      spare_valid <= spare_valid & store;
    end else if (store) begin
      spare_valid <= 1'b1;
    end
  end

  // Both entries load whatever is on the bus while they may, so that
  // s_probe_tvalid reaches only the valid flags.
  assign spare_load = ready & (~spare_valid | head_free);

  clock_gate u_head_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (head_free),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_code <= spare_code;
      head_keep <= spare_keep;
      head_error <= spare_error;
      head_last <= spare_last;
    end else begin
      head_code <= s_probe_tdata;
      head_keep <= lane_keep;
      head_error <= lane_error;
      head_last <= s_probe_tlast;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_code <= s_probe_tdata;
    spare_keep <= lane_keep;
    spare_error <= lane_error;
    spare_last <= s_probe_tlast;
  end

  assign group_valid = head_valid;
  assign group_code = head_code;
  assign group_keep = head_keep;
  assign group_error = head_error;
  assign group_last = head_last;

  // Batch tracking, discarded beats included. A core reset alone keeps a cut
  // batch open, so that its remaining beats are discarded and the next start
  // command waits for its tlast. Only a reset of both domains closes it.
  always_ff @(posedge clk) begin
    if (rst && !ring_active) begin
      batch_open <= 1'b0;
    end else if (accept) begin
      batch_open <= ~s_probe_tlast;
    end
  end

  assign idle = ~batch_open & ~head_valid & ~spare_valid;

  // Ready is raised only when the beat it admits will find a window slot at
  // its first edge, assuming every group leaves at its fixed age. Groups aged
  // 3 or less are still resident two edges on; queued beats and the beat of
  // this edge claim slots ahead of the admitted one.
  assign count = {1'b0, head_valid} + {1'b0, spare_valid};
  assign count_stay = count - {1'b0, take};
  assign count_accept = count_stay + 2'd1;
  assign claim_stay = {1'b0, window_young} + {3'b000, count} + 5'd1;
  assign claim_accept = claim_stay + 5'd1;
  assign ready_stay = count_stay <= 2'd1 && claim_stay <= 5'(WINDOW_GROUPS);
  assign ready_accept = count_accept <= 2'd1 && claim_accept <= 5'(WINDOW_GROUPS);

  always_comb begin
    if (probe_discard) begin
      ready_next = 1'b1;
    end else if (!probe_open) begin
      ready_next = 1'b0;
    end else if (store) begin
      ready_next = ready_accept;
    end else begin
      ready_next = ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
