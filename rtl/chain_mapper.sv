// ---------------------------------------------------------------------------
// chain_mapper.sv : symbol mapper with frame gain
// ---------------------------------------------------------------------------

module chain_mapper (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               symbol_valid,
  input  logic [5:0]         symbol_bits,
  input  logic [1:0]         symbol_modulation,
  input  logic               symbol_first,
  input  logic [11:0]        frame_gain,
  output logic signed [11:0] mapped_i,
  output logic signed [11:0] mapped_q,
  output logic               mapped_flag,
  output logic               mapped_first
);

  // Amplitudes of the three modulations
  localparam int AMPLITUDE_QPSK   = 724;
  localparam int AMPLITUDE_QAM16  = 324;
  localparam int AMPLITUDE_QAM64  = 158;

  // Level times amplitude of one Gray-coded axis
  function automatic logic signed [11:0] axis_amplitude(input logic [2:0] field, input logic [1:0] modulation);
    logic [2:0] binary;
    binary[2] = field[2];
    binary[1] = field[2] ^ field[1];
    binary[0] = field[2] ^ field[1] ^ field[0];
    case (modulation)
      2'd0:    return field[0] ? 12'(AMPLITUDE_QPSK) : 12'(-AMPLITUDE_QPSK);
      2'd1:    return 12'(($signed({3'b000, binary[1:0]}) * 2 - 3) * AMPLITUDE_QAM16);
      default: return 12'(($signed({2'b00, binary}) * 2 - 7) * AMPLITUDE_QAM64);
    endcase
  endfunction

  logic [2:0]         field_i;
  logic [2:0]         field_q;
  logic signed [11:0] amplitude_i;
  logic signed [11:0] amplitude_q;
  logic [11:0]        gain;
  logic               flag;
  logic               first;

  // ---------------------------------------------------------------------------
  // Axis levels
  // ---------------------------------------------------------------------------

  always_comb begin
    case (symbol_modulation)
      2'd0: begin
        field_i = {2'b00, symbol_bits[0]};
        field_q = {2'b00, symbol_bits[1]};
      end
      2'd1: begin
        field_i = {1'b0, symbol_bits[1:0]};
        field_q = {1'b0, symbol_bits[3:2]};
      end
      default: begin
        field_i = symbol_bits[2:0];
        field_q = symbol_bits[5:3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    amplitude_i <= symbol_valid ? axis_amplitude(field_i, symbol_modulation) : '0;
    amplitude_q <= symbol_valid ? axis_amplitude(field_q, symbol_modulation) : '0;
  end

  // The gain of a frame is taken with its first symbol and held for the frame.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain  <= '0;
      flag  <= 1'b0;
      first <= 1'b0;
    end else begin
      gain  <= symbol_first ? frame_gain : gain;
      flag  <= symbol_valid;
      first <= symbol_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain, rounding and saturation
  // ---------------------------------------------------------------------------

  function automatic logic signed [11:0] scale(input logic signed [11:0] amplitude, input logic [11:0] gain_value);
    logic signed [24:0] rounded;
    rounded = (25'(amplitude) * 25'($signed({1'b0, gain_value})) + 25'sd512) >>> 10;
    if (rounded > 25'sd2047) return 12'sd2047;
    if (rounded < -25'sd2048) return -12'sd2048;
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    mapped_i <= scale(amplitude_i, gain);
    mapped_q <= scale(amplitude_q, gain);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mapped_flag  <= 1'b0;
      mapped_first <= 1'b0;
    end else begin
      mapped_flag  <= flag;
      mapped_first <= first;
    end
  end

endmodule
