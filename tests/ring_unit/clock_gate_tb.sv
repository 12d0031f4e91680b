`timescale 1ns/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;
  int   errors = 0;

  always #0.5 clk = !clk;

  clock_gate u_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // a register behind the gate with a synchronous reset
  logic [7:0] count;

  always_ff @(posedge gclk) begin
    if (rst)
      count <= '0;
    else
      count <= count + 8'd1;
  end

  // the gated clock rises only with clk and never mid-phase
  int pulses = 0;

  always @(posedge gclk) begin
    pulses++;
    if (!clk) begin
      errors++;
      $error("gclk rose while clk was low");
    end
  end

  always @(negedge gclk) begin
    if (clk) begin
      errors++;
      $error("gclk fell while clk was high");
    end
  end

  task automatic expect_pulses(input string what, input int cycles, input int expected);
    int start = pulses;
    repeat (cycles) @(posedge clk);
    #0.1;
    if (pulses - start != expected) begin
      errors++;
      $error("%s: %0d gclk pulses in %0d cycles, expected %0d", what, pulses - start, cycles, expected);
    end
  endtask

  int pulses_before;

  initial begin
    count = 8'hA5;
    @(posedge clk);
    #0.1;
    expect_pulses("reset with enable low", 5, 5);
    if (count != 0) begin
      errors++;
      $error("the gated register missed its reset, count %0d", count);
    end
    rst = 1'b0;
    expect_pulses("closed", 8, 0);
    if (count != 0) begin
      errors++;
      $error("the gated register moved while the gate was closed");
    end
    enable = 1'b1;
    expect_pulses("enabled", 6, 6);
    enable = 1'b0;
    test_enable = 1'b1;
    expect_pulses("test enable", 4, 4);
    test_enable = 1'b0;
    expect_pulses("closed again", 4, 0);

    // the latch samples the enable in the low phase only
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.1;
    enable = 1'b0;
    expect_pulses("enable pulse in the high phase", 3, 0);
    pulses_before = pulses;
    @(negedge clk);
    #0.2;
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    if (pulses - pulses_before != 1) begin
      errors++;
      $error("enable held over one rising edge gave %0d pulses", pulses - pulses_before);
    end

    rst = 1'b1;
    expect_pulses("reset again", 3, 3);
    if (count != 0) begin
      errors++;
      $error("the gated register missed its second reset");
    end

    if (errors == 0)
      $display("RING_UNIT PASS");
    else
      $display("RING_UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
