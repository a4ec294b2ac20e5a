// Radix-4 digit selection for the engine. The estimate is the top 7 bits of
// 4w from both carry-save words (units of 1/16), compared with four constants
// taken from a row chosen by three bits of the divisor or of the partial root.
// Square root takes m1 and m2 from the row of S and m-1 and m0 from the row
// of S less one step, because its constants are tight at opposite ends of an
// interval, and forces its first digit from the radicand.
module dsu_digit_select (
  input  logic [6:0] sum_top,
  input  logic [6:0] carry_top,
  input  logic sqrt,
  input  logic first_step,
  input  logic early_step,
  input  logic [2:0] divisor_top,
  input  logic [4:0] root_top,
  input  logic [4:0] root_minus_top,
  output logic plus_two,
  output logic plus_one,
  output logic minus_one,
  output logic minus_two
);

  // interval of a partial root from its bits 2^-1 .. 2^-5
  function automatic logic [2:0] root_interval(input logic [4:0] root);
    if (root[4]) begin
      return 3'd7;
    end
    if (root[3]) begin
      return root[2:0];
    end
    return 3'd0;
  endfunction

  logic [4:0] root_below;
  logic [2:0] upper_row;
  logic [2:0] lower_row;

  // In the first two steps S is a multiple of 1/16, so one 2^-5 below S lands
  // in the interval under it. QM is 4^-j below S and serves from step 3 on.
  assign root_below = root_top - 5'd1;

  always_comb begin
    if (!sqrt) begin
      upper_row = divisor_top;
      lower_row = divisor_top;
    end else begin
      upper_row = root_interval(root_top);
      if (early_step) begin
        lower_row = root_interval(root_below);
      end else begin
        lower_row = root_interval(root_minus_top);
      end
    end
  end

  // selection constants in units of 1/16
  logic signed [6:0] limit_plus_two;
  logic signed [6:0] limit_plus_one;
  logic signed [6:0] limit_zero;
  logic signed [6:0] limit_minus_one;

  always_comb begin
    case (upper_row)
      3'd0: limit_plus_two = 7'sd12;
      3'd1: limit_plus_two = 7'sd14;
      3'd2: limit_plus_two = 7'sd15;
      3'd3: limit_plus_two = 7'sd16;
      3'd4: limit_plus_two = 7'sd18;
      3'd5: limit_plus_two = 7'sd20;
      3'd6: limit_plus_two = 7'sd20;
      default: limit_plus_two = 7'sd24;
    endcase
    case (upper_row)
      3'd0, 3'd1, 3'd2, 3'd3: limit_plus_one = 7'sd4;
      3'd4, 3'd5: limit_plus_one = 7'sd6;
      default: limit_plus_one = 7'sd8;
    endcase
    case (lower_row)
      3'd0: limit_zero = -7'sd4;
      3'd1, 3'd2, 3'd3, 3'd4: limit_zero = -7'sd6;
      default: limit_zero = -7'sd8;
    endcase
    case (lower_row)
      3'd0: limit_minus_one = -7'sd13;
      3'd1: limit_minus_one = -7'sd15;
      3'd2: limit_minus_one = -7'sd16;
      3'd3: limit_minus_one = -7'sd18;
      3'd4: limit_minus_one = -7'sd20;
      3'd5: limit_minus_one = -7'sd20;
      3'd6: limit_minus_one = -7'sd22;
      default: limit_minus_one = -7'sd23;
    endcase

    // First square-root digit: 2 from a radicand of 9/64 up, else 1. The
    // carry word is still zero, so the estimate is exact here.
    if (sqrt && first_step) begin
      limit_plus_two = 7'sd9;
      limit_plus_one = -7'sd62;
      limit_zero = -7'sd63;
      limit_minus_one = -7'sd64;
    end
  end

  // Only 4w in (-3.2, 3.2) occurs, so the 7-bit sum never wraps.
  logic signed [6:0] estimate;
  logic at_plus_two;
  logic at_plus_one;
  logic at_zero;
  logic at_minus_one;

  assign estimate = sum_top + carry_top;
  assign at_plus_two = estimate >= limit_plus_two;
  assign at_plus_one = estimate >= limit_plus_one;
  assign at_zero = estimate >= limit_zero;
  assign at_minus_one = estimate >= limit_minus_one;

  assign plus_two = at_plus_two;
  assign plus_one = at_plus_one & !at_plus_two;
  assign minus_one = at_minus_one & !at_zero;
  assign minus_two = !at_minus_one;

endmodule
