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

  // The even branch registers its products and its output. The odd branch
  // holds only the centre tap, which is unity, so it is a delay of
  // CENTRE_DELAY samples and as many stages as the even branch's latency.
  localparam int EVEN_LATENCY = 2;
  localparam int CENTRE_DELAY = ((HB_TAPS - 1) / 2 - 1) / 2;
  localparam int ODD_STAGES   = CENTRE_DELAY + EVEN_LATENCY;

  logic signed [SHAPED_BITS-1:0] delay_i [ODD_STAGES];
  logic signed [SHAPED_BITS-1:0] delay_q [ODD_STAGES];
  logic                          flag_delay;
  logic                          first_delay;

  // ---------------------------------------------------------------------------
  // Even branch
  // ---------------------------------------------------------------------------

  chain_fir #(
    .TOTAL_TAPS       (HB_TAPS),
    .COEF             (HB_COEF),
    .PHASE            (0),
    .STRIDE           (2),
    .IN_WIDTH         (SHAPED_BITS),
    .SCALE_BITS       (HB_SCALE_BITS),
    .OUT_WIDTH        (HALFBAND_BITS),
    .PRODUCT_REGISTER (1'b1)
  ) u_even_i (
    .clk              (clk),
    .sample_in        (sample_i),
    .sample_out       (even_i)
  );

  chain_fir #(
    .TOTAL_TAPS       (HB_TAPS),
    .COEF             (HB_COEF),
    .PHASE            (0),
    .STRIDE           (2),
    .IN_WIDTH         (SHAPED_BITS),
    .SCALE_BITS       (HB_SCALE_BITS),
    .OUT_WIDTH        (HALFBAND_BITS),
    .PRODUCT_REGISTER (1'b1)
  ) u_even_q (
    .clk              (clk),
    .sample_in        (sample_q),
    .sample_out       (even_q)
  );

  // ---------------------------------------------------------------------------
  // Odd branch
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    delay_i[0] <= sample_i;
    delay_q[0] <= sample_q;
    for (int stage = 1; stage < ODD_STAGES; stage++) begin
      delay_i[stage] <= delay_i[stage - 1];
      delay_q[stage] <= delay_q[stage - 1];
    end
  end

  assign odd_i = delay_i[ODD_STAGES - 1];
  assign odd_q = delay_q[ODD_STAGES - 1];

  // ---------------------------------------------------------------------------
  // Symbol flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_delay  <= 1'b0;
      first_delay <= 1'b0;
      pair_flag   <= 1'b0;
      pair_first  <= 1'b0;
    end else begin
      flag_delay  <= sample_flag;
      first_delay <= sample_first;
      pair_flag   <= flag_delay;
      pair_first  <= first_delay;
    end
  end

endmodule
