// Pre-normalizer shared by the tile's engines. The first stage unpacks both
// operands by format, checks NaN-boxing and classifies them, and counts the
// leading zeros of subnormal fractions. The second stage normalizes, forms the
// result exponent and the engine's starting residual, and settles every
// special case (reserved codes, NaN, zero, infinity, x/0, negative radicand)
// as a finished result that never goes to an engine.
module dsu_prenorm
  import dsu_pkg::*;
  import dsu_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [1:0] in_op,
  input  logic [1:0] in_fmt,
  input  logic [2:0] in_rm,

  output logic out_valid,
  output logic [ENTRY_BITS-1:0] out_entry,
  output logic out_special,
  output dsu_operands_t out_operands,
  output dsu_result_t out_result
);

  typedef struct packed {
    logic sign;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [5:0] leading_zeros;
    logic zero;
    logic subnormal;
    logic infinity;
    logic nan;
    logic signaling;
  } unpacked_t;

  // Fractions sit at the top of 52 bits for every format, and an operand
  // that is not NaN-boxed reads as a quiet NaN.
  function automatic unpacked_t unpack(input logic [63:0] value, input logic [1:0] fmt);
    unpacked_t operand;
    logic boxed;
    logic exponent_max;
    logic fraction_zero;

    case (fmt)
      FMT_S: begin
        boxed = &value[63:32];
        operand.sign = value[31];
        operand.exponent = {3'b000, value[30:23]};
        operand.fraction = {value[22:0], 29'd0};
        exponent_max = &value[30:23];
      end
      FMT_H: begin
        boxed = &value[63:16];
        operand.sign = value[15];
        operand.exponent = {6'b000000, value[14:10]};
        operand.fraction = {value[9:0], 42'd0};
        exponent_max = &value[14:10];
      end
      default: begin
        boxed = 1'b1;
        operand.sign = value[63];
        operand.exponent = value[62:52];
        operand.fraction = value[51:0];
        exponent_max = &value[62:52];
      end
    endcase

    fraction_zero = operand.fraction == '0;
    operand.zero = boxed & (operand.exponent == '0) & fraction_zero;
    operand.subnormal = boxed & (operand.exponent == '0) & !fraction_zero;
    operand.infinity = boxed & exponent_max & fraction_zero;
    operand.nan = !boxed | (exponent_max & !fraction_zero);
    operand.signaling = boxed & exponent_max & !fraction_zero & !operand.fraction[51];

    operand.leading_zeros = 6'd0;
    for (int i = 0; i < 52; i++) begin
      if (operand.fraction[i]) begin
        operand.leading_zeros = 6'(51 - i);
      end
    end
    return operand;
  endfunction

  // stage 1
  unpacked_t stage_a;
  unpacked_t stage_b;
  logic stage_valid;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic stage_sqrt;
  logic [1:0] stage_fmt;
  logic [2:0] stage_rm;
  logic stage_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= in_entry;
    stage_a <= unpack(in_a, in_fmt);
    stage_b <= unpack(in_b, in_fmt);
    stage_sqrt <= in_op[0];
    stage_fmt <= in_fmt;
    stage_rm <= in_rm;
    stage_reserved <= in_op[1] | (in_fmt == 2'd3) | (in_rm > RM_RMM);
  end

  // stage 2: normalize
  logic signed [EXP_BITS-1:0] bias;
  logic signed [EXP_BITS-1:0] exponent_a;
  logic signed [EXP_BITS-1:0] exponent_b;
  logic [51:0] fraction_a;
  logic [51:0] fraction_b;

  always_comb begin
    case (stage_fmt)
      FMT_S: bias = 13'sd127;
      FMT_H: bias = 13'sd15;
      default: bias = 13'sd1023;
    endcase
  end

  // A subnormal's leading one moves to the hidden position, and its exponent
  // field reads as minus the number of leading zeros.
  always_comb begin
    if (stage_a.subnormal) begin
      exponent_a = -$signed({7'd0, stage_a.leading_zeros});
      fraction_a = stage_a.fraction << (stage_a.leading_zeros + 6'd1);
    end else begin
      exponent_a = $signed({2'b00, stage_a.exponent});
      fraction_a = stage_a.fraction;
    end
    if (stage_b.subnormal) begin
      exponent_b = -$signed({7'd0, stage_b.leading_zeros});
      fraction_b = stage_b.fraction << (stage_b.leading_zeros + 6'd1);
    end else begin
      exponent_b = $signed({2'b00, stage_b.exponent});
      fraction_b = stage_b.fraction;
    end
  end

  // Exponent and starting residual. Division starts from x/8. Square root
  // makes the unbiased exponent even and starts from x/16 (even) or x/8
  // (odd, radicand doubled); the bias is odd, so an even field means an odd
  // unbiased exponent.
  logic signed [EXP_BITS-1:0] sqrt_sum;
  logic odd_exponent;

  assign sqrt_sum = exponent_a + bias;
  assign odd_exponent = !exponent_a[0];

  always_comb begin
    out_operands.sqrt = stage_sqrt;
    out_operands.fmt = stage_fmt;
    out_operands.rm = stage_rm;
    out_operands.divisor = fraction_b;
    if (stage_sqrt) begin
      out_operands.sign = stage_a.sign;
      out_operands.exponent = sqrt_sum >>> 1;
      if (odd_exponent) begin
        out_operands.residual = {1'b1, fraction_a, 1'b0};
      end else begin
        out_operands.residual = {1'b0, 1'b1, fraction_a};
      end
    end else begin
      out_operands.sign = stage_a.sign ^ stage_b.sign;
      out_operands.exponent = exponent_a - exponent_b + bias;
      out_operands.residual = {1'b1, fraction_a, 1'b0};
    end
  end

  // special results
  typedef enum logic [2:0] {
    SPECIAL_NONE,
    SPECIAL_NAN,
    SPECIAL_ZERO,
    SPECIAL_INFINITY,
    SPECIAL_RESERVED
  } special_t;

  special_t special;
  logic invalid;
  logic divide_by_zero;
  logic result_sign;

  always_comb begin
    special = SPECIAL_NONE;
    invalid = 1'b0;
    divide_by_zero = 1'b0;
    result_sign = out_operands.sign;
    if (stage_reserved) begin
      special = SPECIAL_RESERVED;
      invalid = 1'b1;
    end else if (stage_sqrt) begin
      if (stage_a.nan) begin
        special = SPECIAL_NAN;
        invalid = stage_a.signaling;
      end else if (stage_a.zero) begin
        special = SPECIAL_ZERO;
      end else if (stage_a.sign) begin
        special = SPECIAL_NAN;
        invalid = 1'b1;
      end else if (stage_a.infinity) begin
        special = SPECIAL_INFINITY;
      end
    end else begin
      if (stage_a.nan | stage_b.nan) begin
        special = SPECIAL_NAN;
        invalid = stage_a.signaling | stage_b.signaling;
      end else if ((stage_a.zero & stage_b.zero) | (stage_a.infinity & stage_b.infinity)) begin
        special = SPECIAL_NAN;
        invalid = 1'b1;
      end else if (stage_a.infinity) begin
        special = SPECIAL_INFINITY;
      end else if (stage_b.zero) begin
        special = SPECIAL_INFINITY;
        divide_by_zero = 1'b1;
      end else if (stage_a.zero | stage_b.infinity) begin
        special = SPECIAL_ZERO;
      end
    end
  end

  // pack in the element's format, NaN-boxed
  logic [63:0] value;

  always_comb begin
    case (stage_fmt)
      FMT_S: begin
        case (special)
          SPECIAL_NAN: value = 64'hFFFF_FFFF_7FC0_0000;
          SPECIAL_INFINITY: value = {32'hFFFF_FFFF, result_sign, 31'h7F80_0000};
          default: value = {32'hFFFF_FFFF, result_sign, 31'd0};
        endcase
      end
      FMT_H: begin
        case (special)
          SPECIAL_NAN: value = 64'hFFFF_FFFF_FFFF_7E00;
          SPECIAL_INFINITY: value = {48'hFFFF_FFFF_FFFF, result_sign, 15'h7C00};
          default: value = {48'hFFFF_FFFF_FFFF, result_sign, 15'd0};
        endcase
      end
      default: begin
        case (special)
          SPECIAL_NAN: value = 64'h7FF8_0000_0000_0000;
          SPECIAL_INFINITY: value = {result_sign, 63'h7FF0_0000_0000_0000};
          default: value = {result_sign, 63'd0};
        endcase
      end
    endcase
    if (special == SPECIAL_RESERVED) begin
      value = 64'h7FF8_0000_0000_0000;
    end
  end

  assign out_valid = stage_valid;
  assign out_entry = stage_entry;
  assign out_special = special != SPECIAL_NONE;
  assign out_result.value = value;
  assign out_result.flags = {invalid, divide_by_zero, 3'b000};

endmodule
