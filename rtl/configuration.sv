// ---------------------------------------------------------------------------
// configuration.sv : chain settings, cutover number and register read-back
// ---------------------------------------------------------------------------

module configuration (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [7:0]       read_address,
  output logic [15:0]      read_value,

  input  logic [1:0]       chain_on,
  input  logic             serving,
  input  logic             armed,
  input  logic [9:0]       cutover_seq,
  input  logic             last_defined,
  input  logic [9:0]       last_seq,
  input  logic [15:0]      overflow,
  input  logic [7:0]       slots_busy,

  output logic [1:0][31:0] frequency,
  output logic [1:0][13:0] advance,
  output logic [1:0][11:0] gain,
  output logic             arm_request,
  output logic [9:0]       arm_sequence
);

  import chitral_pkg::*;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frequency <= '0;
      advance   <= '0;
      gain      <= {GAIN_RESET, GAIN_RESET};
    end else if (write_enable) begin
      case (write_address)
        ADDRESS_CH0_FREQ:    frequency[0] <= write_data;
        ADDRESS_CH0_ADVANCE: advance[0]   <= write_data[13:0];
        ADDRESS_CH0_GAIN:    gain[0]      <= write_data[11:0];
        ADDRESS_CH1_FREQ:    frequency[1] <= write_data;
        ADDRESS_CH1_ADVANCE: advance[1]   <= write_data[13:0];
        ADDRESS_CH1_GAIN:    gain[1]      <= write_data[11:0];
        default:             ;
      endcase
    end
  end

  assign arm_request  = write_enable && write_address == ADDRESS_CUTOVER;
  assign arm_sequence = write_data[9:0];

  // ---------------------------------------------------------------------------
  // Revision ties
  // ---------------------------------------------------------------------------

  // Every bit comes from a tie cell of its own that synthesis and the layout
  // keep, so that a later revision is set by rewiring bits in metal alone.
  logic [15:0] revision;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
    if (REVISION[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[bit_index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[bit_index])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read-back
  // ---------------------------------------------------------------------------

  always_comb begin
    case (read_address)
      ADDRESS_CH0_FREQ:      read_value = frequency[0][15:0];
      ADDRESS_CH0_FREQ_HIGH: read_value = frequency[0][31:16];
      ADDRESS_CH0_ADVANCE:   read_value = {2'd0, advance[0]};
      ADDRESS_CH0_GAIN:      read_value = {4'd0, gain[0]};
      ADDRESS_CH1_FREQ:      read_value = frequency[1][15:0];
      ADDRESS_CH1_FREQ_HIGH: read_value = frequency[1][31:16];
      ADDRESS_CH1_ADVANCE:   read_value = {2'd0, advance[1]};
      ADDRESS_CH1_GAIN:      read_value = {4'd0, gain[1]};
      ADDRESS_CUTOVER:       read_value = {6'd0, cutover_seq};
      ADDRESS_STATE:         read_value = {10'd0, armed, serving, 2'd0, chain_on};
      ADDRESS_LAST_SEQ:      read_value = {5'd0, last_defined, last_seq};
      ADDRESS_OVERFLOW:      read_value = overflow;
      ADDRESS_SLOTS:         read_value = {8'd0, slots_busy};
      ADDRESS_REVISION:      read_value = revision;
      default:               read_value = 16'd0;
    endcase
  end

endmodule
