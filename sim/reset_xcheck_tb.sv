// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  `include "bench_common.svh"

  localparam real RESET_NS      = 120.0;
  localparam real SETTLE_NS     = 32.0;
  localparam int  AFTER_CYCLES  = 400;

  logic        in_reset;
  logic        checking;
  int          unknown_count;
  int          active_count;
  int          dac_cycles;

  // ---------------------------------------------------------------------------
  // Control outputs on every clk_dac edge
  // ---------------------------------------------------------------------------
  // While a reset is held every control output must be 0, and from then on
  // it must never be unknown.

  always @(posedge clk_dac) begin
    if (checking) begin
      if ($isunknown({ing_ready, sts_valid, tx0_valid, tx1_valid, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("%t unknown: ing_ready %b sts_valid %b tx0_valid %b tx1_valid %b scan_out %h",
                   $realtime, ing_ready, sts_valid, tx0_valid, tx1_valid, scan_out);
      end else if (in_reset && (ing_ready || sts_valid || tx0_valid || tx1_valid)) begin
        active_count++;
        if (active_count <= 10)
          $display("%t active in reset: ing_ready %b sts_valid %b tx0_valid %b tx1_valid %b",
                   $realtime, ing_ready, sts_valid, tx0_valid, tx1_valid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, release and run
  // ---------------------------------------------------------------------------

  initial begin
    unknown_count = 0;
    active_count  = 0;
    checking      = 1'b0;
    in_reset      = 1'b1;
    hold_in_reset();
    mac_phase     = 0.0;

    #(SETTLE_NS);
    checking = 1'b1;

    #(RESET_NS - SETTLE_NS);
    rst_dac_n = 1'b1;
    rst_mac_n = 1'b1;
    in_reset  = 1'b0;

    for (dac_cycles = 0; dac_cycles < AFTER_CYCLES; dac_cycles++)
      @(posedge clk_dac);

    if (unknown_count == 0 && active_count == 0) begin
      $display("XCHECK PASS: no unknown control output from %0.1f ns in reset to %0d clk_dac cycles after release",
               SETTLE_NS, AFTER_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d edges with an unknown output, %0d with an output active in reset",
             unknown_count, active_count);
    end
    $finish;
  end

endmodule
