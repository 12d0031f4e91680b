module clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched <= enable || test_enable || rst;
    end
  end

  assign gclk = clk && enable_latched;

endmodule
