// ---------------------------------------------------------------------------
// memory_gate_tb.sv : unit testbench of the RAM macro clock gates
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module memory_gate_tb;

  import chitral_pkg::SLOTS;
  import chitral_pkg::MAP_ENTRIES;
  import chitral_pkg::descriptor_t;

  localparam real QTR_PERIOD   = 3.556;
  localparam real DRIVE_DELAY  = 0.2;
  localparam real CHECK_DELAY  = 0.8;
  localparam real TIME_LIMIT   = 1.0e5;

  localparam int  MAPS         = 2;
`ifdef FOUR_BANKS
  localparam int  BANKS        = SLOTS / 2;
  localparam int  ROW_BITS     = 128;
`else
  localparam int  BANKS        = SLOTS;
  localparam int  ROW_BITS     = 64;
`endif
  localparam int  MACROS       = BANKS + MAPS;
  localparam int  BANK_WORDS   = 256;
  localparam int  HOT_WORDS    = 24;
  localparam int  HOT_ENTRIES  = 12;
  localparam int  SHOWN_ERRORS = 40;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic                  clk_qtr;
  logic                  scan_en;
  logic                  reset_n;

  logic                  write_enable;
  logic [2:0]            write_slot;
  logic [7:0]            write_address;
  logic [63:0]           write_data;
  logic [1:0]            read_enable;
  logic [1:0][2:0]       read_slot;
  logic [1:0][7:0]       read_address;
  wire  [1:0][63:0]      read_data;
  logic                  frame_end;
  logic                  fetch_enable;
  logic [2:0]            fetch_slot;

  logic                  map_write_enable;
  logic                  map_write_chain;
  descriptor_t           map_write_descriptor;
  logic                  map_read_enable;
  logic                  map_read_chain;
  logic [5:0]            map_read_index;
  wire                   map_read_valid;
  descriptor_t           map_read_descriptor;
  logic                  clear_enable;
  logic                  clear_chain;
  logic [5:0]            clear_index;
  logic [5:0]            lookup_index;
  wire  [1:0]            lookup_valid;

  replay u_replay (
    .clk           (clk_qtr),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .slot_ready    (frame_end),
    .slot_abort    (1'b0),
    .fetch_enable  (fetch_enable),
    .fetch_slot    (fetch_slot),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  seqmap u_seqmap (
    .clk              (clk_qtr),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .write_enable     (map_write_enable),
    .write_chain      (map_write_chain),
    .write_descriptor (map_write_descriptor),
    .read_enable      (map_read_enable),
    .read_chain       (map_read_chain),
    .read_index       (map_read_index),
    .read_valid       (map_read_valid),
    .read_descriptor  (map_read_descriptor),
    .clear_enable     (clear_enable),
    .clear_chain      (clear_chain),
    .clear_index      (clear_index),
    .lookup_index     (lookup_index),
    .lookup_valid     (lookup_valid)
  );

  initial begin
    clk_qtr = 1'b0;
    forever #(QTR_PERIOD / 2) clk_qtr = ~clk_qtr;
  end

  // ---------------------------------------------------------------------------
  // Macro pins and ungated shadows
  // ---------------------------------------------------------------------------
  // Each shadow is a copy of the macro model on the ungated clk_qtr with the
  // macro's own ce_in, we_in, addr_in and wd_in, so its rd_out is the read
  // data of the design without the gate.

  wire  [MACROS-1:0]       gated_clock;
  wire  [MACROS-1:0]       chip_enable;
  wire  [BANKS-1:0][ROW_BITS-1:0] bank_out;
  wire  [BANKS-1:0][ROW_BITS-1:0] shadow_bank_out;
  wire  [MAPS-1:0][27:0]   map_out;
  wire  [MAPS-1:0][27:0]   shadow_map_out;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign gated_clock[bank] = u_replay.u_bank[bank].u_macro.clk;
    assign chip_enable[bank] = u_replay.u_bank[bank].u_macro.ce_in;
    assign bank_out[bank]    = u_replay.u_bank[bank].u_macro.rd_out;

`ifdef FOUR_BANKS
    fakeram_256x128 u_shadow (
`else
    fakeram_256x64 u_shadow (
`endif
      .rd_out  (shadow_bank_out[bank]),
      .addr_in (u_replay.u_bank[bank].u_macro.addr_in),
      .we_in   (u_replay.u_bank[bank].u_macro.we_in),
      .wd_in   (u_replay.u_bank[bank].u_macro.wd_in),
      .clk     (clk_qtr),
      .ce_in   (u_replay.u_bank[bank].u_macro.ce_in)
    );
  end

  for (genvar chain = 0; chain < MAPS; chain++) begin : g_map
    assign gated_clock[BANKS + chain] = u_seqmap.u_map[chain].u_macro.clk;
    assign chip_enable[BANKS + chain] = u_seqmap.u_map[chain].u_macro.ce_in;
    assign map_out[chain]             = u_seqmap.u_map[chain].u_macro.rd_out;

    fakeram7_64x28 u_shadow (
      .rd_out  (shadow_map_out[chain]),
      .addr_in (u_seqmap.u_map[chain].u_macro.addr_in),
      .we_in   (u_seqmap.u_map[chain].u_macro.we_in),
      .wd_in   (u_seqmap.u_map[chain].u_macro.wd_in),
      .clk     (clk_qtr),
      .ce_in   (u_seqmap.u_map[chain].u_macro.ce_in)
    );
  end

  function automatic string macro_name(int macro);
    return macro < BANKS ? $sformatf("u_bank[%0d]", macro) : $sformatf("u_map[%0d]", macro - BANKS);
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and scenarios
  // ---------------------------------------------------------------------------

  int    errors = 0;
  string scenario = "start";
  int    cycle_count = 0;

  int    gate_errors = 0;
  int    data_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("MEMGATE FAIL: %s: cycle %0d: %s", scenario, cycle_count, message);
  endfunction

  function automatic void gate_fail(string message);
    gate_errors++;
    fail(message);
  endfunction

  function automatic void data_fail(string message);
    data_errors++;
    fail(message);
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

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of the ungated design
  // ---------------------------------------------------------------------------
  // Bank b is accessed when a reader or the writer names it. Map c is
  // written when the writer names it, and read when the read in force names
  // it and the writer does not. The read in force is the one held from the
  // cycle before, if any, else the one requested now. These are the rules of
  // the replay's address mux and of the sequence map's arbitration, in which
  // the writer goes first and a read that meets a write on its map is held
  // and issued in the next cycle. A reset drops the held read. Every ce_in
  // is checked against the same rule, so a gate enable that leaves ce_in
  // fails either way.

  logic [ROW_BITS-1:0] bank_memory [BANKS][BANK_WORDS];
  logic [63:0]      bank_read [BANKS];
  logic [2:0]       port_select [2];
  logic [27:0]      map_memory [MAPS][MAP_ENTRIES];
  logic [27:0]      map_read [MAPS];
  logic             held_read;
  logic             held_chain;
  logic [5:0]       held_index;
  logic             last_chain;
  logic             expected_valid;

`ifdef FOUR_BANKS
  // Four banks of two-word rows. The replay unit grants one fetch a cycle,
  // to the first row, reader 0 and reader 1 in that order, and a fetch of a
  // row that the write queue still holds waits for its write. The queue's
  // head is written in a cycle without a fetch on its bank. A fetched row
  // reaches its register at the next edge, and each reader's word comes
  // from the register that its read selects. The bench keeps these rules in
  // a model of its own, from which it expects each bank's access.
  localparam int SOURCES = 3;

  localparam logic [1:0] SELECT_FIRST_LOW  = 2'd0;
  localparam logic [1:0] SELECT_FIRST_HIGH = 2'd1;
  localparam logic [1:0] SELECT_ROW_LOW    = 2'd2;
  localparam logic [1:0] SELECT_ODD        = 2'd3;

  bit               request_pending [SOURCES];
  logic [2:0]       request_slot [SOURCES];
  logic [6:0]       request_row [SOURCES] = '{default: 7'd0};
  bit   [1:0]       queue_valid;
  logic [2:0]       queue_slot [2];
  logic [6:0]       queue_row [2];
  logic [127:0]     queue_data [2];
  logic [63:0]      assembly;
  int               fill_source = -1;
  logic [127:0]     fill_data;
  logic [127:0]     first_row;
  logic [127:0]     reader_row [2];
  logic [63:0]      odd_word [2];
  logic [1:0]       read_select [2];
  int               source_fetches [SOURCES][BANKS];
  int               fills_checked;
  int               queue_waits;

  function automatic string source_name(int source);
    return source == 0 ? "the first row" : $sformatf("reader %0d", source - 1);
  endfunction

  function automatic bit row_queued(logic [2:0] slot, logic [6:0] row);
    for (int entry = 0; entry < 2; entry++)
      if (queue_valid[entry] && queue_slot[entry] == slot && queue_row[entry] == row)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int granted_source();
    for (int source = 0; source < SOURCES; source++)
      if (request_pending[source] && !row_queued(request_slot[source], request_row[source]))
        return source;
    return -1;
  endfunction

  function automatic int fetched_bank(int grant);
    return grant < 0 ? -1 : int'(request_slot[grant][2:1]);
  endfunction

  function automatic int written_bank(int grant);
    if (queue_valid[0] && int'(queue_slot[0][2:1]) != fetched_bank(grant))
      return int'(queue_slot[0][2:1]);
    return -1;
  endfunction

  // A post must find an entry free once the head has moved on.
  function automatic bit post_allowed();
    return !(queue_valid[1] && written_bank(granted_source()) < 0);
  endfunction

  function automatic logic [63:0] expected_word(int port);
    case (read_select[port])
      SELECT_FIRST_LOW:  return first_row[63:0];
      SELECT_FIRST_HIGH: return first_row[127:64];
      SELECT_ROW_LOW:    return reader_row[port][63:0];
      default:           return odd_word[port];
    endcase
  endfunction

  function automatic void replay_edge();
    int           grant      = granted_source();
    int           fetch_bank = fetched_bank(grant);
    int           write_bank = written_bank(grant);
    logic [127:0] fetched;
    logic         post;
    int           post_index;
    logic [127:0] post_data;
    bit           request;

    // Bank accesses of the cycle
    if (fetch_bank >= 0) begin
      reads[fetch_bank] = 1'b1;
      fetched = bank_memory[fetch_bank][{request_slot[grant][0], request_row[grant]}];
      source_fetches[grant][fetch_bank]++;
    end
    if (write_bank >= 0) begin
      writes[write_bank] = 1'b1;
      bank_memory[write_bank][{queue_slot[0][0], queue_row[0]}] = queue_data[0];
    end
    for (int source = 0; source < SOURCES; source++)
      if (monitoring && request_pending[source] && row_queued(request_slot[source], request_row[source]))
        queue_waits++;

    // Row registers and read selects
    for (int port = 0; port < 2; port++)
      if (read_enable[port]) begin
        if (read_address[port] == 8'd0)
          read_select[port] = SELECT_FIRST_LOW;
        else if (read_address[port] == 8'd1)
          read_select[port] = SELECT_FIRST_HIGH;
        else if (!read_address[port][0]) begin
          read_select[port] = SELECT_ROW_LOW;
          odd_word[port]    = reader_row[port][127:64];
        end else
          read_select[port] = SELECT_ODD;
      end
    if (fill_source == 0)
      first_row = fill_data;
    else if (fill_source > 0)
      reader_row[fill_source - 1] = fill_data;
    fill_source = reset_n ? grant : -1;
    fill_data   = fetched;

    // Write queue
    post       = write_enable && (write_address[0] || frame_end);
    post_data  = write_address[0] ? {write_data, assembly} : {64'd0, write_data};
    post_index = write_bank >= 0 ? queue_valid[1] : queue_valid[0];
    if (write_bank >= 0) begin
      queue_slot[0] = queue_slot[1];
      queue_row[0]  = queue_row[1];
      queue_data[0] = queue_data[1];
      queue_valid   = {1'b0, queue_valid[1]};
    end
    if (post) begin
      queue_slot[post_index]  = write_slot;
      queue_row[post_index]   = write_address[7:1];
      queue_data[post_index]  = post_data;
      queue_valid[post_index] = 1'b1;
    end
    if (!reset_n)
      queue_valid = '0;
    if (write_enable && !write_address[0])
      assembly = write_data;

    // Fetch requests
    if (fetch_enable)
      request_slot[0] = fetch_slot;
    if (!reset_n)
      request_pending[0] = 1'b0;
    else if (fetch_enable)
      request_pending[0] = 1'b1;
    else if (grant == 0)
      request_pending[0] = 1'b0;
    for (int reader = 0; reader < 2; reader++) begin
      request = read_enable[reader] && !read_address[reader][0];
      if (request) begin
        request_slot[1 + reader] = read_slot[reader];
        request_row[1 + reader]  = 7'(read_address[reader][7:1] + 7'd1);
      end
      if (!reset_n)
        request_pending[1 + reader] = 1'b0;
      else if (request)
        request_pending[1 + reader] = 1'b1;
      else if (grant == 1 + reader)
        request_pending[1 + reader] = 1'b0;
    end
  endfunction
`endif

  bit [MACROS-1:0]  access;
  bit [MACROS-1:0]  reads;
  bit [MACROS-1:0]  writes;
  bit               scan_edge;
  bit               seqmap_reset;
  logic [MACROS-1:0] edge_enable;

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  bit          monitoring   = 1'b0;
  int          checked_cycles;
  int          pulse_window [MACROS];
  int          total_accesses [MACROS];
  int          total_reads [MACROS];
  int          total_writes [MACROS];
  int          total_pulses [MACROS];
  int          scan_pulses [MACROS];
  int          adjacent_pairs [MACROS];
  int          port_reads [2][BANKS];
  bit [MACROS-1:0] written_before;
  bit [MACROS-1:0] read_before;
  int          held_reads;
  int          reset_accesses;
  int          after_reset_accesses;
  int          idle_cycles;
  int          scan_cycles;
  int          known_port_reads;
  int          scenario_cycles;
  int          scenario_accesses;
  int          scenario_pulses;
  bit          previous_reset;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pulse
    always @(posedge gated_clock[macro])
      pulse_window[macro]++;
  end

  // ---------------------------------------------------------------------------
  // Expected access at each clk_qtr edge, then the checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_qtr) begin
    logic        access_read;
    logic        access_chain;
    logic [5:0]  access_index;
    logic        blocked;
    logic [5:0]  write_entry;
    int          hit;

    cycle_count++;
    access       = '0;
    reads        = '0;
    writes       = '0;
    scan_edge    = scan_en;
    seqmap_reset = !reset_n;

`ifdef FOUR_BANKS
    replay_edge();
`else
    // Replay banks
    for (int bank = 0; bank < BANKS; bank++) begin
      hit = -1;
      for (int port = 0; port < 2; port++)
        if (read_enable[port] && read_slot[port] == bank && hit < 0)
          hit = port;
      if (hit >= 0) begin
        reads[bank]     = 1'b1;
        bank_read[bank] = bank_memory[bank][read_address[hit]];
        port_reads[hit][bank]++;
      end
      if (write_enable && write_slot == bank) begin
        writes[bank] = 1'b1;
        bank_memory[bank][write_address] = write_data;
      end
    end
    for (int port = 0; port < 2; port++)
      if (read_enable[port])
        port_select[port] = read_slot[port];
`endif

    // Sequence maps
    access_read  = held_read || map_read_enable;
    access_chain = held_read ? held_chain : map_read_chain;
    access_index = held_read ? held_index : map_read_index;
    blocked      = map_write_enable && map_write_chain == access_chain;
    write_entry  = map_write_descriptor.seq[5:0];
    for (int chain = 0; chain < MAPS; chain++) begin
      if (map_write_enable && map_write_chain == chain) begin
        writes[BANKS + chain] = 1'b1;
        map_memory[chain][write_entry] = map_write_descriptor;
      end else if (access_read && access_chain == chain) begin
        reads[BANKS + chain] = 1'b1;
        map_read[chain]      = map_memory[chain][access_index];
      end
    end
    if (monitoring && held_read)
      held_reads++;
    last_chain     = access_chain;
    expected_valid = reset_n && access_read && !blocked;
    held_read      = reset_n && access_read && blocked;
    held_chain     = access_chain;
    held_index     = access_index;

    access      = reads | writes;
    edge_enable = chip_enable;

    #(CHECK_DELAY);
    if (monitoring)
      check_cycle();
    for (int macro = 0; macro < MACROS; macro++)
      pulse_window[macro] = 0;
  end

  function automatic void check_cycle();
    int          expected;
    logic [63:0] expected_data;
    bit          any_access = 1'b0;

    checked_cycles++;
    scenario_cycles++;
    if (scan_edge)
      scan_cycles++;

    for (int macro = 0; macro < MACROS; macro++) begin
      expected = access[macro] || scan_edge;
      if (pulse_window[macro] != expected)
        gate_fail($sformatf("%s: %0d gated clock edges, expected %0d (%s%s%s)", macro_name(macro), pulse_window[macro],
                       expected, reads[macro] ? "read" : writes[macro] ? "write" : "no access",
                       scan_edge ? ", scan_en" : "", seqmap_reset && macro >= BANKS ? ", reset" : ""));
      if (gated_clock[macro] !== 1'(expected))
        gate_fail($sformatf("%s: gated clock is %b in the high phase, expected %0d", macro_name(macro),
                       gated_clock[macro], expected));
      if (edge_enable[macro] !== access[macro])
        gate_fail($sformatf("%s: ce_in is %b, expected %b", macro_name(macro), edge_enable[macro], access[macro]));

      total_pulses[macro] += pulse_window[macro];
      scenario_pulses     += pulse_window[macro];
      if (access[macro]) begin
        any_access = 1'b1;
        total_accesses[macro]++;
        scenario_accesses++;
      end
      if (scan_edge && !access[macro])
        scan_pulses[macro] += pulse_window[macro];
      if (reads[macro])
        total_reads[macro]++;
      if (writes[macro])
        total_writes[macro]++;
      if ((reads[macro] && written_before[macro]) || (writes[macro] && read_before[macro]))
        adjacent_pairs[macro]++;
      if (macro >= BANKS && access[macro]) begin
        if (seqmap_reset)
          reset_accesses++;
        if (previous_reset && !seqmap_reset)
          after_reset_accesses++;
      end
    end
    written_before = writes;
    read_before    = reads;
    if (!any_access)
      idle_cycles++;
    previous_reset = seqmap_reset;

    // Read data against the ungated design and the reference
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_out[bank] !== shadow_bank_out[bank])
        data_fail($sformatf("u_bank[%0d]: rd_out %h, ungated %h", bank, bank_out[bank], shadow_bank_out[bank]));
    for (int chain = 0; chain < MAPS; chain++)
      if (map_out[chain] !== shadow_map_out[chain])
        data_fail($sformatf("u_map[%0d]: rd_out %h, ungated %h", chain, map_out[chain], shadow_map_out[chain]));

`ifdef FOUR_BANKS
    if (fill_source >= 0) begin
      fills_checked++;
      if (u_replay.fill_row !== fill_data)
        data_fail($sformatf("fill row %h for %s, expected %h", u_replay.fill_row, source_name(fill_source), fill_data));
    end
`endif
    for (int port = 0; port < 2; port++) begin
`ifdef FOUR_BANKS
      expected_data = expected_word(port);
`else
      expected_data = $isunknown(port_select[port]) ? 'x : bank_read[port_select[port]];
`endif
      if (read_data[port] !== expected_data)
        data_fail($sformatf("read_data[%0d] %h, expected %h", port, read_data[port], expected_data));
      if (read_enable[port] && !$isunknown(expected_data))
        known_port_reads++;
    end
    if (map_read_valid !== expected_valid)
      data_fail($sformatf("read_valid %b, expected %b", map_read_valid, expected_valid));
    if (map_read_descriptor !== map_read[last_chain])
      data_fail($sformatf("read_descriptor %h, expected %h", map_read_descriptor, map_read[last_chain]));
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk_qtr);
    #(DRIVE_DELAY);
    write_enable     = 1'b0;
    read_enable      = '0;
    map_write_enable = 1'b0;
    map_read_enable  = 1'b0;
    fetch_enable     = 1'b0;
    frame_end        = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  function automatic logic [7:0] bank_word();
    return chance(90) ? 8'(random_below(HOT_WORDS)) : 8'(random_below(BANK_WORDS));
  endfunction

  function automatic logic [5:0] map_entry();
    return chance(90) ? 6'(random_below(HOT_ENTRIES)) : 6'(random_below(MAP_ENTRIES));
  endfunction

`ifdef FOUR_BANKS
  // Address a of bank b is row a mod 128 of slot 2b + a / 128. A reader asks
  // for a row with the even word before it, and row 0 comes by the
  // first-row fetch, while the reader takes word 1. One read in five takes
  // an odd word, which asks for no row.
  function automatic void bank_read_now(int port, int bank, logic [7:0] address);
    read_enable[port] = 1'b1;
    read_slot[port]   = 3'(2 * bank + address[7]);
    if (address[6:0] == 7'd0) begin
      fetch_enable       = 1'b1;
      fetch_slot         = read_slot[port];
      read_address[port] = 8'd1;
    end else begin
      read_address[port] = {address[6:0] - 7'd1, chance(20)};
    end
  endfunction

  // The odd word posts the row with the even word held before it. While
  // the write queue has no room, or nothing is held yet, the even word is
  // written instead, and one in eight of those ends a frame, which posts
  // it alone.
  function automatic void bank_write_now(int bank, logic [7:0] address);
    write_enable = 1'b1;
    write_slot   = 3'(2 * bank + address[7]);
    write_data   = {random_word(), random_word()};
    if (post_allowed() && !$isunknown(assembly)) begin
      write_address = {address[6:0], 1'b1};
    end else begin
      write_address = {address[6:0], 1'b0};
      frame_end     = post_allowed() && chance(12);
    end
  endfunction
`else
  function automatic void bank_read_now(int port, int bank, logic [7:0] address);
    read_enable[port]  = 1'b1;
    read_slot[port]    = 3'(bank);
    read_address[port] = address;
  endfunction

  function automatic void bank_write_now(int bank, logic [7:0] address);
    write_enable  = 1'b1;
    write_slot    = 3'(bank);
    write_address = address;
    write_data    = {random_word(), random_word()};
  endfunction
`endif

  function automatic void map_write_now(int chain, logic [5:0] entry);
    map_write_enable     = 1'b1;
    map_write_chain      = 1'(chain);
    map_write_descriptor = 28'(random_word());
    map_write_descriptor.seq[5:0] = entry;
  endfunction

  function automatic void map_read_now(int chain, logic [5:0] entry);
    map_read_enable = 1'b1;
    map_read_chain  = 1'(chain);
    map_read_index  = entry;
  endfunction

  // A reader and the writer never share a bank in one cycle, nor do the two
  // readers, as in the design.
  function automatic int free_bank(ref bit [BANKS-1:0] busy);
    int bank = random_below(BANKS);
    while (busy[bank])
      bank = (bank + 1) % BANKS;
    busy[bank] = 1'b1;
    return bank;
  endfunction

  function automatic void random_access(int read_percent, int write_percent, int map_percent);
    bit [BANKS-1:0] busy = '0;
    for (int port = 0; port < 2; port++)
      if (chance(read_percent))
        bank_read_now(port, free_bank(busy), bank_word());
    if (chance(write_percent))
      bank_write_now(free_bank(busy), bank_word());
    if (chance(map_percent))
      map_write_now(random_below(MAPS), map_entry());
    if (chance(map_percent))
      map_read_now(random_below(MAPS), map_entry());
  endfunction

  task automatic random_traffic(int cycles);
    int read_percent;
    int write_percent;
    int map_percent;
    for (int index = 0; index < cycles; index++) begin
      if (index % 100 == 0) begin
        case (random_below(4))
          0: begin read_percent = 80; write_percent = 80; map_percent = 60; end
          1: begin read_percent = 30; write_percent = 30; map_percent = 25; end
          2: begin read_percent = 8;  write_percent = 8;  map_percent = 5;  end
          default: begin read_percent = 50; write_percent = 10; map_percent = 40; end
        endcase
      end
      if (index % 400 >= 360)
        next_cycle();
      else begin
        random_access(read_percent, write_percent, map_percent);
        next_cycle();
      end
    end
  endtask

  task automatic begin_scenario(string name);
    scenario          = name;
    scenario_cycles   = 0;
    scenario_accesses = 0;
    scenario_pulses   = 0;
  endtask

  // The last edge of the scenario is checked before its figures are shown.
  task automatic end_scenario();
    #(CHECK_DELAY);
    $display("MEMGATE SCENARIO %s: %0d cycles, %0d accesses, %0d gated edges", scenario, scenario_cycles,
             scenario_accesses, scenario_pulses);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  int word;

  initial begin
    scan_en              = 1'b0;
    reset_n              = 1'b0;
    write_enable         = 1'b0;
    write_slot           = '0;
    write_address        = '0;
    write_data           = '0;
    read_enable          = '0;
    read_slot            = '0;
    read_address         = '0;
    frame_end            = 1'b0;
    fetch_enable         = 1'b0;
    fetch_slot           = '0;
    map_write_enable     = 1'b0;
    map_write_chain      = 1'b0;
    map_write_descriptor = '0;
    map_read_enable      = 1'b0;
    map_read_chain       = 1'b0;
    map_read_index       = '0;
    clear_enable         = 1'b0;
    clear_chain          = 1'b0;
    clear_index          = '0;
    lookup_index         = '0;
    held_read            = 1'b0;
    written_before       = '0;
    read_before          = '0;
    previous_reset       = 1'b0;

    // The map gates see an unknown enable until the first reset edge clears
    // the held read, so checks start at the second edge.
    begin_scenario("reset, accesses in the first cycle after it");
    idle(2);
    monitoring = 1'b1;
    idle(2);
    reset_n = 1'b1;
    map_write_now(0, 6'd1);
    map_read_now(1, 6'd1);
    bank_write_now(0, 8'd1);
    bank_read_now(1, 7 % BANKS, 8'd1);
    next_cycle();
    map_read_now(0, 6'd1);
    bank_read_now(0, 0, 8'd1);
    next_cycle();
    idle(2);
    end_scenario();

    begin_scenario("every word of the hot range written");
    for (word = 0; word < HOT_WORDS; word++)
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_write_now(bank, 8'(word));
        if (word < HOT_ENTRIES)
          map_write_now(bank % MAPS, 6'(word));
        next_cycle();
      end
    end_scenario();

    begin_scenario("write and read of one bank in adjacent cycles");
    for (int bank = 0; bank < BANKS; bank++) begin
      word = random_below(BANK_WORDS);
      bank_write_now(bank, 8'(word));
      next_cycle();
      bank_read_now(bank % 2, bank, 8'(word));
      next_cycle();
      bank_write_now(bank, 8'(word));
      next_cycle();
      bank_read_now(1 - bank % 2, bank, 8'(word));
      bank_write_now((bank + 1) % BANKS, 8'(word));
      next_cycle();
      idle(1);
    end
    for (int chain = 0; chain < MAPS; chain++) begin
      word = random_below(MAP_ENTRIES);
      map_write_now(chain, 6'(word));
      next_cycle();
      map_read_now(chain, 6'(word));
      next_cycle();
      map_write_now(chain, 6'(word));
      next_cycle();
      map_read_now(chain, 6'(word));
      map_write_now(1 - chain, 6'(word));
      next_cycle();
      idle(1);
    end
    end_scenario();

    begin_scenario("read held behind a write of its map");
    for (int chain = 0; chain < MAPS; chain++) begin
      map_write_now(chain, 6'd3);
      map_read_now(chain, 6'd3);
      next_cycle();
      idle(2);
      map_write_now(chain, 6'd4);
      map_read_now(chain, 6'd4);
      next_cycle();
      map_write_now(1 - chain, 6'd4);
      next_cycle();
      map_write_now(chain, 6'd5);
      map_read_now(chain, 6'd5);
      next_cycle();
      map_read_now(1 - chain, 6'd5);
      next_cycle();
      idle(2);
    end
    end_scenario();

    begin_scenario("back-to-back accesses of one bank and one map");
    for (int index = 0; index < 12; index++) begin
      bank_read_now(index % 2, 2, bank_word());
      map_read_now(0, map_entry());
      next_cycle();
    end
    for (int index = 0; index < 12; index++) begin
      bank_write_now(5 % BANKS, bank_word());
      map_write_now(1, map_entry());
      next_cycle();
    end
    for (int index = 0; index < 12; index++) begin
      if (index % 2 == 0)
        bank_write_now(6 % BANKS, bank_word());
      else
        bank_read_now(0, 6 % BANKS, bank_word());
      next_cycle();
    end
    end_scenario();

    begin_scenario("idle stretch");
    idle(64);
    end_scenario();

    begin_scenario("random traffic");
    random_traffic(2400);
    end_scenario();

    // reset_n falls in the cycle after a read met a write, so the reset
    // meets a held read.
    begin_scenario("sequence map reset in mid-traffic");
    random_traffic(40);
    map_write_now(0, 6'd7);
    map_read_now(0, 6'd7);
    bank_read_now(0, 3, bank_word());
    next_cycle();
    reset_n = 1'b0;
    random_access(50, 50, 50);
    next_cycle();
    for (int index = 0; index < 3; index++) begin
      random_access(50, 50, 50);
      next_cycle();
    end
    reset_n = 1'b1;
    map_write_now(1, 6'd2);
    map_read_now(0, 6'd2);
    bank_write_now(4 % BANKS, 8'd2);
    next_cycle();
    map_read_now(1, 6'd2);
    next_cycle();
    random_traffic(200);
    end_scenario();

    begin_scenario("reset with the maps idle, reads right after it");
    reset_n = 1'b0;
    idle(3);
    reset_n = 1'b1;
    map_read_now(0, 6'd2);
    bank_read_now(1, 4 % BANKS, 8'd2);
    next_cycle();
    map_read_now(1, 6'd2);
    next_cycle();
    idle(4);
    end_scenario();

    begin_scenario("scan_en, every edge passes");
    scan_en = 1'b1;
    idle(20);
    random_traffic(160);
    idle(20);
    scan_en = 1'b0;
    idle(4);
    end_scenario();

    begin_scenario("random traffic after scan_en");
    random_traffic(800);
    idle(8);
    end_scenario();

    // Cases that the run must have reached
    for (int macro = 0; macro < MACROS; macro++) begin
      if (total_reads[macro] == 0 || total_writes[macro] == 0)
        fail($sformatf("%s was not both read and written", macro_name(macro)));
      if (adjacent_pairs[macro] == 0)
        fail($sformatf("%s never had a read and a write in adjacent cycles", macro_name(macro)));
      if (scan_pulses[macro] == 0)
        fail($sformatf("%s passed no edge on scan_en alone", macro_name(macro)));
    end
`ifdef FOUR_BANKS
    for (int bank = 0; bank < BANKS; bank++)
      for (int source = 0; source < SOURCES; source++)
        if (source_fetches[source][bank] == 0)
          fail($sformatf("u_bank[%0d] had no fetch for %s", bank, source_name(source)));
    if (queue_waits == 0)
      fail("no fetch waited for its row in the write queue");
`else
    for (int bank = 0; bank < BANKS; bank++)
      if (port_reads[0][bank] == 0 || port_reads[1][bank] == 0)
        fail($sformatf("u_bank[%0d] was not read on both ports", bank));
`endif
    if (held_reads == 0)
      fail("no map read was held behind a write");
    if (reset_accesses == 0 || after_reset_accesses == 0)
      fail("no map access in a reset cycle or in the first cycle after one");
    if (known_port_reads < 1000)
      fail($sformatf("only %0d reads of written words", known_port_reads));

    for (int macro = 0; macro < MACROS; macro++)
      $display("MEMGATE MACRO %s: %0d reads, %0d writes, %0d accesses, %0d gated edges, %0d of them on scan_en alone",
               macro_name(macro), total_reads[macro], total_writes[macro], total_accesses[macro],
               total_pulses[macro], scan_pulses[macro]);
    $display("MEMGATE CHECKED %0d clk_qtr cycles, %0d idle, %0d with scan_en, %0d held map reads, %0d reads of written words",
             checked_cycles, idle_cycles, scan_cycles, held_reads, known_port_reads);
`ifdef FOUR_BANKS
    $display("MEMGATE CHECKED %0d fetched rows against the banks' contents, %0d cycles of a fetch waiting for its write",
             fills_checked, queue_waits);
`endif
    if (errors == 0) begin
      $display("MEMGATE PASS");
    end else begin
      if (errors > SHOWN_ERRORS)
        $display("MEMGATE FAIL: %0d errors in all, the first %0d shown", errors, SHOWN_ERRORS);
      $error("MEMGATE FAIL: %0d errors, %0d at the gates and %0d in read data", errors, gate_errors, data_errors);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("MEMGATE FAIL: no verdict by %0.0f ns", TIME_LIMIT);
    $finish;
  end

endmodule
