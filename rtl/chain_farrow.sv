// ---------------------------------------------------------------------------
// chain_farrow.sv : Farrow fractional delay with Horner evaluation in mu
// ---------------------------------------------------------------------------

module chain_farrow
  import chain_arith_pkg::*;
  import chain_coef_pkg::*;
#(
  parameter int TAPS = 6
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic signed [HALFBAND_BITS-1:0] delayed_i,
  input  logic signed [HALFBAND_BITS-1:0] delayed_q,
  input  logic                            delayed_first,
  input  logic [7:0]                      frame_fraction,
  output logic [20:0]                     interpolated_i_code,
  output logic [20:0]                     interpolated_q_code,
  output logic                            frequency_load_low,
  output logic                            frequency_load_high
);

  localparam longint INPUT_BOUND = longint'(1) << (HALFBAND_BITS - 1);
  localparam longint ROUNDING    = longint'(1) << (FARROW_SCALE_BITS - 1);
  localparam int     FRACTION    = 8;
  localparam int     DIGITS      = 5;

  // CSD digits no further apart than PAIR_SPAN are taken as one term of a
  // shared multiple (2^k +- 1) * z, so every product needs at most three
  // terms for any tap count from 4 to 8.
  localparam int PAIR_SPAN    = 4;
  localparam int BASES        = 2 * PAIR_SPAN - 1;
  localparam int MAX_TERMS    = 3;
  localparam int COEFFICIENTS = FARROW_BRANCHES * TAPS;
  localparam int TERM_BITS    = 32;

  // ---------------------------------------------------------------------------
  // Constant functions
  // ---------------------------------------------------------------------------

  function automatic int coefficient(input int branch, input int tap);
    return farrow_coef(TAPS, branch, tap);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // Base multiples: 1, then 2^k - 1 and 2^k + 1 for k = 2 .. PAIR_SPAN
  function automatic int base_value(input int base);
    if (base == 0) return 1;
    return (1 << (2 + (base - 1) / 2)) + ((base - 1) % 2 == 0 ? -1 : 1);
  endfunction

  function automatic int base_index(input int value);
    int index;
    index = 0;
    for (int base = 0; base < BASES; base++) begin
      if (base_value(base) == value) index = base;
    end
    return index;
  endfunction

  // Terms of a positive odd constant: field 0 gives the base value, 1 the
  // shift, 2 the sign and 3 the number of terms. A pair of digits d1 (low)
  // and d2 (high) makes d2 * (2^k + 1) if they agree, else d2 * (2^k - 1).
  function automatic int term_field(input int value, input int term, input int field);
    int count;
    int result;
    int digit;
    int pending;
    int pending_position;
    int pending_digit;
    count   = 0;
    result  = 0;
    pending = 0;
    pending_position = 0;
    pending_digit    = 0;
    for (int position = 0; position <= CSD_DIGITS; position++) begin
      digit = position < CSD_DIGITS ? csd_digit(value, position) : 0;
      if (pending != 0 && (digit != 0 || position == CSD_DIGITS)) begin
        if (digit != 0 && position - pending_position <= PAIR_SPAN) begin
          if (count == term) begin
            result = field == 0 ? (1 << (position - pending_position)) + digit * pending_digit
                   : field == 1 ? pending_position
                   : digit;
          end
          count   = count + 1;
          pending = 0;
          digit   = 0;
        end else begin
          if (count == term) begin
            result = field == 0 ? 1 : field == 1 ? pending_position : pending_digit;
          end
          count   = count + 1;
          pending = 0;
        end
      end
      if (digit != 0) begin
        pending          = 1;
        pending_position = position;
        pending_digit    = digit;
      end
    end
    return field == 3 ? count : result;
  endfunction

  function automatic int base_used(input int base);
    int used;
    int value;
    used = 0;
    for (int branch = 0; branch < FARROW_BRANCHES; branch++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        value = odd_part(coefficient(branch, tap));
        for (int term = 0; term < term_field(value, 0, 3); term++) begin
          if (term_field(value, term, 0) == base_value(base)) used = 1;
        end
      end
    end
    return used;
  endfunction

  // Products are shared by every coefficient with the same odd part.
  function automatic int product_index(input int branch, input int tap);
    int index;
    index = branch * TAPS + tap;
    for (int other = COEFFICIENTS - 1; other >= 0; other--) begin
      if (odd_part(coefficient(other / TAPS, other % TAPS)) == odd_part(coefficient(branch, tap))) index = other;
    end
    return index;
  endfunction

  function automatic longint tail_bound(input int branch, input int tap);
    longint bound;
    bound = 0;
    for (int other = tap; other < TAPS; other++) begin
      bound = bound + longint'(magnitude(coefficient(branch, other))) * INPUT_BOUND;
    end
    return bound;
  endfunction

  function automatic longint branch_bound(input int branch);
    return (tail_bound(branch, 0) + ROUNDING) >> FARROW_SCALE_BITS;
  endfunction

  // Horner step 1 takes branch 3 and 2, step 2 branch 1, step 3 branch 0.
  function automatic longint step_bound(input int step);
    longint bound;
    bound = branch_bound(3);
    for (int index = 1; index <= step; index++) begin
      bound = bound * ((1 << FRACTION) - 1) + (branch_bound(3 - index) << FRACTION);
      if (index < step) bound = (bound >> FRACTION) + 1;
    end
    return bound;
  endfunction

  localparam int BRANCH_WIDTH [FARROW_BRANCHES] = '{signed_bits(branch_bound(0)), signed_bits(branch_bound(1)),
                                                    signed_bits(branch_bound(2)), signed_bits(branch_bound(3))};
  // The gain from the mapper output through the shaping, half-band and
  // Farrow filters is below 1.77 for every fraction and output phase, so the
  // interpolated sample stays within 3700 and sat14 never acts. The last
  // step is therefore built 14 bits wide.
  localparam int STEP_SUM [4] = '{0, signed_bits(step_bound(1)), signed_bits(step_bound(2)), 14 + FRACTION};

  // ---------------------------------------------------------------------------
  // Frame start marker and fraction
  // ---------------------------------------------------------------------------

  // The fraction of each Horner step changes at the stage that holds the
  // first sample of a frame, so the marker travels beside the samples. The
  // fraction is held as its Booth code; the top digit of an unsigned 8-bit
  // value can only be 0 or 1, so only its one bit is stored.
  logic [7:2]          first_stage;
  logic [3*DIGITS-3:0] fraction_code;
  logic [3*DIGITS-3:0] fraction [1:3];

  assign fraction_code = (3 * DIGITS - 2)'(booth_code(32'(frame_fraction), DIGITS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= '0;
      fraction    <= '{default: '0};
    end else begin
      first_stage <= {first_stage[6:2], delayed_first};
      if (first_stage[3]) fraction[1] <= fraction_code;
      if (first_stage[5]) fraction[2] <= fraction_code;
      if (first_stage[7]) fraction[3] <= fraction_code;
    end
  end

  assign frequency_load_low  = first_stage[5];
  assign frequency_load_high = first_stage[6];

  // ---------------------------------------------------------------------------
  // Filter and interpolation, I and Q alike
  // ---------------------------------------------------------------------------

  logic signed [HALFBAND_BITS-1:0] component_in  [2];
  logic [20:0]                     component_out [2];

  assign component_in[0]     = delayed_i;
  assign component_in[1]     = delayed_q;
  assign interpolated_i_code = component_out[0];
  assign interpolated_q_code = component_out[1];

  for (genvar component = 0; component < 2; component++) begin : part

    // Shared multiples of the input
    for (genvar base = 0; base < BASES; base++) begin : multiple
      if (base_used(base) != 0) begin : used
        localparam int WIDTH = signed_bits(longint'(base_value(base)) * INPUT_BOUND);
        localparam int SPAN  = 2 + (base - 1) / 2;

        logic signed [WIDTH-1:0] value;

        always_ff @(posedge clk) begin
          if (base == 0) begin
            value <= WIDTH'(component_in[component]);
          end else if ((base - 1) % 2 != 0) begin
            value <= (WIDTH'(component_in[component]) <<< SPAN) + WIDTH'(component_in[component]);
          end else begin
            value <= (WIDTH'(component_in[component]) <<< SPAN) - WIDTH'(component_in[component]);
          end
        end
      end
    end

    // Products of the odd coefficient parts
    for (genvar index = 0; index < COEFFICIENTS; index++) begin : product
      localparam int ODD = odd_part(coefficient(index / TAPS, index % TAPS));

      if (ODD != 0 && product_index(index / TAPS, index % TAPS) == index) begin : used
        localparam int WIDTH = signed_bits(longint'(ODD) * INPUT_BOUND);

        logic signed [WIDTH-1:0] terms [MAX_TERMS];
        logic signed [WIDTH-1:0] value;

        for (genvar term = 0; term < MAX_TERMS; term++) begin : shifted
          localparam int BASE  = base_index(term_field(ODD, term, 0));
          localparam int SHIFT = term_field(ODD, term, 1);

          if (term >= term_field(ODD, 0, 3)) begin : unused_term
            assign terms[term] = '0;
          end else if (term_field(ODD, term, 2) < 0) begin : negative
            assign terms[term] = -(WIDTH'(multiple[BASE].used.value) <<< SHIFT);
          end else begin : positive
            assign terms[term] = WIDTH'(multiple[BASE].used.value) <<< SHIFT;
          end
        end

        always_ff @(posedge clk) begin
          value <= terms[0] + terms[1] + terms[2];
        end
      end
    end

    // Transposed branches
    for (genvar branch = 0; branch < FARROW_BRANCHES; branch++) begin : filter
      localparam int OUT_WIDTH = BRANCH_WIDTH[branch];

      logic signed [TERM_BITS-1:0] term [TAPS];

      for (genvar tap = 0; tap < TAPS; tap++) begin : weighted
        localparam int VALUE = coefficient(branch, tap);
        localparam int INDEX = product_index(branch, tap);

        if (VALUE == 0) begin : zero
          assign term[tap] = '0;
        end else if (VALUE < 0) begin : negative
          assign term[tap] = -(TERM_BITS'(product[INDEX].used.value) <<< trailing_zeros(VALUE));
        end else begin : positive
          assign term[tap] = TERM_BITS'(product[INDEX].used.value) <<< trailing_zeros(VALUE);
        end
      end

      for (genvar tap = 1; tap < TAPS; tap++) begin : stage
        if (tail_bound(branch, tap) != 0) begin : used
          localparam int WIDTH = signed_bits(tail_bound(branch, tap));

          logic signed [WIDTH-1:0] partial;
          logic signed [WIDTH-1:0] sum;

          if (tap == TAPS - 1 || tail_bound(branch, tap + 1) == 0) begin : last
            assign partial = WIDTH'(term[tap]);
          end else begin : inner
            assign partial = WIDTH'(stage[tap + 1].used.sum) + WIDTH'(term[tap]);
          end

          always_ff @(posedge clk) begin
            sum <= partial;
          end
        end
      end

      logic signed [OUT_WIDTH-1:0] value;

      always_ff @(posedge clk) begin
        value <= OUT_WIDTH'((TERM_BITS'(stage[1].used.sum) + term[0] + TERM_BITS'(ROUNDING)) >>> FARROW_SCALE_BITS);
      end
    end

    // Horner evaluation in mu
    logic signed [BRANCH_WIDTH[1]-1:0]      branch1_delay [1:2];
    logic signed [BRANCH_WIDTH[0]-1:0]      branch0_delay [1:4];
    logic signed [STEP_SUM[1]-FRACTION-1:0] step1;
    logic signed [STEP_SUM[2]-FRACTION-1:0] step2;
    logic signed [STEP_SUM[3]-FRACTION-1:0] step3;

    always_ff @(posedge clk) begin
      branch1_delay <= '{filter[1].value, branch1_delay[1]};
      branch0_delay <= '{filter[0].value, branch0_delay[1], branch0_delay[2], branch0_delay[3]};
    end

    chain_multiplier #(
      .A_WIDTH         (BRANCH_WIDTH[3]),
      .DIGITS          (DIGITS),
      .ADDEND_WIDTH    (BRANCH_WIDTH[2]),
      .ADDEND_SHIFT    (FRACTION),
      .CONSTANT        (0),
      .SUM_WIDTH       (STEP_SUM[1]),
      .SHIFT           (FRACTION)
    ) u_step1 (
      .clk             (clk),
      .multiplicand    (filter[3].value),
      .multiplier_code ({2'b00, fraction[1]}),
      .addend          (filter[2].value),
      .product         (step1)
    );

    chain_multiplier #(
      .A_WIDTH         (STEP_SUM[1] - FRACTION),
      .DIGITS          (DIGITS),
      .ADDEND_WIDTH    (BRANCH_WIDTH[1]),
      .ADDEND_SHIFT    (FRACTION),
      .CONSTANT        (0),
      .SUM_WIDTH       (STEP_SUM[2]),
      .SHIFT           (FRACTION)
    ) u_step2 (
      .clk             (clk),
      .multiplicand    (step1),
      .multiplier_code ({2'b00, fraction[2]}),
      .addend          (branch1_delay[2]),
      .product         (step2)
    );

    chain_multiplier #(
      .A_WIDTH         (STEP_SUM[2] - FRACTION),
      .DIGITS          (DIGITS),
      .ADDEND_WIDTH    (BRANCH_WIDTH[0]),
      .ADDEND_SHIFT    (FRACTION),
      .CONSTANT        (0),
      .SUM_WIDTH       (STEP_SUM[3]),
      .SHIFT           (FRACTION)
    ) u_step3 (
      .clk             (clk),
      .multiplicand    (step2),
      .multiplier_code ({2'b00, fraction[3]}),
      .addend          (branch0_delay[4]),
      .product         (step3)
    );

    // Interpolated sample as the Booth code that the mixer takes
    always_ff @(posedge clk) begin
      component_out[component] <= 21'(booth_code(32'(step3), 7));
    end

  end

endmodule
