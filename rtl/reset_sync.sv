module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_meta;
  logic reset_held;

  // the scan cells have no asynchronous reset, so rst asserts two edges
  // after rst_n falls and only while clk runs
  always_ff @(posedge clk) begin
    reset_meta <= !rst_n;
    reset_held <= reset_meta;
  end

  assign rst = test_mode ? !rst_n : reset_held;

endmodule
