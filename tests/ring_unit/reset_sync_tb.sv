`timescale 1ns/1ps

module reset_sync_tb;

  localparam real PERIOD = 0.943;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  int   errors = 0;

  initial begin
    #($urandom_range(900) / 1000.0);
    forever begin
      #(PERIOD / 2.0);
      clk = !clk;
    end
  end

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // single-bit synchronizer beside it
  logic d = 1'b0;
  logic q;

  sync_cell u_sync (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q)
  );

  task automatic fail(input string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  // clk edges since the pin fell and since it rose, and edges that saw rst high
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  int high_edges = 0;

  always @(posedge clk) begin
    edges_since_fall++;
    edges_since_rise++;
    if (rst)
      high_edges++;
  end

  task automatic pulse(input real low_ns);
    int assert_edges;
    int release_edges;
    int low_edges;
    #($urandom_range(1000) / 1000.0);
    edges_since_fall = 0;
    high_edges = 0;
    assert_edges = -1;
    rst_n = 1'b0;
    fork
      begin
        @(posedge rst);
        assert_edges = edges_since_fall;
      end
    join_none
    #(low_ns);
    low_edges = edges_since_fall;
    rst_n = 1'b1;
    edges_since_rise = 0;
    @(negedge rst);
    release_edges = edges_since_rise;
    #0.01;
    if (assert_edges < 1 || assert_edges > 3)
      fail($sformatf("rst rose %0d edges after rst_n fell", assert_edges));
    if (release_edges < 2 || release_edges > 3)
      fail($sformatf("rst fell %0d edges after rst_n rose", release_edges));
    if (high_edges != low_edges)
      fail($sformatf("rst_n low over %0d edges gave rst for %0d edges", low_edges, high_edges));
  endtask

  initial begin
    #(10 * PERIOD);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // minimum and longer pulses at random phases
    for (int trial = 0; trial < 200; trial++)
      pulse(2.0 * PERIOD + $urandom_range(40000) / 1000.0);

    // test mode passes the pin straight through
    test_mode = 1'b1;
    #0.3;
    rst_n = 1'b0;
    #0.01;
    if (!rst)
      fail("test_mode did not bypass the synchronizer on assertion");
    #0.3;
    rst_n = 1'b1;
    #0.01;
    if (rst)
      fail("test_mode did not bypass the synchronizer on release");
    test_mode = 1'b0;
    repeat (4) @(posedge clk);

    // sync_cell: two edges of latency, cleared by reset
    for (int trial = 0; trial < 50; trial++) begin
      @(negedge clk);
      d = !d;
      @(posedge clk);
      #0.01;
      if (q == d)
        fail("sync_cell passed d after one edge");
      @(posedge clk);
      #0.01;
      if (q != d)
        fail("sync_cell did not pass d after two edges");
    end
    d = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b0;
    wait (rst);
    @(posedge clk);
    #0.01;
    if (q)
      fail("sync_cell kept its output through reset");
    rst_n = 1'b1;

    if (errors == 0)
      $display("RING_UNIT PASS");
    else
      $display("RING_UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("RING_UNIT FAIL watchdog");
    $finish;
  end

endmodule
