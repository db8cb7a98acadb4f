// ---------------------------------------------------------------------------
// chain_half_serializer.sv : sample pairs from clk_qtr to clk_half
// ---------------------------------------------------------------------------

module chain_half_serializer
  import chain_arith_pkg::*;
(
  input  logic                          clk_qtr,
  input  logic                          reset_qtr_n,
  input  logic                          clk_half,
  input  logic                          reset_half_n,
  input  logic signed [SHAPED_BITS-1:0] even_i,
  input  logic signed [SHAPED_BITS-1:0] odd_i,
  input  logic signed [SHAPED_BITS-1:0] even_q,
  input  logic signed [SHAPED_BITS-1:0] odd_q,
  input  logic                          pair_flag,
  input  logic                          pair_first,
  output logic signed [SHAPED_BITS-1:0] sample_i,
  output logic signed [SHAPED_BITS-1:0] sample_q,
  output logic                          sample_flag,
  output logic                          sample_first
);

  logic toggle_qtr;
  logic toggle_seen;
  logic take_even;

  // ---------------------------------------------------------------------------
  // Phase of clk_half against clk_qtr
  // ---------------------------------------------------------------------------

  // The clk_qtr toggle differs from its clk_half copy only in the clk_half
  // cycle that follows a clk_qtr edge, which finds the phase from the
  // clocks alone, whatever the order in which the domains left reset.
  always_ff @(posedge clk_qtr) begin
    if (!reset_qtr_n) begin
      toggle_qtr <= 1'b0;
    end else begin
      toggle_qtr <= !toggle_qtr;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!reset_half_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_qtr;
    end
  end

  assign take_even = toggle_qtr != toggle_seen;

  // ---------------------------------------------------------------------------
  // Serializer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    sample_i <= take_even ? even_i : odd_i;
    sample_q <= take_even ? even_q : odd_q;
  end

  always_ff @(posedge clk_half) begin
    if (!reset_half_n) begin
      sample_flag  <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_flag  <= take_even && pair_flag;
      sample_first <= take_even && pair_first;
    end
  end

endmodule
