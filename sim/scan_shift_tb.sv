// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift a random stream through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real SCAN_PERIOD  = 10.0;
  localparam int  EXTRA_CYCLES = 256;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                lengths [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic [CHAINS-1:0] stream [];
  int                longest;
  int                cycles;
  int                broken;
  string             length_file;

  chitral_ulsw dut (
    .clk_dac    (1'b0),
    .clk_mac    (1'b0),
    .rst_dac_n  (1'b1),
    .rst_mac_n  (1'b1),
    .ing_data   (64'd0),
    .ing_valid  (1'b0),
    .ing_ready  (),
    .sts_data   (),
    .sts_valid  (),
    .sts_ready  (1'b0),
    .frm_strobe (1'b0),
    .tx0_data   (),
    .tx0_valid  (),
    .tx1_data   (),
    .tx1_valid  (),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stated chain lengths
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $error("no +lengths= file given");
      $finish;
    end
    $readmemh(length_file, lengths);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0) begin
        $error("chain %0d has no stated length", chain);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;

    stream = new[cycles];
    void'($urandom(1));
    for (int cycle = 0; cycle < cycles; cycle++)
      stream[cycle] = CHAINS'($urandom());
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // scan_in changes and scan_out is read on the falling edge. A chain of
  // length L shows the bit shifted in L rising edges earlier, inverted once
  // for every flop, because each flop passes its QN on.

  initial begin
    scan_clk = 1'b0;
    scan_in  = '0;
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          logic expected;
          expected = stream[cycle - lengths[chain]][chain] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
      scan_in = stream[cycle];
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d  length %4d  flushed, %0d bits compared", chain, lengths[chain], cycles - lengths[chain]);
      end else begin
        broken++;
        $display("chain %2d  length %4d  BROKEN, %0d of %0d bits differ, first after shift %0d", chain,
                 lengths[chain], mismatches[chain], cycles - lengths[chain], first_mismatch[chain]);
      end
    end

    if (broken == 0) begin
      $display("SCAN PASS: %0d chains flushed in %0d shifts", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains broken", broken, CHAINS);
    end
    $finish;
  end

endmodule
