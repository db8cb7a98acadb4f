// ---------------------------------------------------------------------------
// chain_fir.sv : transposed FIR phase with shift-and-add products
// ---------------------------------------------------------------------------

module chain_fir
  import chain_arith_pkg::*;
#(
  parameter int TOTAL_TAPS            = 21,
  parameter int COEF [TOTAL_TAPS]     = '{default: 0},
  parameter int PHASE                 = 0,
  parameter int STRIDE                = 2,
  parameter int IN_WIDTH              = 12,
  parameter int SCALE_BITS            = 10,
  parameter int OUT_WIDTH             = 13,
  parameter bit PRODUCT_REGISTER      = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  sample_in,
  output logic signed [OUT_WIDTH-1:0] sample_out
);

  localparam int     TAPS      = (TOTAL_TAPS - PHASE + STRIDE - 1) / STRIDE;
  localparam longint IN_BOUND  = longint'(1) << (IN_WIDTH - 1);
  localparam longint ROUNDING  = longint'(1) << (SCALE_BITS - 1);

  function automatic int coefficient(input int tap);
    return COEF[PHASE + STRIDE * tap];
  endfunction

  function automatic int magnitude(input int tap);
    return coefficient(tap) < 0 ? -coefficient(tap) : coefficient(tap);
  endfunction

  // First tap of this phase with the same odd part of its coefficient
  function automatic int first_alike(input int tap);
    int first;
    first = tap;
    for (int other = tap - 1; other >= 0; other--) begin
      if (odd_part(coefficient(other)) == odd_part(coefficient(tap))) first = other;
    end
    return first;
  endfunction

  // Largest magnitude held by the partial sum of taps from tap upwards
  function automatic longint tail_bound(input int tap);
    longint bound;
    bound = 0;
    for (int other = tap; other < TAPS; other++) begin
      bound = bound + longint'(magnitude(other)) * IN_BOUND;
    end
    return bound;
  endfunction

  localparam int SUM_WIDTH = signed_bits(tail_bound(0) + ROUNDING);

  // ---------------------------------------------------------------------------
  // Products, one per odd part of the coefficients
  // ---------------------------------------------------------------------------

  // With PRODUCT_REGISTER the products are registered, which adds one cycle
  // to the latency and leaves one addition on each accumulator path.
  for (genvar tap = 0; tap < TAPS; tap++) begin : coefficient_product
    if (first_alike(tap) == tap) begin : shared
      localparam int ODD   = odd_part(coefficient(tap));
      localparam int WIDTH = signed_bits(longint'(ODD) * IN_BOUND);

      logic signed [WIDTH-1:0] terms;
      logic signed [WIDTH-1:0] product;

      always_comb begin
        terms = '0;
        for (int position = 0; position < CSD_DIGITS; position++) begin
          if (csd_digit(ODD, position) > 0) terms = terms + (WIDTH'(sample_in) <<< position);
          if (csd_digit(ODD, position) < 0) terms = terms - (WIDTH'(sample_in) <<< position);
        end
      end

      if (PRODUCT_REGISTER) begin : registered
        always_ff @(posedge clk) begin
          product <= terms;
        end
      end else begin : direct
        assign product = terms;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators, the last tap first
  // ---------------------------------------------------------------------------

  for (genvar tap = 1; tap < TAPS; tap++) begin : stage
    localparam int WIDTH = signed_bits(tail_bound(tap));

    logic signed [WIDTH-1:0] term;
    logic signed [WIDTH-1:0] partial;
    logic signed [WIDTH-1:0] sum;

    if (coefficient(tap) < 0) begin : subtract
      assign term = -(WIDTH'(coefficient_product[first_alike(tap)].shared.product) <<< trailing_zeros(coefficient(tap)));
    end else begin : add
      assign term = WIDTH'(coefficient_product[first_alike(tap)].shared.product) <<< trailing_zeros(coefficient(tap));
    end

    if (tap == TAPS - 1) begin : last
      assign partial = term;
    end else begin : inner
      assign partial = WIDTH'(stage[tap + 1].sum) + term;
    end

    always_ff @(posedge clk) begin
      sum <= partial;
    end
  end

  // ---------------------------------------------------------------------------
  // Output tap with rounding
  // ---------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] first_term;

  if (coefficient(0) < 0) begin : output_subtract
    assign first_term = -(SUM_WIDTH'(coefficient_product[0].shared.product) <<< trailing_zeros(coefficient(0)));
  end else begin : output_add
    assign first_term = SUM_WIDTH'(coefficient_product[0].shared.product) <<< trailing_zeros(coefficient(0));
  end

  // The low bits only round, and the bound of the sum keeps the result
  // within OUT_WIDTH, so no saturation is built.
  always_ff @(posedge clk) begin
    sample_out <= OUT_WIDTH'((SUM_WIDTH'(stage[1].sum) + first_term + SUM_WIDTH'(ROUNDING)) >>> SCALE_BITS);
  end

endmodule
