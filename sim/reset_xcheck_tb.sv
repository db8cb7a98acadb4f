// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : no unknown output or chain stage after reset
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
  int          unknown_stages;
  int          dac_cycles;
  int          release_edge;
  int          flush_end_edge;
  int          known_edge;

  // ---------------------------------------------------------------------------
  // Outputs on every clk_dac edge
  // ---------------------------------------------------------------------------
  // While a reset is held every output but scan_out must be 0, and from then
  // on none may be unknown.

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(ing_ready)) names = {names, " ing_ready"};
    if ($isunknown(sts_valid)) names = {names, " sts_valid"};
    if ($isunknown(sts_data))  names = {names, " sts_data"};
    if ($isunknown(tx0_valid)) names = {names, " tx0_valid"};
    if ($isunknown(tx0_data))  names = {names, " tx0_data"};
    if ($isunknown(tx1_valid)) names = {names, " tx1_valid"};
    if ($isunknown(tx1_data))  names = {names, " tx1_data"};
    if ($isunknown(scan_out))  names = {names, " scan_out"};
    return names;
  endfunction

  always @(posedge clk_dac) begin
    if (checking) begin
      if (unknown_outputs() != "") begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("%t unknown output:%s (tx0_data %h tx1_data %h sts_data %h)",
                   $realtime, unknown_outputs(), tx0_data, tx1_data, sts_data);
      end else if (in_reset && (ing_ready || sts_valid || sts_data != '0 || tx0_valid || tx0_data != '0 ||
                                tx1_valid || tx1_data != '0)) begin
        active_count++;
        if (active_count <= 10)
          $display("%t nonzero in reset: ing_ready %b sts_valid %b sts_data %h",
                   $realtime, ing_ready, sts_valid, sts_data,
                   " tx0_valid %b tx0_data %h tx1_valid %b tx1_data %h",
                   tx0_valid, tx0_data, tx1_valid, tx1_data);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain stage outputs
  // ---------------------------------------------------------------------------
  // The chains' data registers have no reset and start unknown. Chain 1 is
  // never armed here, so only the flush after the release can clear it.

  `define CHAIN_STAGES(chain) { \
    dut.chain.mapped_i,            dut.chain.mapped_q,            dut.chain.mapped_flag,  dut.chain.mapped_first, \
    dut.chain.shaped_even_i,       dut.chain.shaped_odd_i,        dut.chain.shaped_even_q, \
    dut.chain.shaped_odd_q,        dut.chain.shaped_flag,         dut.chain.shaped_first, \
    dut.chain.half_i,              dut.chain.half_q,              dut.chain.half_flag,    dut.chain.half_first, \
    dut.chain.band_even_i,         dut.chain.band_odd_i,          dut.chain.band_even_q, \
    dut.chain.band_odd_q,          dut.chain.band_flag,           dut.chain.band_first, \
    dut.chain.dac_i,               dut.chain.dac_q,               dut.chain.dac_flag,     dut.chain.dac_first, \
    dut.chain.delayed_i,           dut.chain.delayed_q,           dut.chain.delayed_first, \
    dut.chain.window_valid, \
    dut.chain.interpolated_i_code, dut.chain.interpolated_q_code, \
    dut.chain.sine,                dut.chain.cosine,              dut.chain.sample_valid, \
    dut.chain.mixed_i,             dut.chain.mixed_q,             dut.chain.mixed_valid}

  `define CHECK_STAGE(chain, name) \
    if ($isunknown(dut.chain.name)) begin \
      unknown_stages++; \
      $display("unknown at the end: %s.%s = %h", `"chain`", `"name`", dut.chain.name); \
    end

  `define CHECK_CHAIN(chain) \
    `CHECK_STAGE(chain, mapped_i)            `CHECK_STAGE(chain, mapped_q) \
    `CHECK_STAGE(chain, mapped_flag)         `CHECK_STAGE(chain, mapped_first) \
    `CHECK_STAGE(chain, shaped_even_i)       `CHECK_STAGE(chain, shaped_odd_i) \
    `CHECK_STAGE(chain, shaped_even_q)       `CHECK_STAGE(chain, shaped_odd_q) \
    `CHECK_STAGE(chain, shaped_flag)         `CHECK_STAGE(chain, shaped_first) \
    `CHECK_STAGE(chain, half_i)              `CHECK_STAGE(chain, half_q) \
    `CHECK_STAGE(chain, half_flag)           `CHECK_STAGE(chain, half_first) \
    `CHECK_STAGE(chain, band_even_i)         `CHECK_STAGE(chain, band_odd_i) \
    `CHECK_STAGE(chain, band_even_q)         `CHECK_STAGE(chain, band_odd_q) \
    `CHECK_STAGE(chain, band_flag)           `CHECK_STAGE(chain, band_first) \
    `CHECK_STAGE(chain, dac_i)               `CHECK_STAGE(chain, dac_q) \
    `CHECK_STAGE(chain, dac_flag)            `CHECK_STAGE(chain, dac_first) \
    `CHECK_STAGE(chain, delayed_i)           `CHECK_STAGE(chain, delayed_q) \
    `CHECK_STAGE(chain, delayed_first)       `CHECK_STAGE(chain, window_valid) \
    `CHECK_STAGE(chain, interpolated_i_code) `CHECK_STAGE(chain, interpolated_q_code) \
    `CHECK_STAGE(chain, sine)                `CHECK_STAGE(chain, cosine) \
    `CHECK_STAGE(chain, sample_valid) \
    `CHECK_STAGE(chain, mixed_i)             `CHECK_STAGE(chain, mixed_q) \
    `CHECK_STAGE(chain, mixed_valid)

  // ---------------------------------------------------------------------------
  // Chain clocks
  // ---------------------------------------------------------------------------
  // Every chain clock runs through the flush. Chain 1 neither serves nor is
  // armed here, so its three clocks must stop once the flush has ended, and
  // chain 0's must go on. Bits 0 and 1 are clk_dac, 2 and 3 clk_half, 4 and
  // 5 clk_qtr, chain 0 first. A clk_qtr cycle is allowed for the enables.

  localparam int STOP_EDGES = 8;

  logic [5:0] chain_clocks;
  int         flush_edges [6];
  int         late_edges  [6];
  int         clock_faults;

  assign chain_clocks = {dut.u_clkgen.chain_clk_qtr, dut.u_clkgen.chain_clk_half, dut.u_clkgen.chain_clk_dac};

  for (genvar index = 0; index < 6; index++) begin : g_chain_clock
    initial begin
      flush_edges[index] = 0;
      late_edges[index]  = 0;
    end

    always @(posedge chain_clocks[index]) begin
      if (release_edge >= 0 && flush_end_edge < 0)
        flush_edges[index]++;
      else if (flush_end_edge >= 0 && dac_edges - release_edge > flush_end_edge + STOP_EDGES)
        late_edges[index]++;
    end
  end

  function automatic int check_chain_clocks();
    string names [6] = '{"chain 0 clk_dac", "chain 1 clk_dac", "chain 0 clk_half", "chain 1 clk_half",
                         "chain 0 clk_qtr", "chain 1 clk_qtr"};
    int    faults = 0;
    for (int index = 0; index < 6; index++) begin
      if (flush_edges[index] == 0) begin
        faults++;
        $display("chain clock fault: %s has no edge in the flush", names[index]);
      end
      if ((index % 2 == 1) != (late_edges[index] == 0)) begin
        faults++;
        $display("chain clock fault: %s has %0d edges after the flush", names[index], late_edges[index]);
      end
    end
    return faults;
  endfunction

  // Edges counted from E_r, the first clk_dac edge after rst_dac_n rises.
  // Sampled on the falling edge, so each edge is credited with its own
  // results.
  always @(negedge clk_dac) begin
    if (release_edge >= 0) begin
      if (flush_end_edge < 0 && !dut.u_clkgen.flushing)
        flush_end_edge = dac_edges - release_edge;
      if ($isunknown({`CHAIN_STAGES(u_chain0), `CHAIN_STAGES(u_chain1)}))
        known_edge = -1;
      else if (known_edge < 0)
        known_edge = dac_edges - release_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, release and run
  // ---------------------------------------------------------------------------

  initial begin
    unknown_count     = 0;
    active_count      = 0;
    unknown_stages    = 0;
    release_edge      = -1;
    flush_end_edge    = -1;
    known_edge        = -1;
    checking          = 1'b0;
    in_reset          = 1'b1;
    hold_in_reset();
    mac_phase         = 0.0;

    #(SETTLE_NS);
    checking = 1'b1;

    #(RESET_NS - SETTLE_NS);
    rst_dac_n = 1'b1;
    rst_mac_n = 1'b1;
    in_reset  = 1'b0;

    @(posedge clk_dac);
    release_edge = dac_edges;
    for (dac_cycles = 1; dac_cycles < AFTER_CYCLES; dac_cycles++)
      @(posedge clk_dac);

    `CHECK_CHAIN(u_chain0)
    `CHECK_CHAIN(u_chain1)
    clock_faults = check_chain_clocks();

    if (flush_end_edge < 0) begin
      $error("XCHECK FAIL: the chain flush has not ended by E_r + %0d", AFTER_CYCLES - 1);
    end else if (unknown_count == 0 && active_count == 0 && unknown_stages == 0 && clock_faults == 0) begin
      $display("XCHECK PASS: no unknown output from %0.1f ns in reset to %0d clk_dac cycles after release, %s",
               SETTLE_NS, AFTER_CYCLES, "no unknown chain stage at the end");
      $display("XCHECK FLUSH: ends at E_r + %0d, every stage output of both chains known from E_r + %0d",
               flush_end_edge, known_edge);
      $display("XCHECK CLOCKS: flush edges %p, edges after it %p", flush_edges, late_edges);
    end else begin
      $error("XCHECK FAIL: %0d edges with an unknown output, %0d with an output nonzero in reset, %0d %s, %0d %s",
             unknown_count, active_count, unknown_stages, "stage outputs unknown at the end",
             clock_faults, "chain clock faults");
    end
    $finish;
  end

endmodule
