module translate_load (
  input  logic             clk,
  input  logic             rst,

  input  logic             clear_start,
  output logic             clear_done,

  input  logic             lookup_read,
  input  logic [10:0]      lookup_address,
  input  logic             result_valid,
  input  logic             result_match,
  input  logic [8:0]       result_index,
  output logic             busy,

  output logic [3:0]       xlat_ce,
  output logic [3:0]       xlat_we,
  output logic [3:0][7:0]  xlat_addr,
  output logic [3:0][31:0] xlat_wd,
  input  logic [3:0][31:0] xlat_rd
);

  localparam int BANKS = 4;

  // local address of an entry ([0] half, [2:1] bank, [10:3] word), kept in
  // step with the lookup stages of the table, which carry the valid bits
  logic [10:0] read_address;
  logic [10:0] data_address;
  logic [10:0] merge_address;

  always_ff @(posedge clk) begin
    read_address <= lookup_address;
    data_address <= read_address;
    merge_address <= data_address;
  end

  // old word, registered before a write can change the read data
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= xlat_rd[data_address[2:1]];
  end

  // last written word of each bank, for a read that was issued before it
  logic [BANKS-1:0]       last_valid;
  logic [BANKS-1:0][7:0]  last_word_address;
  logic [BANKS-1:0][31:0] last_word;

  logic [1:0]  merge_bank;
  logic [7:0]  merge_word_address;
  logic [31:0] old_word;
  logic [15:0] entry;
  logic [31:0] new_word;
  logic        merge_write;

  assign merge_bank = merge_address[2:1];
  assign merge_word_address = merge_address[10:3];
  assign merge_write = result_valid;
  assign entry = {6'd0, result_match, result_index};

  always_comb begin
    old_word = read_word;
    if (last_valid[merge_bank] && last_word_address[merge_bank] == merge_word_address) begin
      old_word = last_word[merge_bank];
    end
    new_word = old_word;
    if (merge_address[0]) begin
      new_word[31:16] = entry;
    end else begin
      new_word[15:0] = entry;
    end
  end

  // bank clear at load start
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || clearing) begin
        last_valid[b] <= 1'b0;
      end else if (merge_write && merge_bank == b[1:0]) begin
        last_valid[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (merge_write && merge_bank == b[1:0]) begin
        last_word_address[b] <= merge_word_address;
        last_word[b] <= new_word;
      end
    end
  end

  // bank port registers. the hasher issues on one clock phase only, so the
  // read of one entry and the write of an earlier one fall on alternate
  // cycles and never need the port at once
  logic [BANKS-1:0] port_ce;
  logic [BANKS-1:0] port_we;
  logic [7:0]       port_address;
  logic [31:0]      port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= '0;
      port_we <= '0;
      port_address <= '0;
    end else if (clearing) begin
      port_ce <= '1;
      port_we <= '1;
      port_address <= clear_address;
    end else if (merge_write) begin
      port_ce <= 4'b0001 << merge_bank;
      port_we <= 4'b0001 << merge_bank;
      port_address <= merge_word_address;
    end else if (lookup_read) begin
      port_ce <= 4'b0001 << lookup_address[2:1];
      port_we <= '0;
      port_address <= lookup_address[10:3];
    end else begin
      port_ce <= '0;
      port_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      port_data <= '0;
    end else if (merge_write) begin
      port_data <= new_word;
    end
  end

  assign xlat_ce = port_ce;
  assign xlat_we = port_we;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign xlat_addr[b] = port_address;
    assign xlat_wd[b] = port_data;
  end

  assign busy = |port_ce;

endmodule
