module isernia (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_build_tdata,
  input  logic [1:0]   s_build_tuser,
  input  logic         s_build_tlast,
  input  logic         s_build_tvalid,
  output logic         s_build_tready,

  input  logic [63:0]  s_probe_tdata,
  input  logic [7:0]   s_probe_tkeep,
  input  logic         s_probe_tlast,
  input  logic         s_probe_tvalid,
  output logic         s_probe_tready,

  output logic [319:0] m_result_tdata,
  output logic [39:0]  m_result_tkeep,
  output logic         m_result_tlast,
  output logic         m_result_tvalid,
  input  logic         m_result_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int WINDOW_GROUPS = 8;

  logic rst;
  logic ring_rst;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // The ring reset pin seen in the core clock, for the clear of the probe
  // batch state. It has no clear of its own, because it must follow the pin
  // through a core reset.
  logic ring_active;

  sync_cell u_ring_active_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_active)
  );

  // configuration and status
  logic         cfg_valid;
  logic [63:0]  cfg_key;
  logic [4:0]   cfg_partition;
  logic         cfg_clear;
  logic [127:0] status_words;

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_key        (cfg_key),
    .cfg_partition  (cfg_partition),
    .cfg_clear      (cfg_clear),
    .status_words   (status_words)
  );

  // bank ports of both sides
  logic              probe_enable;
  logic              probe_open;
  logic              probe_discard;
  logic              probe_idle;
  logic              batch_open;
  logic              load_failed;
  logic [3:0]        load_id;
  logic [4:0]        load_partition;

  logic [3:0]        load_xlat_ce;
  logic [3:0]        load_xlat_we;
  logic [3:0][7:0]   load_xlat_addr;
  logic [3:0][31:0]  load_xlat_wd;
  logic [3:0]        load_bitmap_ce;
  logic [3:0]        load_bitmap_we;
  logic [3:0][6:0]   load_bitmap_addr;
  logic [3:0][63:0]  load_bitmap_wd;

  logic [3:0]        probe_xlat_ce;
  logic [3:0][7:0]   probe_xlat_addr;
  logic [3:0]        probe_bitmap_ce;
  logic [3:0][6:0]   probe_bitmap_addr;

  logic [3:0]        xlat_ce;
  logic [3:0]        xlat_we;
  logic [3:0][7:0]   xlat_addr;
  logic [3:0][31:0]  xlat_wd;
  logic [3:0][31:0]  xlat_rd;
  logic [3:0]        bitmap_ce;
  logic [3:0]        bitmap_we;
  logic [3:0][6:0]   bitmap_addr;
  logic [3:0][63:0]  bitmap_wd;
  logic [3:0][63:0]  bitmap_rd;

  // load sequence, hash table and translation load
  load_path u_load (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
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
    .batch_open     (batch_open),
    .probe_enable   (probe_enable),
    .probe_open     (probe_open),
    .probe_discard  (probe_discard),
    .load_failed    (load_failed),
    .load_id        (load_id),
    .load_partition (load_partition),
    .status_words   (status_words),
    .xlat_ce        (load_xlat_ce),
    .xlat_we        (load_xlat_we),
    .xlat_addr      (load_xlat_addr),
    .xlat_wd        (load_xlat_wd),
    .xlat_rd        (xlat_rd),
    .bitmap_ce      (load_bitmap_ce),
    .bitmap_we      (load_bitmap_we),
    .bitmap_addr    (load_bitmap_addr),
    .bitmap_wd      (load_bitmap_wd),
    .bitmap_rd      (bitmap_rd)
  );

  // probe input, reorder window and result output
  probe_path #(
    .WINDOW_GROUPS (WINDOW_GROUPS)
  ) u_probe (
    .clk             (clk),
    .rst             (rst),
    .ring_active     (ring_active),
    .scan_en         (scan_en),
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
    .probe_open      (probe_open),
    .probe_discard   (probe_discard),
    .load_failed     (load_failed),
    .load_id         (load_id),
    .load_partition  (load_partition),
    .cfg_partition   (cfg_partition),
    .probe_idle      (probe_idle),
    .batch_open      (batch_open),
    .xlat_ce         (probe_xlat_ce),
    .xlat_addr       (probe_xlat_addr),
    .xlat_rd         (xlat_rd),
    .bitmap_ce       (probe_bitmap_ce),
    .bitmap_addr     (probe_bitmap_addr),
    .bitmap_rd       (bitmap_rd)
  );

  // bank ownership follows the load phase
  always_comb begin
    if (probe_enable) begin
      xlat_ce     = probe_xlat_ce;
      xlat_we     = '0;
      xlat_addr   = probe_xlat_addr;
      bitmap_ce   = probe_bitmap_ce;
      bitmap_we   = '0;
      bitmap_addr = probe_bitmap_addr;
    end else begin
      xlat_ce     = load_xlat_ce;
      xlat_we     = load_xlat_we;
      xlat_addr   = load_xlat_addr;
      bitmap_ce   = load_bitmap_ce;
      bitmap_we   = load_bitmap_we;
      bitmap_addr = load_bitmap_addr;
    end
  end

  assign xlat_wd   = load_xlat_wd;
  assign bitmap_wd = load_bitmap_wd;

  // translation banks
  sram_256x32 u_xlat_ram [3:0] (
    .clk  (clk),
    .ce   (xlat_ce),
    .we   (xlat_we),
    .addr (xlat_addr),
    .wd   (xlat_wd),
    .rd   (xlat_rd)
  );

  // bitmap banks
  sram_128x64 u_bitmap_ram [3:0] (
    .clk  (clk),
    .ce   (bitmap_ce),
    .we   (bitmap_we),
    .addr (bitmap_addr),
    .wd   (bitmap_wd),
    .rd   (bitmap_rd)
  );

  // scan is stitched in layout
  assign scan_out = '0;

endmodule
