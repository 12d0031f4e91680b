module hasher (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        flush,
  input  logic [63:0] key,
  input  logic        in_valid,
  input  logic [63:0] in_value,
  input  logic [17:0] in_tag,
  output logic        out_valid,
  output logic [63:0] out_hash,
  output logic [63:0] out_value,
  output logic [17:0] out_tag,
  output logic        busy,
  output logic        clock_enable
);

  localparam int STAGES = 8;
  localparam int ROWS = 8;

  // low terms of F(x) = x^64 + x^4 + x^3 + x + 1
  localparam logic [63:0] POLY_LOW = 64'h1B;

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][63:0] stage_product;
  logic [STAGES-1:0][63:0] stage_value;
  logic [STAGES-1:0][17:0] stage_tag;

  // one row of the MSB-first array of "Two systolic architectures for
  // multiplication in GF(2^m)", section 2, with the row recurrence of Lee,
  // Chen, Chen and Lu, "Low-Complexity Bit-Parallel Systolic Multipliers over
  // GF(2^m)", section 3, equation 5. the value is the multiplicand and moves
  // down the array, and the key gives the row bits, most significant first
  function automatic logic [63:0] array_row(
    input logic [63:0] partial,
    input logic [63:0] multiplicand,
    input logic        multiplier_bit
  );
    logic [63:0] reduced;
    reduced = {partial[62:0], 1'b0} ^ (partial[63] ? POLY_LOW : 64'd0);
    return reduced ^ (multiplier_bit ? multiplicand : 64'd0);
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [63:0]           product_in;
    logic [63:0]           value_in;
    logic [17:0]           tag_in;
    logic [ROWS:0][63:0]   partial;

    if (s == 0) begin : g_first
      assign product_in = '0;
      assign value_in = in_value;
      assign tag_in = in_tag;
    end else begin : g_later
      assign product_in = stage_product[s-1];
      assign value_in = stage_value[s-1];
      assign tag_in = stage_tag[s-1];
    end

    assign partial[0] = product_in;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign partial[r+1] = array_row(partial[r], value_in, key[63 - ROWS*s - r]);
    end

    always_ff @(posedge gclk) begin
      stage_product[s] <= partial[ROWS];
      stage_value[s] <= value_in;
      stage_tag[s] <= tag_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_hash = stage_product[STAGES-1];
  assign out_value = stage_value[STAGES-1];
  assign out_tag = stage_tag[STAGES-1];
  assign busy = |stage_valid;

  // data stages only move while a value is inside
  assign clock_enable = in_valid || busy;

endmodule
