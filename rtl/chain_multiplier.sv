// ---------------------------------------------------------------------------
// chain_multiplier.sv : two-stage radix-4 Booth multiplier with addend
// ---------------------------------------------------------------------------

module chain_multiplier
  import chain_arith_pkg::*;
#(
  parameter int     A_WIDTH      = 16,
  parameter int     DIGITS       = 5,
  parameter int     ADDEND_WIDTH = 16,
  parameter int     ADDEND_SHIFT = 8,
  parameter longint CONSTANT     = 0,
  parameter int     SUM_WIDTH    = 26,
  parameter int     SHIFT        = 8
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         multiplicand,
  input  logic [3*DIGITS-1:0]               multiplier_code,
  input  logic signed [ADDEND_WIDTH-1:0]    addend,
  output logic signed [SUM_WIDTH-SHIFT-1:0] product
);

  // The result is multiplicand * multiplier + addend * 2^ADDEND_SHIFT +
  // CONSTANT, shifted right by SHIFT. The multiplier comes as its Booth
  // code from a register, so no encoding lies on the partial product path.
  // The partial products are added three to a group in the first stage, and
  // the addend and CONSTANT join the last group, so CONSTANT must be a
  // multiple of that group's weight.
  localparam int GROUPS = (DIGITS + 3) / 3;

  function automatic int group_shift(input int group);
    int shift;
    shift = 6 * group;
    if (group == GROUPS - 1 && ADDEND_SHIFT < shift) shift = ADDEND_SHIFT;
    return shift;
  endfunction

  // Magnitude bound of one group, scaled down by its weight
  function automatic longint group_bound(input int group);
    longint bound;
    bound = 0;
    for (int digit = 3 * group; digit < 3 * group + 3 && digit < DIGITS; digit++) begin
      bound = bound + (longint'(1) << (A_WIDTH + 2 * digit));
    end
    if (group == GROUPS - 1) begin
      bound = bound + (longint'(1) << (ADDEND_WIDTH - 1 + ADDEND_SHIFT));
      bound = bound + (CONSTANT < 0 ? -CONSTANT : CONSTANT);
    end
    return bound >> group_shift(group);
  endfunction

  function automatic int group_width(input int group);
    int width;
    width = signed_bits(group_bound(group));
    return width < SUM_WIDTH - group_shift(group) ? width : SUM_WIDTH - group_shift(group);
  endfunction

  logic [DIGITS-1:0]           one;
  logic [DIGITS-1:0]           two;
  logic [DIGITS-1:0]           negative;
  logic signed [SUM_WIDTH-1:0] weighted [GROUPS];
  logic signed [SUM_WIDTH-1:0] total;

  // ---------------------------------------------------------------------------
  // Booth digits
  // ---------------------------------------------------------------------------

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    assign one[digit]      = multiplier_code[3*digit];
    assign two[digit]      = multiplier_code[3*digit+1];
    assign negative[digit] = multiplier_code[3*digit+2];
  end

  // ---------------------------------------------------------------------------
  // Partial products in groups of three
  // ---------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : partial
    localparam int WIDTH = group_width(group);

    logic signed [SUM_WIDTH-1:0] terms;
    logic signed [WIDTH-1:0]     sum;

    always_comb begin
      logic signed [SUM_WIDTH-1:0] selected;
      terms = '0;
      for (int digit = 3 * group; digit < 3 * group + 3 && digit < DIGITS; digit++) begin
        selected = '0;
        if (one[digit]) selected = SUM_WIDTH'(multiplicand);
        if (two[digit]) selected = SUM_WIDTH'(multiplicand) <<< 1;
        if (negative[digit]) selected = ~selected;
        terms = terms + (selected <<< (2 * digit)) + (SUM_WIDTH'(negative[digit]) << (2 * digit));
      end
      if (group == GROUPS - 1) begin
        terms = terms + (SUM_WIDTH'(addend) <<< ADDEND_SHIFT) + SUM_WIDTH'(CONSTANT);
      end
    end

    always_ff @(posedge clk) begin
      sum <= WIDTH'(terms >>> group_shift(group));
    end

    assign weighted[group] = SUM_WIDTH'(sum) <<< group_shift(group);
  end

  // ---------------------------------------------------------------------------
  // Final sum
  // ---------------------------------------------------------------------------

  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + weighted[group];
    end
  end

  always_ff @(posedge clk) begin
    product <= total[SUM_WIDTH-1:SHIFT];
  end

endmodule
