module probe_path #(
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

  output logic [319:0]     m_result_tdata,
  output logic [39:0]      m_result_tkeep,
  output logic             m_result_tlast,
  output logic             m_result_tvalid,
  input  logic             m_result_tready,

  input  logic             probe_enable,
  input  logic             probe_open,
  input  logic             probe_discard,
  input  logic             load_failed,
  input  logic [3:0]       load_id,
  input  logic [4:0]       load_partition,
  input  logic [4:0]       cfg_partition,
  output logic             probe_idle,
  output logic             batch_open,

  output logic [3:0]       xlat_ce,
  output logic [3:0][7:0]  xlat_addr,
  input  logic [3:0][31:0] xlat_rd,
  output logic [3:0]       bitmap_ce,
  output logic [3:0][6:0]  bitmap_addr,
  input  logic [3:0][63:0] bitmap_rd
);

  logic             group_valid;
  logic [3:0][15:0] group_code;
  logic [3:0]       group_keep;
  logic [3:0]       group_error;
  logic             group_last;
  logic             group_ready;
  logic [3:0]       window_young;
  logic             window_empty;
  logic             input_idle;
  logic             result_valid;
  logic [3:0][79:0] result_row;
  logic [3:0]       result_keep;
  logic             result_last;
  logic             result_ready;
  logic             output_empty;

  probe_in #(
    .WINDOW_GROUPS (WINDOW_GROUPS)
  ) u_in (
    .clk            (clk),
    .rst            (rst),
    .ring_active    (ring_active),
    .scan_en        (scan_en),
    .s_probe_tdata  (s_probe_tdata),
    .s_probe_tkeep  (s_probe_tkeep),
    .s_probe_tlast  (s_probe_tlast),
    .s_probe_tvalid (s_probe_tvalid),
    .s_probe_tready (s_probe_tready),
    .probe_open     (probe_open),
    .probe_discard  (probe_discard),
    .cfg_partition  (cfg_partition),
    .window_young   (window_young),
    .group_valid    (group_valid),
    .group_code     (group_code),
    .group_keep     (group_keep),
    .group_error    (group_error),
    .group_last     (group_last),
    .group_ready    (group_ready),
    .idle           (input_idle),
    .batch_open     (batch_open)
  );

  probe_window #(
    .WINDOW_GROUPS (WINDOW_GROUPS)
  ) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .probe_enable  (probe_enable),
    .load_failed   (load_failed),
    .load_id       (load_id),
    .load_partition (load_partition),
    .in_valid      (group_valid),
    .in_code       (group_code),
    .in_keep       (group_keep),
    .in_error      (group_error),
    .in_last       (group_last),
    .in_ready      (group_ready),
    .young         (window_young),
    .out_valid     (result_valid),
    .out_row       (result_row),
    .out_keep      (result_keep),
    .out_last      (result_last),
    .out_ready     (result_ready),
    .empty         (window_empty),
    .xlat_ce       (xlat_ce),
    .xlat_addr     (xlat_addr),
    .xlat_rd       (xlat_rd),
    .bitmap_ce     (bitmap_ce),
    .bitmap_addr   (bitmap_addr),
    .bitmap_rd     (bitmap_rd)
  );

  result_out u_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (result_valid),
    .in_row          (result_row),
    .in_keep         (result_keep),
    .in_last         (result_last),
    .in_ready        (result_ready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tkeep  (m_result_tkeep),
    .m_result_tlast  (m_result_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .empty           (output_empty)
  );

  assign probe_idle = input_idle & window_empty & output_empty;

endmodule
