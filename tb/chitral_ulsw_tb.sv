// ---------------------------------------------------------------------------
// chitral_ulsw_tb.sv : self-checking top-level testbench of chitral_ulsw
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module chitral_ulsw_tb;

  // -------------------------------------------------------------------------
  // Sizes and limits
  // -------------------------------------------------------------------------

  localparam int  STIM_DEPTH    = 65536;
  localparam int  SAMPLE_DEPTH  = 262144;
  localparam int  STATUS_DEPTH  = 16384;
  localparam int  RECORD_DEPTH  = 4096;
  localparam int  EPOCH_DEPTH   = 64;
  localparam int  ERROR_LIMIT   = 10;

  localparam real MAC_PERIOD    = 2.0;
  localparam real MAC_PHASE     = 0.37;
  localparam real EDGE_MARGIN   = 0.1;
  localparam real SAMPLE_LEAD   = 0.05;
  localparam real DRIVE_DELAY   = 0.1;
  localparam real SCAN_PERIOD   = 10.0;

  localparam int  RESET_MAC_CYCLES = 20;
  localparam int  X_SETTLE_CYCLES  = 100;
  localparam int  READY_BOUND      = 64;
  localparam int  TX_IDLE_END      = 2000;
  localparam int  STATUS_IDLE_END  = 500;
  localparam int  LAUNCH_BASE      = 24;
  localparam int  DIVIDER_START    = 8;
  localparam int  RELEASE_START    = 40;
  localparam int  STROBE_QTR_EDGES = 3;

  // The MAC side takes a fall of rst_dac_n on clk_mac edges, so that the MAC
  // and the packet count see each transfer alike. ing_ready may therefore
  // stay high for the first DAC_FALL_EDGES clk_mac edges after the fall.
  localparam int  DAC_FALL_EDGES   = 3;

  // The old chain's tail may outlast the new chain's first sample by
  // 57 + FD_TAPS plus the difference of the integer delays, so the bench
  // allows the widest accepted case (FD_TAPS = 8, delays 3 and 0).
  localparam int  DRAIN_OVERLAP = 68;
  localparam int  REPLAY_LATENCY = 55;

  // -------------------------------------------------------------------------
  // Stimulus operations
  // -------------------------------------------------------------------------

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WORD        = 8'h01;
  localparam logic [7:0] OP_WAIT_MAC    = 8'h02;
  localparam logic [7:0] OP_STROBE      = 8'h03;
  localparam logic [7:0] OP_RESET_DAC   = 8'h04;
  localparam logic [7:0] OP_RESET_MAC   = 8'h05;
  localparam logic [7:0] OP_STATUS_HOLD = 8'h06;
  localparam logic [7:0] OP_WAIT_DAC    = 8'h07;
  localparam logic [7:0] OP_MARK        = 8'h08;
  localparam logic [7:0] OP_TEST_MODE   = 8'h09;

  // -------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------

  logic        clk_dac;
  logic        clk_mac;
  logic        rst_dac_n;
  logic        rst_mac_n;
  logic [63:0] ing_data;
  logic        ing_valid;
  wire         ing_ready;
  wire  [31:0] sts_data;
  wire         sts_valid;
  logic        sts_ready;
  logic        frm_strobe;
  wire  [23:0] tx0_data;
  wire         tx0_valid;
  wire  [23:0] tx1_data;
  wire         tx1_valid;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  chitral_ulsw dut (
    .clk_dac    (clk_dac),
    .clk_mac    (clk_mac),
    .rst_dac_n  (rst_dac_n),
    .rst_mac_n  (rst_mac_n),
    .ing_data   (ing_data),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .sts_data   (sts_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .frm_strobe (frm_strobe),
    .tx0_data   (tx0_data),
    .tx0_valid  (tx0_valid),
    .tx1_data   (tx1_data),
    .tx1_valid  (tx1_valid),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  logic [79:0] stimulus     [STIM_DEPTH];
  logic [31:0] expect_tx0   [SAMPLE_DEPTH];
  logic [31:0] expect_tx1   [SAMPLE_DEPTH];
  logic [35:0] expect_sts   [STATUS_DEPTH];

  string       case_name;
  string       case_folder;
  string       next_cases [$];
  int          case_index;
  real         dac_period = 0.0;
  int          expect_tx_count [2];
  int          expect_sts_count;
  bit          status_overflow_case;
  bit          status_accounted_case;
  bit          workload_case;
  bit          link_gaps;
  int unsigned gap_state;

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  int          dac_edges = 0;
  int          mac_edges = 0;
  int          mac_rise_dac_edge;
  logic        mac_sample;
  logic        mac_drive;
  realtime     mac_drive_time;

  int          errors;
  string       first_error;
  bit          finished;

  int          epoch;
  int          release_edge;
  bit          released;
  int          x_check_edge;
  int          reset_watch_edge;
  int          dac_reset_edge;
  int          dac_fall_edge;
  bit          ready_pending;
  realtime     ready_deadline;
  realtime     ready_low_until;
  bit          test_active;

  int          status_hold_end;
  real         watchdog_ns;
  bit          monitor_on;

  // Sample and status checking
  int          tx_seen [2];
  bit          tx_prev_valid [2];
  int          run_start [2];
  int          tx_idle_cycles;
  int          status_seen;
  int          status_idle_cycles;
  logic [31:0] status_last;

  // OVERFLOW accounts of the current converter reset period
  int          account_next;
  int          account_dropped;
  int          account_values;
  int          account_cleared_values;
  int          account_count;
  bit          account_counted;
  bit          account_open;
  int          account_period;

  // Throughput window
  bit          mark_open;
  bit          mark_done;
  int          mark_chain;
  int          mark_cycles;
  int          mark_samples;

  // Packet tracking of the words sent
  int          packet_remaining;
  bit          frame_open;
  int          open_seq;
  int          open_offset;
  int          open_symbols;

  // Records for the timeline
  int          frame_count;
  int          frame_seq      [RECORD_DEPTH];
  int          frame_offset   [RECORD_DEPTH];
  int          frame_symbols  [RECORD_DEPTH];
  int          frame_epoch    [RECORD_DEPTH];
  bit          frame_used     [RECORD_DEPTH];

  int          advance_count;
  int          advance_chain  [RECORD_DEPTH];
  int          advance_value  [RECORD_DEPTH];
  int          advance_edge   [RECORD_DEPTH];
  int          advance_epoch  [RECORD_DEPTH];

  int          strobe_count = 0;
  int          strobe_capture [RECORD_DEPTH];
  int          strobe_seen    [RECORD_DEPTH];
  int          strobe_epoch   [RECORD_DEPTH];
  bit          strobe_lost    [RECORD_DEPTH];

  int          event_count;
  logic [31:0] event_word     [RECORD_DEPTH];
  int          event_epoch    [RECORD_DEPTH];

  int          rise_count     [2];
  int          rise_edge      [2][RECORD_DEPTH];
  int          rise_epoch     [2][RECORD_DEPTH];

  // Timeline rebuilt from the records
  int          start_count;
  int          start_chain    [RECORD_DEPTH];
  int          start_seq      [RECORD_DEPTH];
  int          start_symbols  [RECORD_DEPTH];
  int          start_edge     [RECORD_DEPTH];
  int          start_delay    [RECORD_DEPTH];
  int          start_epoch    [RECORD_DEPTH];
  bit          start_from_strobe [RECORD_DEPTH];
  bit          epoch_partial  [EPOCH_DEPTH];
  int          epoch_unchecked_from [EPOCH_DEPTH];
  int          latency_reference;

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic string hex24(logic [23:0] value);
    return $sformatf("%06h", value);
  endfunction

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors == 1)
      first_error = message;
    $display("ERROR %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
  endtask

  // The caller is held after $finish, since a simulator may otherwise run
  // on to the end of the time step.
  task automatic finish_fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
    forever
      @(posedge clk_mac);
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  // Edges are placed at absolute times, so rounding to the time precision
  // never accumulates into a drift between the two clocks.
  //
  // The clk_mac side is sampled just before each rising edge (mac_sample)
  // and driven just after it (mac_drive). A simulator may let the design's
  // flip-flops see a value that the bench assigns at their own edge.
  initial begin : dac_clock
    clk_dac   = 1'b0;
    dac_edges = 0;
    wait (dac_period > 0.0);
    forever begin
      #((dac_edges + 1) * dac_period - $realtime);
      dac_edges = dac_edges + 1;
      clk_dac   = 1'b1;
      #((dac_edges + 0.5) * dac_period - $realtime);
      clk_dac   = 1'b0;
    end
  end

  initial begin : mac_clock
    realtime rise;
    clk_mac        = 1'b0;
    mac_sample     = 1'b0;
    mac_drive      = 1'b0;
    mac_edges      = 0;
    mac_drive_time = -1.0;
    forever begin
      rise = MAC_PHASE + mac_edges * MAC_PERIOD;
      #(rise - SAMPLE_LEAD - $realtime);
      mac_edges  = mac_edges + 1;
      mac_sample = 1'b1;
      #(rise - $realtime);
      mac_sample        = 1'b0;
      mac_rise_dac_edge = dac_edges;
      clk_mac           = 1'b1;
      #(rise + DRIVE_DELAY - $realtime);
      mac_drive_time = $realtime;
      mac_drive      = 1'b1;
      #(rise + MAC_PERIOD / 2.0 - $realtime);
      clk_mac   = 1'b0;
      mac_drive = 1'b0;
    end
  end

  // Distance from a time to the nearest edge of either clock
  function automatic real edge_distance(input real moment);
    real half;
    real phase;
    real dac_gap;
    real mac_gap;
    half    = dac_period / 2.0;
    phase   = moment / half - $floor(moment / half);
    dac_gap = (phase < 0.5 ? phase : 1.0 - phase) * half;
    phase   = (moment - MAC_PHASE) / (MAC_PERIOD / 2.0);
    phase   = phase - $floor(phase);
    mac_gap = (phase < 0.5 ? phase : 1.0 - phase) * (MAC_PERIOD / 2.0);
    return dac_gap < mac_gap ? dac_gap : mac_gap;
  endfunction

  // Delay to the next moment that keeps clear of every clock edge
  function automatic real quiet_delay();
    for (int step = 1; step < 1000; step++)
      if (edge_distance($realtime + 0.01 * step) >= EDGE_MARGIN)
        return 0.01 * step;
    return 0.2;
  endfunction

  // =========================================================================
  // Divided-clock phase and strobe timing
  // =========================================================================

  // clk_qtr rises at E_r + 8 and every fourth clk_dac edge after it, where
  // E_r is the first clk_dac edge after rst_dac_n rises.
  function automatic int first_quarter_edge_after(input int dac_edge);
    int base;
    base = dac_edge + 1;
    if (base < release_edge + DIVIDER_START)
      base = release_edge + DIVIDER_START;
    return base + (4 - (base - release_edge) % 4) % 4;
  endfunction

  function automatic int advance_coarse(input int advance);
    return (advance + 1023) / 1024;
  endfunction

  function automatic int advance_integer(input int advance);
    return (1024 * advance_coarse(advance) - advance) / 256;
  endfunction

  // =========================================================================
  // Packet tracking of the words sent
  // =========================================================================

  function automatic bit header_good(input logic [63:0] header);
    int length;
    int symbols;
    int per_word;
    length  = header[49:42];
    symbols = header[32:20];
    case (header[34:33])
      2'd0:    per_word = 32;
      2'd1:    per_word = 16;
      2'd2:    per_word = 10;
      default: per_word = 0;
    endcase
    return length != 0 && per_word != 0 && symbols >= 32 && symbols <= length * per_word;
  endfunction

  task automatic track_word(input logic [63:0] word);
    int address;
    if (packet_remaining > 0) begin
      packet_remaining = packet_remaining - 1;
      if (packet_remaining == 0 && frame_open) begin
        frame_open = 1'b0;
        if (frame_count < RECORD_DEPTH) begin
          frame_seq[frame_count]     = open_seq;
          frame_offset[frame_count]  = open_offset;
          frame_symbols[frame_count] = open_symbols;
          frame_epoch[frame_count]   = epoch;
          frame_used[frame_count]    = 1'b0;
          frame_count                = frame_count + 1;
        end
      end
      return;
    end

    case (word[63:60])
      4'h1: begin
        packet_remaining = word[49:42];
        frame_open       = header_good(word);
        open_seq         = word[59:50];
        open_offset      = word[41:35];
        open_symbols     = word[32:20];
      end
      4'h2: begin
        address = word[55:48];
        if ((address == 8'h02 || address == 8'h12) && advance_count < RECORD_DEPTH) begin
          advance_chain[advance_count] = address >> 4;
          advance_value[advance_count] = word[13:0];
          advance_edge[advance_count]  = dac_edges;
          advance_epoch[advance_count] = epoch;
          advance_count                = advance_count + 1;
        end
      end
      default: ;
    endcase
  endtask

  // =========================================================================
  // Stimulus program
  // =========================================================================

  // Bound of the run from its program: every wait, every reset, each
  // word and strobe, and the full playing time of every frame, since a word
  // may wait for a slot until a frame has been read.
  function automatic real watchdog_bound();
    real         total;
    logic [7:0]  operation;
    logic [63:0] data;
    int          count;
    int          symbols;
    int          offset;
    int          remaining;
    total     = RESET_MAC_CYCLES * MAC_PERIOD + 2 * READY_BOUND * dac_period;
    remaining = 0;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      operation = stimulus[index][79:72];
      data      = stimulus[index][63:0];
      count     = data[31:0];
      if (operation === OP_END)
        break;
      case (operation)
        OP_WORD: begin
          total = total + 2 * MAC_PERIOD;
          if (remaining > 0)
            remaining = remaining - 1;
          else if (data[63:60] == 4'h1) begin
            remaining = data[49:42];
            symbols   = data[32:20];
            offset    = data[41:35];
            total     = total + (4 * (symbols + offset + LAUNCH_BASE) + 512) * dac_period;
          end
        end
        OP_WAIT_MAC:    total = total + (count + 1) * MAC_PERIOD;
        OP_STROBE:      total = total + 2 * MAC_PERIOD;
        OP_RESET_DAC:   total = total + (count + READY_BOUND + 4) * dac_period + MAC_PERIOD;
        OP_RESET_MAC:   total = total + (count + 3) * MAC_PERIOD;
        OP_STATUS_HOLD: total = total + count * MAC_PERIOD;
        OP_WAIT_DAC:    total = total + count * dac_period + MAC_PERIOD;
        OP_TEST_MODE:   total = total + (count + 2) * SCAN_PERIOD;
        default:        total = total + MAC_PERIOD;
      endcase
    end
    total = total + TX_IDLE_END * dac_period + STATUS_IDLE_END * MAC_PERIOD;
    return 2.0 * total + 5000.0;
  endfunction

  // Each operation other than a reset or a clk_dac wait starts at a clk_mac
  // drive point, so the one before it may have left the bench elsewhere.
  task automatic align_mac();
    if ($realtime != mac_drive_time)
      @(posedge mac_drive);
  endtask

  task automatic drive_word(input logic [63:0] word);
    bit taken;
    align_mac();
    ing_data  = word;
    ing_valid = 1'b1;
    do begin
      @(posedge mac_sample);
      taken = ing_ready === 1'b1;
      @(posedge mac_drive);
    end while (!taken);
    track_word(word);
    ing_valid = 1'b0;
    ing_data  = '0;
    if (link_gaps)
      repeat (next_gap()) @(posedge mac_drive);
  endtask

  // Idle clk_mac cycles after a word, 0 to 2, from a seeded linear
  // congruential sequence that every simulator repeats exactly.
  function automatic int next_gap();
    gap_state = gap_state * 32'd1103515245 + 32'd12345;
    return (gap_state >> 16) % 3;
  endfunction

  task automatic drive_strobe();
    align_mac();
    frm_strobe = 1'b1;
    @(posedge mac_drive);
    if (strobe_count < RECORD_DEPTH) begin
      strobe_capture[strobe_count] = mac_rise_dac_edge;
      strobe_seen[strobe_count]    = first_quarter_edge_after(mac_rise_dac_edge) + 4 * (STROBE_QTR_EDGES - 1);
      strobe_epoch[strobe_count]   = epoch;
      strobe_lost[strobe_count]    = !released || rst_mac_n !== 1'b1;
      strobe_count                 = strobe_count + 1;
    end
    frm_strobe = 1'b0;
  endtask

  task automatic reset_converter(input int cycles);
    #(quiet_delay());
    rst_dac_n      = 1'b0;
    epoch          = epoch + 1;
    dac_reset_edge = dac_edges;
    dac_fall_edge  = mac_edges;
    released       = 1'b0;
    frame_open     = 1'b0;
    ready_pending  = 1'b0;
    repeat (cycles) @(posedge clk_dac);
    #(quiet_delay());
    release_converter();
  endtask

  // The converter side leaves reset at E_r + 40, and that release crosses
  // into clk_mac through two flip-flops, so ing_ready must still be low at
  // the first two clk_mac edges after that clk_dac edge.
  task automatic release_converter();
    real release_time;
    int  first_after;
    rst_dac_n       = 1'b1;
    release_edge    = dac_edges + 1;
    released        = 1'b1;
    ready_deadline  = $realtime + READY_BOUND * dac_period;
    ready_pending   = rst_mac_n;
    release_time    = (release_edge + RELEASE_START) * dac_period;
    first_after     = int'($floor((release_time - MAC_PHASE) / MAC_PERIOD)) + 1;
    ready_low_until = MAC_PHASE + (first_after + 1) * MAC_PERIOD;
  endtask

  task automatic reset_mac_side(input int cycles);
    #(quiet_delay());
    rst_mac_n        = 1'b0;
    packet_remaining = 0;
    frame_open       = 1'b0;
    repeat (cycles) @(posedge clk_mac);
    #(quiet_delay());
    rst_mac_n = 1'b1;
  endtask

  // A moment at which clk_dac, clk_mac and scan_clk are all low, so that
  // switching the root multiplexers makes no clock edge
  task automatic clocks_low();
    do
      @(negedge clk_dac);
    while (clk_mac !== 1'b0);
  endtask

  // test_mode puts every register on scan_clk, the status link among them,
  // so the status words that wait must leave at the scan_clk edges.
  task automatic run_test_mode(input int cycles, input int waiting);
    int received;
    align_mac();
    status_hold_end = mac_edges;
    sts_ready       = 1'b1;
    test_active     = 1'b1;
    clocks_low();
    test_mode = 1'b1;
    received  = status_seen;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 2.0);
      if (sts_valid === 1'b1)
        receive_status(sts_data);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    received = status_seen - received;
    if (received != waiting)
      report_error($sformatf("%0d status words left in %0d scan_clk cycles of test mode, %0d were waiting",
                             received, cycles, waiting));
    clocks_low();
    test_mode   = 1'b0;
    test_active = 1'b0;
  endtask

  task automatic run_program();
    logic [7:0]  operation;
    logic [7:0]  auxiliary;
    logic [63:0] data;
    bit          after_test;
    after_test = 1'b0;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      operation = stimulus[index][79:72];
      auxiliary = stimulus[index][71:64];
      data      = stimulus[index][63:0];

      // The divider counts scan_clk edges in test mode, so the clk_qtr phase
      // that the timeline rests on is lost after it.
      if (after_test && operation !== OP_END)
        finish_fail($sformatf("stimulus line %0d: only END may follow TEST_MODE", index));

      case (operation)
        OP_END:
          return;
        OP_WORD:
          drive_word(data);
        OP_WAIT_MAC: begin
          align_mac();
          repeat (data[31:0]) @(posedge mac_drive);
        end
        OP_STROBE:
          drive_strobe();
        OP_RESET_DAC:
          reset_converter(data[31:0]);
        OP_RESET_MAC:
          reset_mac_side(data[31:0]);
        OP_STATUS_HOLD: begin
          align_mac();
          if (mac_edges + data[31:0] > status_hold_end)
            status_hold_end = mac_edges + data[31:0];
          sts_ready = 1'b0;
        end
        OP_WAIT_DAC:
          repeat (data[31:0]) @(posedge clk_dac);
        OP_MARK: begin
          if (auxiliary == 8'd1) begin
            mark_open    = 1'b1;
            mark_chain   = data[0];
            mark_cycles  = 0;
            mark_samples = 0;
          end else if (auxiliary == 8'd2) begin
            mark_open = 1'b0;
            mark_done = 1'b1;
          end else
            finish_fail($sformatf("stimulus line %0d: reserved MARK auxiliary %0d", index, auxiliary));
        end
        OP_TEST_MODE: begin
          run_test_mode(data[31:0], auxiliary);
          after_test = 1'b1;
        end
        default:
          finish_fail($sformatf("stimulus line %0d: unknown operation %02h", index, operation));
      endcase
    end
    finish_fail("stimulus has no END");
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin : main
    rst_dac_n  = 1'b0;
    rst_mac_n  = 1'b0;
    ing_data   = '0;
    ing_valid  = 1'b0;
    sts_ready  = 1'b1;
    frm_strobe = 1'b0;
    scan_clk   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    finished   = 1'b0;
    case_index = 0;

    if (!$value$plusargs("period_ns=%f", dac_period))
      dac_period = 0.888889;
    if (!$value$plusargs("case=%s", case_name))
      finish_fail("no +case=NAME given");
    gap_state = 0;
    link_gaps = $value$plusargs("seed=%d", gap_state);
    find_case_folder();
    read_next_cases();
    $timeformat(-9, 3, " ns", 0);

    forever begin
      errors           = 0;
      first_error      = "";
      epoch            = 0;
      release_edge     = 0;
      released         = 1'b0;
      x_check_edge     = -1;
      reset_watch_edge = 4;
      dac_reset_edge   = 0;
      dac_fall_edge    = -DAC_FALL_EDGES - 1;
      ready_pending    = 1'b0;
      ready_deadline   = 0.0;
      ready_low_until  = 0.0;
      test_active      = 1'b0;
      watchdog_ns      = 0.0;
      monitor_on       = 1'b0;
      status_hold_end  = 0;
      tx_seen          = '{0, 0};
      tx_prev_valid    = '{1'b0, 1'b0};
      run_start        = '{0, 0};
      tx_idle_cycles   = 0;
      status_seen      = 0;
      status_idle_cycles = 0;
      status_last      = '0;
      mark_open        = 1'b0;
      mark_done        = 1'b0;
      mark_chain       = 0;
      mark_cycles      = 0;
      mark_samples     = 0;
      packet_remaining = 0;
      frame_open       = 1'b0;
      open_seq         = 0;
      open_offset      = 0;
      open_symbols     = 0;
      frame_count      = 0;
      advance_count    = 0;
      strobe_count     = 0;
      event_count      = 0;
      rise_count       = '{0, 0};
      start_count      = 0;
      latency_reference = 0;
      account_start_period();
      account_next     = 1;
      account_period   = 0;
      workload_case    = case_name == "workload";

      // Case files. The first word of each table is preset to a value that no
      // case file holds, so a file that is missing or empty is seen.
      stimulus[0]   = '1;
      expect_tx0[0] = '1;
      expect_tx1[0] = '1;
      expect_sts[0] = '1;
      $readmemh({case_folder, case_name, ".stim.hex"}, stimulus);
      $readmemh({case_folder, case_name, ".tx0.hex"},  expect_tx0);
      $readmemh({case_folder, case_name, ".tx1.hex"},  expect_tx1);
      $readmemh({case_folder, case_name, ".sts.hex"},  expect_sts);
      if (stimulus[0] === '1 || expect_tx0[0] === '1 || expect_tx1[0] === '1 || expect_sts[0] === '1)
        finish_fail($sformatf("case %s: a file of %s%s.* is missing or empty", case_name, case_folder, case_name));
      expect_tx_count[0]    = expect_tx0[0];
      expect_tx_count[1]    = expect_tx1[0];
      status_overflow_case  = expect_sts[0][35:32] == 4'h8;
      status_accounted_case = expect_sts[0][35:32] == 4'h4;
      expect_sts_count      = expect_sts[0][31:0];
      if (expect_tx_count[0] >= SAMPLE_DEPTH || expect_tx_count[1] >= SAMPLE_DEPTH || expect_sts_count >= STATUS_DEPTH)
        finish_fail($sformatf("case %s: expected counts exceed the bench's tables", case_name));

      // Watchdog of this case alone
      watchdog_ns = watchdog_bound();
      fork
        watch_case(case_index, watchdog_ns);
      join_none

      // Reset and release
      repeat (RESET_MAC_CYCLES) @(posedge clk_mac);
      #(quiet_delay());
      rst_mac_n = 1'b1;
      release_converter();
      monitor_on   = 1'b1;
      x_check_edge = release_edge + X_SETTLE_CYCLES;
      do
        @(posedge mac_sample);
      while (ing_ready !== 1'b1);
      @(posedge mac_drive);

      run_program();

      // Drain
      align_mac();
      ing_valid = 1'b0;
      while (tx_idle_cycles < TX_IDLE_END || status_idle_cycles < STATUS_IDLE_END)
        @(posedge mac_drive);

      final_checks();
      if (errors > 0)
        finish_fail($sformatf("case %s: %0d errors, first: %s", case_name, errors, first_error));
      if (next_cases.size() == 0)
        break;

      // Next case of the run, from both resets as after power-up
      $display("NOTE case %s passed, case %s follows", case_name, next_cases[0]);
      case_name  = next_cases.pop_front();
      case_index = case_index + 1;
      #(quiet_delay());
      rst_dac_n  = 1'b0;
      rst_mac_n  = 1'b0;
      monitor_on = 1'b0;
      sts_ready  = 1'b1;
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

  // A run may name more cases, +then=NAME,NAME, which follow the first case
  // in order, each from both resets. This keeps the run count within the
  // sign-off's limit.
  task automatic read_next_cases();
    string list;
    int    first;
    if (!$value$plusargs("then=%s", list))
      return;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > first)
          next_cases.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endtask

  // The case files lie in tests/cases beside the bench's own tb folder, so
  // a patched copy of the bench reads the cases generated in that copy.
  task automatic find_case_folder();
    string source;
    string tail;
    source = `__FILE__;
    tail   = "tb/chitral_ulsw_tb.sv";
    if (source.len() < tail.len() || source.substr(source.len() - tail.len(), source.len() - 1) != tail)
      finish_fail($sformatf("the bench's source %s is not tb/chitral_ulsw_tb.sv", source));
    if (source.len() == tail.len())
      case_folder = "tests/cases/";
    else
      case_folder = {source.substr(0, source.len() - tail.len() - 1), "tests/cases/"};
  endtask

  task automatic watch_case(input int index, input real bound);
    #(bound);
    if (case_index == index && !finished)
      finish_fail($sformatf("watchdog: case %s not finished after %0.0f ns", case_name, bound));
  endtask

  // =========================================================================
  // clk_mac side monitor
  // =========================================================================

  always @(posedge mac_drive)
    if (mac_edges >= status_hold_end)
      sts_ready = 1'b1;

  // Values seen here are those that the design takes at the coming edge.
  always @(posedge mac_sample) begin : mac_monitor
    bit in_reset;

    // Reset behaviour of the link ports
    in_reset = rst_mac_n !== 1'b1 || rst_dac_n !== 1'b1;
    if (in_reset && mac_edges >= reset_watch_edge && ing_ready !== 1'b0 &&
        !(rst_mac_n === 1'b1 && mac_edges <= dac_fall_edge + DAC_FALL_EDGES))
      report_error($sformatf("ing_ready is %b while a reset is asserted", ing_ready));
    if (rst_mac_n !== 1'b1 && mac_edges >= reset_watch_edge && sts_valid !== 1'b0)
      report_error($sformatf("sts_valid is %b during a MAC reset", sts_valid));
    if (released && $realtime + SAMPLE_LEAD < ready_low_until + EDGE_MARGIN && ing_ready === 1'b1)
      report_error($sformatf("ing_ready is high at one of the first two clk_mac edges after the converter release at clk_dac edge %0d",
                             release_edge + RELEASE_START));
    if (ready_pending) begin
      if (ing_ready === 1'b1 && rst_mac_n === 1'b1)
        ready_pending = 1'b0;
      else if ($realtime > ready_deadline) begin
        ready_pending = 1'b0;
        report_error($sformatf("ing_ready not high within %0d clk_dac cycles of the converter reset release", READY_BOUND));
      end
    end

    // Unknown values
    if (x_check_edge >= 0 && dac_edges >= x_check_edge) begin
      if ($isunknown(ing_ready))
        report_error("ing_ready is unknown");
      if ($isunknown(sts_valid))
        report_error("sts_valid is unknown");
    end

    // Status words, which move on scan_clk in test mode
    if (test_active)
      status_idle_cycles = 0;
    else if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
      status_idle_cycles = 0;
      receive_status(sts_data);
    end else
      status_idle_cycles = status_idle_cycles + 1;
  end

  // A strobe still in the synchronizer when a reset is asserted is lost.
  always @(negedge rst_dac_n or negedge rst_mac_n) begin
    for (int index = 0; index < strobe_count; index++)
      if (strobe_seen[index] > dac_edges)
        strobe_lost[index] = 1'b1;
  end

  task automatic receive_status(input logic [31:0] word);
    logic [35:0] entry;
    if (event_count < RECORD_DEPTH) begin
      event_word[event_count]  = word;
      event_epoch[event_count] = released ? epoch : epoch - 1;
      event_count              = event_count + 1;
    end
    status_last = word;
    status_seen = status_seen + 1;
    if (status_overflow_case)
      return;
    if (status_accounted_case) begin
      account_word(word);
      return;
    end
    if (status_seen > expect_sts_count) begin
      report_error($sformatf("status word %0d (%08h) is extra, %0d expected", status_seen - 1, word, expect_sts_count));
      return;
    end
    entry = expect_sts[status_seen];
    case (entry[35:32])
      4'h1:
        if (word !== entry[31:0])
          report_error($sformatf("status word %0d is %08h, expected %08h", status_seen - 1, word, entry[31:0]));
      4'h2: ;
      default:
        report_error($sformatf("status entry %0d has unknown flag %h", status_seen - 1, entry[35:32]));
    endcase
  endtask

  // =========================================================================
  // clk_dac side monitor
  // =========================================================================

  // Outputs are sampled between edges and counted at the next clk_dac edge,
  // the edge at which the PHY takes them.
  always @(negedge clk_dac) begin : dac_monitor
    int  sample_edge;
    bit  valid [2];
    int  newer;
    sample_edge = dac_edges + 1;
    valid[0]    = tx0_valid === 1'b1;
    valid[1]    = tx1_valid === 1'b1;

    if (x_check_edge >= 0 && dac_edges >= x_check_edge) begin
      if ($isunknown(tx0_valid))
        report_error("tx0_valid is unknown");
      if ($isunknown(tx1_valid))
        report_error("tx1_valid is unknown");
    end

    if (monitor_on) begin
      check_chain(0, valid[0], tx0_data, sample_edge);
      check_chain(1, valid[1], tx1_data, sample_edge);
    end

    if (rst_dac_n !== 1'b1 && epoch > 0 && dac_edges > dac_reset_edge + 2 && (valid[0] || valid[1]))
      report_error("tx valid high during a converter reset");

    // Both chains at once only in a cutover's drain
    if (valid[0] && valid[1]) begin
      newer = run_start[1] > run_start[0] ? 1 : 0;
      if (sample_edge - run_start[newer] > DRAIN_OVERLAP)
        report_error($sformatf("both chains valid %0d samples after chain %0d started, beyond a cutover's drain",
                               sample_edge - run_start[newer], newer));
    end

    if (mark_open) begin
      mark_cycles = mark_cycles + 1;
      if (valid[mark_chain])
        mark_samples = mark_samples + 1;
    end

    if (valid[0] || valid[1])
      tx_idle_cycles = 0;
    else
      tx_idle_cycles = tx_idle_cycles + 1;
  end

  task automatic check_chain(input int chain, input bit valid, input logic [23:0] data, input int sample_edge);
    logic [31:0] expected;
    if (!valid) begin
      if (data !== 24'h0)
        report_error($sformatf("tx%0d_data is %s while tx%0d_valid is low", chain, hex24(data), chain));
      tx_prev_valid[chain] = 1'b0;
      return;
    end

    if (!tx_prev_valid[chain]) begin
      run_start[chain] = sample_edge;
      if (rise_count[chain] < RECORD_DEPTH) begin
        rise_edge[chain][rise_count[chain]]  = sample_edge;
        rise_epoch[chain][rise_count[chain]] = epoch;
        rise_count[chain]                    = rise_count[chain] + 1;
      end
    end
    tx_prev_valid[chain] = 1'b1;

    if (tx_seen[chain] >= expect_tx_count[chain]) begin
      report_error($sformatf("tx%0d sample %0d (%s) is extra, %0d expected", chain, tx_seen[chain], hex24(data),
                             expect_tx_count[chain]));
    end else begin
      expected = chain == 0 ? expect_tx0[tx_seen[chain] + 1] : expect_tx1[tx_seen[chain] + 1];
      if ({8'h00, data} !== expected)
        report_error($sformatf("tx%0d sample %0d is %s, expected %s", chain, tx_seen[chain], hex24(data),
                               hex24(expected[23:0])));
    end
    tx_seen[chain] = tx_seen[chain] + 1;
  endtask

  // =========================================================================
  // Timeline rebuilt from the strobes, the events and the frames sent
  // =========================================================================

  function automatic int advance_at(input int chain, input int dac_edge, input int at_epoch);
    int value;
    value = 0;
    for (int index = 0; index < advance_count; index++)
      if (advance_chain[index] == chain && advance_epoch[index] == at_epoch && advance_edge[index] < dac_edge)
        value = advance_value[index];
    return value;
  endfunction

  function automatic int frame_lookup(input int seq, input int at_epoch);
    for (int index = 0; index < frame_count; index++)
      if (frame_epoch[index] == at_epoch && frame_seq[index] == seq && !frame_used[index]) begin
        frame_used[index] = 1'b1;
        return index;
      end
    return -1;
  endfunction

  function automatic bit timeline_event(input logic [31:0] word);
    return word[31:28] == 4'h2 && (word[27:24] == 4'h8 || word[27:24] == 4'h9 || word[27:24] == 4'hC);
  endfunction

  task automatic timeline_stop(input int at_epoch, input int from_edge, input string message);
    epoch_partial[at_epoch]        = 1'b1;
    epoch_unchecked_from[at_epoch] = from_edge;
    if (status_overflow_case || status_accounted_case)
      $display("NOTE timeline of reset period %0d checked up to clk_dac edge %0d only, status words were lost: %s",
               at_epoch, from_edge, message);
    else
      report_error($sformatf("timeline: %s", message));
  endtask

  // Pairs each strobe with its outcome on the status link: dropped (0x8,
  // 0x9) or scheduled, the frame then named by the next start event (0xC).
  // A strobe that comes while a frame is scheduled is dropped, and its event
  // comes before that frame's start event. The start edge follows the
  // scheduling and launch rules of the specification.
  task automatic rebuild_epoch(input int at_epoch);
    int  event_index [RECORD_DEPTH];
    bit  event_taken [RECORD_DEPTH];
    int  events;
    int  first_open;
    int  found;
    bit  pending;
    int  pending_start;
    int  pending_event;
    bit  have_previous;
    int  previous_edge;
    int  previous_symbols;
    int  frame;
    int  advance;
    int  from_strobe;
    logic [31:0] word;

    events = 0;
    for (int index = 0; index < event_count; index++)
      if (event_epoch[index] == at_epoch && timeline_event(event_word[index])) begin
        event_index[events] = index;
        event_taken[events] = 1'b0;
        events              = events + 1;
      end

    pending       = 1'b0;
    pending_start = 0;
    pending_event = 0;
    have_previous = 1'b0;
    for (int strobe = 0; strobe < strobe_count; strobe++) begin
      if (strobe_epoch[strobe] != at_epoch || strobe_lost[strobe])
        continue;
      first_open = 0;
      while (first_open < events && event_taken[first_open])
        first_open = first_open + 1;

      // Frame scheduled earlier and started before this strobe
      if (pending && start_edge[pending_start] < strobe_seen[strobe]) begin
        if (first_open < pending_event) begin
          timeline_stop(at_epoch, strobe_seen[strobe],
                        $sformatf("status event %08h came after seq %0d should have started at clk_dac edge %0d",
                                  event_word[event_index[first_open]], start_seq[pending_start],
                                  start_edge[pending_start]));
          return;
        end
        pending = 1'b0;
      end

      // Strobe while a frame is scheduled or starting. A drop at the start
      // edge itself may leave before or after that frame's start event.
      if (pending) begin
        if (first_open >= events || event_word[event_index[first_open]][27:24] == 4'hC
            || (first_open > pending_event && start_edge[pending_start] > strobe_seen[strobe])) begin
          timeline_stop(at_epoch, strobe_seen[strobe],
                        $sformatf("seq %0d started before clk_dac edge %0d, or the strobe seen at edge %0d was kept",
                                  start_seq[pending_start], start_edge[pending_start], strobe_seen[strobe]));
          return;
        end
        event_taken[first_open] = 1'b1;
        if (start_edge[pending_start] == strobe_seen[strobe])
          pending = 1'b0;
        continue;
      end

      // Strobe with no frame ready
      if (first_open < events && event_word[event_index[first_open]][27:24] == 4'h8) begin
        event_taken[first_open] = 1'b1;
        continue;
      end

      // Strobe that schedules a frame
      found = -1;
      for (int index = first_open; index < events && found < 0; index++)
        if (!event_taken[index] && event_word[event_index[index]][27:24] == 4'hC)
          found = index;
      if (found < 0) begin
        if (at_epoch == epoch)
          timeline_stop(at_epoch, strobe_seen[strobe],
                        $sformatf("no status event for the strobe seen at clk_dac edge %0d", strobe_seen[strobe]));
        return;
      end
      word = event_word[event_index[found]];
      frame = frame_lookup(word[9:0], at_epoch);
      if (frame < 0) begin
        timeline_stop(at_epoch, strobe_seen[strobe], $sformatf("start event %08h names no complete frame sent", word));
        return;
      end
      if (start_count >= RECORD_DEPTH)
        return;
      event_taken[found] = 1'b1;

      advance     = advance_at(word[16], strobe_capture[strobe], at_epoch);
      from_strobe = strobe_seen[strobe] + 4 * (frame_offset[frame] + LAUNCH_BASE - advance_coarse(advance));
      start_chain[start_count]       = word[16];
      start_seq[start_count]         = word[9:0];
      start_symbols[start_count]     = frame_symbols[frame];
      start_delay[start_count]       = advance_integer(advance);
      start_epoch[start_count]       = at_epoch;
      start_from_strobe[start_count] = 1'b1;
      start_edge[start_count]        = from_strobe;
      if (have_previous && previous_edge + 4 * previous_symbols > from_strobe) begin
        start_edge[start_count]        = previous_edge + 4 * previous_symbols;
        start_from_strobe[start_count] = 1'b0;
      end
      have_previous    = 1'b1;
      previous_edge    = start_edge[start_count];
      previous_symbols = start_symbols[start_count];
      pending          = 1'b1;
      pending_start    = start_count;
      pending_event    = found;
      start_count      = start_count + 1;
    end

    for (int index = 0; index < events; index++)
      if (!event_taken[index]) begin
        timeline_stop(at_epoch, 0, $sformatf("status event %08h belongs to no strobe", event_word[event_index[index]]));
        return;
      end
  endtask

  function automatic int rise_at(input int chain, input int at_edge);
    for (int index = 0; index < rise_count[chain]; index++)
      if (rise_edge[chain][index] == at_edge)
        return index;
    return -1;
  endfunction

  function automatic int first_rise_from(input int chain, input int at_edge);
    for (int index = 0; index < rise_count[chain]; index++)
      if (rise_edge[chain][index] >= at_edge)
        return rise_edge[chain][index];
    return -1;
  endfunction

  function automatic bit edge_checked(input int at_epoch, input int at_edge);
    return !epoch_partial[at_epoch] || at_edge < epoch_unchecked_from[at_epoch];
  endfunction

  task automatic check_timeline();
    int  expected;
    int  seen;
    int  found;
    bit  matched;
    int  latency [2];
    bit  latency_seen [2];
    string launch;

    for (int index = 0; index <= epoch && index < EPOCH_DEPTH; index++) begin
      epoch_partial[index]        = 1'b0;
      epoch_unchecked_from[index] = 0;
      rebuild_epoch(index);
    end
    if (start_count == 0)
      return;

    // Latency of the first frame
    seen = first_rise_from(start_chain[0], start_edge[0]);
    if (seen < 0) begin
      report_error($sformatf("seq %0d started at clk_dac edge %0d on chain %0d, which never went valid",
                             start_seq[0], start_edge[0], start_chain[0]));
      return;
    end
    latency_reference = seen - start_edge[0] - start_delay[0];
    if (latency_reference != REPLAY_LATENCY)
      report_error($sformatf("replay latency %0d, specified %0d", latency_reference, REPLAY_LATENCY));

    // Every first sample after an idle gap belongs to a frame start.
    for (int chain = 0; chain < 2; chain++)
      for (int index = 0; index < rise_count[chain]; index++) begin
        if (!edge_checked(rise_epoch[chain][index], rise_edge[chain][index] - latency_reference))
          continue;
        matched = 1'b0;
        for (int start = 0; start < start_count; start++)
          if (start_chain[start] == chain
              && start_edge[start] + latency_reference + start_delay[start] == rise_edge[chain][index])
            matched = 1'b1;
        if (!matched)
          report_error($sformatf("tx%0d went valid at clk_dac edge %0d, which no frame start accounts for (latency %0d)",
                                 chain, rise_edge[chain][index], latency_reference));
      end

    // Cutovers land on the frame after the old chain's last, with no gap.
    for (int start = 1; start < start_count; start++) begin
      if (start_epoch[start] != start_epoch[start - 1] || start_chain[start] == start_chain[start - 1])
        continue;
      expected = start_edge[start] + latency_reference + start_delay[start];
      found    = rise_at(start_chain[start], expected);
      if (found < 0) begin
        seen = first_rise_from(start_chain[start], start_edge[start]);
        report_error($sformatf("cutover to chain %0d at seq %0d: first sample at clk_dac edge %0d, expected %0d (seq %0d started at %0d with %0d symbols, integer delays %0d and %0d)",
                               start_chain[start], start_seq[start], seen, expected, start_seq[start - 1],
                               start_edge[start - 1], start_symbols[start - 1], start_delay[start - 1],
                               start_delay[start]));
      end else begin
        launch = "";
        if (start_from_strobe[start])
          launch = ", launched by its own strobe";
        $display("NOTE cutover to chain %0d at seq %0d lands %0d samples after seq %0d started (%0d symbols)%s",
                 start_chain[start], start_seq[start],
                 expected - (start_edge[start - 1] + latency_reference + start_delay[start - 1]),
                 start_seq[start - 1], start_symbols[start - 1], launch);
      end
    end

    // Replay latency of each chain from its first frame
    latency_seen = '{1'b0, 1'b0};
    for (int start = 0; start < start_count; start++) begin
      if (latency_seen[start_chain[start]])
        continue;
      seen = first_rise_from(start_chain[start], start_edge[start]);
      if (seen >= 0) begin
        latency[start_chain[start]]      = seen - start_edge[start] - start_delay[start];
        latency_seen[start_chain[start]] = 1'b1;
      end
    end

    if (workload_case) begin
      if (!latency_seen[0] || !latency_seen[1])
        report_error("workload: replay latency needs a frame start on each chain");
      else begin
        $display("FIGURE replay_latency_cycles %0d", latency[0] > latency[1] ? latency[0] : latency[1]);
        $display("FIGURE latency_mismatch_cycles %0d", latency[0] > latency[1] ? latency[0] - latency[1]
                                                                               : latency[1] - latency[0]);
      end
    end
  endtask

  // =========================================================================
  // Totals at the end of the case
  // =========================================================================

  task automatic final_checks();
    for (int chain = 0; chain < 2; chain++)
      if (tx_seen[chain] < expect_tx_count[chain])
        report_error($sformatf("tx%0d gave %0d samples, %0d expected", chain, tx_seen[chain], expect_tx_count[chain]));

    if (status_overflow_case) begin
      if (status_last[31:28] != 4'h1 || status_last[23:16] != 8'h23)
        report_error($sformatf("last status word %08h is not the OVERFLOW read-back", status_last));
      else if (status_last[15:0] == 0)
        report_error("OVERFLOW is 0 after the status back-pressure");
      else if (status_seen + status_last[15:0] != expect_sts_count)
        report_error($sformatf("%0d status words received and %0d dropped, %0d generated", status_seen,
                               status_last[15:0], expect_sts_count));
    end else if (status_accounted_case)
      account_end();
    else if (status_seen < expect_sts_count)
      report_error($sformatf("%0d status words received, %0d expected", status_seen, expect_sts_count));

    check_timeline();

    if (workload_case) begin
      if (!mark_done || mark_cycles == 0)
        report_error("workload: no closed throughput window");
      else
        $display("FIGURE samples_per_kcycle %0d", mark_samples * 1000 / mark_cycles);
    end
  endtask

  // =========================================================================
  // OVERFLOW accounts
  // =========================================================================

  // The accounted form of NAME.sts.hex lists every status word that arises,
  // with its fate in every timing, and the count that each converter reset
  // clears and that stands at the end. Flags of the entries:
  //   1  passes, exact          3  passes or is dropped, exact
  //   5  OVERFLOW read-back that passes, counted
  //   6  OVERFLOW read-back that passes, value raced
  //   7  OVERFLOW read-back that passes or is dropped, counted
  //   9  dropped, exact         A  OVERFLOW read-back dropped, counted
  //   F  OVERFLOW read-back dropped, value raced
  //   B  cleared by a reset     C  OVERFLOW read-back cleared, counted
  //   D  count, exact           E  count, counted
  // A counted value equals the words dropped since the read-back before it
  // cleared the count, as the bench counts them. A raced value is not known,
  // since a drop may land on either side of the clear.
  localparam logic [3:0] ACCOUNT_PASSES         = 4'h1;
  localparam logic [3:0] ACCOUNT_MAYBE          = 4'h3;
  localparam logic [3:0] ACCOUNT_PASSES_COUNTED = 4'h5;
  localparam logic [3:0] ACCOUNT_PASSES_RACED   = 4'h6;
  localparam logic [3:0] ACCOUNT_MAYBE_COUNTED  = 4'h7;
  localparam logic [3:0] ACCOUNT_DROPPED        = 4'h9;
  localparam logic [3:0] ACCOUNT_DROPPED_COUNTED = 4'hA;
  localparam logic [3:0] ACCOUNT_CLEARED        = 4'hB;
  localparam logic [3:0] ACCOUNT_CLEARED_COUNTED = 4'hC;
  localparam logic [3:0] ACCOUNT_COUNT          = 4'hD;
  localparam logic [3:0] ACCOUNT_COUNT_COUNTED  = 4'hE;
  localparam logic [3:0] ACCOUNT_DROPPED_RACED  = 4'hF;

  function automatic bit overflow_readback(input logic [31:0] word);
    return word[31:28] == 4'h1 && word[23:16] == 8'h23;
  endfunction

  function automatic bit account_matches(input logic [31:0] word, input logic [35:0] entry);
    if (entry[35:32] == ACCOUNT_PASSES || entry[35:32] == ACCOUNT_MAYBE)
      return word === entry[31:0];
    return overflow_readback(word) && word[31:16] === entry[31:16];
  endfunction

  task automatic account_start_period();
    account_dropped        = 0;
    account_values         = 0;
    account_cleared_values = 0;
    account_count          = 0;
    account_counted        = 1'b1;
    account_open           = 1'b0;
  endtask

  // Value of an OVERFLOW read-back that the MAC does not see
  function automatic int account_lost_value(input logic [35:0] entry);
    case (entry[35:32])
      ACCOUNT_MAYBE, ACCOUNT_DROPPED, ACCOUNT_CLEARED:
        return entry[15:0];
      ACCOUNT_MAYBE_COUNTED, ACCOUNT_DROPPED_COUNTED, ACCOUNT_CLEARED_COUNTED:
        return account_counted ? account_count : -1;
      default:
        return -1;
    endcase
  endfunction

  task automatic account_passes(input logic [31:0] word, input logic [3:0] flag);
    if (!overflow_readback(word))
      return;
    if ((flag == ACCOUNT_PASSES_COUNTED || flag == ACCOUNT_MAYBE_COUNTED) && account_counted
        && word[15:0] != account_count)
      report_error($sformatf("case %s: OVERFLOW read-back %08h, %0d words were dropped since the count was last cleared",
                             case_name, word, account_count));
    account_values  = account_values + word[15:0];
    account_count   = 0;
    account_counted = flag != ACCOUNT_PASSES_RACED;
  endtask

  // A dropped read-back cleared the count as it arose, so its own drop is
  // the first of the next count.
  task automatic account_dropped_word(input logic [35:0] entry);
    int value;
    account_dropped = account_dropped + 1;
    if (!overflow_readback(entry[31:0])) begin
      account_count = account_count + 1;
      return;
    end
    value = account_lost_value(entry);
    if (value < 0)
      account_open = 1'b1;
    else
      account_values = account_values + value;
    account_count   = 1;
    account_counted = entry[35:32] != ACCOUNT_DROPPED_RACED;
  endtask

  // A read-back cleared from a FIFO by a reset took the count with it,
  // and is not counted as a drop.
  task automatic account_cleared_word(input logic [35:0] entry);
    int value;
    if (!overflow_readback(entry[31:0]))
      return;
    value = account_lost_value(entry);
    if (value < 0)
      account_open = 1'b1;
    else
      account_cleared_values = account_cleared_values + value;
    account_count   = 0;
    account_counted = 1'b1;
  endtask

  // Below saturation, the read-back values that reached the MAC, those lost
  // with dropped or cleared read-backs, and the count equal the drops.
  task automatic account_close_period(input logic [35:0] entry);
    int standing;
    standing = entry[35:32] == ACCOUNT_COUNT ? int'(entry[15:0]) : account_counted ? account_count : -1;
    if (entry[35:32] == ACCOUNT_COUNT && account_counted && account_count != standing)
      report_error($sformatf("case %s: %0d words dropped since the count was last cleared, the count is %0d",
                             case_name, account_count, standing));
    if (account_open || standing < 0)
      $display("NOTE case %s, reset period %0d: %0d words dropped, a raced read-back value was lost, so the totals are not checked",
               case_name, account_period, account_dropped);
    else begin
      if (account_values + account_cleared_values + standing != account_dropped)
        report_error($sformatf("case %s, reset period %0d: read-backs hold %0d, cleared read-backs %0d and the count %0d, but %0d words were dropped",
                               case_name, account_period, account_values, account_cleared_values, standing, account_dropped));
      $display("NOTE case %s, reset period %0d: %0d words dropped, read-backs hold %0d, cleared read-backs %0d, count %0d",
               case_name, account_period, account_dropped, account_values, account_cleared_values, standing);
    end
    account_period = account_period + 1;
    account_start_period();
  endtask

  task automatic account_skip(input logic [35:0] entry);
    case (entry[35:32])
      ACCOUNT_MAYBE, ACCOUNT_MAYBE_COUNTED, ACCOUNT_DROPPED, ACCOUNT_DROPPED_COUNTED, ACCOUNT_DROPPED_RACED:
        account_dropped_word(entry);
      ACCOUNT_CLEARED, ACCOUNT_CLEARED_COUNTED:
        account_cleared_word(entry);
      ACCOUNT_COUNT, ACCOUNT_COUNT_COUNTED:
        account_close_period(entry);
      default:
        report_error($sformatf("case %s: status entry %0d has unknown flag %h", case_name, account_next - 1, entry[35:32]));
    endcase
  endtask

  // Each word received is the next entry that may pass. Entries that it
  // goes past were dropped or cleared, and one that had to pass is missing.
  task automatic account_word(input logic [31:0] word);
    logic [35:0] entry;
    forever begin
      if (account_next > expect_sts_count) begin
        report_error($sformatf("case %s: status word %0d (%08h) is extra", case_name, status_seen - 1, word));
        return;
      end
      entry        = expect_sts[account_next];
      account_next = account_next + 1;
      case (entry[35:32])
        ACCOUNT_PASSES, ACCOUNT_PASSES_COUNTED, ACCOUNT_PASSES_RACED: begin
          if (!account_matches(word, entry))
            report_error($sformatf("case %s: status word %0d is %08h, expected %08h", case_name, status_seen - 1, word,
                                   entry[31:0]));
          account_passes(word, entry[35:32]);
          return;
        end
        ACCOUNT_MAYBE, ACCOUNT_MAYBE_COUNTED:
          if (account_matches(word, entry)) begin
            account_passes(word, entry[35:32]);
            return;
          end else
            account_skip(entry);
        default:
          account_skip(entry);
      endcase
    end
  endtask

  task automatic account_end();
    logic [35:0] entry;
    while (account_next <= expect_sts_count) begin
      entry        = expect_sts[account_next];
      account_next = account_next + 1;
      if (entry[35:32] == ACCOUNT_PASSES || entry[35:32] == ACCOUNT_PASSES_COUNTED || entry[35:32] == ACCOUNT_PASSES_RACED)
        report_error($sformatf("case %s: status word %08h not received, %0d received", case_name, entry[31:0], status_seen));
      else
        account_skip(entry);
    end
  endtask

endmodule

