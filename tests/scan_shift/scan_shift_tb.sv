`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int EXTRA_CYCLES = 64;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  int errors [CHAINS];
  int checked [CHAINS];
  string first_error = "";

  task automatic note_error(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("chain %0d: %s", chain, message);
    if (first_error == "")
      first_error = $sformatf("chain %0d %s", chain, message);
  endtask

  // Each domain shifts while the other clock is stopped, so a register on
  // the wrong clock holds its chain. Every register starts unknown, so the
  // output of a chain of n registers is unknown before cycle n and carries
  // the bit of cycle k - n from then on.
  task automatic shift(bit ring_domain);
    bit pattern [CHAINS][$];
    int cycles = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING[chain] == ring_domain && LENGTH[chain] + EXTRA_CYCLES > cycles)
        cycles = LENGTH[chain] + EXTRA_CYCLES;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] == ring_domain) begin
          pattern[chain].push_back(1'($urandom));
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #2.5;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] != ring_domain || cycle >= LENGTH[chain] + EXTRA_CYCLES)
          continue;
        checked[chain]++;
        if (cycle < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]))
            note_error(chain, $sformatf("shows %b at cycle %0d, before its first bit can arrive", scan_out[chain],
                                        cycle));
        end else if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          note_error(chain, $sformatf("shows %b at cycle %0d, not the bit of cycle %0d", scan_out[chain], cycle,
                                      cycle - LENGTH[chain]));
        end
      end

      #2.5;
      if (ring_domain)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      clk = 1'b0;
    end
  endtask

  int failed = 0;
  int registers = 0;
  string lengths = "";

  initial begin
    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      registers += LENGTH[chain];
      lengths = {lengths, chain == 0 ? "" : " ", $sformatf("%0d", LENGTH[chain])};
      if (errors[chain] > 0 || checked[chain] != LENGTH[chain] + EXTRA_CYCLES || LENGTH[chain] == 0)
        failed++;
    end
    if (failed == 0) begin
      $display("scan-shift: PASS, %0d chains of %s registers (%0d in all) shift in exactly their length", CHAINS,
               lengths, registers);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains do not shift in their traced length, first %s", failed, CHAINS,
               first_error);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
