// ---------------------------------------------------------------------------
// ingest.sv : ingest link and packet parser
// ---------------------------------------------------------------------------

module ingest (
  input  logic                     clk_qtr,
  input  logic                     reset_qtr_n,
  input  logic                     clk_mac,
  input  logic                     reset_mac_n,
  input  logic                     converter_reset_mac,

  input  logic [63:0]              ing_data,
  input  logic                     ing_valid,
  output logic                     ing_ready,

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

  logic [63:0] word;
  logic        word_valid;
  logic        word_ready;
  logic        packet_abort;

  ingest_link u_link (
    .clk_mac             (clk_mac),
    .reset_mac_n         (reset_mac_n),
    .converter_reset_mac (converter_reset_mac),
    .ing_data            (ing_data),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .clk_qtr             (clk_qtr),
    .reset_qtr_n         (reset_qtr_n),
    .word                (word),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .packet_abort        (packet_abort)
  );

  ingest_parser u_parser (
    .clk              (clk_qtr),
    .reset_n          (reset_qtr_n),
    .word             (word),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .packet_abort     (packet_abort),
    .frame_header     (frame_header),
    .frame_seq        (frame_seq),
    .frame_late       (frame_late),
    .frame_duplicate  (frame_duplicate),
    .frame_chain      (frame_chain),
    .slots_free       (slots_free),
    .entry_valid      (entry_valid),
    .slot_allocate    (slot_allocate),
    .allocate_slot    (allocate_slot),
    .slot_ready       (slot_ready),
    .slot_abort       (slot_abort),
    .slot             (slot),
    .chain            (chain),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .descriptor       (descriptor),
    .register_write   (register_write),
    .register_address (register_address),
    .register_data    (register_data),
    .read_value       (read_value),
    .arm_accepted     (arm_accepted),
    .arm_chain        (arm_chain),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .overflow_read    (overflow_read)
  );

endmodule
