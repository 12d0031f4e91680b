`timescale 1ns/1ps

module sram_tb;

  localparam real PERIOD = 0.943;

  logic clk = 1'b0;
  int   errors = 0;

  always #(PERIOD / 2.0) clk = !clk;

  // one of each wrapper, and the bank arrays in the form the top uses
  logic               value_ce;
  logic               value_we;
  logic [7:0]         value_addr;
  logic [255:0]       value_wd;
  logic [255:0]       value_rd;
  logic               code_ce;
  logic               code_we;
  logic [7:0]         code_addr;
  logic [63:0]        code_wd;
  logic [63:0]        code_rd;
  logic [3:0]         xlat_ce;
  logic [3:0]         xlat_we;
  logic [3:0][7:0]    xlat_addr;
  logic [3:0][31:0]   xlat_wd;
  logic [3:0][31:0]   xlat_rd;
  logic [3:0]         bitmap_ce;
  logic [3:0]         bitmap_we;
  logic [3:0][6:0]    bitmap_addr;
  logic [3:0][63:0]   bitmap_wd;
  logic [3:0][63:0]   bitmap_rd;

  sram_256x256 u_value_ram (
    .clk  (clk),
    .ce   (value_ce),
    .we   (value_we),
    .addr (value_addr),
    .wd   (value_wd),
    .rd   (value_rd)
  );

  sram_256x64 u_code_ram (
    .clk  (clk),
    .ce   (code_ce),
    .we   (code_we),
    .addr (code_addr),
    .wd   (code_wd),
    .rd   (code_rd)
  );

  sram_256x32 u_xlat_ram [3:0] (
    .clk  (clk),
    .ce   (xlat_ce),
    .we   (xlat_we),
    .addr (xlat_addr),
    .wd   (xlat_wd),
    .rd   (xlat_rd)
  );

  sram_128x64 u_bitmap_ram [3:0] (
    .clk  (clk),
    .ce   (bitmap_ce),
    .we   (bitmap_we),
    .addr (bitmap_addr),
    .wd   (bitmap_wd),
    .rd   (bitmap_rd)
  );

  // reference contents, and the word each read must return one edge later
  logic [255:0] value_model  [0:255];
  logic [63:0]  code_model   [0:255];
  logic [31:0]  xlat_model   [0:3][0:255];
  logic [63:0]  bitmap_model [0:3][0:127];
  bit           known_value  [0:255];
  bit           known_code   [0:255];
  bit           known_xlat   [0:3][0:255];
  bit           known_bitmap [0:3][0:127];

  bit           value_check;
  logic [255:0] value_expect;
  bit           code_check;
  logic [63:0]  code_expect;
  bit [3:0]     xlat_check;
  logic [31:0]  xlat_expect [0:3];
  bit [3:0]     bitmap_check;
  logic [63:0]  bitmap_expect [0:3];
  int           reads = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [255:0] wide_random();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // drive one cycle of random accesses, with addresses from a small set so
  // that writes and reads meet on one word
  task automatic random_cycle(input bit writes);
    @(negedge clk);
    value_ce = 1'($urandom_range(1));
    value_we = writes && 1'($urandom_range(1));
    value_addr = 8'($urandom_range(7)) * 8'd31;
    value_wd = wide_random();
    code_ce = 1'($urandom_range(1));
    code_we = writes && 1'($urandom_range(1));
    code_addr = 8'($urandom_range(7)) * 8'd37;
    code_wd = {$urandom, $urandom};
    for (int bank = 0; bank < 4; bank++) begin
      xlat_ce[bank] = 1'($urandom_range(1));
      xlat_we[bank] = writes && 1'($urandom_range(1));
      xlat_addr[bank] = 8'($urandom_range(7)) * 8'd33;
      xlat_wd[bank] = $urandom;
      bitmap_ce[bank] = 1'($urandom_range(1));
      bitmap_we[bank] = writes && 1'($urandom_range(1));
      bitmap_addr[bank] = 7'($urandom_range(7)) * 7'd17;
      bitmap_wd[bank] = {$urandom, $urandom};
    end
  endtask

  // model update at each edge: a read returns the word before the write
  always @(posedge clk) begin
    value_check = value_ce && known_value[value_addr];
    value_expect = value_model[value_addr];
    if (value_ce && value_we) begin
      value_model[value_addr] = value_wd;
      known_value[value_addr] = 1'b1;
    end
    code_check = code_ce && known_code[code_addr];
    code_expect = code_model[code_addr];
    if (code_ce && code_we) begin
      code_model[code_addr] = code_wd;
      known_code[code_addr] = 1'b1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      xlat_check[bank] = xlat_ce[bank] && known_xlat[bank][xlat_addr[bank]];
      xlat_expect[bank] = xlat_model[bank][xlat_addr[bank]];
      if (xlat_ce[bank] && xlat_we[bank]) begin
        xlat_model[bank][xlat_addr[bank]] = xlat_wd[bank];
        known_xlat[bank][xlat_addr[bank]] = 1'b1;
      end
      bitmap_check[bank] = bitmap_ce[bank] && known_bitmap[bank][bitmap_addr[bank]];
      bitmap_expect[bank] = bitmap_model[bank][bitmap_addr[bank]];
      if (bitmap_ce[bank] && bitmap_we[bank]) begin
        bitmap_model[bank][bitmap_addr[bank]] = bitmap_wd[bank];
        known_bitmap[bank][bitmap_addr[bank]] = 1'b1;
      end
    end
  end

  // read data is compared in the cycle after the access edge
  always @(negedge clk) begin
    if (value_check) begin
      reads++;
      if (value_rd !== value_expect)
        fail($sformatf("sram_256x256 read %h, expected %h", value_rd, value_expect));
    end
    if (code_check) begin
      reads++;
      if (code_rd !== code_expect)
        fail($sformatf("sram_256x64 read %h, expected %h", code_rd, code_expect));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (xlat_check[bank]) begin
        reads++;
        if (xlat_rd[bank] !== xlat_expect[bank])
          fail($sformatf("sram_256x32 bank %0d read %h, expected %h", bank, xlat_rd[bank], xlat_expect[bank]));
      end
      if (bitmap_check[bank]) begin
        reads++;
        if (bitmap_rd[bank] !== bitmap_expect[bank])
          fail($sformatf("sram_128x64 bank %0d read %h, expected %h", bank, bitmap_rd[bank], bitmap_expect[bank]));
      end
    end
  end

  initial begin
    value_ce = 1'b0;
    code_ce = 1'b0;
    xlat_ce = '0;
    bitmap_ce = '0;

    // a second write to a word replaces it, and does not merge into it
    @(negedge clk);
    value_ce = 1'b1;
    value_we = 1'b1;
    value_addr = 8'd5;
    value_wd = {64{4'h3}};
    code_ce = 1'b1;
    code_we = 1'b1;
    code_addr = 8'd5;
    code_wd = {16{4'h3}};
    xlat_ce = '1;
    xlat_we = '1;
    xlat_addr = {4{8'd5}};
    xlat_wd = {32{4'h3}};
    bitmap_ce = '1;
    bitmap_we = '1;
    bitmap_addr = {4{7'd5}};
    bitmap_wd = {64{4'h3}};
    @(negedge clk);
    value_wd = {64{4'hC}};
    code_wd = {16{4'hC}};
    xlat_wd = {32{4'hC}};
    bitmap_wd = {64{4'hC}};
    @(negedge clk);
    value_we = 1'b0;
    code_we = 1'b0;
    xlat_we = '0;
    bitmap_we = '0;

    for (int cycle = 0; cycle < 20000; cycle++)
      random_cycle(cycle % 4 != 3);
    @(negedge clk);
    @(negedge clk);

    if (reads < 20000)
      fail($sformatf("only %0d reads were checked", reads));
    $display("%0d reads checked", reads);
    if (errors == 0)
      $display("RING_UNIT PASS");
    else
      $display("RING_UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
