// ---------------------------------------------------------------------------
// chitral_ulsw.sv : make-before-break uplink switcher, top level
// ---------------------------------------------------------------------------

module chitral_ulsw (
  input  logic        clk_dac,
  input  logic        clk_mac,
  input  logic        rst_dac_n,
  input  logic        rst_mac_n,

  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  output logic        ing_ready,

  output logic [31:0] sts_data,
  output logic        sts_valid,
  input  logic        sts_ready,

  input  logic        frm_strobe,

  output logic [23:0] tx0_data,
  output logic        tx0_valid,
  output logic [23:0] tx1_data,
  output logic        tx1_valid,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import chitral_pkg::*;

  // Clocks and resets
  logic                 clk_qtr_root;
  logic                 clk_mac_root;
  logic [1:0]           chain_clk_dac;
  logic [1:0]           chain_clk_half;
  logic [1:0]           chain_clk_qtr;
  logic                 reset_dac_n;
  logic                 reset_half_n;
  logic                 reset_qtr_n;
  logic                 reset_mac_n;
  logic                 converter_reset_mac;

  // Frame headers and slots
  logic                 frame_header;
  logic [9:0]           frame_seq;
  logic                 frame_late;
  logic                 frame_duplicate;
  logic                 frame_chain;
  logic [7:0]           slots_free;
  logic [7:0]           slots_busy;
  logic [1:0]           entry_valid;
  logic                 slot_allocate;
  logic [2:0]           allocate_slot;
  logic                 slot_ready;
  logic                 slot_abort;
  logic [2:0]           parser_slot;
  logic                 parser_chain;

  // Bank writes and maps
  logic                 write_enable;
  logic [7:0]           write_address;
  logic [63:0]          write_data;
  descriptor_t          descriptor;
  logic                 map_read_enable;
  logic                 map_read_chain;
  logic [5:0]           map_read_index;
  logic                 map_read_valid;
  descriptor_t          map_descriptor;
  logic                 map_clear_enable;
  logic                 map_clear_chain;
  logic [5:0]           map_clear_index;

  // Registers
  logic                 register_write;
  logic [7:0]           register_address;
  logic [31:0]          register_data;
  logic [15:0]          read_value;
  logic                 arm_request;
  logic [9:0]           arm_sequence;
  logic                 arm_accepted;
  logic                 arm_chain;
  logic [1:0][31:0]     frequency;
  logic [1:0][13:0]     advance;
  logic [1:0][11:0]     gain;
  logic                 serving;
  logic                 armed;
  logic [9:0]           cutover_seq;
  logic                 last_defined;
  logic [9:0]           last_seq;
  logic [15:0]          overflow;

  // Status words
  logic                 parser_valid;
  logic [31:0]          parser_word;
  logic                 overflow_read;
  logic [2:0]           event_valid;
  logic [2:0][31:0]     event_word;

  // Timeline and chains
  logic                 strobe_seen;
  logic [1:0]           chain_on;
  logic [1:0]           start;
  logic [2:0]           start_slot;
  logic [11:0]          start_gain;
  logic [9:0]           start_advance_delay;
  logic [31:0]          start_freq;
  logic [1:0]           read_enable;
  logic [1:0][2:0]      read_slot;
  logic [1:0][7:0]      read_address;
  logic [1:0]           read_last;
  logic [1:0][63:0]     read_data;
  logic [1:0][12:0]     read_symbols;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  clkgen u_clkgen (
    .clk_dac             (clk_dac),
    .clk_mac             (clk_mac),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .rst_dac_n           (rst_dac_n),
    .rst_mac_n           (rst_mac_n),
    .chain_on            (chain_on),
    .clk_qtr_root        (clk_qtr_root),
    .clk_mac_root        (clk_mac_root),
    .chain_clk_dac       (chain_clk_dac),
    .chain_clk_half      (chain_clk_half),
    .chain_clk_qtr       (chain_clk_qtr),
    .reset_dac_n         (reset_dac_n),
    .reset_half_n        (reset_half_n),
    .reset_qtr_n         (reset_qtr_n),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac)
  );

  // ---------------------------------------------------------------------------
  // Ingest, configuration and status
  // ---------------------------------------------------------------------------

  ingest u_ingest (
    .clk_qtr             (clk_qtr_root),
    .reset_qtr_n         (reset_qtr_n),
    .clk_mac             (clk_mac_root),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac),
    .ing_data            (ing_data),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .frame_header        (frame_header),
    .frame_seq           (frame_seq),
    .frame_late          (frame_late),
    .frame_duplicate     (frame_duplicate),
    .frame_chain         (frame_chain),
    .slots_free          (slots_free),
    .entry_valid         (entry_valid),
    .slot_allocate       (slot_allocate),
    .allocate_slot       (allocate_slot),
    .slot_ready          (slot_ready),
    .slot_abort          (slot_abort),
    .slot                (parser_slot),
    .chain               (parser_chain),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (write_data),
    .descriptor          (descriptor),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_data       (register_data),
    .read_value          (read_value),
    .arm_accepted        (arm_accepted),
    .arm_chain           (arm_chain),
    .status_valid        (parser_valid),
    .status_word         (parser_word),
    .overflow_read       (overflow_read)
  );

  configuration u_config (
    .clk           (clk_qtr_root),
    .reset_n       (reset_qtr_n),
    .write_enable  (register_write),
    .write_address (register_address),
    .write_data    (register_data),
    .read_address  (register_address),
    .read_value    (read_value),
    .chain_on      (chain_on),
    .serving       (serving),
    .armed         (armed),
    .cutover_seq   (cutover_seq),
    .last_defined  (last_defined),
    .last_seq      (last_seq),
    .overflow      (overflow),
    .slots_busy    (slots_busy),
    .frequency     (frequency),
    .advance       (advance),
    .gain          (gain),
    .arm_request   (arm_request),
    .arm_sequence  (arm_sequence)
  );

  status u_status (
    .clk_qtr             (clk_qtr_root),
    .reset_qtr_n         (reset_qtr_n),
    .clk_mac             (clk_mac_root),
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

  strobe u_strobe (
    .clk_mac             (clk_mac_root),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac),
    .frm_strobe          (frm_strobe),
    .clk_qtr             (clk_qtr_root),
    .reset_qtr_n         (reset_qtr_n),
    .strobe_seen         (strobe_seen)
  );

  // ---------------------------------------------------------------------------
  // Replay banks and sequence maps
  // ---------------------------------------------------------------------------

  replay u_replay (
    .clk           (clk_qtr_root),
    .scan_en       (scan_en),
    .reset_n       (reset_qtr_n),
    .slot_ready    (slot_ready),
    .slot_abort    (slot_abort),
    .fetch_enable  (map_read_valid),
    .fetch_slot    (map_descriptor.slot),
    .write_enable  (write_enable),
    .write_slot    (parser_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  seqmap u_seqmap (
    .clk              (clk_qtr_root),
    .scan_en          (scan_en),
    .reset_n          (reset_qtr_n),
    .write_enable     (slot_ready),
    .write_chain      (parser_chain),
    .write_descriptor (descriptor),
    .read_enable      (map_read_enable),
    .read_chain       (map_read_chain),
    .read_index       (map_read_index),
    .read_valid       (map_read_valid),
    .read_descriptor  (map_descriptor),
    .clear_enable     (map_clear_enable),
    .clear_chain      (map_clear_chain),
    .clear_index      (map_clear_index),
    .lookup_index     (frame_seq[5:0]),
    .lookup_valid     (entry_valid)
  );

  // ---------------------------------------------------------------------------
  // Timeline and cutover
  // ---------------------------------------------------------------------------

  // The frame header's symbol count, tapped as each chain reads word 0
  assign read_symbols[0] = read_data[0][32:20];
  assign read_symbols[1] = read_data[1][32:20];

  cutover u_cutover (
    .clk                 (clk_qtr_root),
    .reset_n             (reset_qtr_n),
    .strobe_seen         (strobe_seen),
    .frame_header        (frame_header),
    .frame_seq           (frame_seq),
    .frame_late          (frame_late),
    .frame_duplicate     (frame_duplicate),
    .frame_chain         (frame_chain),
    .slots_free          (slots_free),
    .slot_allocate       (slot_allocate),
    .allocate_slot       (allocate_slot),
    .slot_ready          (slot_ready),
    .slot_abort          (slot_abort),
    .slot                (parser_slot),
    .chain               (parser_chain),
    .arm_request         (arm_request),
    .arm_sequence        (arm_sequence),
    .arm_accepted        (arm_accepted),
    .arm_chain           (arm_chain),
    .frequency           (frequency),
    .advance             (advance),
    .gain                (gain),
    .map_read_enable     (map_read_enable),
    .map_read_chain      (map_read_chain),
    .map_read_index      (map_read_index),
    .map_read_valid      (map_read_valid),
    .map_descriptor      (map_descriptor),
    .map_clear_enable    (map_clear_enable),
    .map_clear_chain     (map_clear_chain),
    .map_clear_index     (map_clear_index),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_last           (read_last),
    .read_symbols        (read_symbols),
    .start               (start),
    .start_slot          (start_slot),
    .start_gain          (start_gain),
    .start_advance_delay (start_advance_delay),
    .start_freq          (start_freq),
    .chain_on            (chain_on),
    .serving             (serving),
    .armed               (armed),
    .cutover_seq         (cutover_seq),
    .last_defined        (last_defined),
    .last_seq            (last_seq),
    .slots_busy          (slots_busy),
    .event_valid         (event_valid),
    .event_word          (event_word)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  chain u_chain0 (
    .clk_qtr             (chain_clk_qtr[0]),
    .clk_half            (chain_clk_half[0]),
    .clk_dac             (chain_clk_dac[0]),
    .reset_qtr_n         (reset_qtr_n),
    .reset_half_n        (reset_half_n),
    .reset_dac_n         (reset_dac_n),
    .start               (start[0]),
    .start_slot          (start_slot),
    .start_length        (8'd0),
    .start_gain          (start_gain),
    .start_advance_delay (start_advance_delay),
    .start_freq          (start_freq),
    .read_enable         (read_enable[0]),
    .read_slot           (read_slot[0]),
    .read_address        (read_address[0]),
    .read_last           (read_last[0]),
    .read_data           (read_data[0]),
    .tx_data             (tx0_data),
    .tx_valid            (tx0_valid)
  );

  chain u_chain1 (
    .clk_qtr             (chain_clk_qtr[1]),
    .clk_half            (chain_clk_half[1]),
    .clk_dac             (chain_clk_dac[1]),
    .reset_qtr_n         (reset_qtr_n),
    .reset_half_n        (reset_half_n),
    .reset_dac_n         (reset_dac_n),
    .start               (start[1]),
    .start_slot          (start_slot),
    .start_length        (8'd0),
    .start_gain          (start_gain),
    .start_advance_delay (start_advance_delay),
    .start_freq          (start_freq),
    .read_enable         (read_enable[1]),
    .read_slot           (read_slot[1]),
    .read_address        (read_address[1]),
    .read_last           (read_last[1]),
    .read_data           (read_data[1]),
    .tx_data             (tx1_data),
    .tx_valid            (tx1_valid)
  );

endmodule
