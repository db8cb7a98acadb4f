// ---------------------------------------------------------------------------
// chain_nco.sv : NCO phase accumulator and sine/cosine
// ---------------------------------------------------------------------------

module chain_nco
  import chain_arith_pkg::*;
  import chain_coef_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               window_valid,
  input  logic               frequency_load_low,
  input  logic               frequency_load_high,
  input  logic [31:0]        frame_frequency,
  output logic signed [13:0] sine,
  output logic signed [13:0] cosine,
  output logic               sample_valid
);

  // First-order correction slope, pi / 2 / 64 in units of 2^-14
  localparam int SLOPE = 402;

  function automatic logic [12:0] table_sine(input logic [5:0] index);
    logic [12:0] value;
    value = '0;
    for (int entry = 0; entry < NCO_TABLE_SIZE; entry++) begin
      if (index == 6'(entry)) value = 13'(NCO_SINE[entry]);
    end
    return value;
  endfunction

  function automatic logic [21:0] table_slope(input logic [5:0] index);
    logic [21:0] value;
    value = '0;
    for (int entry = 0; entry < NCO_TABLE_SIZE; entry++) begin
      if (index == 6'(entry)) value = 22'(NCO_SINE[entry] * SLOPE);
    end
    return value;
  endfunction

  logic [11:3]        valid_stage;
  logic               restart_low;
  logic               restart_high;
  logic [15:0]        frequency_low;
  logic [15:0]        frequency_high;
  logic [15:0]        phase_low;
  logic               carry;
  logic [15:0]        phase_high;
  logic [1:0]         phase_fraction;
  logic [5:0]         index;
  logic [12:0]        base_sine;
  logic [12:0]        base_cosine;
  logic [21:0]        slope_sine;
  logic [21:0]        slope_cosine;
  logic signed [9:0]  offset;
  logic [14:0]        offset_code;
  logic [1:0]         quadrant [8:10];
  logic signed [13:0] sine_first;
  logic signed [13:0] cosine_negated;
  logic signed [13:0] sine_magnitude;
  logic signed [13:0] cosine_magnitude;

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  // The phase restarts at 0 with the first valid sample after an invalid one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[10:3], window_valid};
    end
  end

  assign restart_low  = valid_stage[5] && !valid_stage[6];
  assign restart_high = valid_stage[6] && !valid_stage[7];
  assign sample_valid = valid_stage[11];

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  // The 32-bit accumulator is split into two 16-bit halves with a registered
  // carry, so each loop closes with a 16-bit addition in one cycle. The high
  // half runs one cycle behind, and its frequency word changes one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frequency_low  <= '0;
      frequency_high <= '0;
      phase_low      <= '0;
      carry          <= 1'b0;
      phase_high     <= '0;
      phase_fraction <= '0;
    end else begin
      if (frequency_load_low) frequency_low <= frame_frequency[15:0];
      if (frequency_load_high) frequency_high <= frame_frequency[31:16];
      if (restart_low) begin
        phase_low <= '0;
        carry     <= 1'b0;
      end else begin
        {carry, phase_low} <= {1'b0, phase_low} + {1'b0, frequency_low};
      end
      if (restart_high) begin
        phase_high <= '0;
      end else begin
        phase_high <= phase_high + frequency_high + {15'd0, carry};
      end
      phase_fraction <= phase_low[15:14];
    end
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  // The offset is phase bits 23:14 less 512, which inverts their top bit.
  assign index  = phase_high[13:8];
  assign offset = {!phase_high[7], phase_high[6:0], phase_fraction};

  always_ff @(posedge clk) begin
    base_sine    <= table_sine(index);
    base_cosine  <= table_sine(~index);
    slope_sine   <= table_slope(index);
    slope_cosine <= table_slope(~index);
    offset_code  <= 15'(booth_code(32'(offset), 5));
    quadrant     <= '{phase_high[15:14], quadrant[8], quadrant[9]};
  end

  // ---------------------------------------------------------------------------
  // First-order correction
  // ---------------------------------------------------------------------------

  // sine_first = S + round(C * d * 402, 24). cosine_negated is
  // round(S * d * 402, 24) - C, formed with the addend -C - 1 and 2^24 more
  // in the constant, so both products round the same way.
  chain_multiplier #(
    .A_WIDTH         (23),
    .DIGITS          (5),
    .ADDEND_WIDTH    (14),
    .ADDEND_SHIFT    (24),
    .CONSTANT        (longint'(1) << 23),
    .SUM_WIDTH       (38),
    .SHIFT           (24)
  ) u_sine (
    .clk             (clk),
    .multiplicand    ({1'b0, slope_cosine}),
    .multiplier_code (offset_code),
    .addend          ({1'b0, base_sine}),
    .product         (sine_first)
  );

  chain_multiplier #(
    .A_WIDTH         (23),
    .DIGITS          (5),
    .ADDEND_WIDTH    (14),
    .ADDEND_SHIFT    (24),
    .CONSTANT        ((longint'(1) << 23) + (longint'(1) << 24)),
    .SUM_WIDTH       (38),
    .SHIFT           (24)
  ) u_cosine (
    .clk             (clk),
    .multiplicand    ({1'b0, slope_sine}),
    .multiplier_code (offset_code),
    .addend          (~{1'b0, base_cosine}),
    .product         (cosine_negated)
  );

  // ---------------------------------------------------------------------------
  // Quadrant
  // ---------------------------------------------------------------------------

  assign sine_magnitude   = quadrant[10][0] ? cosine_negated : sine_first;
  assign cosine_magnitude = quadrant[10][0] ? sine_first : cosine_negated;

  always_ff @(posedge clk) begin
    sine   <= (quadrant[10][0] ^ quadrant[10][1]) ? -sine_magnitude : sine_magnitude;
    cosine <= quadrant[10][1] ? cosine_magnitude : -cosine_magnitude;
  end

endmodule
