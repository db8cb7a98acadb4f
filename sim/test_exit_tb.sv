// ---------------------------------------------------------------------------
// test_exit_tb.sv : bench case after a scan load and resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module test_exit_tb;

  `include "bench_common.svh"

  localparam int  CHAINS           = 16;
  localparam real SCAN_PERIOD      = 10.0;
  localparam int  EXTRA_SHIFTS     = 64;

  localparam int  RESET_MAC_CYCLES = 20;
  localparam int  READY_BOUND      = 64;
  localparam int  X_SETTLE_CYCLES  = 100;
  localparam int  TX_IDLE_END      = 2000;
  localparam int  STATUS_IDLE_END  = 500;
  localparam int  ERROR_LIMIT      = 10;
  localparam real EDGE_MARGIN      = 0.1;
  localparam real TIMEOUT_NS       = 200000.0;

  // clk_mac rises 0.37 ns after a clk_dac rising edge of the 16 ns grid that
  // both clocks share, the phase at which the top-level testbench plays the
  // cases.
  localparam real CLOCK_GRID       = 16.0;
  localparam real MAC_OFFSET       = 0.37;

  localparam int  STIM_DEPTH       = 65536;
  localparam int  SAMPLE_DEPTH     = 262144;
  localparam int  STATUS_DEPTH     = 16384;

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_WORD      = 8'h01;
  localparam logic [7:0] OP_WAIT_MAC  = 8'h02;
  localparam logic [7:0] OP_STROBE    = 8'h03;
  localparam logic [7:0] OP_RESET_DAC = 8'h04;
  localparam logic [7:0] OP_RESET_MAC = 8'h05;
  localparam logic [7:0] OP_WAIT_DAC  = 8'h07;

  logic [79:0] stimulus   [STIM_DEPTH];
  logic [31:0] expect_tx0 [SAMPLE_DEPTH];
  logic [31:0] expect_tx1 [SAMPLE_DEPTH];
  logic [35:0] expect_sts [STATUS_DEPTH];
  int          expect_tx_count [2];
  int          expect_sts_count;
  string       case_name;
  string       resets;
  string       length_file;
  int          seed;

  int          lengths [CHAINS];
  int          longest;
  int          shifts;
  int          unknown_shifts;
  logic [7:0]  packet_count;
  int          count_override;

  bit          monitor_on;
  int          x_check_edge;
  int          release_edge;
  int          tx_seen [2];
  int          tx_idle_cycles;
  int          status_seen;
  int          status_idle_cycles;
  int          errors;
  string       first_error;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  task automatic finish_fail(input string reason);
    $error("TESTEXIT FAIL: %s", reason);
    $finish;
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
  endtask

  // ---------------------------------------------------------------------------
  // Quiet moments
  // ---------------------------------------------------------------------------
  // Resets and test_mode change at least 0.1 ns away from every clock edge.
  // clk_dac has an edge every half period and clk_mac, once started, every
  // nanosecond from mac_phase.

  function automatic real edge_distance(input real moment);
    real half;
    real phase;
    real dac_gap;
    real mac_gap;
    half    = dac_period / 2.0;
    phase   = moment / half - $floor(moment / half);
    dac_gap = (phase < 0.5 ? phase : 1.0 - phase) * half;
    if (mac_phase < 0.0)
      return dac_gap;
    phase   = (moment - mac_phase) / (MAC_PERIOD / 2.0);
    phase   = phase - $floor(phase);
    mac_gap = (phase < 0.5 ? phase : 1.0 - phase) * (MAC_PERIOD / 2.0);
    return dac_gap < mac_gap ? dac_gap : mac_gap;
  endfunction

  function automatic real quiet_delay();
    for (int step = 1; step < 1000; step++)
      if (edge_distance($realtime + 0.01 * step) >= EDGE_MARGIN)
        return 0.01 * step;
    return 0.2;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet count of the MAC side
  // ---------------------------------------------------------------------------
  // The remaining-word count of the ingest link is cleared by rst_mac_n alone.
  // Its flops keep their RTL names and polarity in the netlist. +packet_count=N
  // loads N into them at the first clk_mac edge after test mode, in place of
  // what the shift left.

  assign packet_count = ~{dut.\u_ingest.u_link.remaining[7]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[6]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[5]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[4]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[3]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[2]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[1]$_DFFE_PP_ .QN,
                          dut.\u_ingest.u_link.remaining[0]$_DFFE_PP_ .QN};

  task automatic load_packet_count();
    force dut.\u_ingest.u_link.remaining[7]$_DFFE_PP_ .D = count_override[7];
    force dut.\u_ingest.u_link.remaining[6]$_DFFE_PP_ .D = count_override[6];
    force dut.\u_ingest.u_link.remaining[5]$_DFFE_PP_ .D = count_override[5];
    force dut.\u_ingest.u_link.remaining[4]$_DFFE_PP_ .D = count_override[4];
    force dut.\u_ingest.u_link.remaining[3]$_DFFE_PP_ .D = count_override[3];
    force dut.\u_ingest.u_link.remaining[2]$_DFFE_PP_ .D = count_override[2];
    force dut.\u_ingest.u_link.remaining[1]$_DFFE_PP_ .D = count_override[1];
    force dut.\u_ingest.u_link.remaining[0]$_DFFE_PP_ .D = count_override[0];
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    release dut.\u_ingest.u_link.remaining[7]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[6]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[5]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[4]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[3]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[2]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[1]$_DFFE_PP_ .D;
    release dut.\u_ingest.u_link.remaining[0]$_DFFE_PP_ .D;
  endtask

  // ---------------------------------------------------------------------------
  // Scan load
  // ---------------------------------------------------------------------------
  // A random stream is shifted in for the longest chain's length and more, so
  // that every scan flop holds a bit of it. From then on every scan output
  // must be known.

  task automatic scan_load();
    $readmemh(length_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0)
        finish_fail($sformatf("chain %0d has no stated length", chain));
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    shifts         = longest + EXTRA_SHIFTS;
    unknown_shifts = 0;

    void'($urandom(seed));
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(SCAN_PERIOD / 2.0);

    for (int cycle = 0; cycle < shifts; cycle++) begin
      if (cycle >= longest && $isunknown(scan_out))
        unknown_shifts++;
      scan_in = CHAINS'($urandom());
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    if (unknown_shifts > 0)
      finish_fail($sformatf("a scan output was unknown in %0d of the last %0d shifts", unknown_shifts,
                            EXTRA_SHIFTS));
    $display("SHIFT %0d chains loaded in %0d shifts of seed %0d, MAC packet count left at %0d", CHAINS, shifts,
             seed, packet_count);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode exit and resets
  // ---------------------------------------------------------------------------
  // scan_clk stays low from the last shift. test_mode falls while clk_dac is
  // low and before clk_mac starts, so the root multiplexers make no edge.

  task automatic leave_test_mode();
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk_dac);
    #(quiet_delay());
    test_mode = 1'b0;
    mac_phase = CLOCK_GRID * $ceil($realtime / CLOCK_GRID) + dac_period / 2.0 + MAC_OFFSET - MAC_PERIOD / 2.0;
    if (count_override >= 0)
      load_packet_count();
    else
      @(posedge clk_mac);
  endtask

  task automatic apply_resets();
    #(quiet_delay());
    rst_dac_n = 1'b0;
    if (resets == "both")
      rst_mac_n = 1'b0;
    repeat (RESET_MAC_CYCLES) @(posedge clk_mac);
    #(quiet_delay());
    rst_dac_n    = 1'b1;
    rst_mac_n    = 1'b1;
    release_edge = dac_edges + 1;
    x_check_edge = release_edge + X_SETTLE_CYCLES;
    monitor_on   = 1'b1;
    $display("RESETS %s, released at %0.3f ns, MAC packet count %0d", resets == "both" ?
             "rst_dac_n and rst_mac_n" : "rst_dac_n alone", $realtime, packet_count);

    do
      @(posedge mac_sample);
    while (ing_ready !== 1'b1 && dac_edges < release_edge + READY_BOUND);
    if (ing_ready !== 1'b1)
      finish_fail($sformatf("ing_ready not high within %0d clk_dac cycles of the release", READY_BOUND));
    @(posedge mac_drive);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus player
  // ---------------------------------------------------------------------------
  // Link inputs change at drive points and ing_ready is sampled just before
  // the clk_mac edge, as in the top-level testbench.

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
        OP_RESET_DAC: begin
          #(quiet_delay());
          rst_dac_n = 1'b0;
          repeat (data[31:0]) @(posedge clk_dac);
          #(quiet_delay());
          rst_dac_n = 1'b1;
        end
        OP_RESET_MAC: begin
          #(quiet_delay());
          rst_mac_n = 1'b0;
          repeat (data[31:0]) @(posedge clk_mac);
          #(quiet_delay());
          rst_mac_n = 1'b1;
        end
        OP_WAIT_DAC:
          repeat (data[31:0]) @(posedge clk_dac);
        default:
          finish_fail($sformatf("stimulus line %0d: operation %02h is not played here", index, operation));
      endcase
    end
    finish_fail("stimulus has no END");
  endtask

  // ---------------------------------------------------------------------------
  // Output words
  // ---------------------------------------------------------------------------
  // Each valid sample is compared with the next word of its chain's file, and
  // each status word with the next entry, exact for flag 0x1 and counted only
  // for flag 0x2. tx data must be 0 while its valid flag is low.

  always @(negedge clk_dac) begin
    if (x_check_edge >= 0 && dac_edges >= x_check_edge) begin
      if ($isunknown(tx0_valid))
        report_error("tx0_valid is unknown");
      if ($isunknown(tx1_valid))
        report_error("tx1_valid is unknown");
    end
    if (monitor_on) begin
      check_chain(0, tx0_valid === 1'b1, tx0_data);
      check_chain(1, tx1_valid === 1'b1, tx1_data);
      if (tx0_valid === 1'b1 || tx1_valid === 1'b1)
        tx_idle_cycles = 0;
      else
        tx_idle_cycles++;
    end
  end

  task automatic check_chain(input int chain, input bit valid, input logic [23:0] data);
    logic [31:0] expected;
    if (!valid) begin
      if (data !== 24'h0)
        report_error($sformatf("tx%0d_data is %06h while tx%0d_valid is low", chain, data, chain));
      return;
    end
    if (tx_seen[chain] >= expect_tx_count[chain]) begin
      report_error($sformatf("tx%0d sample %0d (%06h) is extra, %0d expected", chain, tx_seen[chain], data,
                             expect_tx_count[chain]));
    end else begin
      expected = chain == 0 ? expect_tx0[tx_seen[chain] + 1] : expect_tx1[tx_seen[chain] + 1];
      if ({8'h00, data} !== expected)
        report_error($sformatf("tx%0d sample %0d is %06h, expected %06h", chain, tx_seen[chain], data,
                               expected[23:0]));
    end
    tx_seen[chain]++;
  endtask

  always @(posedge mac_sample) begin
    if (x_check_edge >= 0 && dac_edges >= x_check_edge) begin
      if ($isunknown(ing_ready))
        report_error("ing_ready is unknown");
      if ($isunknown(sts_valid))
        report_error("sts_valid is unknown");
    end
    if (monitor_on) begin
      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        status_idle_cycles = 0;
        receive_status(sts_data);
      end else
        status_idle_cycles++;
    end
  end

  task automatic receive_status(input logic [31:0] word);
    logic [35:0] entry;
    status_seen++;
    if (status_seen > expect_sts_count) begin
      report_error($sformatf("status word %0d (%08h) is extra, %0d expected", status_seen - 1, word,
                             expect_sts_count));
      return;
    end
    entry = expect_sts[status_seen];
    case (entry[35:32])
      4'h1:
        if (word !== entry[31:0])
          report_error($sformatf("status word %0d is %08h, expected %08h", status_seen - 1, word, entry[31:0]));
      4'h2: ;
      default:
        report_error($sformatf("status entry %0d has flag %h", status_seen - 1, entry[35:32]));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    rst_dac_n          = 1'b1;
    rst_mac_n          = 1'b1;
    ing_data           = '0;
    ing_valid          = 1'b0;
    sts_ready          = 1'b1;
    frm_strobe         = 1'b0;
    scan_clk           = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    monitor_on         = 1'b0;
    x_check_edge       = -1;
    release_edge       = -1;
    tx_seen            = '{0, 0};
    tx_idle_cycles     = 0;
    status_seen        = 0;
    status_idle_cycles = 0;
    errors             = 0;
    first_error        = "";
    $timeformat(-9, 3, " ns", 0);

    // Options
    if (!$value$plusargs("case=%s", case_name))
      finish_fail("no +case=NAME given");
    if (!$value$plusargs("lengths=%s", length_file))
      finish_fail("no +lengths= file given");
    if (!$value$plusargs("resets=%s", resets))
      resets = "both";
    if (resets != "both" && resets != "converter")
      finish_fail($sformatf("+resets=%s, expected both or converter", resets));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("packet_count=%d", count_override))
      count_override = -1;
    else if (count_override < 0 || count_override > 255)
      finish_fail($sformatf("+packet_count=%0d, expected 0 to 255", count_override));

    // Case files
    stimulus[0]   = '1;
    expect_tx0[0] = '1;
    expect_tx1[0] = '1;
    expect_sts[0] = '1;
    $readmemh({"tests/cases/", case_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".tx0.hex"},  expect_tx0);
    $readmemh({"tests/cases/", case_name, ".tx1.hex"},  expect_tx1);
    $readmemh({"tests/cases/", case_name, ".sts.hex"},  expect_sts);
    if (stimulus[0] === '1 || expect_tx0[0] === '1 || expect_tx1[0] === '1 || expect_sts[0] === '1)
      finish_fail($sformatf("a file of tests/cases/%s.* is missing or empty", case_name));
    if (expect_sts[0][35:32] != 4'h0)
      finish_fail($sformatf("case %s counts dropped status words, which is not played here", case_name));
    expect_tx_count[0] = expect_tx0[0];
    expect_tx_count[1] = expect_tx1[0];
    expect_sts_count   = expect_sts[0][31:0];

    // Time-out
    fork
      begin
        #(TIMEOUT_NS);
        finish_fail($sformatf("case %s not finished after %0.0f ns", case_name, TIMEOUT_NS));
      end
    join_none

    scan_load();
    leave_test_mode();
    apply_resets();
    play();

    // Drain
    align_mac();
    while (tx_idle_cycles < TX_IDLE_END || status_idle_cycles < STATUS_IDLE_END)
      @(posedge mac_drive);

    for (int chain = 0; chain < 2; chain++)
      if (tx_seen[chain] < expect_tx_count[chain])
        report_error($sformatf("tx%0d gave %0d samples, %0d expected", chain, tx_seen[chain],
                               expect_tx_count[chain]));
    if (status_seen < expect_sts_count)
      report_error($sformatf("%0d status words received, %0d expected", status_seen, expect_sts_count));

    $display("WORDS tx0 %0d of %0d, tx1 %0d of %0d, status %0d of %0d", tx_seen[0], expect_tx_count[0],
             tx_seen[1], expect_tx_count[1], status_seen, expect_sts_count);
    if (errors > 0)
      finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
    $display("TESTEXIT PASS: case %s after %0d shifts and %s", case_name, shifts,
             resets == "both" ? "both resets" : "the converter reset alone");
    $finish;
  end

endmodule
