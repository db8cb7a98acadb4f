// ---------------------------------------------------------------------------
// cutover.sv : frame timeline, slots, scheduling and cutover control
// ---------------------------------------------------------------------------

module cutover (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     strobe_seen,

  input  logic                     frame_header,
  input  logic [9:0]               frame_seq,
  output logic                     frame_late,
  output logic                     frame_duplicate,
  output logic                     frame_chain,

  output logic [7:0]               slots_free,
  input  logic                     slot_allocate,
  input  logic [2:0]               allocate_slot,
  input  logic                     slot_ready,
  input  logic                     slot_abort,
  input  logic [2:0]               slot,
  input  logic                     chain,

  input  logic                     arm_request,
  input  logic [9:0]               arm_sequence,
  output logic                     arm_accepted,
  output logic                     arm_chain,

  input  logic [1:0][31:0]         frequency,
  input  logic [1:0][13:0]         advance,
  input  logic [1:0][11:0]         gain,

  output logic                     map_read_enable,
  output logic                     map_read_chain,
  output logic [5:0]               map_read_index,
  input  logic                     map_read_valid,
  input  chitral_pkg::descriptor_t map_descriptor,
  output logic                     map_clear_enable,
  output logic                     map_clear_chain,
  output logic [5:0]               map_clear_index,

  input  logic [1:0]               read_enable,
  input  logic [1:0][2:0]          read_slot,
  input  logic [1:0]               read_last,
  input  logic [1:0][12:0]         read_symbols,

  output logic [1:0]               start,
  output logic [2:0]               start_slot,
  output logic [11:0]              start_gain,
  output logic [9:0]               start_advance_delay,
  output logic [31:0]              start_freq,
  output logic [1:0]               chain_on,

  output logic                     serving,
  output logic                     armed,
  output logic [9:0]               cutover_seq,
  output logic                     last_defined,
  output logic [9:0]               last_seq,
  output logic [7:0]               slots_busy,

  output logic [2:0]               event_valid,
  output logic [2:0][31:0]         event_word
);

  import chitral_pkg::*;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    READY,
    READING
  } slot_state_t;

  // Start the frame when the launch count since the strobe reaches
  // offset + LAUNCH_BASE - C, less the strobe and scheduling registers and
  // the start lead.
  localparam int LAUNCH_PIPELINE = 2;
  localparam int LAUNCH_ADJUST   = LAUNCH_BASE - START_LEAD - LAUNCH_PIPELINE;

  // The header count is loaded two edges after the start edge T_p and runs
  // out at T_p + n_p - 2, so that the next start can rise at T_p + n_p - 1.
  localparam int REMAINING_ADJUST = 4;

  slot_state_t [SLOTS-1:0]      slot_state;
  logic [SLOTS-1:0][9:0]        slot_seq;
  logic [SLOTS-1:0]             slot_chain;
  logic [SLOTS-1:0]             slot_held;
  logic [SLOTS-1:0]             ready;
  logic [SLOTS-1:0][9:0]        distance;

  logic                         route_defined;
  logic [9:0]                   route_seq;

  logic                         strobe_q;
  logic [2:0]                   selected_slot;
  logic                         selected_found;
  logic [9:0]                   selected_distance;
  logic [2:0]                   oldest_slot;
  logic                         oldest_found;
  logic [9:0]                   oldest_distance;
  logic                         overrun;
  logic                         schedule;
  logic [9:0]                   last_next;

  logic                         scheduled;
  logic                         scheduled_chain;
  logic [31:0]                  scheduled_freq;
  logic [11:0]                  scheduled_gain;
  logic [13:0]                  scheduled_advance;
  logic [4:0]                   coarse;
  logic                         descriptor_known;
  logic [9:0]                   descriptor_seq;
  logic [2:0]                   descriptor_slot;
  logic [6:0]                   descriptor_offset;
  logic [7:0]                   launch_count;
  logic [7:0]                   launch_target;
  logic                         launch_due;

  logic                         start_q;
  logic                         started_q;
  logic                         header_q;
  logic                         reading_chain;
  logic [12:0]                  remaining;
  logic                         swap;
  logic [6:0]                   drain;

  // ---------------------------------------------------------------------------
  // Sequence order
  // ---------------------------------------------------------------------------

  function automatic logic is_before(input logic [9:0] number, input logic [9:0] reference);
    logic [9:0] difference;
    difference = number - reference;
    is_before  = difference >= 10'd512;
  endfunction

  function automatic logic is_after(input logic [9:0] number, input logic [9:0] reference);
    logic [9:0] difference;
    difference = number - reference;
    is_after   = !difference[9] && difference != 10'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame header checks and routing
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_held[index]  = slot_state[index] != FREE && slot_seq[index] == frame_seq;
      slots_free[index] = slot_state[index] == FREE;
      slots_busy[index] = slot_state[index] != FREE;
    end
  end

  // Headers, frame ends and arming are ordered against L as a strobe in the
  // same cycle leaves it. After the cutover frame is scheduled, N is no
  // longer after L, and every later frame goes to the new chain even if it
  // compares before N.
  assign frame_late      = last_defined && !is_after(frame_seq, last_next);
  assign frame_chain     = armed && !(is_before(frame_seq, cutover_seq) && is_after(cutover_seq, last_next)) ?
                           !serving : serving;
  assign frame_duplicate = |slot_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_defined <= 1'b0;
    end else if (frame_header && !frame_late) begin
      route_defined <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_header && !frame_late && (!route_defined || is_after(frame_seq, route_seq))) begin
      route_seq <= frame_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Arming
  // ---------------------------------------------------------------------------

  assign arm_accepted = !armed && route_defined && is_after(arm_sequence, route_seq) &&
                        is_after(arm_sequence, last_next);
  assign arm_chain    = !serving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cutover_seq <= 10'd0;
    end else if (arm_request && arm_accepted) begin
      cutover_seq <= arm_sequence;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_state <= {SLOTS{FREE}};
    end else begin
      if (slot_allocate) begin
        slot_state[allocate_slot] <= FILLING;
      end
      if (slot_ready) begin
        slot_state[slot] <= READY;
      end
      if (slot_abort) begin
        slot_state[slot] <= FREE;
      end
      if (start_q) begin
        slot_state[descriptor_slot] <= READING;
      end
      for (int reader = 0; reader < 2; reader++) begin
        if (read_enable[reader] && read_last[reader]) begin
          slot_state[read_slot[reader]] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_allocate) begin
      slot_seq[allocate_slot]   <= frame_seq;
      slot_chain[allocate_slot] <= chain;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest ready frame
  // ---------------------------------------------------------------------------

  // Distances from L + 1 for every slot, then a three-level minimum tree
  // over the ready ones. A frame whose descriptor is written in the strobe's
  // cycle counts as ready, so that it cannot fall behind the L that the
  // strobe sets.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      ready[index] = slot_state[index] == READY || (slot_ready && slot == 3'(index));
    end
  end

  always_comb begin
    logic [3:0][2:0] pair_slot;
    logic [3:0]      pair_found;
    logic [3:0][9:0] pair_distance;
    logic [1:0][2:0] quad_slot;
    logic [1:0]      quad_found;
    logic [1:0][9:0] quad_distance;
    logic            take_second;

    for (int index = 0; index < SLOTS; index++) begin
      distance[index] = slot_seq[index] + ~last_seq;
    end

    for (int pair = 0; pair < 4; pair++) begin
      take_second = ready[2 * pair + 1] && (!ready[2 * pair] || distance[2 * pair + 1] < distance[2 * pair]);
      pair_slot[pair]     = take_second ? 3'(2 * pair + 1) : 3'(2 * pair);
      pair_found[pair]    = ready[2 * pair] || ready[2 * pair + 1];
      pair_distance[pair] = take_second ? distance[2 * pair + 1] : distance[2 * pair];
    end

    for (int quad = 0; quad < 2; quad++) begin
      take_second = pair_found[2 * quad + 1] &&
                    (!pair_found[2 * quad] || pair_distance[2 * quad + 1] < pair_distance[2 * quad]);
      quad_slot[quad]     = take_second ? pair_slot[2 * quad + 1] : pair_slot[2 * quad];
      quad_found[quad]    = pair_found[2 * quad] || pair_found[2 * quad + 1];
      quad_distance[quad] = take_second ? pair_distance[2 * quad + 1] : pair_distance[2 * quad];
    end

    take_second     = quad_found[1] && (!quad_found[0] || quad_distance[1] < quad_distance[0]);
    oldest_slot     = take_second ? quad_slot[1] : quad_slot[0];
    oldest_found    = quad_found[0] || quad_found[1];
    oldest_distance = take_second ? quad_distance[1] : quad_distance[0];
  end

  // ---------------------------------------------------------------------------
  // Strobe and scheduling
  // ---------------------------------------------------------------------------

  // The strobe edge T_s samples the slots as they stood before it. A frame
  // that started at T_s was still scheduled then, so the strobe overruns.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_seen) begin
      selected_slot     <= oldest_slot;
      selected_found    <= oldest_found;
      selected_distance <= oldest_distance;
    end
  end

  assign overrun  = strobe_q && (scheduled || started_q);
  assign schedule = strobe_q && !overrun && selected_found;

  assign last_next       = schedule ? slot_seq[selected_slot] : last_seq;
  assign map_read_enable = schedule;
  assign map_read_chain  = slot_chain[selected_slot];
  assign map_read_index  = slot_seq[selected_slot][5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_defined <= 1'b0;
    end else if (frame_header) begin
      last_defined <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_seq <= 10'd0;
    end else if (frame_header && !last_defined) begin
      last_seq <= frame_seq - 10'd1;
    end else begin
      last_seq <= last_next;
    end
  end

  // Parameters of the scheduled frame's chain, held until its start
  always_ff @(posedge clk) begin
    if (schedule) begin
      scheduled_chain   <= slot_chain[selected_slot];
      scheduled_freq    <= frequency[slot_chain[selected_slot]];
      scheduled_gain    <= gain[slot_chain[selected_slot]];
      scheduled_advance <= advance[slot_chain[selected_slot]];
    end
    if (map_read_valid) begin
      descriptor_seq    <= map_descriptor.seq;
      descriptor_slot   <= map_descriptor.slot;
      descriptor_offset <= map_descriptor.offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scheduled        <= 1'b0;
      descriptor_known <= 1'b0;
    end else begin
      if (schedule) begin
        scheduled <= 1'b1;
      end else if (start_q) begin
        scheduled <= 1'b0;
      end
      if (schedule) begin
        descriptor_known <= 1'b0;
      end else if (map_read_valid) begin
        descriptor_known <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start edge
  // ---------------------------------------------------------------------------

  // Coarse advance C = ceil(A / 1024), remaining delay D = 1024 C - A
  assign coarse              = {1'b0, scheduled_advance[13:10]} + 5'(scheduled_advance[9:0] != 10'd0);
  assign start_advance_delay = -scheduled_advance[9:0];
  assign launch_target       = {1'b0, descriptor_offset} + 8'(LAUNCH_ADJUST) - {3'd0, coarse};
  assign launch_due          = descriptor_known && launch_count == launch_target;

  // The count stops at the target, so a start held back by the frame
  // before it stays due.
  always_ff @(posedge clk) begin
    if (schedule) begin
      launch_count <= 8'd0;
    end else if (!launch_due) begin
      launch_count <= launch_count + 8'd1;
    end
  end

  // The header of the frame that started at T_p gives its symbol count n_p.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q   <= 1'b0;
      started_q <= 1'b0;
      header_q  <= 1'b0;
      remaining <= 13'd0;
    end else begin
      start_q   <= scheduled && !start_q && launch_due && remaining == 13'd0;
      started_q <= start_q;
      header_q  <= started_q;
      if (header_q) begin
        remaining <= read_symbols[reading_chain] - 13'(REMAINING_ADJUST);
      end else if (remaining != 13'd0) begin
        remaining <= remaining - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      reading_chain <= scheduled_chain;
    end
  end

  assign start               = {start_q && scheduled_chain, start_q && !scheduled_chain};
  assign start_slot          = descriptor_slot;
  assign start_gain          = scheduled_gain;
  assign start_freq          = scheduled_freq;

  assign map_clear_enable = start_q;
  assign map_clear_chain  = scheduled_chain;
  assign map_clear_index  = descriptor_seq[5:0];

  // ---------------------------------------------------------------------------
  // Cutover and chain clocks
  // ---------------------------------------------------------------------------

  assign swap = start_q && armed && scheduled_chain != serving;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serving <= 1'b0;
      armed   <= 1'b0;
      drain   <= 7'd0;
    end else begin
      if (swap) begin
        serving <= scheduled_chain;
        armed   <= 1'b0;
      end else if (arm_request && arm_accepted) begin
        armed <= 1'b1;
      end
      if (swap) begin
        drain <= 7'(DRAIN_CYCLES);
      end else if (drain != 7'd0) begin
        drain <= drain - 7'd1;
      end
    end
  end

  // The old chain keeps its clocks while its last frame's tail drains.
  assign chain_on[0] = !serving || armed || drain != 7'd0;
  assign chain_on[1] = serving || armed || drain != 7'd0;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_comb begin
    event_valid[0] = strobe_q && (overrun || !selected_found || selected_distance != 10'd0);
    event_word[0]  = {STATUS_EVENT, 28'd0};
    if (overrun) begin
      event_word[0][27:0] = {EVENT_STROBE_OVERRUN, 8'd0, 6'd0, descriptor_seq};
    end else if (!selected_found) begin
      event_word[0][27:0] = {EVENT_STROBE_NO_FRAME, 24'd0};
    end else begin
      event_word[0][27:0] = {EVENT_SEQUENCE_GAP, |selected_distance[9:8] ? 8'hFF : selected_distance[7:0],
                             6'd0, last_seq + 10'd1};
    end

    event_valid[1] = start_q;
    event_word[1]  = {STATUS_EVENT, EVENT_FRAME_STARTED, 7'd0, scheduled_chain, 6'd0, descriptor_seq};

    event_valid[2] = swap;
    event_word[2]  = {STATUS_EVENT, EVENT_CUTOVER_DONE, 7'd0, scheduled_chain, 6'd0, cutover_seq};
  end

endmodule
