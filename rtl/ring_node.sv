module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         cfg_valid,
  output logic [63:0]  cfg_key,
  output logic [4:0]   cfg_partition,
  output logic         cfg_clear,
  input  logic [127:0] status_words
);

  localparam logic [63:0] KEY_RESET = 64'h5DEE_CE66_D1CE_4E5B;

  localparam logic [9:0] ADDR_KEY0        = 10'h000;
  localparam logic [9:0] ADDR_KEY1        = 10'h001;
  localparam logic [9:0] ADDR_KEY2        = 10'h002;
  localparam logic [9:0] ADDR_KEY3        = 10'h003;
  localparam logic [9:0] ADDR_PARTITION   = 10'h004;
  localparam logic [9:0] ADDR_CONTROL     = 10'h005;
  localparam logic [9:0] ADDR_STATUS      = 10'h010;
  localparam logic [9:0] ADDR_ERRORS      = 10'h011;
  localparam logic [9:0] ADDR_DROPPED     = 10'h012;
  localparam logic [9:0] ADDR_ENTRIES     = 10'h013;
  localparam logic [9:0] ADDR_ACTIVE_KEY0 = 10'h014;
  localparam logic [9:0] ADDR_ACTIVE_KEY1 = 10'h015;
  localparam logic [9:0] ADDR_ACTIVE_KEY2 = 10'h016;
  localparam logic [9:0] ADDR_ACTIVE_KEY3 = 10'h017;

  // frame decode
  logic        header_seen;
  logic        frame_write;
  logic        frame_here;
  logic [9:0]  frame_address;
  logic        header_word;
  logic        data_word;
  logic        register_write;
  logic        register_read;
  logic [15:0] read_data;

  assign header_word    = ring_in_valid && !header_seen;
  assign data_word      = ring_in_valid && header_seen;
  assign register_write = data_word && frame_here && frame_write;
  assign register_read  = data_word && frame_here && !frame_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header_seen   <= 1'b0;
      frame_write   <= 1'b0;
      frame_here    <= 1'b0;
      frame_address <= '0;
    end else begin
      header_seen <= header_word;
      if (header_word) begin
        frame_write   <= ring_in_data[15];
        frame_here    <= ring_in_data[14:10] == 5'd0;
        frame_address <= ring_in_data[9:0];
      end
    end
  end

  // forward with the hop count decremented; no word leaves while the node
  // is in reset
  logic out_valid;

  assign ring_out_valid = out_valid & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid <= ring_in_valid;
      if (header_word)
        ring_out_data <= {ring_in_data[15], ring_in_data[14:10] - 5'd1, ring_in_data[9:0]};
      else if (register_read)
        ring_out_data <= read_data;
      else if (ring_in_valid)
        ring_out_data <= ring_in_data;
      else
        ring_out_data <= '0;
    end
  end

  // configuration registers
  logic [3:0][15:0] key_staged;
  logic [63:0]      key_programmed;
  logic [63:0]      key_candidate;
  logic [4:0]       partition;
  logic             key_refused;

  assign key_candidate = {ring_in_data, key_staged[2], key_staged[1], key_staged[0]};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      key_staged     <= KEY_RESET;
      key_programmed <= KEY_RESET;
      partition      <= '0;
      key_refused    <= 1'b0;
    end else if (register_write) begin
      case (frame_address)
        ADDR_KEY0:
          key_staged[0] <= ring_in_data;
        ADDR_KEY1:
          key_staged[1] <= ring_in_data;
        ADDR_KEY2:
          key_staged[2] <= ring_in_data;
        ADDR_KEY3: begin
          key_staged[3] <= ring_in_data;
          if (key_candidate != 64'd0)
            key_programmed <= key_candidate;
          else
            key_refused <= 1'b1;
        end
        ADDR_PARTITION:
          partition <= ring_in_data[4:0];
        ADDR_CONTROL:
          if (ring_in_data[0])
            key_refused <= 1'b0;
        default: ;
      endcase
    end
  end

  // register read
  logic [7:0][15:0] status_shadow;

  always_comb begin
    case (frame_address)
      ADDR_KEY0, ADDR_KEY1, ADDR_KEY2, ADDR_KEY3:
        read_data = key_staged[frame_address[1:0]];
      ADDR_PARTITION:
        read_data = {11'd0, partition};
      ADDR_ERRORS:
        read_data = status_shadow[1] | {11'd0, key_refused, 4'd0};
      ADDR_STATUS, ADDR_DROPPED, ADDR_ENTRIES,
      ADDR_ACTIVE_KEY0, ADDR_ACTIVE_KEY1, ADDR_ACTIVE_KEY2, ADDR_ACTIVE_KEY3:
        read_data = status_shadow[frame_address[2:0]];
      default:
        read_data = 16'd0;
    endcase
  end

  // clear request, held until a round carries it down
  logic clear_pending;
  logic load_payload;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      clear_pending <= 1'b0;
    else if (register_write && frame_address == ADDR_CONTROL && ring_in_data[0])
      clear_pending <= 1'b1;
    else if (load_payload)
      clear_pending <= 1'b0;
  end

  // ring side of the handshake
  logic        req;
  logic        launch;
  logic        ack;
  logic        ack_sync;
  logic        take_status;
  logic        payload_clk;
  logic        shadow_clk;
  logic [63:0] down_key;
  logic [4:0]  down_partition;
  logic        down_clear;
  logic [127:0] up_status;

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack),
    .q   (ack_sync)
  );

  // the payload is loaded one cycle before req rises and held until ack has fallen
  assign load_payload = !ring_rst && !launch && !req && !ack_sync;
  assign take_status  = req && ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      launch <= 1'b0;
      req    <= 1'b0;
    end else begin
      launch <= load_payload;
      if (launch)
        req <= 1'b1;
      else if (take_status)
        req <= 1'b0;
    end
  end

  // no reset, and a gate that stays shut in reset, because the core may
  // still be sampling the payload for a few clk edges after ring_rst rises
  clock_gate u_payload_gate (
    .clk         (ring_clk),
    .rst         (1'b0),
    .enable      (load_payload),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    down_key       <= key_programmed;
    down_partition <= partition;
    down_clear     <= clear_pending;
  end

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .enable      (take_status),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_rst)
      status_shadow <= '0;
    else
      status_shadow <= up_status;
  end

  // core side of the handshake
  logic req_sync;
  logic capture;
  logic first_round;
  logic take_config;
  logic hold_status;
  logic config_clk;
  logic status_clk;

  sync_cell u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign capture     = req_sync && !ack;
  assign take_config = capture && !first_round;
  assign hold_status = capture && !rst;

  // the first round after a core reset is closed without taking its key and
  // partition, because its payload may predate a ring reset whose pin fell
  // before rst_n rose but which has not yet reached the ring side. Its clear
  // is still taken, as the counters that it clears are zero at that point.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack         <= 1'b0;
      first_round <= 1'b1;
      cfg_valid   <= 1'b0;
      cfg_clear   <= 1'b0;
    end else begin
      ack       <= req_sync;
      cfg_clear <= capture && down_clear;
      if (ack && !req_sync) begin
        first_round <= 1'b0;
        cfg_valid   <= !first_round;
      end
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (take_config),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_key       <= KEY_RESET;
      cfg_partition <= '0;
    end else begin
      cfg_key       <= down_key;
      cfg_partition <= down_partition;
    end
  end

  // loaded only as ack rises and never reset, because the ring samples
  // this copy a few ring_clk edges after it sees ack
  clock_gate u_status_gate (
    .clk         (clk),
    .rst         (1'b0),
    .enable      (hold_status),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    up_status <= status_words;
  end

endmodule
