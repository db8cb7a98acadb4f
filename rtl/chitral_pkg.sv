// ---------------------------------------------------------------------------
// chitral_pkg.sv : shared constants, packet and status codes
// ---------------------------------------------------------------------------

package chitral_pkg;

  // ---------------------------------------------------------------------------
  // Sizing and timeline
  // ---------------------------------------------------------------------------

  // Farrow taps per branch, accepted from 4 to 8
  localparam int FD_TAPS      = 4;

  // Launch base of the start edge, in clk_qtr cycles after the strobe
  localparam int LAUNCH_BASE  = 24;

  // Cycles an old chain keeps its clocks after its last symbol
  localparam int DRAIN_CYCLES = 64;

  // Cutover raises start this many clk_qtr edges before the start edge T_0,
  // at which the chain reader registers its read of word 0.
  localparam int START_LEAD   = 1;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SLOTS        = 8;
  localparam int MAP_ENTRIES  = 64;

  // ---------------------------------------------------------------------------
  // Ingest link packets
  // ---------------------------------------------------------------------------

  localparam logic [3:0] PACKET_FRAME = 4'h1;
  localparam logic [3:0] PACKET_WRITE = 4'h2;
  localparam logic [3:0] PACKET_READ  = 4'h3;

  // Frame header, stored unchanged as word 0 of the frame
  typedef struct packed {
    logic [3:0]  kind;
    logic [9:0]  seq;
    logic [7:0]  length;
    logic [6:0]  offset;
    logic [1:0]  modulation;
    logic [12:0] symbols;
    logic [19:0] unused;
  } frame_header_t;

  // Modulation codes; 64-QAM is code 2 and code 3 is invalid
  localparam logic [1:0] MODULATION_QPSK  = 2'd0;
  localparam logic [1:0] MODULATION_QAM16 = 2'd1;

  // Sequence map descriptor
  typedef struct packed {
    logic [9:0] seq;
    logic [2:0] slot;
    logic [7:0] length;
    logic [6:0] offset;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Status link words
  // ---------------------------------------------------------------------------

  localparam logic [3:0] STATUS_READBACK = 4'h1;
  localparam logic [3:0] STATUS_EVENT    = 4'h2;

  localparam logic [3:0] EVENT_LATE            = 4'h1;
  localparam logic [3:0] EVENT_DUPLICATE       = 4'h2;
  localparam logic [3:0] EVENT_BAD_HEADER      = 4'h3;
  localparam logic [3:0] EVENT_UNKNOWN_PACKET  = 4'h4;
  localparam logic [3:0] EVENT_ARM_ACCEPTED    = 4'h5;
  localparam logic [3:0] EVENT_ARM_REFUSED     = 4'h6;
  localparam logic [3:0] EVENT_CUTOVER_DONE    = 4'h7;
  localparam logic [3:0] EVENT_STROBE_NO_FRAME = 4'h8;
  localparam logic [3:0] EVENT_STROBE_OVERRUN  = 4'h9;
  localparam logic [3:0] EVENT_SEQUENCE_GAP    = 4'hA;
  localparam logic [3:0] EVENT_FRAME_ABORTED   = 4'hB;
  localparam logic [3:0] EVENT_FRAME_STARTED   = 4'hC;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CH0_FREQ      = 8'h00;
  localparam logic [7:0] ADDRESS_CH0_FREQ_HIGH = 8'h01;
  localparam logic [7:0] ADDRESS_CH0_ADVANCE   = 8'h02;
  localparam logic [7:0] ADDRESS_CH0_GAIN      = 8'h03;
  localparam logic [7:0] ADDRESS_CH1_FREQ      = 8'h10;
  localparam logic [7:0] ADDRESS_CH1_FREQ_HIGH = 8'h11;
  localparam logic [7:0] ADDRESS_CH1_ADVANCE   = 8'h12;
  localparam logic [7:0] ADDRESS_CH1_GAIN      = 8'h13;
  localparam logic [7:0] ADDRESS_CUTOVER       = 8'h20;
  localparam logic [7:0] ADDRESS_STATE         = 8'h21;
  localparam logic [7:0] ADDRESS_LAST_SEQ      = 8'h22;
  localparam logic [7:0] ADDRESS_OVERFLOW      = 8'h23;
  localparam logic [7:0] ADDRESS_SLOTS         = 8'h24;
  localparam logic [7:0] ADDRESS_REVISION      = 8'h25;

  // Release and derivative each give their own in release_pkg
  localparam logic [15:0] REVISION = release_pkg::REVISION;

  // Unity mapper gain, unsigned 2.10
  localparam logic [11:0] GAIN_RESET = 12'd1024;

endpackage
