// ---------------------------------------------------------------------------
// chain_rrc.sv : root-raised-cosine shaping, two samples a symbol
// ---------------------------------------------------------------------------

module chain_rrc
  import chain_arith_pkg::*;
  import chain_coef_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic signed [SYMBOL_BITS-1:0] symbol_i,
  input  logic signed [SYMBOL_BITS-1:0] symbol_q,
  input  logic                          symbol_flag,
  input  logic                          symbol_first,
  output logic signed [SHAPED_BITS-1:0] even_i,
  output logic signed [SHAPED_BITS-1:0] odd_i,
  output logic signed [SHAPED_BITS-1:0] even_q,
  output logic signed [SHAPED_BITS-1:0] odd_q,
  output logic                          shaped_flag,
  output logic                          shaped_first
);

  // ---------------------------------------------------------------------------
  // Polyphase branches
  // ---------------------------------------------------------------------------

  // The even branch gives sample 2n and the odd branch sample 2n + 1 of
  // symbol n, since the zero-stuffed samples add nothing.
  chain_fir #(
    .TOTAL_TAPS (RRC_TAPS),
    .COEF       (RRC_COEF),
    .PHASE      (0),
    .STRIDE     (2),
    .IN_WIDTH   (SYMBOL_BITS),
    .SCALE_BITS (RRC_SCALE_BITS),
    .OUT_WIDTH  (SHAPED_BITS)
  ) u_even_i (
    .clk        (clk),
    .sample_in  (symbol_i),
    .sample_out (even_i)
  );

  chain_fir #(
    .TOTAL_TAPS (RRC_TAPS),
    .COEF       (RRC_COEF),
    .PHASE      (1),
    .STRIDE     (2),
    .IN_WIDTH   (SYMBOL_BITS),
    .SCALE_BITS (RRC_SCALE_BITS),
    .OUT_WIDTH  (SHAPED_BITS)
  ) u_odd_i (
    .clk        (clk),
    .sample_in  (symbol_i),
    .sample_out (odd_i)
  );

  chain_fir #(
    .TOTAL_TAPS (RRC_TAPS),
    .COEF       (RRC_COEF),
    .PHASE      (0),
    .STRIDE     (2),
    .IN_WIDTH   (SYMBOL_BITS),
    .SCALE_BITS (RRC_SCALE_BITS),
    .OUT_WIDTH  (SHAPED_BITS)
  ) u_even_q (
    .clk        (clk),
    .sample_in  (symbol_q),
    .sample_out (even_q)
  );

  chain_fir #(
    .TOTAL_TAPS (RRC_TAPS),
    .COEF       (RRC_COEF),
    .PHASE      (1),
    .STRIDE     (2),
    .IN_WIDTH   (SYMBOL_BITS),
    .SCALE_BITS (RRC_SCALE_BITS),
    .OUT_WIDTH  (SHAPED_BITS)
  ) u_odd_q (
    .clk        (clk),
    .sample_in  (symbol_q),
    .sample_out (odd_q)
  );

  // ---------------------------------------------------------------------------
  // Symbol flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shaped_flag  <= 1'b0;
      shaped_first <= 1'b0;
    end else begin
      shaped_flag  <= symbol_flag;
      shaped_first <= symbol_first;
    end
  end

endmodule
