// ---------------------------------------------------------------------------
// chain_reader.sv : frame bank reads and symbol unpacking
// ---------------------------------------------------------------------------

module chain_reader (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic [7:0]  start_length,

  output logic        read_enable,
  output logic [2:0]  read_slot,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,
  output logic        read_last,

  output logic        symbol_valid,
  output logic [5:0]  symbol_bits,
  output logic [1:0]  symbol_modulation,
  output logic        symbol_first,
  output logic        symbol_last
);

  import chitral_pkg::MODULATION_QPSK;
  import chitral_pkg::MODULATION_QAM16;

  logic [1:0]    header_modulation;
  logic [12:0]   header_symbols;
  logic          fetch_header;
  logic          fetch_word;
  logic [1:0]    next_modulation;
  logic [12:0]   next_symbols;
  logic [63:0]   buffer_word;
  logic          buffer_valid;
  logic [63:0]   shift_word;
  logic [5:0]    word_left;
  logic [12:0]   frame_left;
  logic          exhausted;
  logic          take;
  logic          new_frame;
  logic          emit;
  logic          request_next;
  logic [1:0]    active_modulation;
  logic [12:0]   active_frame_left;
  logic [63:0]   source_word;

  // Symbols per payload word
  function automatic logic [5:0] word_symbols(input logic [1:0] modulation);
    case (modulation)
      MODULATION_QPSK:  word_symbols = 6'd32;
      MODULATION_QAM16: word_symbols = 6'd16;
      default:          word_symbols = 6'd10;
    endcase
  endfunction

  // Header fields, valid while fetch_header is high
  assign header_modulation = read_data[34:33];
  assign header_symbols    = read_data[32:20];

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  // Word 0 is read at the start edge, word 1 once the header is back, and
  // each further word when the one before it is taken for unpacking. The
  // last read is the last word that holds a symbol.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= start | fetch_header | request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot    <= start_slot;
      read_address <= 8'd0;
      read_last    <= 1'b0;
    end else if (fetch_header) begin
      read_address <= 8'd1;
      read_last    <= header_symbols <= 13'(word_symbols(header_modulation));
    end else if (request_next) begin
      read_address <= read_address + 8'd1;
      read_last    <= active_frame_left <= 13'(2 * word_symbols(active_modulation));
    end
  end

  // Read data is back one edge after the bank takes the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_header <= 1'b0;
      fetch_word   <= 1'b0;
    end else begin
      fetch_header <= read_enable && read_address == 8'd0;
      fetch_word   <= read_enable && read_address != 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Next frame and word buffer
  // ---------------------------------------------------------------------------

  // The next frame's header and first word wait here while the last word
  // of the frame before it is still being unpacked.
  always_ff @(posedge clk) begin
    if (fetch_header) begin
      next_modulation <= header_modulation;
      next_symbols    <= header_symbols;
    end
    if (fetch_word) begin
      buffer_word <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= fetch_word | (buffer_valid & !take);
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol unpacking
  // ---------------------------------------------------------------------------

  assign exhausted         = word_left == 6'd0 || frame_left == 13'd0;
  assign take              = exhausted && buffer_valid;
  assign new_frame         = take && frame_left == 13'd0;
  assign emit              = take || !exhausted;
  assign request_next      = take && active_frame_left > 13'(word_symbols(active_modulation));
  assign active_modulation = new_frame ? next_modulation : symbol_modulation;
  assign active_frame_left = new_frame ? next_symbols : frame_left;
  assign source_word       = take ? buffer_word : shift_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_left    <= 6'd0;
      frame_left   <= 13'd0;
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_last  <= 1'b0;
    end else begin
      symbol_valid <= emit;
      if (emit) begin
        word_left    <= (take ? word_symbols(active_modulation) : word_left) - 6'd1;
        frame_left   <= active_frame_left - 13'd1;
        symbol_first <= new_frame;
        symbol_last  <= active_frame_left == 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      symbol_bits       <= source_word[5:0];
      symbol_modulation <= active_modulation;
      case (active_modulation)
        MODULATION_QPSK:  shift_word <= source_word >> 2;
        MODULATION_QAM16: shift_word <= source_word >> 4;
        default:          shift_word <= source_word >> 6;
      endcase
    end
  end

endmodule
