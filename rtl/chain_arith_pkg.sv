// ---------------------------------------------------------------------------
// chain_arith_pkg.sv : word widths and shift-and-add helpers of the chain
// ---------------------------------------------------------------------------

package chain_arith_pkg;

  import chain_coef_pkg::*;

  // Digits of a canonic signed digit form
  localparam int CSD_DIGITS = 16;

  // Digit of a constant at one bit position, -1, 0 or +1
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest  = value < 0 ? -value : value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
        rest  = rest - digit;
      end
      rest = rest / 2;
    end
    return value < 0 ? -digit : digit;
  endfunction

  // Power of two and odd part of a constant
  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value != 0 && value % (2 << count) == 0) count++;
    return count;
  endfunction

  function automatic int odd_part(input int value);
    return (value < 0 ? -value : value) >> trailing_zeros(value);
  endfunction

  // Width of a signed word that holds every value of magnitude up to bound
  function automatic int signed_bits(input longint bound);
    return $clog2(bound + 1) + 1;
  endfunction

  // Width of a rounded filter output, from the sum of its coefficient magnitudes
  function automatic int filter_bits(input longint coef_sum, input int in_width, input int scale_bits);
    return signed_bits((coef_sum << (in_width - 1)) + (longint'(1) << (scale_bits - 1))) - scale_bits;
  endfunction

  function automatic longint rrc_phase_sum(input int phase);
    longint sum;
    sum = 0;
    for (int tap = phase; tap < RRC_TAPS; tap += 2) begin
      sum = sum + (RRC_COEF[tap] < 0 ? -longint'(RRC_COEF[tap]) : longint'(RRC_COEF[tap]));
    end
    return sum;
  endfunction

  // Radix-4 Booth digits of a signed word, three bits a digit: negative,
  // two and one, the lowest digit first
  function automatic logic [47:0] booth_code(input logic signed [31:0] value, input int digits);
    logic [32:0] window;
    logic [47:0] code;
    window = {value, 1'b0};
    code   = '0;
    for (int digit = 0; digit < digits; digit++) begin
      code[3*digit]   = window[2*digit+1] ^ window[2*digit];
      code[3*digit+1] = (window[2*digit+2] && !window[2*digit+1] && !window[2*digit])
                     || (!window[2*digit+2] && window[2*digit+1] && window[2*digit]);
      code[3*digit+2] = window[2*digit+2];
    end
    return code;
  endfunction

  function automatic int larger(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample widths along the chain
  // ---------------------------------------------------------------------------

  // The shaping output is sized from its coefficient sums, so its sat14 can
  // never act and is not built. The shaping and half-band filters together
  // have a gain of at most 1.766 from the 12-bit symbols, so the half-band
  // output stays within 3618 and fits the same 13 bits.
  localparam int SYMBOL_BITS   = 12;
  localparam int SHAPED_BITS   = larger(filter_bits(rrc_phase_sum(0), SYMBOL_BITS, RRC_SCALE_BITS),
                                        filter_bits(rrc_phase_sum(1), SYMBOL_BITS, RRC_SCALE_BITS));
  localparam int HALFBAND_BITS = SHAPED_BITS;
  localparam int OUTPUT_BITS   = 12;

endpackage
