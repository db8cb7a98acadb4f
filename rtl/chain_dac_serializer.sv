// ---------------------------------------------------------------------------
// chain_dac_serializer.sv : sample pairs from clk_half to clk_dac
// ---------------------------------------------------------------------------

module chain_dac_serializer
  import chain_arith_pkg::*;
(
  input  logic                            clk_half,
  input  logic                            reset_half_n,
  input  logic                            clk_dac,
  input  logic                            reset_dac_n,
  input  logic signed [HALFBAND_BITS-1:0] even_i,
  input  logic signed [SHAPED_BITS-1:0]   odd_i,
  input  logic signed [HALFBAND_BITS-1:0] even_q,
  input  logic signed [SHAPED_BITS-1:0]   odd_q,
  input  logic                            pair_flag,
  input  logic                            pair_first,
  output logic signed [HALFBAND_BITS-1:0] sample_i,
  output logic signed [HALFBAND_BITS-1:0] sample_q,
  output logic                            sample_flag,
  output logic                            sample_first
);

  logic toggle_half;
  logic toggle_seen;
  logic take_even;

  // ---------------------------------------------------------------------------
  // Phase of clk_dac against clk_half
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_half) begin
    if (!reset_half_n) begin
      toggle_half <= 1'b0;
    end else begin
      toggle_half <= !toggle_half;
    end
  end

  always_ff @(posedge clk_dac) begin
    if (!reset_dac_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_half;
    end
  end

  assign take_even = toggle_half != toggle_seen;

  // ---------------------------------------------------------------------------
  // Serializer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_dac) begin
    sample_i <= take_even ? even_i : HALFBAND_BITS'(odd_i);
    sample_q <= take_even ? even_q : HALFBAND_BITS'(odd_q);
  end

  always_ff @(posedge clk_dac) begin
    if (!reset_dac_n) begin
      sample_flag  <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_flag  <= take_even && pair_flag;
      sample_first <= take_even && pair_first;
    end
  end

endmodule
