module sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wd,
  output logic [63:0]  rd
);

  logic [63:0] memory [256];

  // read during a write returns the old word
  always_ff @(posedge clk) begin
    if (ce) begin
      rd <= memory[addr];
      if (we) begin
        memory[addr] <= wd;
      end
    end
  end

endmodule
