// ---------------------------------------------------------------------------
// chain.sv : pre-compensation chain from frame reader to tx port
// ---------------------------------------------------------------------------

module chain
  import chain_arith_pkg::*;
(
  input  logic        clk_qtr,
  input  logic        clk_half,
  input  logic        clk_dac,
  input  logic        reset_qtr_n,
  input  logic        reset_half_n,
  input  logic        reset_dac_n,
  input  logic        start,
  input  logic [2:0]  start_slot,
  input  logic [7:0]  start_length,
  input  logic [11:0] start_gain,
  input  logic [9:0]  start_advance_delay,
  input  logic [31:0] start_freq,
  output logic        read_enable,
  output logic [2:0]  read_slot,
  output logic [7:0]  read_address,
  output logic        read_last,
  input  logic [63:0] read_data,
  output logic [23:0] tx_data,
  output logic        tx_valid
);

  localparam int TAPS = chitral_pkg::FD_TAPS;

  logic                            local_reset_qtr_n;
  logic                            local_reset_half_n;
  logic                            local_reset_dac_n;
  logic [11:0]                     frame_gain;
  logic [9:0]                      frame_delay;
  logic [31:0]                     frame_frequency;
  logic                            symbol_valid;
  logic [5:0]                      symbol_bits;
  logic [1:0]                      symbol_modulation;
  logic                            symbol_first;
  logic signed [SYMBOL_BITS-1:0]   mapped_i;
  logic signed [SYMBOL_BITS-1:0]   mapped_q;
  logic                            mapped_flag;
  logic                            mapped_first;
  logic signed [SHAPED_BITS-1:0]   shaped_even_i;
  logic signed [SHAPED_BITS-1:0]   shaped_odd_i;
  logic signed [SHAPED_BITS-1:0]   shaped_even_q;
  logic signed [SHAPED_BITS-1:0]   shaped_odd_q;
  logic                            shaped_flag;
  logic                            shaped_first;
  logic signed [SHAPED_BITS-1:0]   half_i;
  logic signed [SHAPED_BITS-1:0]   half_q;
  logic                            half_flag;
  logic                            half_first;
  logic signed [HALFBAND_BITS-1:0] band_even_i;
  logic signed [SHAPED_BITS-1:0]   band_odd_i;
  logic signed [HALFBAND_BITS-1:0] band_even_q;
  logic signed [SHAPED_BITS-1:0]   band_odd_q;
  logic                            band_flag;
  logic                            band_first;
  logic signed [HALFBAND_BITS-1:0] dac_i;
  logic signed [HALFBAND_BITS-1:0] dac_q;
  logic                            dac_flag;
  logic                            dac_first;
  logic signed [HALFBAND_BITS-1:0] delayed_i;
  logic signed [HALFBAND_BITS-1:0] delayed_q;
  logic                            delayed_first;
  logic                            window_valid;
  logic [20:0]                     interpolated_i_code;
  logic [20:0]                     interpolated_q_code;
  logic                            frequency_load_low;
  logic                            frequency_load_high;
  logic signed [13:0]              sine;
  logic signed [13:0]              cosine;
  logic                            sample_valid;
  logic signed [OUTPUT_BITS-1:0]   mixed_i;
  logic signed [OUTPUT_BITS-1:0]   mixed_q;
  logic                            mixed_valid;

  // ---------------------------------------------------------------------------
  // Local resets
  // ---------------------------------------------------------------------------

  // One stage in each domain near its registers; the serializers find their
  // phase from the clocks, so the three releases need not stay aligned.
  always_ff @(posedge clk_qtr) begin
    local_reset_qtr_n <= reset_qtr_n;
  end

  always_ff @(posedge clk_half) begin
    local_reset_half_n <= reset_half_n;
  end

  always_ff @(posedge clk_dac) begin
    local_reset_dac_n <= reset_dac_n;
  end

  // ---------------------------------------------------------------------------
  // Frame parameters
  // ---------------------------------------------------------------------------

  // Taken at start and held until the frame's first sample has passed the
  // last stage that loads them, which is well inside the shortest frame.
  always_ff @(posedge clk_qtr) begin
    if (!local_reset_qtr_n) begin
      frame_gain      <= '0;
      frame_delay     <= '0;
      frame_frequency <= '0;
    end else if (start) begin
      frame_gain      <= start_gain;
      frame_delay     <= start_advance_delay;
      frame_frequency <= start_freq;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame reader
  // ---------------------------------------------------------------------------

  chain_reader u_reader (
    .clk               (clk_qtr),
    .reset_n           (local_reset_qtr_n),
    .start             (start),
    .start_slot        (start_slot),
    .start_length      (start_length),
    .read_enable       (read_enable),
    .read_slot         (read_slot),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_last         (read_last),
    .symbol_valid      (symbol_valid),
    .symbol_bits       (symbol_bits),
    .symbol_modulation (symbol_modulation),
    .symbol_first      (symbol_first),
    /* verilator lint_off PINCONNECTEMPTY */
    .symbol_last       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ---------------------------------------------------------------------------
  // clk_qtr: mapper and shaping
  // ---------------------------------------------------------------------------

  chain_mapper u_mapper (
    .clk               (clk_qtr),
    .reset_n           (local_reset_qtr_n),
    .symbol_valid      (symbol_valid),
    .symbol_bits       (symbol_bits),
    .symbol_modulation (symbol_modulation),
    .symbol_first      (symbol_first),
    .frame_gain        (frame_gain),
    .mapped_i          (mapped_i),
    .mapped_q          (mapped_q),
    .mapped_flag       (mapped_flag),
    .mapped_first      (mapped_first)
  );

  chain_rrc u_rrc (
    .clk          (clk_qtr),
    .reset_n      (local_reset_qtr_n),
    .symbol_i     (mapped_i),
    .symbol_q     (mapped_q),
    .symbol_flag  (mapped_flag),
    .symbol_first (mapped_first),
    .even_i       (shaped_even_i),
    .odd_i        (shaped_odd_i),
    .even_q       (shaped_even_q),
    .odd_q        (shaped_odd_q),
    .shaped_flag  (shaped_flag),
    .shaped_first (shaped_first)
  );

  // ---------------------------------------------------------------------------
  // clk_half: half-band interpolation
  // ---------------------------------------------------------------------------

  chain_half_serializer u_half_serializer (
    .clk_qtr      (clk_qtr),
    .reset_qtr_n  (local_reset_qtr_n),
    .clk_half     (clk_half),
    .reset_half_n (local_reset_half_n),
    .even_i       (shaped_even_i),
    .odd_i        (shaped_odd_i),
    .even_q       (shaped_even_q),
    .odd_q        (shaped_odd_q),
    .pair_flag    (shaped_flag),
    .pair_first   (shaped_first),
    .sample_i     (half_i),
    .sample_q     (half_q),
    .sample_flag  (half_flag),
    .sample_first (half_first)
  );

  chain_halfband u_halfband (
    .clk          (clk_half),
    .reset_n      (local_reset_half_n),
    .sample_i     (half_i),
    .sample_q     (half_q),
    .sample_flag  (half_flag),
    .sample_first (half_first),
    .even_i       (band_even_i),
    .odd_i        (band_odd_i),
    .even_q       (band_even_q),
    .odd_q        (band_odd_q),
    .pair_flag    (band_flag),
    .pair_first   (band_first)
  );

  // ---------------------------------------------------------------------------
  // clk_dac: delay, interpolation, NCO, mixer and output
  // ---------------------------------------------------------------------------

  chain_dac_serializer u_dac_serializer (
    .clk_half     (clk_half),
    .reset_half_n (local_reset_half_n),
    .clk_dac      (clk_dac),
    .reset_dac_n  (local_reset_dac_n),
    .even_i       (band_even_i),
    .odd_i        (band_odd_i),
    .even_q       (band_even_q),
    .odd_q        (band_odd_q),
    .pair_flag    (band_flag),
    .pair_first   (band_first),
    .sample_i     (dac_i),
    .sample_q     (dac_q),
    .sample_flag  (dac_flag),
    .sample_first (dac_first)
  );

  chain_delay #(
    .TAPS          (TAPS)
  ) u_delay (
    .clk           (clk_dac),
    .reset_n       (local_reset_dac_n),
    .sample_i      (dac_i),
    .sample_q      (dac_q),
    .sample_flag   (dac_flag),
    .sample_first  (dac_first),
    .frame_delay   (frame_delay[9:8]),
    .delayed_i     (delayed_i),
    .delayed_q     (delayed_q),
    .delayed_first (delayed_first),
    .window_valid  (window_valid)
  );

  chain_farrow #(
    .TAPS                (TAPS)
  ) u_farrow (
    .clk                 (clk_dac),
    .reset_n             (local_reset_dac_n),
    .delayed_i           (delayed_i),
    .delayed_q           (delayed_q),
    .delayed_first       (delayed_first),
    .frame_fraction      (frame_delay[7:0]),
    .interpolated_i_code (interpolated_i_code),
    .interpolated_q_code (interpolated_q_code),
    .frequency_load_low  (frequency_load_low),
    .frequency_load_high (frequency_load_high)
  );

  chain_nco u_nco (
    .clk                 (clk_dac),
    .reset_n             (local_reset_dac_n),
    .window_valid        (window_valid),
    .frequency_load_low  (frequency_load_low),
    .frequency_load_high (frequency_load_high),
    .frame_frequency     (frame_frequency),
    .sine                (sine),
    .cosine              (cosine),
    .sample_valid        (sample_valid)
  );

  chain_mixer u_mixer (
    .clk                 (clk_dac),
    .reset_n             (local_reset_dac_n),
    .interpolated_i_code (interpolated_i_code),
    .interpolated_q_code (interpolated_q_code),
    .sine                (sine),
    .cosine              (cosine),
    .sample_valid        (sample_valid),
    .mixed_i             (mixed_i),
    .mixed_q             (mixed_q),
    .mixed_valid         (mixed_valid)
  );

  chain_output u_output (
    .clk         (clk_dac),
    .reset_n     (local_reset_dac_n),
    .mixed_i     (mixed_i),
    .mixed_q     (mixed_q),
    .mixed_valid (mixed_valid),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid)
  );

endmodule
