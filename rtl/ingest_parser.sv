// ---------------------------------------------------------------------------
// ingest_parser.sv : packet parser, frame writes and descriptors
// ---------------------------------------------------------------------------

module ingest_parser (
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic [63:0]              word,
  input  logic                     word_valid,
  output logic                     word_ready,
  input  logic                     packet_abort,

  output logic                     frame_header,
  output logic [9:0]               frame_seq,
  input  logic                     frame_late,
  input  logic                     frame_duplicate,
  input  logic                     frame_chain,

  input  logic [7:0]               slots_free,
  input  logic [1:0]               entry_valid,
  output logic                     slot_allocate,
  output logic [2:0]               allocate_slot,
  output logic                     slot_ready,
  output logic                     slot_abort,
  output logic [2:0]               slot,
  output logic                     chain,

  output logic                     write_enable,
  output logic [7:0]               write_address,
  output logic [63:0]              write_data,

  output chitral_pkg::descriptor_t descriptor,

  output logic                     register_write,
  output logic [7:0]               register_address,
  output logic [31:0]              register_data,
  input  logic [15:0]              read_value,
  input  logic                     arm_accepted,
  input  logic                     arm_chain,

  output logic                     status_valid,
  output logic [31:0]              status_word,
  output logic                     overflow_read
);

  import chitral_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    ALLOCATE,
    PAYLOAD,
    DISCARD
  } parser_state_t;

  parser_state_t state;
  logic [3:0]    header_kind;
  logic [7:0]    header_length;
  logic [1:0]    header_modulation;
  logic [12:0]   header_symbols;
  logic [9:0]    seq;
  logic [7:0]    length;
  logic [6:0]    offset;
  logic [12:0]   capacity;
  logic          bad_header;
  logic          is_frame;
  logic          is_write;
  logic          is_read;
  logic          accept;
  logic          last_word;
  logic          slot_found;
  logic          slot_open;
  logic          frame_end;
  logic [7:0]    word_count;

  // The header word stays in the write data register until it is written
  // to its bank as word 0.
  assign header_kind       = write_data[63:60];
  assign header_length     = write_data[49:42];
  assign header_modulation = write_data[34:33];
  assign header_symbols    = write_data[32:20];

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------

  always_comb begin
    case (header_modulation)
      MODULATION_QPSK:  capacity = {header_length, 5'd0};
      MODULATION_QAM16: capacity = {1'b0, header_length, 4'd0};
      default:          capacity = {2'd0, header_length, 3'd0} + {4'd0, header_length, 1'd0};
    endcase
  end

  assign bad_header = header_length == 8'd0 || header_modulation == 2'd3 ||
                      header_symbols < 13'd32 || header_symbols > capacity;

  assign is_frame = state == HEADER && header_kind == PACKET_FRAME;
  assign is_write = state == HEADER && header_kind == PACKET_WRITE;
  assign is_read  = state == HEADER && header_kind == PACKET_READ;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  assign word_ready = state == IDLE || state == PAYLOAD || state == DISCARD;
  assign accept     = word_ready && word_valid;
  assign last_word  = word_count + 8'd1 == length;

  always_comb begin
    slot_found    = 1'b0;
    allocate_slot = 3'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (slots_free[index]) begin
        slot_found    = 1'b1;
        allocate_slot = 3'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else if (packet_abort && state != IDLE) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!is_frame) begin
            state <= IDLE;
          end else if (bad_header || frame_late || frame_duplicate) begin
            state <= header_length == 8'd0 ? IDLE : DISCARD;
          end else begin
            state <= ALLOCATE;
          end
        end
        ALLOCATE: begin
          if (slot_open) begin
            state <= PAYLOAD;
          end
        end
        default: begin
          if (accept && last_word) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      seq    <= word[59:50];
      length <= word[49:42];
      offset <= word[41:35];
    end
    if (state == HEADER) begin
      chain <= frame_chain;
    end
    if (state == ALLOCATE) begin
      slot <= allocate_slot;
    end
    if (state == HEADER || state == ALLOCATE) begin
      word_count <= 8'd0;
    end else if (accept) begin
      word_count <= word_count + 8'd1;
    end
    if (state == IDLE || state == PAYLOAD) begin
      if (accept) begin
        write_data <= word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank and map writes
  // ---------------------------------------------------------------------------

  assign write_address = word_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      frame_end    <= 1'b0;
    end else begin
      write_enable <= slot_allocate || (state == PAYLOAD && accept);
      frame_end    <= state == PAYLOAD && accept && last_word;
    end
  end

  assign descriptor = '{seq: seq, slot: slot, length: length, offset: offset};

  // ---------------------------------------------------------------------------
  // Timeline requests
  // ---------------------------------------------------------------------------

  // A frame waits for a free slot and for its map entry, which may still
  // hold an earlier number's descriptor. A strobe may schedule a later
  // number while the frame fills, so its order against L is checked again
  // as it ends.
  assign frame_header  = is_frame && !bad_header;
  assign frame_seq     = seq;
  assign slot_open     = slot_found && !entry_valid[chain];
  assign slot_allocate = state == ALLOCATE && slot_open && !packet_abort;
  assign slot_ready    = frame_end && !frame_late;
  assign slot_abort    = (state == PAYLOAD && packet_abort) || (frame_end && frame_late);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign register_write   = is_write;
  assign register_address = write_data[55:48];
  assign register_data    = write_data[31:0];

  // A read of OVERFLOW, in the cycle that its read-back word arises
  assign overflow_read = is_read && !packet_abort && !(frame_end && frame_late) &&
                         register_address == ADDRESS_OVERFLOW;

  // ---------------------------------------------------------------------------
  // Status words
  // ---------------------------------------------------------------------------

  always_comb begin
    status_valid = 1'b1;
    status_word  = {STATUS_EVENT, 28'd0};
    if (packet_abort && state != IDLE) begin
      status_word[27:0] = {EVENT_FRAME_ABORTED, 8'd0, 6'd0, seq};
    end else if (frame_end && frame_late) begin
      status_word[27:0] = {EVENT_LATE, 8'd0, 6'd0, seq};
    end else if (is_frame && bad_header) begin
      status_word[27:0] = {EVENT_BAD_HEADER, 8'd0, 6'd0, seq};
    end else if (is_frame && frame_late) begin
      status_word[27:0] = {EVENT_LATE, 8'd0, 6'd0, seq};
    end else if (is_frame && frame_duplicate) begin
      status_word[27:0] = {EVENT_DUPLICATE, 7'd0, frame_chain, 6'd0, seq};
    end else if (is_write && register_address == ADDRESS_CUTOVER) begin
      if (arm_accepted) begin
        status_word[27:0] = {EVENT_ARM_ACCEPTED, 7'd0, arm_chain, 6'd0, register_data[9:0]};
      end else begin
        status_word[27:0] = {EVENT_ARM_REFUSED, 8'd0, 6'd0, register_data[9:0]};
      end
    end else if (is_read) begin
      status_word = {STATUS_READBACK, 4'd0, register_address, read_value};
    end else if (state == HEADER && !is_frame && !is_write) begin
      status_word[27:0] = {EVENT_UNKNOWN_PACKET, 4'd0, header_kind, write_data[15:0]};
    end else begin
      status_valid = 1'b0;
    end
  end

endmodule
