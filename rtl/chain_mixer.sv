// ---------------------------------------------------------------------------
// chain_mixer.sv : complex mixer with rounding and saturation
// ---------------------------------------------------------------------------

module chain_mixer
  import chain_arith_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [20:0]                   interpolated_i_code,
  input  logic [20:0]                   interpolated_q_code,
  input  logic signed [13:0]            sine,
  input  logic signed [13:0]            cosine,
  input  logic                          sample_valid,
  output logic signed [OUTPUT_BITS-1:0] mixed_i,
  output logic signed [OUTPUT_BITS-1:0] mixed_q,
  output logic                          mixed_valid
);

  // Products fit 27 bits, since the sine and cosine stay below 8192. The
  // interpolated samples come as Booth codes of seven digits.
  localparam int PRODUCT_BITS = 27;
  localparam int SCALE_BITS   = 13;

  logic signed [PRODUCT_BITS-1:0] i_cosine;
  logic signed [PRODUCT_BITS-1:0] q_sine;
  logic signed [PRODUCT_BITS-1:0] i_sine;
  logic signed [PRODUCT_BITS-1:0] q_cosine;
  logic signed [PRODUCT_BITS:0]   sum_i;
  logic signed [PRODUCT_BITS:0]   sum_q;
  logic [2:1]                     valid_stage;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // The rounding constant rides in the first product of each output.
  chain_multiplier #(
    .A_WIDTH         (14),
    .DIGITS          (7),
    .ADDEND_WIDTH    (1),
    .ADDEND_SHIFT    (12),
    .CONSTANT        (longint'(1) << (SCALE_BITS - 1)),
    .SUM_WIDTH       (PRODUCT_BITS),
    .SHIFT           (0)
  ) u_i_cosine (
    .clk             (clk),
    .multiplicand    (cosine),
    .multiplier_code (interpolated_i_code),
    .addend          (1'b0),
    .product         (i_cosine)
  );

  chain_multiplier #(
    .A_WIDTH         (14),
    .DIGITS          (7),
    .ADDEND_WIDTH    (1),
    .ADDEND_SHIFT    (12),
    .CONSTANT        (0),
    .SUM_WIDTH       (PRODUCT_BITS),
    .SHIFT           (0)
  ) u_q_sine (
    .clk             (clk),
    .multiplicand    (sine),
    .multiplier_code (interpolated_q_code),
    .addend          (1'b0),
    .product         (q_sine)
  );

  chain_multiplier #(
    .A_WIDTH         (14),
    .DIGITS          (7),
    .ADDEND_WIDTH    (1),
    .ADDEND_SHIFT    (12),
    .CONSTANT        (longint'(1) << (SCALE_BITS - 1)),
    .SUM_WIDTH       (PRODUCT_BITS),
    .SHIFT           (0)
  ) u_i_sine (
    .clk             (clk),
    .multiplicand    (sine),
    .multiplier_code (interpolated_i_code),
    .addend          (1'b0),
    .product         (i_sine)
  );

  chain_multiplier #(
    .A_WIDTH         (14),
    .DIGITS          (7),
    .ADDEND_WIDTH    (1),
    .ADDEND_SHIFT    (12),
    .CONSTANT        (0),
    .SUM_WIDTH       (PRODUCT_BITS),
    .SHIFT           (0)
  ) u_q_cosine (
    .clk             (clk),
    .multiplicand    (cosine),
    .multiplier_code (interpolated_q_code),
    .addend          (1'b0),
    .product         (q_cosine)
  );

  // ---------------------------------------------------------------------------
  // Sums, rounding and saturation
  // ---------------------------------------------------------------------------

  function automatic logic signed [OUTPUT_BITS-1:0] saturate(input logic signed [PRODUCT_BITS:0] value);
    logic signed [PRODUCT_BITS:0] scaled;
    scaled = value >>> SCALE_BITS;
    if (scaled > (PRODUCT_BITS + 1)'(2047)) return 12'sd2047;
    if (scaled < -(PRODUCT_BITS + 1)'(2048)) return -12'sd2048;
    return scaled[OUTPUT_BITS-1:0];
  endfunction

  assign sum_i = (PRODUCT_BITS + 1)'(i_cosine) - (PRODUCT_BITS + 1)'(q_sine);
  assign sum_q = (PRODUCT_BITS + 1)'(i_sine) + (PRODUCT_BITS + 1)'(q_cosine);

  always_ff @(posedge clk) begin
    mixed_i <= saturate(sum_i);
    mixed_q <= saturate(sum_q);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_stage <= '0;
      mixed_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1], sample_valid};
      mixed_valid <= valid_stage[2];
    end
  end

endmodule
