// ---------------------------------------------------------------------------
// reset_phase_tb.sv : divider phase and cutover landing across resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_phase_tb;

  `include "bench_common.svh"

  localparam int STIM_DEPTH   = 4096;
  localparam int SAMPLE_DEPTH = 16384;
  localparam int RECORD_DEPTH = 64;
  localparam int FIRST_EDGE   = 8;
  localparam int PROGRAM_EDGE = 128;
  localparam int IDLE_END     = 2000;
  localparam int IDLE_BOUND   = 50000;
  localparam real TIMEOUT_NS  = 1.0e6;

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_WORD     = 8'h01;
  localparam logic [7:0] OP_WAIT_MAC = 8'h02;
  localparam logic [7:0] OP_STROBE   = 8'h03;
  localparam logic [7:0] OP_WAIT_DAC = 8'h07;

  logic [79:0] stimulus   [STIM_DEPTH];
  logic [63:0] expect_tx0 [SAMPLE_DEPTH];
  logic [63:0] expect_tx1 [SAMPLE_DEPTH];
  string       stim_file;
  string       expect_prefix;
  int          seed;
  int          errors;

  int          release_span;
  realtime     dac_release;
  realtime     mac_release;
  realtime     mac_phase_drawn;
  int          release_edge;
  logic        released;

  // Divided clocks and strobes
  int          half_rises;
  int          qtr_rises;
  int          first_half;
  int          first_qtr;
  int          strobe_count;
  int          strobe_edge [RECORD_DEPTH];

  // Samples against the model
  int          expect_count    [2];
  int          seen_count      [2];
  int          differ_count    [2];
  int          misplaced_count [2];
  int          run_base        [RECORD_DEPTH];
  int          run_strobe      [RECORD_DEPTH];
  bit          run_based       [RECORD_DEPTH];
  int          idle_cycles;

  // Cutover landings
  int          landing_count;
  int          landing_chain  [RECORD_DEPTH];
  int          landing_edge   [RECORD_DEPTH];
  int          landing_strobe [RECORD_DEPTH];
  int          landing_place  [RECORD_DEPTH];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t %s", $realtime, message);
  endfunction

  function automatic int edge_index();
    return dac_edges - release_edge;
  endfunction

  // ---------------------------------------------------------------------------
  // E_r and the divided clocks
  // ---------------------------------------------------------------------------
  // The netlist keeps no hierarchy, so there the root clocks are taken at
  // their multiplexers and strobe_seen is rebuilt from the flops behind it,
  // each of which holds the inverse of its RTL register at QN.

`ifdef GATE_PROBES
  `define HALF_ROOT   dut.\u_clkgen.u_mux_half.u_mux .Y
  `define QTR_ROOT    dut.\u_clkgen.u_mux_qtr.u_mux .Y
  `define STROBE_SEEN (!dut.\u_clkgen.release_all$_DFFE_PP_ .QN && \
                       dut.\u_strobe.u_toggle_sync.stage_last$_DFF_P_ .QN != dut.\u_strobe.toggle_taken$_DFF_P_ .QN)
`else
  `define HALF_ROOT   dut.u_clkgen.clk_half_root
  `define QTR_ROOT    dut.u_clkgen.clk_qtr_root
  `define STROBE_SEEN dut.strobe_seen
`endif

  always @(posedge `HALF_ROOT) begin
    if (released) begin
      if (half_rises == 0) begin
        first_half = edge_index();
        if (first_half != FIRST_EDGE)
          fail($sformatf("clk_half first rises at E_r + %0d, not E_r + %0d", first_half, FIRST_EDGE));
      end else if ((edge_index() - first_half) % 2 != 0)
        fail($sformatf("clk_half rises at E_r + %0d", edge_index()));
      half_rises++;
    end
  end

  always @(posedge `QTR_ROOT) begin
    if (released) begin
      if (qtr_rises == 0) begin
        first_qtr = edge_index();
        if (first_qtr != FIRST_EDGE)
          fail($sformatf("clk_qtr first rises at E_r + %0d, not E_r + %0d", first_qtr, FIRST_EDGE));
      end else if ((edge_index() - first_qtr) % 4 != 0)
        fail($sformatf("clk_qtr rises at E_r + %0d", edge_index()));
      qtr_rises++;
      if (`STROBE_SEEN === 1'b1 && strobe_count < RECORD_DEPTH) begin
        strobe_edge[strobe_count] = edge_index();
        strobe_count++;
        $display("T_s %0d at E_r + %0d", strobe_count, edge_index());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------
  // Outputs are read between edges and counted at the next clk_dac edge, at
  // which the PHY takes them. Each expected entry names its run and its place
  // in the run. The first sample seen of a run fixes the run's base edge, and
  // every later sample of both chains must land at base plus place. The last
  // strobe seen before that first sample is taken as the one that launched
  // the run.

  always @(negedge clk_dac) begin
    if (released) begin
      check_chain(0, tx0_valid, tx0_data, edge_index() + 1);
      check_chain(1, tx1_valid, tx1_data, edge_index() + 1);
      if (tx0_valid === 1'b1 || tx1_valid === 1'b1)
        idle_cycles = 0;
      else
        idle_cycles++;
    end
  end

  task automatic check_chain(input int chain, input logic valid, input logic [23:0] data, input int sample_edge);
    logic [63:0] entry;
    int          run;
    int          place;

    if (valid === 1'b0) begin
      if (data !== 24'h0)
        fail($sformatf("tx%0d_data is %06h while tx%0d_valid is low", chain, data, chain));
      return;
    end
    if (valid !== 1'b1) begin
      fail($sformatf("tx%0d_valid is %b", chain, valid));
      return;
    end
    if (seen_count[chain] >= expect_count[chain]) begin
      if (seen_count[chain] == expect_count[chain])
        fail($sformatf("tx%0d sends more than the %0d samples expected", chain, expect_count[chain]));
      seen_count[chain]++;
      return;
    end

    entry = chain == 0 ? expect_tx0[seen_count[chain] + 1] : expect_tx1[seen_count[chain] + 1];
    run   = entry[62:48];
    place = entry[47:24];
    if (data !== entry[23:0]) begin
      differ_count[chain]++;
      if (differ_count[chain] <= 3)
        fail($sformatf("tx%0d sample %0d is %06h, expected %06h", chain, seen_count[chain], data, entry[23:0]));
    end
    if (run >= RECORD_DEPTH) begin
      fail($sformatf("tx%0d sample %0d belongs to run %0d, beyond the bench's records", chain, seen_count[chain], run));
    end else if (!run_based[run]) begin
      run_based[run]  = 1'b1;
      run_base[run]   = sample_edge - place;
      run_strobe[run] = strobe_count;
    end else if (sample_edge != run_base[run] + place) begin
      misplaced_count[chain]++;
      if (misplaced_count[chain] <= 3)
        fail($sformatf("tx%0d sample %0d of run %0d at E_r + %0d, the model places it at E_r + %0d",
                       chain, seen_count[chain], run, sample_edge, run_base[run] + place));
    end

    if (entry[63] && landing_count < RECORD_DEPTH) begin
      landing_chain[landing_count]  = chain;
      landing_edge[landing_count]   = sample_edge;
      landing_strobe[landing_count] = run < RECORD_DEPTH ? run_strobe[run] : 0;
      landing_place[landing_count]  = place;
      landing_count++;
    end
    seen_count[chain]++;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus player
  // ---------------------------------------------------------------------------
  // Every link input changes only at a drive point and is sampled just before
  // the edge, as the input delay of the link ports allows. A strobe after a
  // clk_dac wait therefore waits for the next drive point.

  task automatic play();
    logic [7:0]  operation;
    logic [63:0] data;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      operation = stimulus[index][79:72];
      data      = stimulus[index][63:0];
      case (operation)
        OP_END:
          return;
        OP_WORD:
          send_word(data);
        OP_WAIT_MAC:
          wait_mac(data[31:0]);
        OP_STROBE:
          pulse_strobe();
        OP_WAIT_DAC:
          repeat (data[31:0]) @(posedge clk_dac);
        default: begin
          fail($sformatf("stimulus line %0d: operation %02h is not played here", index, operation));
          return;
        end
      endcase
    end
    fail("stimulus has no END");
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  // A run starts from its strobe, whose T_s follows the clk_mac side, so each
  // landing is given from the T_s that launched its run and as its clk_dac
  // edge within the clk_qtr cycle, both counted from E_r.

  function automatic int landing_delay(input int index);
    if (landing_strobe[index] == 0)
      return landing_edge[index];
    return landing_edge[index] - strobe_edge[landing_strobe[index] - 1];
  endfunction

  task automatic report();
    string text;
    text = "";
    for (int index = 0; index < landing_count; index++) begin
      $display("CUTOVER to tx%0d at E_r + %0d, T_s %0d (E_r + %0d) + %0d, place %0d in its run", landing_chain[index],
               landing_edge[index], landing_strobe[index], landing_edge[index] - landing_delay(index),
               landing_delay(index), landing_place[index]);
      text = {text, $sformatf(", tx%0d at T_s %0d + %0d and E_r + %0d mod 4", landing_chain[index],
                              landing_strobe[index], landing_delay(index), landing_edge[index] % 4)};
    end
    for (int chain = 0; chain < 2; chain++)
      $display("SAMPLES tx%0d %0d of %0d, %0d differ, %0d off their place", chain, seen_count[chain],
               expect_count[chain], differ_count[chain], misplaced_count[chain]);
    $display("RESULT clk_half E_r + %0d, clk_qtr E_r + %0d%s", first_half, first_qtr, text);
    $display("SEED %0d clk_mac phase %0.3f ns, rst_dac_n released at %0.3f ns, rst_mac_n at %0.3f ns, E_r at %0.3f ns",
             seed, mac_phase_drawn, dac_release, mac_release, (release_edge - 0.5) * dac_period);
  endtask

  // A link that never becomes ready would hold the player for good.
  initial begin : watchdog
    #(TIMEOUT_NS);
    $error("PHASE FAIL: no verdict after %0.0f ns", TIMEOUT_NS);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Resets released at random times, then the program
  // ---------------------------------------------------------------------------
  // rst_dac_n rises between 20 and 60 clk_dac cycles into the run and at
  // least 50 ps from a clk_dac edge, and rst_mac_n up to 40 ns from it on
  // either side. The program starts at the first drive point after edge
  // E_r + PROGRAM_EDGE, so its time base is E_r in every seed, whichever
  // reset ends last.

  initial begin
    errors          = 0;
    released        = 1'b0;
    release_edge    = 0;
    half_rises      = 0;
    qtr_rises       = 0;
    first_half      = -1;
    first_qtr       = -1;
    strobe_count    = 0;
    expect_count    = '{0, 0};
    seen_count      = '{0, 0};
    differ_count    = '{0, 0};
    misplaced_count = '{0, 0};
    idle_cycles     = 0;
    landing_count   = 0;
    for (int run = 0; run < RECORD_DEPTH; run++)
      run_based[run] = 1'b0;

    hold_in_reset();
    $timeformat(-9, 3, " ns", 0);

    // Case files
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_prefix)) begin
      $error("+stim= and +expect= are needed");
      $finish;
    end
    stimulus[0]   = '1;
    expect_tx0[0] = '1;
    expect_tx1[0] = '1;
    $readmemh(stim_file, stimulus);
    $readmemh({expect_prefix, ".tx0.hex"}, expect_tx0);
    $readmemh({expect_prefix, ".tx1.hex"}, expect_tx1);
    if (stimulus[0] === '1 || expect_tx0[0] === '1 || expect_tx1[0] === '1) begin
      $error("a case file is missing or empty");
      $finish;
    end
    expect_count[0] = expect_tx0[0];
    expect_count[1] = expect_tx1[0];
    if (expect_count[0] >= SAMPLE_DEPTH || expect_count[1] >= SAMPLE_DEPTH) begin
      $error("expected sample counts exceed the bench's tables");
      $finish;
    end

    // Random clk_mac phase and releases
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    release_span    = int'((dac_period - 0.1) * 1000.0);
    mac_phase_drawn = ($urandom() % 2000) * 0.001;
    dac_release     = (20 + $urandom() % 40) * dac_period + 0.05 + ($urandom() % release_span) * 0.001;
    mac_release     = dac_release + (int'($urandom() % 80001) - 40000) * 0.001;
    if (mac_release < 1.0)
      mac_release = 1.0;
    mac_phase = mac_phase_drawn;

    fork
      begin
        #(dac_release);
        rst_dac_n    = 1'b1;
        release_edge = dac_edges + 1;
        released     = 1'b1;
      end
      begin
        #(mac_release);
        rst_mac_n = 1'b1;
      end
    join

    wait (dac_edges == release_edge + PROGRAM_EDGE);
    @(posedge mac_sample);
    if (ing_ready !== 1'b1)
      fail($sformatf("ing_ready is %b at E_r + %0d, where the program starts", ing_ready, PROGRAM_EDGE));
    @(posedge mac_drive);
    play();

    // Both chains idle
    for (int cycle = 0; cycle < IDLE_BOUND && idle_cycles < IDLE_END; cycle++)
      @(posedge clk_dac);
    if (idle_cycles < IDLE_END)
      fail("the chains never fall idle after the program");

    if (half_rises == 0 || qtr_rises == 0)
      fail("a divided clock never rose after E_r");
    for (int chain = 0; chain < 2; chain++)
      if (seen_count[chain] != expect_count[chain])
        fail($sformatf("tx%0d sent %0d samples, %0d expected", chain, seen_count[chain], expect_count[chain]));
    if (landing_count == 0)
      fail("no cutover landed");

    report();
    if (errors == 0)
      $display("PHASE PASS");
    else
      $error("PHASE FAIL: %0d faults", errors);
    $finish;
  end

endmodule
