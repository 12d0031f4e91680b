module build_in (
  input  logic             clk,
  input  logic             rst,

  input  logic [127:0]     s_build_tdata,
  input  logic [1:0]       s_build_tuser,
  input  logic             s_build_tlast,
  input  logic             s_build_tvalid,
  output logic             s_build_tready,

  input  logic             cfg_valid,
  input  logic [4:0]       cfg_partition,
  input  logic             cfg_clear,
  input  logic             probe_idle,
  input  logic             batch_open,
  output logic             probe_enable,
  output logic             probe_open,
  output logic             probe_discard,
  output logic [3:0]       load_id,
  output logic [127:0]     status_words,

  output logic             load_start,
  output logic [4:0]       load_partition,
  output logic             feed_valid,
  output logic [63:0]      feed_value,
  output logic [17:0]      feed_tag,
  input  logic             feed_ready,
  output logic             stage_valid,
  output logic [8:0]       stage_index,
  input  logic             read_valid,
  input  logic [8:0]       read_index,

  input  logic             load_failed,
  input  logic [3:0]       rebuild_count,
  input  logic [63:0]      active_key,
  input  logic             overflow,
  input  logic             hasher_busy,
  input  logic             table_busy,
  input  logic             rebuild_busy,
  input  logic             translate_busy,
  input  logic             xlat_clear_done,

  output logic [3:0]       bitmap_ce,
  output logic [3:0]       bitmap_we,
  output logic [3:0][6:0]  bitmap_addr,
  output logic [3:0][63:0] bitmap_wd
);

  localparam logic [1:0] BEAT_COMMAND = 2'd0;
  localparam logic [1:0] BEAT_BUILD = 2'd1;
  localparam logic [1:0] BEAT_BITMAP = 2'd2;
  localparam logic [1:0] BEAT_PROBE = 2'd3;
  localparam logic [3:0] OPCODE_START = 4'd1;
  localparam logic [3:0] OPCODE_END = 4'd2;
  localparam logic [1:0] TAG_INSERT = 2'd1;
  localparam logic [1:0] TAG_LOOKUP = 2'd2;
  localparam logic [1:0] ARM_CYCLES = 2'd3;

  typedef enum logic [3:0] {
    DISCARD,
    PROBING,
    ARM,
    START,
    BUILD,
    BUILD_WAIT,
    BITMAP_CLEAR,
    BITMAP,
    XLAT_WAIT,
    PROBE,
    PROBE_WAIT
  } state_t;

  state_t state;
  logic   loaded;
  logic   pop;
  logic   part_end;

  // input slice, two entries
  logic             ready;
  logic             push;
  logic             port_start;
  logic             port_open;
  logic             hold;
  logic             hold_next;
  logic [1:0]       fifo_count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0][79:0] fifo_data;
  logic [1:0][1:0]  fifo_kind;
  logic [1:0]       fifo_last;

  // no transfer is taken while the logic behind the port is in reset
  assign s_build_tready = ready & ~rst;
  assign push = s_build_tvalid && s_build_tready;
  assign port_start = s_build_tuser == BEAT_COMMAND && s_build_tdata[3:0] == OPCODE_START;
  assign count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  // after a tlast or a start command the port stays closed until the slice
  // has drained, so no beat of the next part is taken before the sequencer
  // is ready for it
  assign hold_next = (push && (s_build_tlast || port_start)) || (hold && fifo_count != 2'd0);

  always_comb begin
    case (state)
      DISCARD,
      PROBING: port_open = cfg_valid && probe_idle;
      BUILD,
      BITMAP,
      PROBE: port_open = 1'b1;
      default: port_open = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      hold <= 1'b0;
      fifo_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready <= count_next < 2'd2 && !hold_next && port_open;
      hold <= hold_next;
      fifo_count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // the free entry is written whenever ready is high, to keep the late
  // s_build_tvalid off the data enables
  always_ff @(posedge clk) begin
    if (ready) begin
      fifo_data[write_pointer] <= s_build_tdata[79:0];
      fifo_kind[write_pointer] <= s_build_tuser;
      fifo_last[write_pointer] <= s_build_tlast;
    end
  end

  // head of the slice
  logic        head_valid;
  logic [79:0] head_data;
  logic [1:0]  head_kind;
  logic        head_last;
  logic [15:0] head_code;
  logic        head_command;
  logic        head_start;
  logic        head_end;
  logic        head_unknown;

  assign head_valid = fifo_count != 2'd0;
  assign head_data = fifo_data[read_pointer];
  assign head_kind = fifo_kind[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_code = head_data[79:64];
  assign head_command = head_kind == BEAT_COMMAND;
  assign head_start = head_command && head_data[3:0] == OPCODE_START;
  assign head_end = head_command && head_data[3:0] == OPCODE_END;

  // entry checks
  logic       in_part;
  logic [1:0] part_kind;
  logic       code_ok;
  logic       use_entry;
  logic       entry_used;
  logic       entry_counted;
  logic       drop;
  logic [5:0] error_flags;

  always_comb begin
    in_part = 1'b1;
    part_kind = BEAT_BUILD;
    code_ok = head_code[15:14] == 2'b00 && head_code[13:9] == load_partition;
    case (state)
      BITMAP: part_kind = BEAT_BITMAP;
      PROBE: begin
        part_kind = BEAT_PROBE;
        code_ok = head_code[15:11] == load_partition;
      end
      BUILD: part_kind = BEAT_BUILD;
      default: in_part = 1'b0;
    endcase
  end

  assign use_entry = head_valid && in_part && head_kind == part_kind && code_ok && !load_failed;

  // an end-of-part command names the part it ends, so that a stray one after
  // a part already ended by tlast is refused instead of ending the next part
  logic head_end_match;

  assign head_end_match = head_end && in_part && head_data[9:8] == part_kind;
  assign head_unknown = head_command && !head_start && !head_end_match;

  // beat handling. a beat of the part's own kind ends the part with its tlast
  // even when its entry is refused, and other beats never do
  always_comb begin
    pop = 1'b0;
    drop = 1'b0;
    part_end = 1'b0;
    entry_used = 1'b0;
    error_flags = '0;
    if (head_valid) begin
      case (state)
        DISCARD: begin
          if (!head_start) begin
            pop = 1'b1;
            drop = 1'b1;
            error_flags[5] = 1'b1;
          end
        end
        PROBING: begin
          if (!head_start) begin
            pop = 1'b1;
            drop = 1'b1;
            error_flags[0] = !head_unknown;
            error_flags[1] = head_unknown;
          end
        end
        START: begin
          pop = 1'b1;
        end
        BUILD,
        BITMAP,
        PROBE: begin
          if (head_kind == part_kind) begin
            if (use_entry) begin
              pop = state == BITMAP || feed_ready;
              entry_used = pop;
            end else begin
              pop = 1'b1;
              drop = !(load_failed && code_ok && state == BUILD);
              error_flags[2] = !load_failed && !code_ok && state != PROBE;
              error_flags[3] = !load_failed && !code_ok && state == PROBE;
            end
            part_end = pop && head_last;
          end else if (head_end_match) begin
            pop = 1'b1;
            part_end = 1'b1;
          end else begin
            pop = 1'b1;
            drop = 1'b1;
            error_flags[0] = !head_unknown;
            error_flags[1] = head_unknown;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // hasher feed and staging copy
  assign feed_valid = use_entry && state != BITMAP;
  assign feed_value = head_data[63:0];
  assign feed_tag = {state == PROBE ? TAG_LOOKUP : TAG_INSERT, head_code};
  assign stage_valid = entry_used && state == BUILD;

  // every good build-side entry of the part counts, also one drained after
  // the load has failed, so that the count does not depend on when the
  // last rebuild ends
  assign entry_counted = pop && state == BUILD && head_kind == BEAT_BUILD && code_ok;
  assign stage_index = head_code[8:0];

  // sequence
  logic [1:0] arm_count;
  logic [6:0] clear_index;

  assign load_start = state == START;

  // the probe port takes beats while probing is enabled, except while a
  // start command checks that the probe side is idle
  assign probe_open = probe_enable & (state != ARM);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DISCARD;
      loaded <= 1'b0;
      arm_count <= '0;
      clear_index <= '0;
      probe_enable <= 1'b0;
      probe_discard <= 1'b1;
      load_id <= '0;
      load_partition <= '0;
    end else begin
      case (state)
        DISCARD,
        PROBING: begin
          if (head_valid && head_start && cfg_valid && probe_idle) begin
            state <= ARM;
            arm_count <= '0;
            probe_discard <= 1'b0;
          end
        end
        // The probe port closes before the start is taken, and the probe
        // side is checked again once its registered ready has followed,
        // because a probe beat may have been accepted at the two edges after
        // the port began to close. Probing itself stays enabled, so such a
        // beat enters the window and is answered by the current load with
        // the usual latency, and the start then waits for it.
        ARM: begin
          arm_count <= arm_count + 2'd1;
          if (arm_count == ARM_CYCLES - 2'd1) begin
            if (cfg_valid && probe_idle) begin
              state <= START;
              probe_enable <= 1'b0;
            end else begin
              state <= loaded ? PROBING : DISCARD;
              probe_enable <= loaded;
              probe_discard <= !loaded;
            end
          end
        end
        START: begin
          state <= BUILD;
          loaded <= 1'b1;
          load_id <= load_id + 4'd1;
          load_partition <= cfg_partition;
        end
        BUILD: begin
          if (part_end) begin
            state <= BUILD_WAIT;
          end
        end
        BUILD_WAIT: begin
          if (!overflow && !hasher_busy && !table_busy && !rebuild_busy) begin
            state <= BITMAP_CLEAR;
            clear_index <= '0;
          end
        end
        BITMAP_CLEAR: begin
          clear_index <= clear_index + 7'd1;
          if (clear_index == 7'd127) begin
            state <= BITMAP;
          end
        end
        BITMAP: begin
          if (part_end) begin
            state <= XLAT_WAIT;
          end
        end
        XLAT_WAIT: begin
          if (xlat_clear_done) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          if (part_end) begin
            state <= PROBE_WAIT;
          end
        end
        PROBE_WAIT: begin
          if (!hasher_busy && !table_busy && !rebuild_busy && !translate_busy) begin
            state <= PROBING;
            probe_enable <= 1'b1;
          end
        end
        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  // bitmap bank port for staging, rebuild reads, clear and bitmap words
  logic        bitmap_write;
  logic [3:0]  port_ce;
  logic [3:0]  port_we;
  logic [6:0]  port_address;
  logic [63:0] port_data;

  assign bitmap_write = entry_used && state == BITMAP;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= '0;
      port_we <= '0;
      port_address <= '0;
    end else if (read_valid) begin
      port_ce <= 4'b0001 << read_index[1:0];
      port_we <= '0;
      port_address <= read_index[8:2];
    end else if (state == BITMAP_CLEAR) begin
      port_ce <= '1;
      port_we <= '1;
      port_address <= clear_index;
    end else if (stage_valid || bitmap_write) begin
      port_ce <= 4'b0001 << head_code[1:0];
      port_we <= 4'b0001 << head_code[1:0];
      port_address <= head_code[8:2];
    end else begin
      port_ce <= '0;
      port_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BITMAP_CLEAR) begin
      port_data <= '0;
    end else if (stage_valid || bitmap_write) begin
      port_data <= head_data[63:0];
    end
  end

  assign bitmap_ce = port_ce;
  assign bitmap_we = port_we;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bitmap_addr[b] = port_address;
    assign bitmap_wd[b] = port_data;
  end

  // status registers
  logic [4:0]  errors;
  logic [15:0] dropped;
  logic [15:0] entries;
  logic [2:0]  phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      dropped <= '0;
      entries <= '0;
    end else begin
      errors <= (cfg_clear ? 5'd0 : errors) | {error_flags[5], error_flags[3:0]};
      if (cfg_clear) begin
        dropped <= {15'd0, drop};
      end else if (drop && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
      if (load_start) begin
        entries <= '0;
      end else if (entry_counted) begin
        entries <= entries + 16'd1;
      end
    end
  end

  // A start command changes STATUS at one edge, the one that leaves START:
  // until then ARM and START show the phase and probe enable of the state
  // before it, although probing is stopped in START.
  logic status_enable;

  assign status_enable = probe_enable | (loaded & state == START);

  always_comb begin
    case (state)
      BUILD: phase = 3'd1;
      BUILD_WAIT: phase = 3'd2;
      BITMAP_CLEAR,
      BITMAP: phase = 3'd3;
      XLAT_WAIT,
      PROBE,
      PROBE_WAIT: phase = 3'd4;
      PROBING: phase = 3'd5;
      ARM,
      START: phase = loaded ? 3'd5 : 3'd0;
      default: phase = 3'd0;
    endcase
  end

  assign status_words[15:0] = {2'd0, batch_open, status_enable, load_id, rebuild_count, load_failed, phase};
  // the refused zero key, ERRORS[4], is flagged on the ring side
  assign status_words[31:16] = {10'd0, errors[4], 1'b0, errors[3:0]};
  assign status_words[47:32] = dropped;
  assign status_words[63:48] = entries;
  assign status_words[127:64] = active_key;

endmodule
