module result_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [3:0][79:0] in_row,
  input  logic [3:0]       in_keep,
  input  logic             in_last,
  output logic             in_ready,

  output logic [319:0]     m_result_tdata,
  output logic [39:0]      m_result_tkeep,
  output logic             m_result_tlast,
  output logic             m_result_tvalid,
  input  logic             m_result_tready,

  output logic             empty
);

  logic             main_valid;
  logic [3:0][79:0] main_row;
  logic [3:0]       main_keep;
  logic             main_last;
  logic             skid_valid;
  logic [3:0][79:0] skid_row;
  logic [3:0]       skid_keep;
  logic             skid_last;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  // the skid entry takes the beat that arrives in the cycle the sink stops
  assign in_ready = ~skid_valid;
  assign main_free = ~main_valid | m_result_tready;
  assign empty = ~main_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // m_result_tready reaches only the enable of the main register's clock gate
  assign main_load = main_free & (skid_valid | in_valid);
  assign skid_load = in_valid & ~skid_valid;

  clock_gate u_main_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (main_load),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst) begin
      main_keep <= '0;
      main_last <= 1'b0;
    end else if (skid_valid) begin
      main_keep <= skid_keep;
      main_last <= skid_last;
    end else begin
      main_keep <= in_keep;
      main_last <= in_last;
    end
  end

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_row <= skid_row;
    end else begin
      main_row <= in_row;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_row <= in_row;
    skid_keep <= in_keep;
    skid_last <= in_last;
  end

  // outputs
  assign m_result_tvalid = main_valid & ~rst;
  assign m_result_tdata = main_row;
  assign m_result_tlast = main_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      m_result_tkeep[10 * lane +: 10] = {10{main_keep[lane]}};
    end
  end

endmodule
