// ---------------------------------------------------------------------------
// replay_unit_tb.sv : unit testbench of the four-bank replay unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module replay_unit_tb;

  localparam real QTR_PERIOD   = 3.556;
  localparam real SETTLE_DELAY = 0.1;
  localparam real DRIVE_DELAY  = 0.2;
  localparam real CHECK_DELAY  = 0.8;
  localparam real TIME_LIMIT   = 2.0e6;

  localparam int  SLOTS        = 8;
  localparam int  BANKS        = 4;
  localparam int  WORDS        = 256;
  localparam int  ROWS         = 256;
  localparam int  SLOT_ROWS    = 128;
  localparam int  QUEUE_DEPTH  = 2;
  localparam int  HOLD_LIMIT   = 32;
  localparam int  DRAIN_CYCLES = 40;
  localparam int  SHOWN_ERRORS = 40;
  localparam int  NEVER        = 32'h3fff_ffff;

  // Spacing of the frame readers, the cutover controller and the parser
  localparam int  READY_TO_FETCH = 2;
  localparam int  FETCH_TO_START = 3;
  localparam int  WORD1_AFTER    = 2;
  localparam int  WORD2_AFTER    = 5;
  localparam int  WORD_SPACING   = 10;
  localparam int  START_TO_FETCH = 4;
  localparam int  FRAME_GAP      = 3;

  // Frame ends
  localparam int  END_READY       = 0;
  localparam int  END_ABORT_WRITE = 1;
  localparam int  END_ABORT_AFTER = 2;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic             clk;
  logic             reset_n;
  logic             scan_en;
  logic             write_enable;
  logic [2:0]       write_slot;
  logic [7:0]       write_address;
  logic [63:0]      write_data;
  logic             slot_ready;
  logic             slot_abort;
  logic [1:0]       read_enable;
  logic [1:0][2:0]  read_slot;
  logic [1:0][7:0]  read_address;
  wire  [1:0][63:0] read_data;
  logic             fetch_enable;
  logic [2:0]       fetch_slot;

  replay dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .slot_ready    (slot_ready),
    .slot_abort    (slot_abort),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data),
    .fetch_enable  (fetch_enable),
    .fetch_slot    (fetch_slot)
  );

  initial begin
    clk = 1'b0;
    forever #(QTR_PERIOD / 2) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Errors and cases
  // ---------------------------------------------------------------------------

  int    errors = 0;
  int    cycle  = 0;
  string case_name = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("REPLAY FAIL: %s: cycle %0d: %s", case_name, cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  int unsigned random_state = 32'h6a09_e667;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Row and bank of a word
  // ---------------------------------------------------------------------------

  function automatic int bank_of(int slot);
    return slot / 2;
  endfunction

  function automatic int row_of(int slot, int word);
    return SLOT_ROWS * (slot % 2) + word / 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Plans
  // ---------------------------------------------------------------------------
  // Every action is planned for a clk_qtr cycle and driven in that cycle.
  // The directed cases place their actions by hand, and the random traffic
  // plans each frame when it starts.

  typedef struct {
    bit write;
    int slot;
    int address;
    bit ready;
    bit abort;
  } write_step_t;

  typedef struct {
    int slot;
    int word;
    bit last;
  } read_step_t;

  write_step_t write_plan [int];
  int          fetch_plan [int];
  read_step_t  read_plan [2][int];
  bit          reset_plan [int];

  function automatic void put_write(int at, write_step_t step);
    if (write_plan.exists(at))
      $fatal(1, "REPLAY FAIL: %s: two writes planned for cycle %0d", case_name, at);
    write_plan[at] = step;
  endfunction

  function automatic void put_fetch(int at, int slot);
    if (fetch_plan.exists(at))
      $fatal(1, "REPLAY FAIL: %s: two fetches planned for cycle %0d", case_name, at);
    fetch_plan[at] = slot;
  endfunction

  function automatic void put_read(int reader, int at, read_step_t step);
    if (read_plan[reader].exists(at))
      $fatal(1, "REPLAY FAIL: %s: two reads of reader %0d planned for cycle %0d", case_name, reader, at);
    read_plan[reader][at] = step;
  endfunction

  function automatic bit plans_done();
    int last_reset = 0;
    if (reset_plan.size() > 0)
      void'(reset_plan.last(last_reset));
    return write_plan.size() == 0 && fetch_plan.size() == 0 && read_plan[0].size() == 0 &&
           read_plan[1].size() == 0 && last_reset <= cycle;
  endfunction

  // A frame's words from start, gap idle cycles apart (a negative gap draws
  // each one), and its end. Returns the cycle of the frame end.
  function automatic int write_frame(int slot, int words, int start, int gap = 0, int end_kind = END_READY,
                                     int abort_delay = 1);
    int at = start;
    for (int word = 0; word < words; word++) begin
      if (word > 0)
        at += 1 + (gap >= 0 ? gap : chance(70) ? 0 : 1 + random_below(3));
      put_write(at, '{write: 1'b1, slot: slot, address: word,
                      ready: end_kind == END_READY && word == words - 1,
                      abort: end_kind == END_ABORT_WRITE && word == words - 1});
    end
    if (end_kind == END_ABORT_AFTER) begin
      at += abort_delay;
      put_write(at, '{write: 1'b0, slot: slot, address: 0, ready: 1'b0, abort: 1'b1});
    end
    return at;
  endfunction

  // Reads words 0 to times.size() - 1 of the frame in slot at the given
  // cycles, after its descriptor read at fetch. The last read frees the slot.
  function automatic int play_frame(int slot, int reader, int fetch, int times [$]);
    put_fetch(fetch, slot);
    foreach (times[word])
      put_read(reader, times[word], '{slot: slot, word: word, last: word == times.size() - 1});
    return times[times.size() - 1];
  endfunction

  // Read cycles at the readers' spacing: word 1 two cycles after word 0,
  // word 2 at word2 (0 for the earliest) and later words spacing apart.
  function automatic int play(int slot, int reader, int fetch, int word0, int reads, int word2 = 0,
                              int spacing = WORD_SPACING);
    int times [$];
    for (int word = 0; word < reads; word++) begin
      case (word)
        0:       times.push_back(word0);
        1:       times.push_back(word0 + WORD1_AFTER);
        2:       times.push_back(word2 > 0 ? word2 : word0 + WORD2_AFTER);
        default: times.push_back(times[word - 1] + spacing);
      endcase
    end
    return play_frame(slot, reader, fetch, times);
  endfunction

  // The reset covers cycles at to at + length - 1. What was planned for its
  // first cycle stays, as the units around the replay unit have registered
  // it already, and every later plan is dropped.
  function automatic void reset_at(int at, int length);
    int keys [$];
    foreach (write_plan[key]) if (key > at) keys.push_back(key);
    foreach (keys[index]) write_plan.delete(keys[index]);
    keys.delete();
    foreach (fetch_plan[key]) if (key > at) keys.push_back(key);
    foreach (keys[index]) fetch_plan.delete(keys[index]);
    for (int reader = 0; reader < 2; reader++) begin
      int key;
      keys.delete();
      if (read_plan[reader].first(key))
        do if (key > at) keys.push_back(key); while (read_plan[reader].next(key));
      foreach (keys[index]) read_plan[reader].delete(keys[index]);
    end
    for (int index = 0; index < length; index++)
      reset_plan[at + index] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Flat reference and frames
  // ---------------------------------------------------------------------------

  logic [63:0]  flat [SLOTS][WORDS];
  int           frame_count = 0;
  int           slot_frame [SLOTS];
  int           slot_length [SLOTS];

  // The last frame of each slot that ended ready, with no frame started in
  // the slot after it and no row of it lost to a reset
  bit           final_valid [SLOTS];
  int           final_words [SLOTS];

  // Rows posted to the write queue, in order. A row of a frame that is cut
  // off may be written or not.
  typedef struct {
    int           bank;
    int           row;
    logic [127:0] data;
    bit           optional;
    int           frame;
    int           posted;
  } post_t;

  post_t        pending [$];
  post_t        cancelled [$];
  logic [127:0] row_reference [BANKS][ROWS];

  typedef struct {
    int          due;
    int          reader;
    int          slot;
    int          word;
    int          frame;
    logic [63:0] expected;
  } read_check_t;

  read_check_t  read_checks [$];

  // Fetches asked for at the ports and not yet seen at a macro. Source 0 is
  // the first row, from the cycle after the descriptor read, and sources 1
  // and 2 are the readers, from the cycle after each read of word 0 or of a
  // later even word. A reader's new fetch replaces the one it still waits
  // for. Past the slot's 128 rows any row of the bank may be read.
  typedef struct {
    int source;
    int bank;
    int row;
    bit any_row;
    int asked;
  } fetch_t;

  fetch_t       waiting_fetches [$];

  function automatic logic [63:0] word_value(int frame, int word);
    return {16'(frame), 8'(word), random_word(), 8'(random_word())};
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol of the units around the replay unit
  // ---------------------------------------------------------------------------
  // The driver checks every planned action against these rules, so that a
  // case that breaks one fails as the bench's own fault.

  typedef enum int {FREE, FILLING, READY, FETCHED, READING} slot_state_t;

  slot_state_t state [SLOTS];
  int          free_from [SLOTS];
  int          ready_from [SLOTS];
  bit          freed_by_read [SLOTS];
  bit          cut_before [SLOTS];
  int          writer_slot;
  int          writer_next;
  int          writer_frame;
  int          writer_end;
  bit          held_valid;
  logic [63:0] held_data;
  int          fetched_slot;
  int          fetched_at;
  int          last_start;
  int          reader_slot [2];
  int          reader_word [2];
  int          reader_start [2];
  int          reader_last [2];
  int          first_row_slot;
  int          first_row_at;

  function automatic void clear_protocol(int next);
    for (int slot = 0; slot < SLOTS; slot++) begin
      state[slot]         = FREE;
      free_from[slot]     = next;
      ready_from[slot]    = NEVER;
      freed_by_read[slot] = 1'b0;
    end
    writer_slot    = -1;
    writer_end     = -NEVER;
    held_valid     = 1'b0;
    fetched_slot   = -1;
    last_start     = -NEVER;
    first_row_slot = -1;
    first_row_at   = -NEVER;
    for (int reader = 0; reader < 2; reader++) begin
      reader_slot[reader] = -1;
      reader_last[reader] = -NEVER;
    end
  endfunction

  function automatic void rule(bit holds, string message);
    if (!holds)
      fail($sformatf("bench broke a protocol rule: %s", message));
  endfunction

  // ---------------------------------------------------------------------------
  // Meets and figures
  // ---------------------------------------------------------------------------

  int meet_bank_readers;
  int meet_three_fetches;
  int meet_writer_reader;
  int meet_read_after_write;
  int meet_shared_bank;
  int meet_freed_rewritten;
  int meet_reset_half;
  int meet_reset_held;
  int meet_abort_then_frame;
  int played_whole [int];

  // Reset timings of the directed cases, and those that meet a posted row
  // or a fetch still waiting at the reset's first edge
  bit counting_resets = 1'b0;
  int reset_timings;
  int reset_timings_held;
  int reset_timings_row;
  int reset_timings_fetch;

  int frames_written;
  int frames_played;
  int words_checked;
  int rows_written;
  int fetches_granted;
  int case_fetches_granted;
  int case_start_cycle;
  int case_frames_written;
  int case_frames_played;
  int case_words_checked;
  int case_rows_written;

  typedef struct {
    int slot;
    int row;
  } request_t;

  function automatic bit row_waits(int bank, int row);
    foreach (pending[index])
      if (pending[index].bank == bank && (row < 0 || pending[index].row == row))
        return 1'b1;
    return 1'b0;
  endfunction

  // Fetches requested in this cycle: the first row in the cycle after the
  // descriptor read, and a reader's next row at word 0 and at each later even
  // word. Rows past a slot's end are never used.
  function automatic void count_meets(request_t requests [$], int reader_requests, bit first_row);
    bit writer_met = 1'b0;
    bit raw_met    = 1'b0;
    foreach (requests[index]) begin
      if (requests[index].row >= SLOT_ROWS)
        continue;
      if (row_waits(bank_of(requests[index].slot), -1))
        writer_met = 1'b1;
      if (row_waits(bank_of(requests[index].slot), row_of(requests[index].slot, 2 * requests[index].row)))
        raw_met = 1'b1;
    end
    meet_writer_reader    += writer_met;
    meet_read_after_write += raw_met;
    if (first_row && reader_requests == 2)
      meet_three_fetches++;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  function automatic void ask_fetch(int source, int slot, int slot_row);
    for (int index = waiting_fetches.size() - 1; index >= 0; index--)
      if (waiting_fetches[index].source == source)
        waiting_fetches.delete(index);
    waiting_fetches.push_back('{source: source, bank: bank_of(slot), row: SLOT_ROWS * (slot % 2) + slot_row % SLOT_ROWS,
                                any_row: slot_row >= SLOT_ROWS, asked: cycle});
  endfunction

  function automatic void post_row(int slot, logic [127:0] data, int word, bit optional);
    pending.push_back('{bank: bank_of(slot), row: row_of(slot, word), data: data, optional: optional,
                        frame: writer_frame, posted: cycle});
  endfunction

  function automatic void drive_writer(write_step_t step, bit planned);
    int slot = step.slot;
    if (!planned)
      return;
    rule(!(step.ready && step.abort), "slot_ready and slot_abort in one cycle");
    rule(!step.ready || step.write, "slot_ready without a write");

    if (step.write) begin
      if (step.address == 0) begin
        rule(writer_slot < 0, $sformatf("word 0 of slot %0d while slot %0d fills", slot, writer_slot));
        rule(state[slot] == FREE && cycle >= free_from[slot], $sformatf("word 0 into slot %0d, which is not free", slot));
        rule(cycle > writer_end, "word 0 in the cycle of a frame end");
        if (state[slot] == FREE && freed_by_read[slot] && cycle == free_from[slot])
          meet_freed_rewritten++;
        writer_slot        = slot;
        writer_frame       = ++frame_count;
        state[slot]        = FILLING;
        slot_frame[slot]   = writer_frame;
        final_valid[slot]  = 1'b0;
        frames_written++;
        case_frames_written++;
      end else begin
        rule(writer_slot == slot && step.address == writer_next,
             $sformatf("word %0d of slot %0d out of order", step.address, slot));
      end
      writer_next       = step.address + 1;
      slot_length[slot] = step.address + 1;
      flat[slot][step.address] = write_data;
      for (int reader = 0; reader < 2; reader++)
        if (read_enable[reader] && bank_of(read_slot[reader]) == bank_of(slot) && read_slot[reader] != slot)
          meet_shared_bank++;

      if (step.address % 2 == 1) begin
        rule(held_valid, $sformatf("odd word %0d of slot %0d without its even word", step.address, slot));
        post_row(slot, {write_data, held_data}, step.address, step.abort);
        held_valid = 1'b0;
      end else if (step.ready || step.abort) begin
        post_row(slot, {64'd0, write_data}, step.address, step.abort);
        held_valid = 1'b0;
      end else begin
        held_data  = write_data;
        held_valid = 1'b1;
      end
    end

    if (step.ready) begin
      state[slot]       = READY;
      ready_from[slot]  = cycle + READY_TO_FETCH;
      final_valid[slot] = 1'b1;
      final_words[slot] = slot_length[slot];
      writer_slot       = -1;
      writer_end        = cycle;
    end

    // The rows that the cut frame has posted may still be written.
    if (step.abort) begin
      rule(writer_slot == slot, $sformatf("slot_abort for slot %0d, which is not filling", slot));
      foreach (pending[index])
        if (pending[index].frame == writer_frame)
          pending[index].optional = 1'b1;
      state[slot]         = FREE;
      free_from[slot]     = cycle + 1;
      freed_by_read[slot] = 1'b0;
      cut_before[slot]    = 1'b1;
      final_valid[slot]   = 1'b0;
      held_valid          = 1'b0;
      writer_slot         = -1;
      writer_end          = cycle;
    end
  endfunction

  function automatic void drive_cycle();
    write_step_t write_step;
    read_step_t  read_step [2];
    bit          write_planned;
    bit          read_planned [2];
    bit          fetch_planned;
    bit          in_reset;
    request_t    requests [$];
    int          reader_requests = 0;
    bit          first_row = 1'b0;
    int          slot;
    int          word;

    in_reset = reset_plan.exists(cycle);
    if (in_reset)
      reset_plan.delete(cycle);

    // Idle inputs carry noise.
    reset_n       = !in_reset;
    write_enable  = 1'b0;
    slot_ready    = 1'b0;
    slot_abort    = 1'b0;
    write_slot    = 3'(random_word());
    write_address = 8'(random_word());
    write_data    = {random_word(), random_word()};
    read_enable   = '0;
    read_slot     = 6'(random_word());
    read_address  = 16'(random_word());
    fetch_enable  = 1'b0;
    fetch_slot    = 3'(random_word());

    write_planned = write_plan.exists(cycle);
    if (write_planned) begin
      write_step = write_plan[cycle];
      write_plan.delete(cycle);
      write_enable = write_step.write;
      slot_ready   = write_step.ready;
      slot_abort   = write_step.abort;
      if (write_step.write) begin
        write_slot    = 3'(write_step.slot);
        write_address = 8'(write_step.address);
        write_data    = word_value(write_step.address == 0 ? frame_count + 1 : writer_frame, write_step.address);
      end
    end

    fetch_planned = fetch_plan.exists(cycle);
    if (fetch_planned) begin
      fetch_enable = 1'b1;
      fetch_slot   = 3'(fetch_plan[cycle]);
      fetch_plan.delete(cycle);
    end

    for (int reader = 0; reader < 2; reader++) begin
      read_planned[reader] = read_plan[reader].exists(cycle);
      if (read_planned[reader]) begin
        read_step[reader] = read_plan[reader][cycle];
        read_plan[reader].delete(cycle);
        read_enable[reader]  = 1'b1;
        read_slot[reader]    = 3'(read_step[reader].slot);
        read_address[reader] = 8'(read_step[reader].word);
      end
    end

    // A reset cycle drops whatever it carries and frees every slot.
    if (in_reset) begin
      if (writer_slot >= 0 && held_valid)
        meet_reset_half++;
      for (int index = 0; index < SLOTS; index++)
        if (state[index] != FREE)
          final_valid[index] = 1'b0;
      clear_protocol(cycle + 1);
      return;
    end

    // Fetch requests, before this cycle's rows are posted
    if (first_row_at == cycle - 1 && first_row_slot >= 0) begin
      requests.push_back('{slot: first_row_slot, row: 0});
      first_row = 1'b1;
    end
    for (int reader = 0; reader < 2; reader++) begin
      if (!read_planned[reader])
        continue;
      word = read_step[reader].word;
      if (word == 0 || (word % 2 == 0)) begin
        requests.push_back('{slot: read_step[reader].slot, row: word / 2 + 1});
        reader_requests++;
      end
    end
    if (reader_requests == 2 && read_step[0].slot != read_step[1].slot &&
        bank_of(read_step[0].slot) == bank_of(read_step[1].slot))
      meet_bank_readers++;
    count_meets(requests, reader_requests, first_row);

    drive_writer(write_step, write_planned);

    if (fetch_planned) begin
      slot = int'(fetch_slot);
      rule(fetched_slot < 0, $sformatf("descriptor of slot %0d read while slot %0d waits for its start", slot, fetched_slot));
      rule(state[slot] == READY && cycle >= ready_from[slot], $sformatf("descriptor of slot %0d read, which is not ready", slot));
      rule(cycle >= last_start + START_TO_FETCH, $sformatf("descriptor read %0d cycles after a start", cycle - last_start));
      ask_fetch(0, slot, 0);
      state[slot]    = FETCHED;
      fetched_slot   = slot;
      fetched_at     = cycle;
      first_row_slot = slot;
      first_row_at   = cycle;
    end

    for (int reader = 0; reader < 2; reader++) begin
      if (!read_planned[reader])
        continue;
      slot = read_step[reader].slot;
      word = read_step[reader].word;
      if (word == 0) begin
        rule(fetched_slot == slot && cycle >= fetched_at + FETCH_TO_START,
             $sformatf("reader %0d starts slot %0d without its descriptor read 3 cycles before", reader, slot));
        rule(reader_slot[reader] < 0 && cycle >= reader_last[reader] + WORD_SPACING,
             $sformatf("reader %0d starts slot %0d %0d cycles after its last read", reader, slot, cycle - reader_last[reader]));
        state[slot]          = READING;
        fetched_slot         = -1;
        last_start           = cycle;
        reader_slot[reader]  = slot;
        reader_start[reader] = cycle;
      end else begin
        rule(reader_slot[reader] == slot && word == reader_word[reader] + 1,
             $sformatf("reader %0d reads word %0d of slot %0d out of order", reader, word, slot));
        case (word)
          1:       rule(cycle == reader_start[reader] + WORD1_AFTER, "word 1 not two cycles after word 0");
          2:       rule(cycle >= reader_start[reader] + WORD2_AFTER, "word 2 less than five cycles after word 0");
          default: rule(cycle >= reader_last[reader] + WORD_SPACING, $sformatf("word %0d too early", word));
        endcase
      end
      rule(word < slot_length[slot], $sformatf("reader %0d reads word %0d of a %0d-word frame", reader, word,
                                               slot_length[slot]));
      if (word % 2 == 0)
        ask_fetch(1 + reader, slot, word / 2 + 1);
      reader_word[reader] = word;
      reader_last[reader] = cycle;
      read_checks.push_back('{due: cycle + 1, reader: reader, slot: slot, word: word, frame: slot_frame[slot],
                              expected: flat[slot][word]});

      if (read_step[reader].last) begin
        if (word == slot_length[slot] - 1) begin
          if (played_whole.exists(slot_length[slot]))
            played_whole[slot_length[slot]]++;
          else
            played_whole[slot_length[slot]] = 1;
          if (cut_before[slot])
            meet_abort_then_frame++;
        end
        cut_before[slot]    = 1'b0;
        state[slot]         = FREE;
        free_from[slot]     = cycle + 1;
        freed_by_read[slot] = 1'b1;
        reader_slot[reader] = -1;
        frames_played++;
        case_frames_played++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Writes at the macros
  // ---------------------------------------------------------------------------
  // Every write at a macro pin must be the oldest posted row still waiting,
  // but for rows of cut-off frames, which may be passed over. A reset clears
  // the rows that still wait at its first edge, and none of them may land
  // later.

  typedef struct {
    int           bank;
    int           row;
    logic [127:0] data;
  } macro_write_t;

  macro_write_t edge_writes [$];
  macro_write_t edge_reads [$];
  bit           monitoring = 1'b0;
  bit           previous_reset_n = 1'b0;
  int           held_reported = -1;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(posedge dut.u_bank[bank].u_macro.clk) begin
      if (dut.u_bank[bank].u_macro.ce_in === 1'b1 && dut.u_bank[bank].u_macro.we_in === 1'b1) begin
        edge_writes.push_back('{bank: bank, row: int'(dut.u_bank[bank].u_macro.addr_in),
                                data: dut.u_bank[bank].u_macro.wd_in});
        if (monitoring && $isunknown({dut.u_bank[bank].u_macro.addr_in, dut.u_bank[bank].u_macro.wd_in}))
          fail($sformatf("u_bank[%0d] written with an unknown address or data", bank));
      end else if (dut.u_bank[bank].u_macro.ce_in === 1'b1 && dut.u_bank[bank].u_macro.we_in === 1'b0) begin
        edge_reads.push_back('{bank: bank, row: int'(dut.u_bank[bank].u_macro.addr_in), data: 'x});
      end else if (monitoring && $isunknown({dut.u_bank[bank].u_macro.ce_in, dut.u_bank[bank].u_macro.we_in})) begin
        fail($sformatf("u_bank[%0d] clocked with ce_in %b, we_in %b", bank, dut.u_bank[bank].u_macro.ce_in,
                       dut.u_bank[bank].u_macro.we_in));
      end
    end

    function automatic logic [127:0] memory_row(int row);
      return dut.u_bank[bank].u_macro.memory[row];
    endfunction
  end

  function automatic logic [127:0] macro_row(int bank, int row);
    case (bank)
      0:       return g_bank[0].memory_row(row);
      1:       return g_bank[1].memory_row(row);
      2:       return g_bank[2].memory_row(row);
      default: return g_bank[3].memory_row(row);
    endcase
  endfunction

  function automatic string row_name(int bank, int row);
    return $sformatf("u_bank[%0d] row %0d (slot %0d, words %0d and %0d)", bank, row, 2 * bank + row / SLOT_ROWS,
                     2 * (row % SLOT_ROWS), 2 * (row % SLOT_ROWS) + 1);
  endfunction

  function automatic void take_write(macro_write_t write);
    int found = -1;
    foreach (pending[index]) begin
      if (pending[index].bank == write.bank && pending[index].row == write.row && pending[index].data === write.data) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      foreach (cancelled[index]) begin
        if (cancelled[index].bank == write.bank && cancelled[index].row == write.row &&
            cancelled[index].data === write.data) begin
          fail($sformatf("%s written with a row held at the reset of cycle %0d", row_name(write.bank, write.row),
                         cancelled[index].posted));
          return;
        end
      end
      if (pending.size() > 0)
        fail($sformatf("%s written with %h, which no waiting row holds; the oldest waiting row is %s %h",
                       row_name(write.bank, write.row), write.data, row_name(pending[0].bank, pending[0].row),
                       pending[0].data));
      else
        fail($sformatf("%s written with %h while no row waits", row_name(write.bank, write.row), write.data));
      return;
    end
    for (int index = 0; index < found; index++)
      if (!pending[index].optional)
        fail($sformatf("%s, posted in cycle %0d, passed over by a later row", row_name(pending[index].bank,
                       pending[index].row), pending[index].posted));
    repeat (found + 1)
      void'(pending.pop_front());
    row_reference[write.bank][write.row] = write.data;
    rows_written++;
    case_rows_written++;
  endfunction

  function automatic string source_name(int source);
    return source == 0 ? "the first row" : $sformatf("reader %0d's row", source - 1);
  endfunction

  function automatic bit fetch_waits_for_write(fetch_t fetch);
    if (fetch.any_row)
      return 1'b0;
    foreach (pending[index])
      if (pending[index].bank == fetch.bank && pending[index].row == fetch.row && pending[index].posted < cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // One fetch a cycle on the fill path, the first row ahead of reader 0 and
  // reader 0 ahead of reader 1, never a row that the write queue still
  // holds, and never an idle fill path while a fetch could go.
  function automatic void check_fetches();
    int first_ready = -1;
    int found = -1;
    macro_write_t read;

    foreach (waiting_fetches[index])
      if (waiting_fetches[index].asked < cycle && !fetch_waits_for_write(waiting_fetches[index]) &&
          (first_ready < 0 || waiting_fetches[index].source < waiting_fetches[first_ready].source))
        first_ready = index;

    if (edge_reads.size() > 1)
      fail($sformatf("%0d banks read in one cycle over one fill path", edge_reads.size()));
    if (edge_reads.size() == 0) begin
      if (first_ready >= 0 && monitoring)
        fail($sformatf("no fetch granted while %s, asked for in cycle %0d, waits", source_name(waiting_fetches[first_ready].source),
                       waiting_fetches[first_ready].asked));
      return;
    end

    read = edge_reads[0];
    foreach (waiting_fetches[index])
      if (waiting_fetches[index].bank == read.bank && (waiting_fetches[index].any_row || waiting_fetches[index].row == read.row) &&
          waiting_fetches[index].asked <= cycle && (found < 0 || waiting_fetches[index].source < waiting_fetches[found].source))
        found = index;
    if (found < 0) begin
      if (monitoring)
        fail($sformatf("%s read with no fetch asked for", row_name(read.bank, read.row)));
      return;
    end
    if (first_ready >= 0 && waiting_fetches[first_ready].source < waiting_fetches[found].source)
      fail($sformatf("fetch of %s granted ahead of %s, asked for in cycle %0d", source_name(waiting_fetches[found].source),
                     source_name(waiting_fetches[first_ready].source), waiting_fetches[first_ready].asked));
    if (fetch_waits_for_write(waiting_fetches[found]))
      fail($sformatf("%s fetched while its posted row waits to be written", row_name(read.bank, read.row)));
    waiting_fetches.delete(found);
    fetches_granted++;
    case_fetches_granted++;
  endfunction

  function automatic void settle_edge();
    int required = 0;
    int dropped  = 0;
    int fetches  = 0;

    check_fetches();
    edge_reads.delete();
    if (!reset_n) begin
      fetches = waiting_fetches.size();
      waiting_fetches.delete();
    end

    foreach (edge_writes[index])
      take_write(edge_writes[index]);
    edge_writes.delete();

    if (!reset_n && previous_reset_n) begin
      foreach (pending[index]) begin
        pending[index].posted = cycle;
        cancelled.push_back(pending[index]);
        final_valid[2 * pending[index].bank + pending[index].row / SLOT_ROWS] = 1'b0;
        dropped++;
      end
      pending.delete();
      meet_reset_held += dropped;
      if (counting_resets) begin
        reset_timings++;
        reset_timings_held  += dropped > 0 || fetches > 0;
        reset_timings_row   += dropped > 0;
        reset_timings_fetch += fetches > 0;
      end
    end
    previous_reset_n = reset_n;

    foreach (pending[index]) begin
      if (!pending[index].optional)
        required++;
      if (cycle - pending[index].posted > HOLD_LIMIT && held_reported != pending[index].posted) begin
        held_reported = pending[index].posted;
        fail($sformatf("%s, posted in cycle %0d, not written after %0d cycles", row_name(pending[index].bank,
                       pending[index].row), pending[index].posted, HOLD_LIMIT));
      end
    end
    if (monitoring && required > QUEUE_DEPTH)
      fail($sformatf("%0d posted rows wait to be written, more than the queue's %0d", required, QUEUE_DEPTH));
  endfunction

  always @(posedge clk) begin
    #(SETTLE_DELAY);
    settle_edge();
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  read_check_t check;

  always @(posedge clk) begin
    #(CHECK_DELAY);
    while (read_checks.size() > 0 && read_checks[0].due <= cycle) begin
      check = read_checks.pop_front();
      if (read_data[check.reader] !== check.expected)
        fail($sformatf("reader %0d, slot %0d word %0d of frame %0d: read_data %h, expected %h", check.reader,
                       check.slot, check.word, check.frame, read_data[check.reader], check.expected));
      words_checked++;
      case_words_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------
  // Every row must hold the last row written to it at the pins, and the
  // last ready frame of each slot must stand in its rows as the flat
  // reference holds it, with 0 above the last word of an odd count.

  function automatic void check_memory();
    logic [127:0] row_data;
    logic [63:0]  expected;
    int           row;
    int           mismatches = 0;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < ROWS; index++) begin
        row_data = macro_row(bank, index);
        if (row_data !== row_reference[bank][index] && mismatches++ < 4)
          fail($sformatf("%s holds %h, but %h was written", row_name(bank, index), row_data,
                         row_reference[bank][index]));
      end
    end

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!final_valid[slot])
        continue;
      for (int word = 0; word < final_words[slot] + final_words[slot] % 2; word++) begin
        row      = row_of(slot, word);
        row_data = macro_row(bank_of(slot), row);
        expected = word < final_words[slot] ? flat[slot][word] : 64'd0;
        if (row_data[64 * (word % 2) +: 64] !== expected && mismatches++ < 8)
          fail($sformatf("slot %0d word %0d of frame %0d: %s holds %h in its %s half, expected %h", slot, word,
                         slot_frame[slot], row_name(bank_of(slot), row), row_data[64 * (word % 2) +: 64],
                         word % 2 ? "high" : "low", expected));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------
  // The writer fills free slots, the controller reads the descriptor of the
  // oldest ready frame as soon as the spacing allows, and the reader that is
  // free first plays it. Each frame is planned whole when it starts.

  bit random_on = 1'b0;
  int gen_free_at [SLOTS];
  int gen_ready_at [SLOTS];
  int gen_length [SLOTS];
  int gen_writer_at;
  int gen_fetch_at;
  int gen_reader_at [2];
  int write_percent;
  int fetch_percent;
  int abort_percent;
  int tight_percent;

  function automatic void clear_generator(int next);
    for (int slot = 0; slot < SLOTS; slot++) begin
      gen_free_at[slot]  = next;
      gen_ready_at[slot] = NEVER;
    end
    gen_writer_at = next;
    gen_fetch_at  = next;
    gen_reader_at = '{next, next};
  endfunction

  function automatic int random_length();
    int extremes [5] = '{2, 3, 254, 255, 256};
    case (random_below(10))
      0, 1, 2, 3: return 2 + random_below(8);
      4, 5, 6:    return 10 + random_below(32);
      7, 8:       return 42 + random_below(88);
      default:    return extremes[random_below(5)];
    endcase
  endfunction

  function automatic void plan_writer(int next);
    int candidates [$];
    int slot;
    int words;
    int written;
    int end_kind = END_READY;
    int done;

    if (next < gen_writer_at || !chance(write_percent))
      return;
    for (int index = 0; index < SLOTS; index++)
      if (gen_free_at[index] <= next)
        candidates.push_back(index);
    if (candidates.size() == 0)
      return;
    slot    = chance(50) ? candidates[0] : candidates[random_below(candidates.size())];
    words   = random_length();
    written = words;
    if (chance(abort_percent)) begin
      end_kind = chance(50) ? END_ABORT_WRITE : END_ABORT_AFTER;
      written  = 1 + random_below(words);
    end
    done = write_frame(slot, written, next, chance(60) ? 0 : -1, end_kind, 1 + random_below(3));

    gen_writer_at = done + FRAME_GAP + (chance(60) ? 0 : random_below(12));
    if (end_kind == END_READY) begin
      gen_free_at[slot]  = NEVER;
      gen_ready_at[slot] = done + READY_TO_FETCH;
      gen_length[slot]   = words;
    end else begin
      gen_free_at[slot] = done + 1;
    end
  endfunction

  function automatic void plan_scheduler(int next);
    int slot = -1;
    int reader;
    int reads;
    int word0;
    int times [$];
    int at;
    bit tight;

    if (next < gen_fetch_at || !chance(fetch_percent))
      return;
    for (int index = 0; index < SLOTS; index++)
      if (gen_ready_at[index] <= next && (slot < 0 || gen_ready_at[index] < gen_ready_at[slot]))
        slot = index;
    if (slot < 0)
      return;

    if (chance(30))
      reader = random_below(2);
    else
      reader = gen_reader_at[1] < gen_reader_at[0] ? 1 : gen_reader_at[0] < gen_reader_at[1] ? 0 : random_below(2);
    tight = chance(tight_percent);
    word0 = next + FETCH_TO_START + (tight || chance(50) ? 0 : random_below(6));
    if (word0 < gen_reader_at[reader])
      word0 = gen_reader_at[reader];

    // Payload words after the last symbol are never read.
    reads = gen_length[slot];
    if (reads > 2 && chance(15))
      reads = 2 + random_below(reads - 2);

    at = word0;
    for (int word = 0; word < reads; word++) begin
      case (word)
        0:       at = word0;
        1:       at = word0 + WORD1_AFTER;
        2:       at = word0 + WORD2_AFTER + (tight || chance(50) ? 0 : random_below(8));
        default: at = at + WORD_SPACING + (tight || chance(60) ? 0 : random_below(23));
      endcase
      times.push_back(at);
    end
    at = play_frame(slot, reader, next, times);

    gen_ready_at[slot]    = NEVER;
    gen_free_at[slot]     = at + 1;
    gen_reader_at[reader] = at + WORD_SPACING + (tight || chance(50) ? 0 : random_below(8));
    gen_fetch_at          = word0 + START_TO_FETCH + (tight || chance(50) ? 0 : random_below(10));
  endfunction

  // ---------------------------------------------------------------------------
  // Case control
  // ---------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
    cycle++;
    drive_cycle();
    if (random_on) begin
      plan_writer(cycle + 1);
      plan_scheduler(cycle + 1);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  function automatic int start_at();
    return cycle + 2;
  endfunction

  task automatic begin_case(string name);
    case_name           = name;
    case_start_cycle    = cycle;
    case_frames_written = 0;
    case_frames_played  = 0;
    case_words_checked  = 0;
    case_rows_written   = 0;
    case_fetches_granted = 0;
  endtask

  // Runs out the plans, drains the queue and checks the memory.
  task automatic end_case();
    while (!plans_done())
      next_cycle();
    idle(DRAIN_CYCLES);
    foreach (pending[index])
      if (!pending[index].optional)
        fail($sformatf("%s, posted in cycle %0d, never written", row_name(pending[index].bank, pending[index].row),
                       pending[index].posted));
    pending.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      if (state[slot] != FREE)
        fail($sformatf("slot %0d left in state %s at the end of the case", slot, state[slot].name()));
    check_memory();
    $display("REPLAY CASE %s: %0d cycles, %0d frames written, %0d played, %0d words read and checked, %0d rows written, %0d fetched",
             case_name, cycle - case_start_cycle, case_frames_written, case_frames_played, case_words_checked,
             case_rows_written, case_fetches_granted);
  endtask

  function automatic void expect_meet(string what, int count);
    if (count == 0)
      fail($sformatf("the case never reached its meet: %s", what));
  endfunction

  // A meet that rests on the unit's own arbitration timing, not on the
  // ports' protocol alone
  function automatic void note_meet(string what, int count);
    $display("REPLAY NOTE: %s: %0d %s", case_name, count, what);
  endfunction

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  task automatic case_readers_one_bank();
    int base;
    int done;
    int fetch;
    int start_count = meet_bank_readers;

    begin_case("both readers on the two slots of one bank");
    base  = start_at();
    done  = write_frame(0, 24, base);
    done  = write_frame(1, 24, done + FRAME_GAP);
    done  = write_frame(6, 12, done + FRAME_GAP);
    done  = write_frame(7, 12, done + FRAME_GAP);

    // Every even word of both frames in the same cycle, word 2 of reader 1
    // at its earliest
    fetch = done + 1;
    void'(play(0, 0, fetch, fetch + 3, 24, fetch + 15));
    done = play(1, 1, fetch + 7, fetch + 10, 24);

    // Reader 1's word 0 in the cycle of reader 0's word 4
    fetch = done + WORD_SPACING;
    done  = play(6, 0, fetch, fetch + 3, 12, fetch + 8);
    void'(play(7, 1, fetch + 7, fetch + 28, 12));
    end_case();
    expect_meet("both readers fetch from one bank in one cycle", meet_bank_readers - start_count);
  endtask

  // The writer posts a row of slot 3 every second cycle, and every fetch of
  // slot 2 falls in a cycle in which one of those rows waits. Then frames of
  // seven words in slot 3 post their last two rows in consecutive cycles t - 1
  // and t, and the first row of slot 2 is requested at t - 1, t or t + 1 with
  // word 0 read at its earliest.
  task automatic case_writer_and_reader();
    int base;
    int done;
    int write_start;
    int fetch;
    int start_count = meet_writer_reader;

    begin_case("writer and a reader on one bank");
    base        = start_at();
    done        = write_frame(2, 30, base);
    write_start = done + FRAME_GAP;
    done        = write_frame(3, 100, write_start);
    fetch       = write_start + 11;
    void'(play(2, 0, fetch, fetch + 3, 30, fetch + 9));
    void'(play(3, 1, done + READY_TO_FETCH, done + 5, 100));
    while (!plans_done())
      next_cycle();
    idle(WORD_SPACING);

    for (int variant = 0; variant < 6; variant++) begin
      base = start_at();
      done = write_frame(2, 4 + variant, base);
      done = write_frame(3, 7, done + FRAME_GAP + variant % 2);
      fetch = done - 2 + variant % 3;
      void'(play(2, variant % 2, fetch, fetch + FETCH_TO_START, 4 + variant));
      void'(play(3, 1 - variant % 2, fetch + 8, fetch + 11, 7));
      while (!plans_done())
        next_cycle();
      idle(WORD_SPACING);
    end
    end_case();
    expect_meet("a fetch on a bank with a row waiting", meet_writer_reader - start_count);
  endtask

  // At cycle t + 5 the first row of slot 2, row 1 of slot 4 (reader 0) and
  // row 1 of slot 5 (reader 1) are requested together, slot 4 and slot 5 on
  // one bank, while the writer posts rows of slot 3 beside slot 2.
  task automatic case_three_fetches();
    int base;
    int done;
    int t;
    int times [$];
    int start_count = meet_three_fetches;

    begin_case("both readers' fetches and the first-row fetch in one cycle");
    base = start_at();
    done = write_frame(4, 3, base);
    done = write_frame(5, 20, done + FRAME_GAP);
    done = write_frame(2, 6, done + FRAME_GAP);
    t    = done + 12;
    void'(write_frame(3, 40, t - 5));

    times = '{t - 7, t - 5, t + 5};
    void'(play_frame(4, 0, t - 10, times));
    done = play(5, 1, t - 3, t, 20);
    void'(play(2, 0, t + 4, t + 15, 6));
    void'(play(3, 1, done + 1, done + WORD_SPACING, 40));
    end_case();
    expect_meet("first-row fetch and both readers' fetches in one cycle", meet_three_fetches - start_count);
  endtask

  task automatic case_odd_and_full();
    int base;
    int done;
    int reader0;
    int reader1;
    int fetch;
    int before1   = played_whole.exists(1) ? played_whole[1] : 0;
    int before3   = played_whole.exists(3) ? played_whole[3] : 0;
    int before255 = played_whole.exists(255) ? played_whole[255] : 0;
    int before256 = played_whole.exists(256) ? played_whole[256] : 0;

    begin_case("odd word counts and 256-word frames");
    base = start_at();
    done = write_frame(1, 1, base);
    done = write_frame(2, 3, done + FRAME_GAP);
    done = write_frame(4, 255, done + FRAME_GAP, -1);
    done = write_frame(7, 256, done + FRAME_GAP);
    done = write_frame(0, 2, done + FRAME_GAP);
    done = write_frame(5, 5, done + FRAME_GAP);

    fetch   = done + 1;
    reader0 = play(1, 0, fetch, fetch + 3, 1);
    reader1 = play(2, 1, fetch + 7, fetch + 10, 3);
    fetch   = fetch + 14;
    reader0 = play(4, 0, fetch, reader0 + WORD_SPACING > fetch + 3 ? reader0 + WORD_SPACING : fetch + 3, 255);
    fetch   = fetch + 20;
    reader1 = play(7, 1, fetch, reader1 + WORD_SPACING > fetch + 3 ? reader1 + WORD_SPACING : fetch + 3, 256);
    fetch   = reader1 + 1;
    reader0 = play(0, 0, fetch, fetch + 3, 2);
    void'(play(5, 1, fetch + 8, fetch + 11, 4));
    end_case();
    expect_meet("a 1-word frame read whole", (played_whole.exists(1) ? played_whole[1] : 0) - before1);
    expect_meet("a 3-word frame read whole", (played_whole.exists(3) ? played_whole[3] : 0) - before3);
    expect_meet("a 255-word frame read whole", (played_whole.exists(255) ? played_whole[255] : 0) - before255);
    expect_meet("a 256-word frame read whole", (played_whole.exists(256) ? played_whole[256] : 0) - before256);
  endtask

  // Reader 0 plays slot 6 while slot 7 is written, read, freed and written
  // again twice.
  task automatic case_shared_bank();
    int base;
    int done;
    int fetch;
    int reader1;
    int start_count = meet_shared_bank;

    begin_case("slot rewritten while the other slot of its bank is read");
    base    = start_at();
    done    = write_frame(6, 40, base);
    done    = write_frame(7, 10, done + FRAME_GAP);
    fetch   = done + 1;
    void'(play(6, 0, fetch, fetch + 3, 40));
    reader1 = play(7, 1, fetch + 7, fetch + 10, 10);
    done    = write_frame(7, 25, reader1 + 1);
    reader1 = play(7, 1, done + READY_TO_FETCH, done + 5, 25, done + 10);
    done    = write_frame(7, 8, reader1 + 1, -1);
    void'(play(7, 1, done + READY_TO_FETCH, done + 12, 8));
    end_case();
    expect_meet("a write of one slot and a read of the other slot of its bank in one cycle",
                meet_shared_bank - start_count);
  endtask

  // A 2-word (or 3-word) frame in slot 2, ending at t, has its descriptor
  // read at t + 2 or t + 3, while reader 1's fetch of slot 3 keeps bank 1
  // busy at t + 1 or t + 2.
  task automatic case_read_after_write();
    int base;
    int done;
    int t;
    int words;
    int fetch;
    int times [$];
    int start_count = meet_read_after_write;

    begin_case("fetch of a row still in the write queue");
    for (int variant = 0; variant < 6; variant++) begin
      base  = start_at();
      words = variant < 4 ? 2 : 3;
      done  = write_frame(3, 8, base);
      t     = done + 14;
      void'(write_frame(2, words, t - words + 1));
      times = '{t - 4 + variant % 2, t - 2 + variant % 2, t + 1 + variant % 2, t + 11 + variant % 2,
                t + 21 + variant % 2};
      void'(play_frame(3, 1, t - 7 + variant % 2, times));
      fetch = t + READY_TO_FETCH + (variant / 2) % 2;
      void'(play(2, 0, fetch, fetch + FETCH_TO_START, words));
      while (!plans_done())
        next_cycle();
      idle(WORD_SPACING);
    end
    end_case();
    note_meet("a fetch of a row that waits in the write queue", meet_read_after_write - start_count);
  endtask

  // Each frame's slot is written again from the cycle after its last read,
  // for a last read of words 0, 1, 2, 3 and 6.
  task automatic case_freed_rewritten();
    int lengths [5] = '{1, 2, 3, 4, 7};
    int base;
    int done;
    int last;
    int start_count = meet_freed_rewritten;

    begin_case("slot freed at its last read and written in the next cycle");
    foreach (lengths[index]) begin
      base = start_at();
      done = write_frame(5, lengths[index], base);
      last = play(5, index % 2, done + READY_TO_FETCH, done + 5, lengths[index]);
      done = write_frame(5, 6 + index, last + 1);
      void'(play(5, 1 - index % 2, done + READY_TO_FETCH, done + 5, 6 + index));
      while (!plans_done())
        next_cycle();
      idle(WORD_SPACING);
    end
    end_case();
    expect_meet("word 0 written in the cycle after the slot's last read", meet_freed_rewritten - start_count);
  endtask

  // The reset at the given cycle, then slots 3 and 2 written and read again
  task automatic reset_and_refill(int reset, int length);
    int done;

    while (cycle < reset - 3)
      next_cycle();
    reset_at(reset, length);
    while (cycle < reset + length)
      next_cycle();

    done = write_frame(3, 7, start_at());
    done = write_frame(2, 4, done + FRAME_GAP);
    void'(play(3, 0, done + READY_TO_FETCH, done + 5, 7));
    void'(play(2, 1, done + 9, done + 12, 4));
    while (!plans_done())
      next_cycle();
    idle(WORD_SPACING);
  endtask

  // The writer fills slot 3 back to back while reader 0 fetches from slot 2,
  // and the reset falls with a row just posted or with an even word held,
  // a write in its first cycle, and a fetch of bank 1 in or just before it.
  // In the last eight variants a 61-word frame in slot 3 posts its last two
  // rows in the two cycles before the reset.
  task automatic case_reset();
    int base;
    int done;
    int write_start;
    int fetch;
    int reset;
    int length;
    int words;
    int shift;
    int half_before = meet_reset_half;
    int held_before = meet_reset_held;

    begin_case("reset with a row half assembled and writes held");
    counting_resets = 1'b1;
    for (int variant = 0; variant < 24; variant++) begin
      if (variant < 16) begin
        words  = 200;
        shift  = variant % 2;
        reset  = 60 + (variant / 2) % 4;
        length = variant < 8 ? 1 : 3;
      end else begin
        words  = 61;
        shift  = variant % 4 - 1;
        reset  = 61;
        length = variant < 20 ? 1 : 3;
      end

      // Reader 0 requests bank 1 at write_start + 20 k + shift, and the
      // writer posts a row of slot 3 at each odd offset from write_start
      // and holds an even word at each even one.
      base        = start_at();
      done        = write_frame(2, 40, base);
      write_start = done + FRAME_GAP;
      void'(write_frame(3, words, write_start));
      fetch = write_start + 10;
      void'(play(2, 0, fetch, fetch + 3, 40, fetch + 10 + shift));
      reset += write_start;

      reset_and_refill(reset, length);
    end
    end_case();
    counting_resets = 1'b0;
    expect_meet("a reset with a row half assembled", meet_reset_half - half_before);
    expect_meet("a reset with rows held in the write queue", meet_reset_held - held_before);
  endtask

  // Every timing here holds a row or a fetch at the reset's first edge, in
  // cycle c. The writer posts a row of slot 3 in c - 1, either an odd word
  // of a long frame, whose next word falls in c, or the last word of a
  // 60-word or 61-word frame. A fetch of bank 1 granted in c keeps that row
  // in the queue: reader 0's word 6 or word 0 of slot 2, reader 1's word 6,
  // or slot 2's first row. In the fifth source the first row of slot 4 goes
  // ahead of reader 0's fetch, which still waits at the edge.
  task automatic case_reset_held();
    int base;
    int done;
    int write_start;
    int reset;
    int source;
    int length;
    int words;
    int held_before  = meet_reset_held;
    int fetch_before = reset_timings_fetch;
    int timed_before = reset_timings_held;

    begin_case("reset with a posted row or a fetch held");
    counting_resets = 1'b1;
    for (int variant = 0; variant < 40; variant++) begin
      source = variant % 5;
      length = 1 + (variant / 5) % 4;
      words  = variant < 20 ? 200 : 60 + length % 2;

      base = start_at();
      if (source == 4)
        base = write_frame(4, 6, base) + FRAME_GAP;
      done        = write_frame(2, 40, base);
      write_start = done + FRAME_GAP;
      void'(write_frame(3, words, write_start));
      reset = write_start + (variant < 20 ? 62 : words);

      case (source)
        0, 4:    void'(play(2, 0, reset - 29, reset - 26, 40, reset - 21));
        1:       void'(play(2, 0, reset - 4, reset - 1, 40));
        2:       void'(play(2, 1, reset - 29, reset - 26, 40, reset - 21));
        default: void'(play(2, 0, reset - 1, reset + 2, 40));
      endcase
      if (source == 4)
        void'(play(4, 1, reset - 1, reset + 2, 6));

      reset_and_refill(reset, length);
    end
    end_case();
    counting_resets = 1'b0;
    expect_meet("a reset with rows held in the write queue", meet_reset_held - held_before);
    expect_meet("a reset with a fetch still waiting", reset_timings_fetch - fetch_before);
    if (reset_timings_held - timed_before != 40)
      fail($sformatf("only %0d of the 40 timings held a row or a fetch at the reset", reset_timings_held - timed_before));
  endtask

  // Frames cut off by slot_abort, each followed by a new frame in its slot:
  // cut on an even word, cut with an odd word's write, late at its last
  // word, and cut with an even word's write. A ready frame's rows wait ahead
  // of the first cut.
  task automatic case_abort();
    int done;
    int fetch;
    int reader0;
    int start_count = meet_abort_then_frame;

    begin_case("frame cut off by slot_abort, then a new frame");
    done    = write_frame(0, 6, start_at());
    done    = write_frame(1, 7, done + FRAME_GAP, 0, END_ABORT_AFTER, 2);
    done    = write_frame(1, 5, done + FRAME_GAP);
    fetch   = done + 1;
    reader0 = play(0, 0, fetch, fetch + 3, 6);
    void'(play(1, 1, fetch + 7, fetch + 10, 5));

    done = write_frame(4, 8, done + FRAME_GAP, 0, END_ABORT_WRITE);
    done = write_frame(4, 3, done + FRAME_GAP);
    done = write_frame(5, 4, done + FRAME_GAP, 0, END_ABORT_WRITE);
    done = write_frame(5, 6, done + FRAME_GAP);
    done = write_frame(6, 5, done + FRAME_GAP, -1, END_ABORT_WRITE);
    done = write_frame(6, 2, done + FRAME_GAP);
    fetch = done + 1 > reader0 + 1 ? done + 1 : reader0 + 1;
    void'(play(4, 0, fetch, fetch + 3 > reader0 + WORD_SPACING ? fetch + 3 : reader0 + WORD_SPACING, 3));
    fetch = fetch + WORD_SPACING + 4;
    void'(play(5, 1, fetch, fetch + 100, 6));
    void'(play(6, 0, fetch + 104, fetch + 107, 2));
    end_case();
    expect_meet("a cut-off slot's next frame read whole", meet_abort_then_frame - start_count);
  endtask

  task automatic random_traffic(int cycles, int seed);
    int reset_cycle;

    begin_case($sformatf("random traffic, seed %0d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    clear_generator(cycle + 2);
    random_on   = 1'b1;
    reset_cycle = cycles / 2 + random_below(cycles / 4);
    for (int index = 0; index < cycles; index++) begin
      if (index % 2000 == 0) begin
        write_percent = 20 + random_below(81);
        fetch_percent = 30 + random_below(71);
        abort_percent = random_below(8);
        tight_percent = 20 + random_below(61);
      end
      if (index == reset_cycle) begin
        reset_at(cycle + 1, 1 + random_below(4));
        clear_generator(cycle + 8);
      end
      next_cycle();
    end

    // The writer stops and every ready frame is played.
    write_percent = 0;
    fetch_percent = 100;
    while (!plans_done() || gen_writer_at > cycle || slots_waiting())
      next_cycle();
    random_on = 1'b0;
    end_case();
  endtask

  function automatic bit slots_waiting();
    foreach (gen_ready_at[slot])
      if (gen_ready_at[slot] != NEVER)
        return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int seed;
  int random_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 20000;

    scan_en       = 1'b0;
    reset_n       = 1'b0;
    write_enable  = 1'b0;
    write_slot    = '0;
    write_address = '0;
    write_data    = '0;
    slot_ready    = 1'b0;
    slot_abort    = 1'b0;
    read_enable   = '0;
    read_slot     = '0;
    read_address  = '0;
    fetch_enable  = 1'b0;
    fetch_slot    = '0;
    clear_protocol(0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      final_valid[slot] = 1'b0;
      cut_before[slot]  = 1'b0;
    end

    begin_case("reset");
    reset_at(1, 4);
    idle(6);
    monitoring = 1'b1;

    case_readers_one_bank();
    case_writer_and_reader();
    case_three_fetches();
    case_odd_and_full();
    case_shared_bank();
    case_read_after_write();
    case_freed_rewritten();
    case_reset();
    case_reset_held();
    case_abort();
    random_traffic(random_cycles, seed);

    $display("REPLAY MEETS both readers on one bank %0d, three fetches in one cycle %0d, fetch beside a waiting row %0d",
             meet_bank_readers, meet_three_fetches, meet_writer_reader);
    $display("REPLAY MEETS fetch of a waiting row %0d, write beside a read of the bank's other slot %0d",
             meet_read_after_write, meet_shared_bank);
    $display("REPLAY MEETS slot written in the cycle after its last read %0d, reset with a half row %0d",
             meet_freed_rewritten, meet_reset_half);
    $display("REPLAY MEETS rows dropped by a reset %0d, cut-off slot's next frame read whole %0d",
             meet_reset_held, meet_abort_then_frame);
    $display("REPLAY RESETS %0d of %0d reset timings hold a row across the reset, %0d a posted row, %0d a waiting fetch",
             reset_timings_held, reset_timings, reset_timings_row, reset_timings_fetch);
    $display("REPLAY CHECKED %0d cycles, seed %0d, %0d frames written, %0d played, %0d words read, %0d rows written, %0d fetched",
             cycle, seed, frames_written, frames_played, words_checked, rows_written, fetches_granted);
    if (errors == 0) begin
      $display("REPLAY PASS");
    end else begin
      if (errors > SHOWN_ERRORS)
        $display("REPLAY FAIL: %0d errors in all, the first %0d shown", errors, SHOWN_ERRORS);
      $error("REPLAY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("REPLAY FAIL: no verdict by %0.0f ns", TIME_LIMIT);
    $finish;
  end

endmodule
