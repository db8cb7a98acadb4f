// ---------------------------------------------------------------------------
// status_unit_tb.sv : status unit testbench of the OVERFLOW count
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module status_unit_tb;

  // clk_mac edges fall on odd picoseconds and clk_qtr edges on even ones, so
  // no drive or check of one domain shares a time step with the other's edge.
  localparam real QTR_PERIOD   = 3.556;
  localparam real MAC_PERIOD   = 2.0;
  localparam real MAC_PHASE    = 0.371;
  localparam real DRIVE_DELAY  = 0.2;
  localparam real TIME_LIMIT   = 1.0e6;

  localparam int  QUEUE_DEPTH  = 4;
  localparam int  HOLD_SETTLE  = 16;
  localparam int  DRAIN_CYCLES = 64;
  localparam int  SHOWN_ERRORS = 60;
  localparam int  SATURATED    = 16'hFFFF;

  localparam logic [7:0] OVERFLOW_ADDRESS = 8'h23;
  localparam logic [7:0] OTHER_ADDRESS    = 8'h22;

  // Parser word of a cycle
  localparam int NONE  = 0;
  localparam int OTHER = 1;
  localparam int READ  = 2;

  // Fate of a word that left the merge queue
  localparam int PENDING   = 0;
  localparam int DELIVERED = 1;
  localparam int DROPPED   = 2;
  localparam int CLEARED   = 3;

  // strobe result, frame started, cutover done
  localparam logic [3:0] EVENT_CODES [3] = '{4'h8, 4'hC, 4'h7};

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic             clk_qtr;
  logic             reset_qtr_n;
  logic             clk_mac;
  logic             reset_mac_n;
  logic             converter_reset_mac;
  logic             parser_valid;
  wire  [31:0]      parser_word;
  logic             overflow_read;
  logic [2:0]       event_valid;
  logic [2:0][31:0] event_word;
  wire  [15:0]      overflow;
  wire  [31:0]      sts_data;
  wire              sts_valid;
  logic             sts_ready;

  logic [31:0]      parser_other;

  // The block takes the read-back's value from the count as it stands.
  assign parser_word = overflow_read ? {4'h1, 4'h0, OVERFLOW_ADDRESS, overflow} : parser_other;

  status dut (
    .clk_qtr             (clk_qtr),
    .reset_qtr_n         (reset_qtr_n),
    .clk_mac             (clk_mac),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac),
    .parser_valid        (parser_valid),
    .parser_word         (parser_word),
    .overflow_read       (overflow_read),
    .event_valid         (event_valid),
    .event_word          (event_word),
    .overflow            (overflow),
    .sts_data            (sts_data),
    .sts_valid           (sts_valid),
    .sts_ready           (sts_ready)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk_qtr = 1'b0;
    forever #(QTR_PERIOD / 2) clk_qtr = ~clk_qtr;
  end

  initial begin
    clk_mac = 1'b0;
    #(MAC_PHASE);
    forever #(MAC_PERIOD / 2) clk_mac = ~clk_mac;
  end

  // ---------------------------------------------------------------------------
  // Errors and scenarios
  // ---------------------------------------------------------------------------

  int    errors = 0;
  string scenario_names [$];
  int    scenario_index = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("STATUS FAIL: %s", message);
  endfunction

  function automatic string scenario_name();
    return scenario_index < 0 ? "start" : scenario_names[scenario_index];
  endfunction

  function automatic void expect_value(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s: %s is %0d, expected %0d", scenario_name(), what, actual, expected));
  endfunction

  // Totals of the words settled in the running scenario
  int scenario_delivered;
  int scenario_fifo_drops;
  int scenario_queue_drops;
  int scenario_cleared;
  int scenario_reads;
  int scenario_reads_lost;
  int scenario_readbacks_delivered;
  int scenario_readbacks_dropped;
  longint scenario_delivered_values;
  longint scenario_dropped_values;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned stimulus_state = 32'h2545_f491;
  int unsigned ready_state    = 32'h9e37_79b9;

  function automatic int unsigned xorshift(inout int unsigned state, input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  // ---------------------------------------------------------------------------
  // Status link, clk_mac side
  // ---------------------------------------------------------------------------
  // ready_mode 0 holds sts_ready low, 1 high, 2 random. A low sts_ready marks
  // the status FIFO as possibly full until the next drain.

  int          ready_mode      = 1;
  bit          ready_low_seen  = 1'b0;
  logic [31:0] delivered [$];
  int          delivered_count = 0;
  longint      delivered_values = 0;
  bit          word_waiting    = 1'b0;
  logic [31:0] waiting_data;
  int          mac_reset_cycles = 0;

  always @(posedge clk_mac) begin
    if (!reset_mac_n || converter_reset_mac) begin
      word_waiting = 1'b0;
      if (!reset_mac_n && ++mac_reset_cycles > 2 && sts_valid !== 1'b0)
        fail($sformatf("%s: sts_valid is %b in a MAC reset", scenario_name(), sts_valid));
    end else begin
      mac_reset_cycles = 0;
      if ($isunknown(sts_valid) || $isunknown(sts_data)) begin
        fail($sformatf("%s: status link unknown: sts_valid %b sts_data %h", scenario_name(), sts_valid, sts_data));
      end else begin
        if (!sts_valid && sts_data != '0)
          fail($sformatf("%s: sts_data %h while sts_valid is low", scenario_name(), sts_data));
        if (word_waiting && !(sts_valid && sts_data == waiting_data))
          fail($sformatf("%s: status word %h withdrawn before its transfer", scenario_name(), waiting_data));
        if (sts_valid && sts_ready) begin
          delivered.push_back(sts_data);
          delivered_count++;
          if (sts_data[31:16] == {4'h1, 4'h0, OVERFLOW_ADDRESS})
            delivered_values += sts_data[15:0];
        end
      end
      if (!sts_ready)
        ready_low_seen = 1'b1;
      word_waiting = sts_valid === 1'b1 && !sts_ready;
      waiting_data = sts_data;
    end

    #(DRIVE_DELAY);
    case (ready_mode)
      0:       sts_ready = 1'b0;
      1:       sts_ready = 1'b1;
      default: sts_ready = xorshift(ready_state, 2) == 0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Merge queue model, clk_qtr side
  // ---------------------------------------------------------------------------
  // Every clk_qtr cycle is recorded with the count that the unit shows, the
  // word that left the queue and the words that found it full. Whether a word
  // that left was dropped at the status FIFO is known only once the link has
  // been drained, so the count is replayed from the records at each settle.

  typedef struct {
    logic [31:0] data;
    bit          readback;
    int          arose;
    int          left;
    bit          may_drop;
    int          fate;
  } word_t;

  typedef struct {
    int          cycle;
    int          scenario;
    logic [15:0] overflow;
    bit          reset;
    bit          read_taken;
    int          queue_drops;
    int          departure;
  } record_t;

  word_t   merge [$];
  word_t   departures [$];
  record_t records [$];

  bit          monitoring      = 1'b0;
  bit          link_held       = 1'b0;
  int          qtr_cycle       = 0;
  int          arisen_count    = 0;
  int          cleared_count   = 0;
  logic [15:0] last_read_value;
  bit          last_read_taken;

  function automatic void arrive(logic [31:0] data, bit readback, ref record_t record);
    word_t word;
    arisen_count++;
    if (merge.size() < QUEUE_DEPTH) begin
      word = '{data: data, readback: readback, arose: qtr_cycle, left: -1, may_drop: 1'b0, fate: PENDING};
      merge.push_back(word);
      if (readback)
        record.read_taken = 1'b1;
    end else begin
      record.queue_drops++;
    end
  endfunction

  always @(posedge clk_qtr) begin
    record_t record;
    word_t   word;
    qtr_cycle++;
    if (monitoring) begin
      record = '{cycle: qtr_cycle, scenario: scenario_index, overflow: overflow, reset: !reset_qtr_n,
                 read_taken: 1'b0, queue_drops: 0, departure: -1};
      if (!reset_qtr_n) begin
        cleared_count      += merge.size();
        scenario_cleared   += merge.size();
        merge.delete();
      end else begin

        // departure first, then the cycle's words in their order
        if (merge.size() > 0 && !link_held) begin
          word          = merge.pop_front();
          word.left     = qtr_cycle;
          word.may_drop = ready_low_seen;
          record.departure = departures.size();
          departures.push_back(word);
        end
        if (parser_valid)
          arrive(parser_word, overflow_read, record);
        for (int source = 0; source < 3; source++)
          if (event_valid[source])
            arrive(event_word[source], 1'b0, record);

        if (parser_valid && overflow_read) begin
          last_read_value = parser_word[15:0];
          last_read_taken = record.read_taken;
        end
      end
      records.push_back(record);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference count
  // ---------------------------------------------------------------------------

  int     expected_count     = 0;
  bit     count_known        = 1'b0;
  bit     saturated          = 1'b0;
  bit     readback_cleared   = 1'b0;
  longint dropped_values     = 0;
  longint dropped_total      = 0;
  int     checked_cycles     = 0;
  int     invariant_checks   = 0;
  int     clears_with_queue_drop = 0;
  int     clears_with_fifo_drop  = 0;
  int     saturated_cycles   = 0;

  function automatic void replay();
    int mismatches = 0;
    foreach (records[index]) begin
      record_t record = records[index];
      word_t   word;
      int      drops;
      int      fifo_drop;
      int      next_count;

      if (count_known) begin
        checked_cycles++;
        if (record.overflow !== expected_count[15:0]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: cycle %0d: OVERFLOW %0d, expected %0d", scenario_names[record.scenario],
                           record.cycle, record.overflow, expected_count));
          if (!$isunknown(record.overflow))
            expected_count = record.overflow;
        end
      end

      if (record.reset) begin
        expected_count   = 0;
        count_known      = 1'b1;
        saturated        = 1'b0;
        readback_cleared = 1'b0;
        dropped_values   = 0;
        dropped_total    = 0;
        continue;
      end

      fifo_drop = 0;
      if (record.departure >= 0) begin
        word = departures[record.departure];
        case (word.fate)
          DROPPED: begin
            fifo_drop = 1;
            scenario_fifo_drops++;
            if (word.readback) begin
              dropped_values += word.data[15:0];
              scenario_readbacks_dropped++;
              scenario_dropped_values += word.data[15:0];
            end
          end
          DELIVERED: begin
            scenario_delivered++;
            if (word.readback) begin
              scenario_readbacks_delivered++;
              scenario_delivered_values += word.data[15:0];
            end
          end
          CLEARED: begin
            scenario_cleared++;
            if (word.readback)
              readback_cleared = 1'b1;
          end
          default: fail($sformatf("%s: word %h left the queue in cycle %0d and was never settled",
                                  scenario_names[record.scenario], word.data, word.left));
        endcase
      end

      drops = record.queue_drops + fifo_drop;
      dropped_total        += drops;
      scenario_queue_drops += record.queue_drops;
      if (record.read_taken && record.queue_drops > 0)
        clears_with_queue_drop++;
      if (record.read_taken && fifo_drop > 0)
        clears_with_fifo_drop++;

      next_count = (record.read_taken ? 0 : expected_count) + drops;
      if (next_count >= SATURATED) begin
        next_count = SATURATED;
        saturated  = 1'b1;
        saturated_cycles++;
      end
      expected_count = next_count;
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d cycles in all with OVERFLOW unlike the reference", scenario_name(), mismatches));
  endfunction

  // Match the words seen at the MAC against those that left the queue, in
  // order. A word that left and is skipped was dropped at the status FIFO.
  int matched = 0;

  function automatic void match_delivered();
    while (delivered.size() > 0) begin
      logic [31:0] data  = delivered.pop_front();
      int          probe = matched;
      while (probe < departures.size() && departures[probe].data !== data)
        probe++;
      if (probe == departures.size()) begin
        fail($sformatf("%s: word %h reached the MAC out of order or without having left the merge queue",
                       scenario_name(), data));
      end else begin
        for (; matched < probe; matched++)
          departures[matched].fate = DROPPED;
        departures[matched].fate = DELIVERED;
        matched++;
      end
    end
  endfunction

  // Words that left after the last one delivered take the given fate.
  function automatic void settle(int trailing_fate);
    match_delivered();
    for (; matched < departures.size(); matched++) begin
      departures[matched].fate = trailing_fate;
      if (trailing_fate == CLEARED)
        cleared_count++;
    end

    foreach (departures[index])
      if (departures[index].fate == DROPPED && !departures[index].may_drop)
        fail($sformatf("%s: word %h dropped at the status FIFO in cycle %0d, with sts_ready high since the FIFO was empty",
                       scenario_name(), departures[index].data, departures[index].left));

    replay();
    departures.delete();
    records.delete();
    matched = 0;
  endfunction

  // OVERFLOW read-backs of one value cannot be told apart at the MAC. A read
  // is therefore issued at random only while no read-back of the same value
  // waits in the queue or has left it unmatched.
  function automatic bit read_is_unique();
    match_delivered();
    foreach (merge[index])
      if (merge[index].readback && merge[index].data[15:0] == overflow)
        return 1'b0;
    for (int index = matched; index < departures.size(); index++)
      if (departures[index].readback && departures[index].data[15:0] == overflow)
        return 1'b0;
    return 1'b1;
  endfunction

  // Drop accounting, while nothing is in flight
  function automatic void check_invariant();
    longint drops = arisen_count - delivered_count - cleared_count;
    if (drops != dropped_total)
      fail($sformatf("%s: %0d words neither delivered nor cleared, against %0d drops in the reference",
                     scenario_name(), drops, dropped_total));
    if (!count_known || saturated || readback_cleared)
      return;
    invariant_checks++;
    if (delivered_values + dropped_values + overflow != drops)
      fail($sformatf("%s: read-back values %0d delivered + %0d dropped at the FIFO + count %0d is not the %0d drops",
                     scenario_name(), delivered_values, dropped_values, overflow, drops));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int unsigned serial = 0;

  // One clk_qtr cycle of words. Ends just after the edge that takes them.
  task automatic cycle(int parser, logic [2:0] events);
    parser_valid  = parser != NONE;
    overflow_read = parser == READ;
    if (parser == OTHER) begin
      serial++;
      parser_other = serial[0] ? {4'h2, 4'h3, serial[23:0]} : {4'h1, 4'h0, OTHER_ADDRESS, serial[15:0]};
    end
    event_valid = events;
    for (int source = 0; source < 3; source++)
      if (events[source]) begin
        serial++;
        event_word[source] = {4'h2, EVENT_CODES[source], serial[23:0]};
      end
    @(posedge clk_qtr);
    #(DRIVE_DELAY);
    parser_valid  = 1'b0;
    overflow_read = 1'b0;
    event_valid   = '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle(NONE, 3'b000);
  endtask

  task automatic drain_and_check();
    ready_mode = 1;
    idle(DRAIN_CYCLES);
    if (merge.size() != 0 || link_held)
      fail($sformatf("%s: %0d words still in the merge queue model at a drain", scenario_name(), merge.size()));
    settle(DROPPED);
    ready_low_seen = 1'b0;
    check_invariant();
  endtask

  function automatic void begin_scenario(string name);
    scenario_names.push_back(name);
    scenario_index               = scenario_names.size() - 1;
    scenario_delivered           = 0;
    scenario_fifo_drops          = 0;
    scenario_queue_drops         = 0;
    scenario_cleared             = 0;
    scenario_reads               = 0;
    scenario_reads_lost          = 0;
    scenario_readbacks_delivered = 0;
    scenario_readbacks_dropped   = 0;
    scenario_delivered_values    = 0;
    scenario_dropped_values      = 0;
  endfunction

  function automatic void end_scenario();
    string name = scenario_name();
    while (name.len() < 48)
      name = {name, " "};
    $display("STATUS SCENARIO %s delivered %6d  queue drops %6d  FIFO drops %4d  cleared %3d  count %0d",
             name, scenario_delivered, scenario_queue_drops, scenario_fifo_drops, scenario_cleared,
             overflow);
  endfunction

  function automatic void expect_read(string what, int value, bit taken);
    expect_value({what, " value"}, last_read_value, value);
    expect_value({what, " taken into the merge queue"}, last_read_taken, taken);
  endfunction

  // A MAC reset clears the words in the status FIFO. The link is taken as
  // held once the reset has had time to reach clk_qtr, and no word arises
  // before that.
  task automatic mac_reset_begin();
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    settle(CLEARED);
    reset_mac_n    = 1'b0;
    ready_low_seen = 1'b0;
    idle(HOLD_SETTLE);
    link_held = 1'b1;
  endtask

  // No word may arise until the next drain, since the clk_qtr cycle in which
  // the link is free again is not known.
  task automatic mac_reset_end();
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    reset_mac_n = 1'b1;
    link_held   = 1'b0;
  endtask

  task automatic converter_reset_begin();
    @(posedge clk_qtr);
    #(DRIVE_DELAY);
    settle(CLEARED);
    reset_qtr_n = 1'b0;
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    converter_reset_mac = 1'b1;
    repeat (12) @(posedge clk_qtr);
  endtask

  // The clk_mac side leaves the converter reset first, as in the block. The
  // first clk_qtr cycle out of reset carries an OVERFLOW read and all three
  // events.
  task automatic converter_reset_end();
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    converter_reset_mac = 1'b0;
    repeat (4) @(posedge clk_qtr);
    #(DRIVE_DELAY);
    expect_value("count in the converter reset", overflow, 0);
    arisen_count     = 0;
    delivered_count  = 0;
    cleared_count    = 0;
    delivered_values = 0;
    ready_low_seen   = 1'b0;
    reset_qtr_n      = 1'b1;
    cycle(READ, 3'b111);
    expect_read("read in the first cycle after the reset", 0, 1);
    expect_value("count after the first cycle", overflow, 0);
  endtask

  task automatic random_traffic(int cycles);
    int parser;
    logic [2:0] events;
    for (int index = 0; index < cycles; index++) begin
      case ((index / 250) % 4)
        0: ready_mode = 1;
        2: ready_mode = 0;
        default: ready_mode = 2;
      endcase
      parser = NONE;
      if (xorshift(stimulus_state, 10) < 4)
        parser = xorshift(stimulus_state, 10) < 3 && read_is_unique() ? READ : OTHER;
      for (int source = 0; source < 3; source++)
        events[source] = xorshift(stimulus_state, 100) < 8;
      cycle(parser, events);
    end
    drain_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int start;

  initial begin
    reset_qtr_n         = 1'b0;
    reset_mac_n         = 1'b0;
    converter_reset_mac = 1'b1;
    sts_ready           = 1'b1;
    parser_valid        = 1'b0;
    overflow_read       = 1'b0;
    parser_other        = '0;
    event_valid         = '0;
    event_word          = '0;

    // Reset and a read in the first cycle
    begin_scenario("reset, read in the first cycle after it");
    monitoring = 1'b1;
    repeat (8) @(posedge clk_qtr);
    @(posedge clk_mac);
    #(DRIVE_DELAY);
    reset_mac_n = 1'b1;
    converter_reset_end();
    drain_and_check();
    expect_value("words delivered", scenario_delivered, 4);
    expect_value("OVERFLOW read-backs delivered", scenario_readbacks_delivered, 1);
    end_scenario();

    // Random traffic, the status link stalled at times
    begin_scenario("random traffic");
    random_traffic(2000);
    end_scenario();

    // A read whose read-back finds the queue full
    begin_scenario("read-back lost in a full merge queue");
    mac_reset_begin();
    start = overflow;
    cycle(OTHER, 3'b111);
    expect_value("count with the queue just filled", overflow, start);
    cycle(OTHER, 3'b111);
    expect_value("count after four drops", overflow, start + 4);
    cycle(READ, 3'b111);
    expect_read("read with the queue full", start + 4, 0);
    expect_value("count after the lost read and three drops", overflow, start + 8);
    cycle(READ, 3'b000);
    expect_read("second read with the queue full", start + 8, 0);
    expect_value("count after the second lost read", overflow, start + 9);
    mac_reset_end();
    drain_and_check();
    expect_value("count after the drain", overflow, start + 9);
    expect_value("words delivered", scenario_delivered, 4);
    expect_value("OVERFLOW read-backs delivered", scenario_readbacks_delivered, 0);
    end_scenario();

    // The read-back takes the last place and the events of its cycle are lost
    begin_scenario("drops in the clearing cycle, link held");
    start = overflow;
    mac_reset_begin();
    cycle(OTHER, 3'b011);
    cycle(READ, 3'b111);
    expect_read("read taken as the fourth word", start, 1);
    expect_value("count after the read and three drops", overflow, 3);
    cycle(READ, 3'b000);
    expect_read("read with the queue full", 3, 0);
    expect_value("count after the lost read", overflow, 4);
    mac_reset_end();
    drain_and_check();
    expect_value("OVERFLOW read-backs delivered after the MAC reset", scenario_readbacks_delivered, 1);
    expect_value("value of the read-back delivered", scenario_delivered_values, start);
    cycle(READ, 3'b000);
    expect_read("read after the drain", 4, 1);
    expect_value("count after it", overflow, 0);
    drain_and_check();
    expect_value("words delivered", scenario_delivered, 5);
    end_scenario();

    // Reads in consecutive cycles while every word leaving the queue is
    // dropped at the status FIFO
    begin_scenario("back-to-back reads, status FIFO full");
    ready_mode = 0;
    idle(8);
    repeat (24) cycle(OTHER, 3'b000);
    idle(2);
    start = overflow;
    if (start == 0)
      fail($sformatf("%s: no drop at the status FIFO after 24 words with sts_ready low", scenario_name()));
    cycle(OTHER, 3'b111);
    expect_value("count with the queue filled", overflow, start);
    cycle(READ, 3'b111);
    expect_read("first read", start, 1);
    expect_value("count after the first read", overflow, 4);
    cycle(READ, 3'b111);
    expect_read("second read", 4, 1);
    expect_value("count after the second read", overflow, 4);
    cycle(READ, 3'b000);
    expect_read("third read", 4, 1);
    expect_value("count after the third read", overflow, 1);
    idle(4);
    expect_value("count once the queue has left", overflow, 5);
    drain_and_check();
    expect_value("OVERFLOW read-backs dropped at the FIFO", scenario_readbacks_dropped, 3);
    expect_value("their values", scenario_dropped_values, start + 8);
    cycle(READ, 3'b000);
    expect_read("first of two reads, FIFO free", 5, 1);
    cycle(READ, 3'b000);
    expect_read("second of two reads, FIFO free", 0, 1);
    expect_value("count after them", overflow, 0);
    drain_and_check();
    expect_value("OVERFLOW read-backs delivered", scenario_readbacks_delivered, 2);
    expect_value("their values", scenario_delivered_values, 5);
    end_scenario();

    // The read-back clears the count, then finds the status FIFO full
    begin_scenario("read-back dropped at the status FIFO");
    ready_mode = 0;
    idle(8);
    repeat (20) cycle(OTHER, 3'b000);
    idle(1);
    start = overflow;
    if (start == 0)
      fail($sformatf("%s: no drop at the status FIFO after 20 words with sts_ready low", scenario_name()));
    cycle(READ, 3'b000);
    expect_read("read", start, 1);
    expect_value("count after the read", overflow, 0);
    idle(1);
    expect_value("count after the read-back's loss", overflow, 1);
    drain_and_check();
    expect_value("OVERFLOW read-backs dropped at the FIFO", scenario_readbacks_dropped, 1);
    expect_value("its value", scenario_dropped_values, start);
    cycle(READ, 3'b000);
    expect_read("next read", 1, 1);
    drain_and_check();
    end_scenario();

    // Words in the status FIFO at a MAC reset are cleared, not counted
    begin_scenario("MAC reset keeps the count");
    mac_reset_begin();
    cycle(OTHER, 3'b111);
    cycle(OTHER, 3'b011);
    expect_value("count after three drops", overflow, 3);
    mac_reset_end();
    drain_and_check();
    ready_mode = 0;
    idle(8);
    repeat (10) cycle(OTHER, 3'b000);
    idle(30);
    mac_reset_begin();
    expect_value("count in the MAC reset", overflow, 3);
    mac_reset_end();
    drain_and_check();
    expect_value("count after the MAC reset", overflow, 3);
    expect_value("words cleared from the status FIFO", scenario_cleared, 10);
    cycle(READ, 3'b000);
    expect_read("read after the MAC reset", 3, 1);
    drain_and_check();
    end_scenario();

    // Converter reset with read-backs in the status FIFO and words in the queue
    begin_scenario("converter reset with words in flight");
    mac_reset_begin();
    cycle(OTHER, 3'b011);
    cycle(READ, 3'b111);
    expect_read("read in the MAC reset", 0, 1);
    cycle(OTHER, 3'b111);
    expect_value("count before the converter reset", overflow, 7);
    ready_mode = 0;
    mac_reset_end();
    idle(30);
    cycle(OTHER, 3'b111);
    converter_reset_begin();
    converter_reset_end();
    drain_and_check();
    expect_value("words cleared", scenario_cleared, 8);
    expect_value("words delivered", scenario_delivered, 4);
    expect_value("value of the read-back delivered", scenario_delivered_values, 0);
    end_scenario();

    // Random traffic after the converter reset
    begin_scenario("random traffic after the converter reset");
    random_traffic(2000);
    end_scenario();

    // A MAC reset clears a read-back in the status FIFO, after which the
    // count holds the drops since that read
    begin_scenario("MAC reset clears a read-back in the status FIFO");
    mac_reset_begin();
    cycle(OTHER, 3'b111);
    cycle(OTHER, 3'b111);
    mac_reset_end();
    drain_and_check();
    start = overflow;
    ready_mode = 0;
    idle(8);
    cycle(READ, 3'b000);
    expect_read("read before the MAC reset", start, 1);
    repeat (3) cycle(OTHER, 3'b001);
    idle(20);
    mac_reset_begin();
    cycle(OTHER, 3'b111);
    cycle(OTHER, 3'b000);
    mac_reset_end();
    drain_and_check();
    expect_value("words cleared", scenario_cleared, 7);
    expect_value("count after the MAC reset", overflow, 1);
    cycle(READ, 3'b000);
    expect_read("read after the MAC reset", 1, 1);
    drain_and_check();
    end_scenario();

    // Four words lost in every cycle until the count saturates
    begin_scenario("saturation at 0xFFFF");
    expect_value("count at the start", overflow, 0);
    mac_reset_begin();
    cycle(OTHER, 3'b111);
    for (int index = 1; index <= 16400; index++) begin
      cycle(OTHER, 3'b111);
      if (index == 16383)
        expect_value("count after 16,383 cycles of four drops", overflow, 65532);
      else if (index >= 16384 && overflow != SATURATED)
        expect_value($sformatf("count after %0d cycles of four drops", index), overflow, SATURATED);
    end
    cycle(READ, 3'b111);
    expect_read("read of the saturated count with the queue full", SATURATED, 0);
    expect_value("count after it", overflow, SATURATED);
    mac_reset_end();
    drain_and_check();
    cycle(READ, 3'b000);
    expect_read("read of the saturated count", SATURATED, 1);
    expect_value("count after it", overflow, 0);
    drain_and_check();
    expect_value("value of the read-back delivered", scenario_delivered_values, SATURATED);
    if (!saturated)
      fail($sformatf("%s: the reference count never saturated", scenario_name()));
    end_scenario();

    // Converter reset of a nonzero count, then the accounting again
    begin_scenario("converter reset clears the count");
    mac_reset_begin();
    cycle(OTHER, 3'b111);
    cycle(OTHER, 3'b011);
    mac_reset_end();
    drain_and_check();
    expect_value("count before the converter reset", overflow, 3);
    converter_reset_begin();
    converter_reset_end();
    drain_and_check();
    end_scenario();

    // Cases that the run must have reached
    if (clears_with_queue_drop == 0)
      fail("no read was taken in a cycle with a drop at the merge queue");
    if (clears_with_fifo_drop == 0)
      fail("no read was taken in a cycle with a drop at the status FIFO");
    if (invariant_checks < 8)
      fail($sformatf("the accounting was checked only %0d times", invariant_checks));

    $display("STATUS CHECKED %0d clk_qtr cycles, %0d accounting checks, %0d reads taken with a queue drop, %0d with a FIFO drop, %0d cycles saturated",
             checked_cycles, invariant_checks, clears_with_queue_drop, clears_with_fifo_drop, saturated_cycles);
    if (errors == 0) begin
      $display("STATUS PASS");
    end else begin
      if (errors > SHOWN_ERRORS)
        $display("STATUS FAIL: %0d errors in all, the first %0d shown", errors, SHOWN_ERRORS);
      $error("STATUS FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("STATUS FAIL: no verdict by %0.0f ns", TIME_LIMIT);
    $finish;
  end

endmodule
