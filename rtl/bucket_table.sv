module bucket_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_clear,

  input  logic         in_valid,
  input  logic [63:0]  in_hash,
  input  logic [63:0]  in_value,
  input  logic [17:0]  in_tag,

  output logic         overflow,
  output logic         lookup_read,
  output logic [10:0]  lookup_address,
  output logic         result_valid,
  output logic         result_match,
  output logic [8:0]   result_index,
  output logic         busy,

  output logic         value_ce,
  output logic         value_we,
  output logic [7:0]   value_addr,
  output logic [255:0] value_wd,
  input  logic [255:0] value_rd,
  output logic         code_ce,
  output logic         code_we,
  output logic [7:0]   code_addr,
  output logic [63:0]  code_wd,
  input  logic [63:0]  code_rd
);

  localparam logic [1:0] TAG_INSERT = 2'd1;
  localparam logic [1:0] TAG_LOOKUP = 2'd2;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;

  // fill counts, 0 to 4 ways used
  logic [BUCKETS-1:0][2:0] fill;

  // fill stage
  logic        fill_insert;
  logic        fill_lookup;
  logic [7:0]  fill_bucket1;
  logic [7:0]  fill_bucket2;
  logic [2:0]  fill_count1;
  logic [2:0]  fill_count2;
  logic [63:0] fill_value;
  logic [15:0] fill_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_insert <= 1'b0;
      fill_lookup <= 1'b0;
    end else begin
      fill_insert <= in_valid && in_tag[17:16] == TAG_INSERT;
      fill_lookup <= in_valid && in_tag[17:16] == TAG_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    fill_bucket1 <= in_hash[7:0];
    fill_bucket2 <= in_hash[15:8];
    fill_count1 <= fill[in_hash[7:0]];
    fill_count2 <= fill[in_hash[15:8]];
    fill_value <= in_value;
    fill_code <= in_tag[15:0];
  end

  // bucket choice, the less full one and b1 on a tie
  logic       take_second;
  logic [7:0] insert_bucket;
  logic [2:0] insert_count;
  logic       insert_now;

  assign lookup_read = fill_lookup;
  assign lookup_address = fill_code[10:0];
  assign take_second = fill_count2 < fill_count1;
  assign insert_bucket = take_second ? fill_bucket2 : fill_bucket1;
  assign insert_count = take_second ? fill_count2 : fill_count1;
  assign overflow = fill_insert && fill_count1[2] && fill_count2[2];
  assign insert_now = fill_insert && !overflow;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (rst || fill_clear) begin
        fill[b] <= '0;
      end else if (insert_now && insert_bucket == b[7:0]) begin
        fill[b] <= insert_count + 3'd1;
      end
    end
  end

  // write stage of an insert
  logic        write_valid;
  logic [7:0]  write_bucket;
  logic [1:0]  write_way;
  logic [63:0] write_value;
  logic [15:0] write_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= insert_now;
    end
  end

  always_ff @(posedge clk) begin
    write_bucket <= insert_bucket;
    write_way <= insert_count[1:0];
    write_value <= fill_value;
    write_code <= fill_code;
  end

  // first lookup stage: b1 row on the read data, b2 row being read
  logic        first_valid;
  logic [7:0]  first_bucket2;
  logic [2:0]  first_count1;
  logic [2:0]  first_count2;
  logic [63:0] first_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= fill_lookup;
    end
  end

  always_ff @(posedge clk) begin
    first_bucket2 <= fill_bucket2;
    first_count1 <= fill_count1;
    first_count2 <= fill_count2;
    first_value <= fill_value;
  end

  // way compare, only below the fill count
  function automatic logic [WAYS-1:0] way_hits(
    input logic [255:0] row,
    input logic [63:0]  value,
    input logic [2:0]   count
  );
    logic [WAYS-1:0] hits;
    for (int w = 0; w < WAYS; w++) begin
      hits[w] = row[64*w +: 64] == value && count > w[2:0];
    end
    return hits;
  endfunction

  logic [WAYS-1:0] hits1;

  assign hits1 = way_hits(value_rd, first_value, first_count1);

  // second lookup stage: b2 row on the read data
  logic            second_valid;
  logic [WAYS-1:0] second_hits1;
  logic [63:0]     second_codes1;
  logic [2:0]      second_count2;
  logic [63:0]     second_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_hits1 <= hits1;
    second_codes1 <= code_rd;
    second_count2 <= first_count2;
    second_value <= first_value;
  end

  logic [WAYS-1:0] hits2;
  logic            any_match;
  logic [8:0]      match_index;

  assign hits2 = way_hits(value_rd, second_value, second_count2);

  // first match in the order b1 ways 0 to 3, then b2 ways 0 to 3
  always_comb begin
    any_match = 1'b0;
    match_index = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hits2[w]) begin
        any_match = 1'b1;
        match_index = code_rd[16*w +: 9];
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (second_hits1[w]) begin
        any_match = 1'b1;
        match_index = second_codes1[16*w +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_match <= any_match;
    result_index <= match_index;
  end

  // row access: entries come at least two cycles apart, so the fill stage
  // never meets the write or second read of the entry before it
  always_comb begin
    value_ce = 1'b0;
    value_we = 1'b0;
    value_addr = fill_bucket1;
    if (write_valid) begin
      value_ce = 1'b1;
      value_we = 1'b1;
      value_addr = write_bucket;
    end else if (first_valid) begin
      value_ce = 1'b1;
      value_addr = first_bucket2;
    end else if (fill_insert) begin
      value_ce = !overflow;
      value_addr = insert_bucket;
    end else if (fill_lookup) begin
      value_ce = 1'b1;
    end
  end

  assign code_ce = value_ce;
  assign code_we = value_we;
  assign code_addr = value_addr;

  // read-modify-write of the new way. the merge sits in the cycle between the
  // read and the write of the row, so the next read of any row comes after
  // the write and needs no forwarding. the way is decoded onto fixed slices
  // because a part-select at a variable offset elaborates to a shift by a
  // negative amount, which Verilator reads as zero in a netlist written by
  // Yosys, and the new way is then lost
  always_comb begin
    value_wd = value_rd;
    code_wd = code_rd;
    for (int way = 0; way < WAYS; way++) begin
      if (write_way == way[1:0]) begin
        value_wd[64*way +: 64] = write_value;
        code_wd[16*way +: 16] = write_code;
      end
    end
  end

  assign busy = fill_insert || fill_lookup || write_valid || first_valid || second_valid || result_valid;

endmodule
