// ---------------------------------------------------------------------------
// chain_halfband.sv : half-band interpolator, two samples a clk_half cycle
// ---------------------------------------------------------------------------

module chain_halfband
  import chain_arith_pkg::*;
  import chain_coef_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic signed [SHAPED_BITS-1:0]   sample_i,
  input  logic signed [SHAPED_BITS-1:0]   sample_q,
  input  logic                            sample_flag,
  input  logic                            sample_first,
  output logic signed [HALFBAND_BITS-1:0] even_i,
  output logic signed [SHAPED_BITS-1:0]   odd_i,
  output logic signed [HALFBAND_BITS-1:0] even_q,
  output logic signed [SHAPED_BITS-1:0]   odd_q,
  output logic                            pair_flag,
  output logic                            pair_first
);

  // The odd branch holds only the centre tap, which is unity, so it is a
  // delay of CENTRE_DELAY samples; one more stage matches the registered
  // output of the even branch.
  localparam int CENTRE_DELAY = ((HB_TAPS - 1) / 2 - 1) / 2;

  logic signed [SHAPED_BITS-1:0] delay_i [CENTRE_DELAY + 1];
  logic signed [SHAPED_BITS-1:0] delay_q [CENTRE_DELAY + 1];

  // ---------------------------------------------------------------------------
  // Even branch
  // ---------------------------------------------------------------------------

  chain_fir #(
    .TOTAL_TAPS (HB_TAPS),
    .COEF       (HB_COEF),
    .PHASE      (0),
    .STRIDE     (2),
    .IN_WIDTH   (SHAPED_BITS),
    .SCALE_BITS (HB_SCALE_BITS),
    .OUT_WIDTH  (HALFBAND_BITS)
  ) u_even_i (
    .clk        (clk),
    .reset_n    (reset_n),
    .sample_in  (sample_i),
    .sample_out (even_i)
  );

  chain_fir #(
    .TOTAL_TAPS (HB_TAPS),
    .COEF       (HB_COEF),
    .PHASE      (0),
    .STRIDE     (2),
    .IN_WIDTH   (SHAPED_BITS),
    .SCALE_BITS (HB_SCALE_BITS),
    .OUT_WIDTH  (HALFBAND_BITS)
  ) u_even_q (
    .clk        (clk),
    .reset_n    (reset_n),
    .sample_in  (sample_q),
    .sample_out (even_q)
  );

  // ---------------------------------------------------------------------------
  // Odd branch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage <= CENTRE_DELAY; stage++) begin
        delay_i[stage] <= '0;
        delay_q[stage] <= '0;
      end
    end else begin
      delay_i[0] <= sample_i;
      delay_q[0] <= sample_q;
      for (int stage = 1; stage <= CENTRE_DELAY; stage++) begin
        delay_i[stage] <= delay_i[stage - 1];
        delay_q[stage] <= delay_q[stage - 1];
      end
    end
  end

  assign odd_i = delay_i[CENTRE_DELAY];
  assign odd_q = delay_q[CENTRE_DELAY];

  // ---------------------------------------------------------------------------
  // Symbol flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_flag  <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_flag  <= sample_flag;
      pair_first <= sample_first;
    end
  end

endmodule
