module load_path (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [127:0]     s_build_tdata,
  input  logic [1:0]       s_build_tuser,
  input  logic             s_build_tlast,
  input  logic             s_build_tvalid,
  output logic             s_build_tready,

  input  logic             cfg_valid,
  input  logic [63:0]      cfg_key,
  input  logic [4:0]       cfg_partition,
  input  logic             cfg_clear,
  input  logic             probe_idle,
  input  logic             batch_open,
  output logic             probe_enable,
  output logic             probe_open,
  output logic             probe_discard,
  output logic             load_failed,
  output logic [3:0]       load_id,
  output logic [4:0]       load_partition,
  output logic [127:0]     status_words,

  output logic [3:0]       xlat_ce,
  output logic [3:0]       xlat_we,
  output logic [3:0][7:0]  xlat_addr,
  output logic [3:0][31:0] xlat_wd,
  input  logic [3:0][31:0] xlat_rd,
  output logic [3:0]       bitmap_ce,
  output logic [3:0]       bitmap_we,
  output logic [3:0][6:0]  bitmap_addr,
  output logic [3:0][63:0] bitmap_wd,
  input  logic [3:0][63:0] bitmap_rd
);

  // sequencer to hasher feed
  logic        load_start;
  logic        feed_valid;
  logic [63:0] feed_value;
  logic [17:0] feed_tag;
  logic        feed_ready;
  logic        stage_valid;
  logic [8:0]  stage_index;
  logic        read_valid;
  logic [8:0]  read_index;
  logic [3:0]  rebuild_count;
  logic        rebuild_busy;
  logic        xlat_clear_done;
  logic        translate_busy;

  // hasher
  logic        hash_valid;
  logic [63:0] hash_value;
  logic [17:0] hash_tag;
  logic        hash_flush;
  logic [63:0] active_key;
  logic        hash_out_valid;
  logic [63:0] hash_out;
  logic [63:0] hash_out_value;
  logic [17:0] hash_out_tag;
  logic        hasher_busy;
  logic        hasher_clock_enable;
  logic        hasher_gclk;

  // table
  logic         fill_clear;
  logic         overflow;
  logic         lookup_read;
  logic [10:0]  lookup_address;
  logic         result_valid;
  logic         result_match;
  logic [8:0]   result_index;
  logic         table_busy;
  logic         value_ce;
  logic         value_we;
  logic [7:0]   value_addr;
  logic [255:0] value_wd;
  logic [255:0] value_rd;
  logic         code_ce;
  logic         code_we;
  logic [7:0]   code_addr;
  logic [63:0]  code_wd;
  logic [63:0]  code_rd;

  build_in u_build_in (
    .clk             (clk),
    .rst             (rst),
    .s_build_tdata   (s_build_tdata),
    .s_build_tuser   (s_build_tuser),
    .s_build_tlast   (s_build_tlast),
    .s_build_tvalid  (s_build_tvalid),
    .s_build_tready  (s_build_tready),
    .cfg_valid       (cfg_valid),
    .cfg_partition   (cfg_partition),
    .cfg_clear       (cfg_clear),
    .probe_idle      (probe_idle),
    .batch_open      (batch_open),
    .probe_enable    (probe_enable),
    .probe_open      (probe_open),
    .probe_discard   (probe_discard),
    .load_id         (load_id),
    .status_words    (status_words),
    .load_start      (load_start),
    .load_partition  (load_partition),
    .feed_valid      (feed_valid),
    .feed_value      (feed_value),
    .feed_tag        (feed_tag),
    .feed_ready      (feed_ready),
    .stage_valid     (stage_valid),
    .stage_index     (stage_index),
    .read_valid      (read_valid),
    .read_index      (read_index),
    .load_failed     (load_failed),
    .rebuild_count   (rebuild_count),
    .active_key      (active_key),
    .overflow        (overflow),
    .hasher_busy     (hasher_busy),
    .table_busy      (table_busy),
    .rebuild_busy    (rebuild_busy),
    .translate_busy  (translate_busy),
    .xlat_clear_done (xlat_clear_done),
    .bitmap_ce       (bitmap_ce),
    .bitmap_we       (bitmap_we),
    .bitmap_addr     (bitmap_addr),
    .bitmap_wd       (bitmap_wd)
  );

  rebuild u_rebuild (
    .clk            (clk),
    .rst            (rst),
    .load_start     (load_start),
    .cfg_key        (cfg_key),
    .load_partition (load_partition),
    .stage_valid    (stage_valid),
    .stage_index    (stage_index),
    .feed_valid     (feed_valid),
    .feed_value     (feed_value),
    .feed_tag       (feed_tag),
    .feed_ready     (feed_ready),
    .hash_valid     (hash_valid),
    .hash_value     (hash_value),
    .hash_tag       (hash_tag),
    .hash_flush     (hash_flush),
    .active_key     (active_key),
    .hash_out_valid (hash_out_valid),
    .hash_out       (hash_out),
    .hash_out_tag   (hash_out_tag),
    .hasher_busy    (hasher_busy),
    .overflow       (overflow),
    .table_busy     (table_busy),
    .fill_clear     (fill_clear),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .bitmap_rd      (bitmap_rd),
    .busy           (rebuild_busy),
    .load_failed    (load_failed),
    .rebuild_count  (rebuild_count)
  );

  // the hasher's data stages are gated off while it is empty
  clock_gate u_hasher_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (hasher_clock_enable),
    .test_enable (scan_en),
    .gclk        (hasher_gclk)
  );

  hasher u_hasher (
    .clk          (clk),
    .gclk         (hasher_gclk),
    .rst          (rst),
    .flush        (hash_flush),
    .key          (active_key),
    .in_valid     (hash_valid),
    .in_value     (hash_value),
    .in_tag       (hash_tag),
    .out_valid    (hash_out_valid),
    .out_hash     (hash_out),
    .out_value    (hash_out_value),
    .out_tag      (hash_out_tag),
    .busy         (hasher_busy),
    .clock_enable (hasher_clock_enable)
  );

  bucket_table u_table (
    .clk            (clk),
    .rst            (rst),
    .fill_clear     (fill_clear),
    .in_valid       (hash_out_valid),
    .in_hash        (hash_out),
    .in_value       (hash_out_value),
    .in_tag         (hash_out_tag),
    .overflow       (overflow),
    .lookup_read    (lookup_read),
    .lookup_address (lookup_address),
    .result_valid   (result_valid),
    .result_match   (result_match),
    .result_index   (result_index),
    .busy           (table_busy),
    .value_ce       (value_ce),
    .value_we       (value_we),
    .value_addr     (value_addr),
    .value_wd       (value_wd),
    .value_rd       (value_rd),
    .code_ce        (code_ce),
    .code_we        (code_we),
    .code_addr      (code_addr),
    .code_wd        (code_wd),
    .code_rd        (code_rd)
  );

  sram_256x256 u_value_ram (
    .clk  (clk),
    .ce   (value_ce),
    .we   (value_we),
    .addr (value_addr),
    .wd   (value_wd),
    .rd   (value_rd)
  );

  sram_256x64 u_code_ram (
    .clk  (clk),
    .ce   (code_ce),
    .we   (code_we),
    .addr (code_addr),
    .wd   (code_wd),
    .rd   (code_rd)
  );

  translate_load u_translate (
    .clk            (clk),
    .rst            (rst),
    .clear_start    (load_start),
    .clear_done     (xlat_clear_done),
    .lookup_read    (lookup_read),
    .lookup_address (lookup_address),
    .result_valid   (result_valid),
    .result_match   (result_match),
    .result_index   (result_index),
    .busy           (translate_busy),
    .xlat_ce        (xlat_ce),
    .xlat_we        (xlat_we),
    .xlat_addr      (xlat_addr),
    .xlat_wd        (xlat_wd),
    .xlat_rd        (xlat_rd)
  );

endmodule
