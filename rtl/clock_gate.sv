module clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  // open in reset, so that registers behind the gate take their synchronous reset
  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
