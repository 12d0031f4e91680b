`timescale 1ns/1ps

module reset_x_tb;

  // the two benches release the resets in opposite orders
  bit [1:0] done;

  reset_x_bench #(.CORE_LAST(1'b0), .RING_PHASE(2.5)) ring_last (.done(done[0]));
  reset_x_bench #(.CORE_LAST(1'b1), .RING_PHASE(7.3)) core_last (.done(done[1]));

  initial begin
    longint samples;
    longint unknown;
    int     resets;
    string  first_unknown;

    wait (&done);
    samples = ring_last.samples + core_last.samples;
    unknown = ring_last.unknown + core_last.unknown;
    resets = ring_last.resets + core_last.resets;
    first_unknown = ring_last.first_unknown != "" ? ring_last.first_unknown : core_last.first_unknown;
    if (unknown == 0 && samples > 0) begin
      $display("reset-x: PASS, 0 unknown control outputs in %0d samples after %0d resets", samples, resets);
    end else begin
      $display("reset-x: FAIL, %0d unknown control outputs in %0d samples after %0d resets, first %s",
               unknown, samples, resets, first_unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
