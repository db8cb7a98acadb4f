// ---------------------------------------------------------------------------
// link_reset_tb.sv : ingest link at a converter reset late in a cycle
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module link_reset_tb;

  `include "bench_common.svh"

  // The MAC's capture flop sits behind a board path inside the 900 ps output
  // budget of the link ports, so it takes ing_ready, sts_valid and sts_data
  // as they stood this long before each rising clk_mac edge.
  localparam real CAPTURE_LEAD = 0.8;

  // clk_mac edges fall on odd picoseconds, clear of the 1.25 GHz grade's
  // clk_dac edges.
  localparam real MAC_START    = 0.337;
  localparam real TIMEOUT_NS   = 2.0e5;
  localparam int  SHOWN_ERRORS = 30;

  // Falls of rst_dac_n, one a cut, each cut starting from both resets
  localparam int  CUTS                = 5;
  localparam int  FALL_LEAD_PS [CUTS] = '{20, 200, 400, 620, 780};
  localparam real LOW_NS       [CUTS] = '{3.0, 9.7, 16.3, 23.9, 30.0};
  localparam int  CUT_WORD     [CUTS] = '{3, 5, 8, 12, 17};
  localparam bit  HOLD_STATUS  [CUTS] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};

  // Link traffic
  localparam int  GAP_CYCLES     = 2;
  localparam int  FIRST_PAYLOAD  = 2;
  localparam int  FIRST_SYMBOLS  = 64;
  localparam int  LONG_PAYLOAD   = 60;
  localparam int  LONG_SYMBOLS   = 1920;
  localparam int  SECOND_PAYLOAD = 4;
  localparam int  SECOND_SYMBOLS = 128;
  localparam int  RESET_CYCLES   = 20;
  localparam int  READY_BOUND    = 200;
  localparam int  STATUS_QUIET   = 300;
  localparam int  STATUS_BOUND   = 5000;
  localparam int  PLAY_BOUND     = 4000;
  localparam int  PLAY_IDLE      = 500;

  // ing_ready must be low by the fourth clk_mac edge after a fall, as the
  // sign-off bench allows, and high again within 64 clk_dac cycles of the
  // rise.
  localparam int  FALL_EDGES     = 4;
  localparam int  RELEASE_CYCLES = 64;

  localparam logic [9:0] FIRST_SEQ  = 10'h100;
  localparam logic [9:0] LONG_SEQ   = 10'h101;
  localparam logic [9:0] SECOND_SEQ = 10'h102;

  localparam logic [7:0] CH0_FREQ = 8'h00;
  localparam logic [7:0] CH0_GAIN = 8'h03;
  localparam logic [7:0] LAST_SEQ = 8'h22;

  localparam logic [15:0] GAIN_RESET = 16'd1024;
  localparam logic [15:0] L_DEFINED  = 16'h0400;

  // 4 n + 62 samples at zero advance (Chitral-ULSW interface, section 7.6)
  localparam int SECOND_SAMPLES = 4 * SECOND_SYMBOLS + 62;

  int          errors = 0;
  int          cut    = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("LINKRESET FAIL: %0t %s%s", $realtime, cut < 0 ? "" : $sformatf("fall %0d ps: ", FALL_LEAD_PS[cut]),
               message);
  endfunction

  // ---------------------------------------------------------------------------
  // Packets and status words
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] frame_header(input logic [9:0] seq, input int length, input int symbols);
    return {4'h1, seq, 8'(length), 7'd0, 2'd0, 13'(symbols), 20'd0};
  endfunction

  function automatic logic [63:0] write_packet(input logic [7:0] address, input logic [31:0] data);
    return {4'h2, 4'h0, address, 16'h0, data};
  endfunction

  function automatic logic [63:0] read_packet(input logic [7:0] address);
    return {4'h3, 4'h0, address, 48'h0};
  endfunction

  // Type 0xA, so a payload word taken as a header gives event 0x4 with its
  // index as the argument.
  function automatic logic [63:0] filler_word(input int index);
    return {4'hA, 44'h0, 16'(index)};
  endfunction

  function automatic logic [31:0] read_back(input logic [7:0] address, input logic [15:0] value);
    return {4'h1, 4'h0, address, value};
  endfunction

  function automatic logic [31:0] frame_started(input logic [9:0] seq);
    return {4'h2, 4'hC, 8'h00, 6'h0, seq};
  endfunction

  // ---------------------------------------------------------------------------
  // MAC capture point
  // ---------------------------------------------------------------------------
  // next_edge is the time of the coming clk_mac rising edge. It moves on in
  // the time step of each edge, so a change at the edge itself is never in
  // the window.

  logic    mac_capture = 1'b0;
  realtime next_edge   = 1.0e9;

  initial begin : capture_clock
    wait (mac_phase >= 0.0);
    for (int count = 0; ; count++) begin
      next_edge = mac_phase + (count + 0.5) * MAC_PERIOD;
      #(next_edge - CAPTURE_LEAD - $realtime);
      mac_capture = 1'b1;
      #(next_edge - $realtime);
      mac_capture = 1'b0;
    end
  end

  // Link outputs steady in the capture window
  int window_changes = 0;

  function automatic void check_steady(input string name);
    realtime lead;
    if (rst_mac_n !== 1'b1)
      return;
    lead = next_edge - $realtime;
    if (lead > 0.0005 && lead < CAPTURE_LEAD + 0.0005) begin
      window_changes++;
      fail($sformatf("%s changed %0d ps before the clk_mac edge at %0t", name, $rtoi(lead * 1000.0 + 0.5), next_edge));
    end
  endfunction

  always @(ing_ready) check_steady("ing_ready");
  always @(sts_valid) check_steady("sts_valid");
  always @(sts_data)  check_steady("sts_data");

  // ---------------------------------------------------------------------------
  // Transfers seen by the MAC and by the block
  // ---------------------------------------------------------------------------

  logic        captured_ready;
  logic        captured_valid;
  logic [31:0] received [$];
  int          status_total = 0;
  int          mismatches   = 0;

  always @(posedge mac_capture) begin
    captured_ready = ing_ready;
    captured_valid = sts_valid;
    if (sts_valid === 1'b1 && sts_ready === 1'b1)
      received.push_back(sts_data);
    else if (rst_mac_n === 1'b1 && sts_valid !== 1'b0 && sts_valid !== 1'b1)
      fail($sformatf("sts_valid is %b", sts_valid));
    if (sts_valid === 1'b0 && sts_data !== 32'h0)
      fail($sformatf("sts_data is %08h while sts_valid is low", sts_data));
  end

  // The link outputs are read at the edge, before the block's registers
  // update.
  always @(posedge clk_mac) begin
    if (rst_mac_n === 1'b1 && ing_valid === 1'b1 && ing_ready !== captured_ready) begin
      mismatches++;
      fail($sformatf("word %016h: ing_ready was %b at the MAC's capture and is %b at the edge", ing_data,
                     captured_ready, ing_ready));
    end
    if (rst_mac_n === 1'b1 && sts_ready === 1'b1 && sts_valid !== captured_valid) begin
      mismatches++;
      fail($sformatf("sts_valid was %b at the MAC's capture and is %b at the edge", captured_valid, sts_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Converter reset as seen at the link
  // ---------------------------------------------------------------------------
  // Edges are counted from the fall of rst_dac_n, and the return of ing_ready
  // from its rise, while cut_open is set.

  logic    cut_open      = 1'b0;
  logic    status_at_fall;
  realtime fall_time;
  realtime rise_time;
  int      edges_after_fall;
  int      low_edge;
  realtime ready_again;

  always @(posedge clk_mac) begin
    if (cut_open) begin
      edges_after_fall++;
      if (low_edge < 0 && ing_ready === 1'b0)
        low_edge = edges_after_fall;
      if (rst_dac_n === 1'b1 && low_edge >= 0 && ready_again < 0.0 && ing_ready === 1'b1)
        ready_again = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  logic monitor_tx = 1'b0;
  int   tx_samples [2];
  int   tx_runs    [2];
  int   tx_first_edge;
  int   tx_idle;
  logic tx_was_valid [2];

  task automatic check_tx(input int chain, input logic valid, input logic [23:0] data);
    if (valid === 1'b1) begin
      if (tx_samples[chain] == 0 && chain == 0)
        tx_first_edge = dac_edges + 1;
      tx_samples[chain]++;
      if (!tx_was_valid[chain])
        tx_runs[chain]++;
    end else if (valid !== 1'b0) begin
      fail($sformatf("tx%0d_valid is %b", chain, valid));
    end else if (data !== 24'h0) begin
      fail($sformatf("tx%0d_data is %06h while tx%0d_valid is low", chain, data, chain));
    end
    tx_was_valid[chain] = valid === 1'b1;
  endtask

  always @(negedge clk_dac) begin
    if (monitor_tx) begin
      check_tx(0, tx0_valid, tx0_data);
      check_tx(1, tx1_valid, tx1_data);
      if (tx0_valid === 1'b1 || tx1_valid === 1'b1)
        tx_idle = 0;
      else
        tx_idle++;
    end
  end

  task automatic clear_tx();
    tx_samples    = '{0, 0};
    tx_runs       = '{0, 0};
    tx_was_valid  = '{1'b0, 1'b0};
    tx_first_edge = -1;
    tx_idle       = 0;
  endtask

  // ---------------------------------------------------------------------------
  // MAC
  // ---------------------------------------------------------------------------
  // A word is taken at the edge after a capture that saw ing_ready high with
  // the word valid. ing_ready must be high for every word outside a converter
  // reset.

  task automatic offer_word(input logic [63:0] data, input string what);
    bit taken;
    align_mac();
    ing_data  = data;
    ing_valid = 1'b1;
    do begin
      @(posedge mac_capture);
      taken = ing_ready === 1'b1;
      if (!taken && !cut_open)
        fail($sformatf("ing_ready is low for %s outside a converter reset", what));
      @(posedge mac_drive);
    end while (!taken);
    ing_valid = 1'b0;
    ing_data  = '0;
    wait_mac(GAP_CYCLES);
  endtask

  // rst_dac_n falls lead_ps before the edge that would take the word driven
  // at this drive point, and rises low_ns later.
  task automatic cut_converter(input int lead_ps, input real low_ns);
    fork
      begin
        #(MAC_PERIOD - DRIVE_DELAY - lead_ps * 0.001);
        fall_time        = $realtime;
        edges_after_fall = 0;
        low_edge         = -1;
        ready_again      = -1.0;
        cut_open         = 1'b1;
        status_at_fall   = sts_valid;
        rst_dac_n        = 1'b0;
        #(low_ns);
        rise_time        = $realtime;
        rst_dac_n        = 1'b1;
      end
    join_none
  endtask

  task automatic send_frame(input logic [63:0] words [], input string name, input int cut_word);
    for (int index = 0; index < words.size(); index++) begin
      align_mac();
      if (index == cut_word && cut >= 0)
        cut_converter(FALL_LEAD_PS[cut], LOW_NS[cut]);
      offer_word(words[index], $sformatf("word %0d of %s", index, name));
    end
  endtask

  task automatic wait_status_quiet();
    int quiet;
    int count;
    quiet = 0;
    count = received.size();
    for (int cycle = 0; cycle < STATUS_BOUND && quiet < STATUS_QUIET; cycle++) begin
      @(posedge mac_drive);
      if (received.size() != count) begin
        count = received.size();
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < STATUS_QUIET)
      fail("the status link never falls quiet");
  endtask

  // The words received since the last check must be exactly these.
  task automatic expect_status(input logic [31:0] expected [], input string step);
    wait_status_quiet();
    for (int index = 0; index < expected.size() || index < received.size(); index++) begin
      if (index >= received.size())
        fail($sformatf("%s: status word %0d missing, %08h expected", step, index, expected[index]));
      else if (index >= expected.size())
        fail($sformatf("%s: status word %0d is %08h, none expected", step, index, received[index]));
      else if (received[index] !== expected[index])
        fail($sformatf("%s: status word %0d is %08h, expected %08h", step, index, received[index], expected[index]));
    end
    status_total += received.size();
    received.delete();
  endtask

  // ---------------------------------------------------------------------------
  // One cut
  // ---------------------------------------------------------------------------

  task automatic both_resets();
    align_mac();
    monitor_tx = 1'b0;
    rst_dac_n  = 1'b0;
    rst_mac_n  = 1'b0;
    ing_valid  = 1'b0;
    ing_data   = '0;
    frm_strobe = 1'b0;
    wait_mac(RESET_CYCLES);
    rst_dac_n  = 1'b1;
    rst_mac_n  = 1'b1;
    received.delete();
    clear_tx();
    monitor_tx = 1'b1;
    for (int cycle = 0; cycle < READY_BOUND; cycle++) begin
      @(posedge mac_capture);
      if (ing_ready === 1'b1)
        break;
    end
    if (ing_ready !== 1'b1)
      fail($sformatf("ing_ready is not high %0d clk_mac cycles after both resets", READY_BOUND));
    align_mac();
  endtask

  task automatic run_cut(input int index);
    logic [63:0] first  [];
    logic [63:0] long   [];
    logic [63:0] second [];
    logic [31:0] none   [];
    logic [7:0]  remaining;
    int          strobe_edge;
    int          play_cycles;
    int          first_error;

    cut         = index;
    first_error = errors;
    both_resets();

    // First frame defines L
    first = new [1 + FIRST_PAYLOAD];
    first[0] = frame_header(FIRST_SEQ, FIRST_PAYLOAD, FIRST_SYMBOLS);
    for (int word = 1; word <= FIRST_PAYLOAD; word++)
      first[word] = filler_word(word);
    send_frame(first, "the first frame", -1);
    if (HOLD_STATUS[index])
      sts_ready = 1'b0;
    offer_word(read_packet(LAST_SEQ), "the read of LAST_SEQ");
    if (HOLD_STATUS[index]) begin
      for (int cycle = 0; cycle < STATUS_BOUND && sts_valid !== 1'b1; cycle++)
        @(posedge mac_drive);
    end else begin
      expect_status('{read_back(LAST_SEQ, L_DEFINED | 16'(FIRST_SEQ - 10'd1))}, "after the first frame");
    end

    // Long frame cut by the converter reset
    long = new [1 + LONG_PAYLOAD];
    long[0] = frame_header(LONG_SEQ, LONG_PAYLOAD, LONG_SYMBOLS);
    for (int word = 1; word <= LONG_PAYLOAD; word++)
      long[word] = filler_word(word);
    send_frame(long, "the long frame", CUT_WORD[index]);
    remaining = dut.u_ingest.u_link.remaining;
    if (remaining !== 8'd0)
      fail($sformatf("the packet tracker's count is %0d after the long frame's last word, 0 expected", remaining));
    if (!cut_open || low_edge < 0)
      fail("ing_ready never fell after rst_dac_n fell");
    else if (low_edge > FALL_EDGES)
      fail($sformatf("ing_ready first low at clk_mac edge %0d after the fall", low_edge));
    if (ready_again < 0.0)
      fail("ing_ready never rose after rst_dac_n rose");
    else if (ready_again - rise_time > RELEASE_CYCLES * dac_period)
      fail($sformatf("ing_ready high again %0.1f clk_dac cycles after rst_dac_n rose", (ready_again - rise_time) / dac_period));
    cut_open = 1'b0;

    // A read-back still waiting at the fall is discarded with the status FIFO.
    if (HOLD_STATUS[index]) begin
      if (status_at_fall !== 1'b1)
        fail("no status word waits at the fall");
      sts_ready = 1'b1;
      expect_status(none, "after the long frame");
    end

    // Second frame, whose payload is shaped as register packets
    second = new [1 + SECOND_PAYLOAD];
    second[0] = frame_header(SECOND_SEQ, SECOND_PAYLOAD, SECOND_SYMBOLS);
    second[1] = write_packet(CH0_FREQ, 32'h5A5A_1234);
    second[2] = read_packet(CH0_FREQ);
    second[3] = write_packet(CH0_GAIN, 32'd4095);
    second[4] = read_packet(CH0_GAIN);
    send_frame(second, "the second frame", -1);
    offer_word(read_packet(CH0_FREQ), "the read of CH0_FREQ");
    offer_word(read_packet(CH0_GAIN), "the read of CH0_GAIN");
    offer_word(read_packet(LAST_SEQ), "the read of LAST_SEQ");
    expect_status('{read_back(CH0_FREQ, 16'h0000), read_back(CH0_GAIN, GAIN_RESET),
                    read_back(LAST_SEQ, L_DEFINED | 16'(SECOND_SEQ - 10'd1))}, "after the second frame");

    // Second frame played
    clear_tx();
    align_mac();
    strobe_edge = dac_edges;
    pulse_strobe();
    for (play_cycles = 0; play_cycles < PLAY_BOUND; play_cycles++) begin
      @(posedge clk_dac);
      if (tx_samples[0] + tx_samples[1] > 0 && tx_idle >= PLAY_IDLE)
        break;
    end
    if (tx_samples[0] != SECOND_SAMPLES || tx_runs[0] != 1)
      fail($sformatf("tx0 sent %0d samples in %0d runs, %0d in one run expected", tx_samples[0], tx_runs[0],
                     SECOND_SAMPLES));
    if (tx_samples[1] != 0)
      fail($sformatf("tx1 sent %0d samples, none expected", tx_samples[1]));
    align_mac();
    offer_word(read_packet(LAST_SEQ), "the read of LAST_SEQ");
    expect_status('{frame_started(SECOND_SEQ), read_back(LAST_SEQ, L_DEFINED | 16'(SECOND_SEQ))},
                  "after the strobe");

    $display("LINKRESET CUT %3d ps before %0t, payload word %2d, low %4.1f ns, %s: ing_ready low from edge %0d after the fall, high %4.1f clk_dac cycles after the rise, tx0 %0d samples from cycle %0d after the strobe, %0d faults",
             FALL_LEAD_PS[index], fall_time + FALL_LEAD_PS[index] * 0.001, CUT_WORD[index], LOW_NS[index],
             HOLD_STATUS[index] ? "status word waiting" : "status link idle", low_edge,
             ready_again < 0.0 ? -1.0 : (ready_again - rise_time) / dac_period, tx_samples[0],
             tx_first_edge < 0 ? -1 : tx_first_edge - strobe_edge, errors - first_error);
    cut = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(TIMEOUT_NS);
    $error("LINKRESET FAIL: no verdict after %0.0f ns", TIMEOUT_NS);
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    clear_tx();
    hold_in_reset();
    mac_phase = MAC_START;

    for (int index = 0; index < CUTS; index++)
      run_cut(index);

    $display("LINKRESET CHECKED %0d cuts, %0d status words, %0d window changes, %0d transfers seen apart", CUTS,
             status_total, window_changes, mismatches);
    if (errors == 0) begin
      $display("LINKRESET PASS");
    end else begin
      if (errors > SHOWN_ERRORS)
        $display("LINKRESET FAIL: %0d errors in all, the first %0d shown", errors, SHOWN_ERRORS);
      $error("LINKRESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
