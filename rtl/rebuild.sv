module rebuild (
  input  logic             clk,
  input  logic             rst,

  input  logic             load_start,
  input  logic [63:0]      cfg_key,
  input  logic [4:0]       load_partition,

  input  logic             stage_valid,
  input  logic [8:0]       stage_index,
  input  logic             feed_valid,
  input  logic [63:0]      feed_value,
  input  logic [17:0]      feed_tag,
  output logic             feed_ready,

  output logic             hash_valid,
  output logic [63:0]      hash_value,
  output logic [17:0]      hash_tag,
  output logic             hash_flush,
  output logic [63:0]      active_key,
  input  logic             hash_out_valid,
  input  logic [63:0]      hash_out,
  input  logic [17:0]      hash_out_tag,
  input  logic             hasher_busy,

  input  logic             overflow,
  input  logic             table_busy,
  output logic             fill_clear,

  output logic             read_valid,
  output logic [8:0]       read_index,
  input  logic [3:0][63:0] bitmap_rd,

  output logic             busy,
  output logic             load_failed,
  output logic [3:0]       rebuild_count
);

  localparam logic [1:0] TAG_INSERT = 2'd1;
  localparam logic [1:0] TAG_REKEY = 2'd3;
  localparam logic [3:0] MAX_REBUILDS = 4'd8;

  // each new key is the old one times this dense constant, because a step by
  // x alone shifts every hash one place and keeps most bucket bits
  localparam logic [63:0] REKEY_CONSTANT = 64'h9E37_79B9_7F4A_7C15;

  typedef enum logic [2:0] {
    IDLE,
    REKEY,
    REKEY_WAIT,
    SCAN,
    DRAIN
  } state_t;

  state_t     state;
  logic       slot;
  logic [8:0] scan_index;
  logic [511:0] staged;
  logic       rekey_done;
  logic       scan_last;

  // entries enter the hasher on every second cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  assign feed_ready = state == IDLE && slot && !overflow;
  assign read_valid = state == SCAN && staged[scan_index] && slot && !overflow;
  assign read_index = scan_index;
  assign rekey_done = state == REKEY_WAIT && hash_out_valid && hash_out_tag[17:16] == TAG_REKEY;
  assign scan_last = scan_index == 9'd511;
  assign fill_clear = load_start || rekey_done;
  assign hash_flush = overflow;

  // staged index reads: bank address at stage 1, read data at stage 2
  logic       read1_valid;
  logic       read2_valid;
  logic [8:0] read1_index;
  logic [8:0] read2_index;

  always_ff @(posedge clk) begin
    if (rst || overflow) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_index <= read_index;
    read2_index <= read1_index;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      scan_index <= '0;
      rebuild_count <= '0;
      load_failed <= 1'b0;
    end else if (load_start) begin
      state <= IDLE;
      rebuild_count <= '0;
      load_failed <= 1'b0;
    end else if (overflow) begin
      if (rebuild_count == MAX_REBUILDS) begin
        state <= IDLE;
        load_failed <= 1'b1;
      end else begin
        state <= REKEY;
        rebuild_count <= rebuild_count + 4'd1;
      end
    end else begin
      case (state)
        REKEY: begin
          state <= REKEY_WAIT;
        end
        REKEY_WAIT: begin
          if (rekey_done) begin
            state <= SCAN;
            scan_index <= '0;
          end
        end
        SCAN: begin
          if (!staged[scan_index] || slot) begin
            scan_index <= scan_index + 9'd1;
            if (scan_last) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!read1_valid && !read2_valid && !hash_valid && !hasher_busy && !table_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // staged-index vector, set a cycle after the pop to keep the decode off the
  // pop decision, which is safe as the earliest scan starts ten cycles later
  logic       stage_late;
  logic [8:0] stage_late_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_late <= 1'b0;
    end else begin
      stage_late <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_late_index <= stage_index;
  end

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      staged <= '0;
    end else if (stage_late) begin
      staged[stage_late_index] <= 1'b1;
    end
  end

  // active key, changed only while the hasher is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      active_key <= '0;
    end else if (load_start) begin
      active_key <= cfg_key;
    end else if (rekey_done) begin
      active_key <= hash_out;
    end
  end

  // hasher input register
  always_ff @(posedge clk) begin
    if (rst || overflow || load_start) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= state == REKEY || read2_valid || (feed_valid && feed_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (state == REKEY) begin
      hash_value <= REKEY_CONSTANT;
      hash_tag <= {TAG_REKEY, 16'd0};
    end else if (read2_valid) begin
      hash_value <= bitmap_rd[read2_index[1:0]];
      hash_tag <= {TAG_INSERT, 2'b00, load_partition, read2_index};
    end else begin
      hash_value <= feed_value;
      hash_tag <= feed_tag;
    end
  end

  assign busy = state != IDLE || hash_valid || read1_valid || read2_valid;

endmodule
