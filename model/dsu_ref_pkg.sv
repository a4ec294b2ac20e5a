// Reference model of the block's arithmetic: IEEE 754 divide and square root
// in binary64, binary32 and binary16 with the RISC-V conventions. Everything
// is exact integer arithmetic, so the model runs alike in every simulator and
// needs no real numbers or DPI.
package dsu_ref_pkg;

  // request codes
  localparam logic [1:0] REF_OP_DIV = 2'd0;
  localparam logic [1:0] REF_OP_SQRT = 2'd1;
  localparam logic [1:0] REF_FMT_S = 2'd0;
  localparam logic [1:0] REF_FMT_D = 2'd1;
  localparam logic [1:0] REF_FMT_H = 2'd2;
  localparam logic [2:0] REF_RM_RNE = 3'd0;
  localparam logic [2:0] REF_RM_RTZ = 3'd1;
  localparam logic [2:0] REF_RM_RDN = 3'd2;
  localparam logic [2:0] REF_RM_RUP = 3'd3;
  localparam logic [2:0] REF_RM_RMM = 3'd4;

  // fflags, NV in bit 4 down to NX in bit 0
  localparam logic [4:0] REF_NV = 5'b10000;
  localparam logic [4:0] REF_DZ = 5'b01000;
  localparam logic [4:0] REF_OF = 5'b00100;
  localparam logic [4:0] REF_UF = 5'b00010;
  localparam logic [4:0] REF_NX = 5'b00001;

  // operand classes
  localparam logic [2:0] REF_CLASS_ZERO = 3'd0;
  localparam logic [2:0] REF_CLASS_SUBNORMAL = 3'd1;
  localparam logic [2:0] REF_CLASS_NORMAL = 3'd2;
  localparam logic [2:0] REF_CLASS_INF = 3'd3;
  localparam logic [2:0] REF_CLASS_QNAN = 3'd4;
  localparam logic [2:0] REF_CLASS_SNAN = 3'd5;

  localparam logic [63:0] REF_NAN_D = 64'h7FF8000000000000;

  // Significands are held with their leading one at this bit in every format.
  localparam int REF_SIG_TOP = 52;

  // Quotient bits below the binary point, and half the left shift of the
  // radicand. Both give at least 56 significant bits, three more than
  // binary64 keeps, ahead of the sticky bit.
  localparam int REF_DIV_EXTRA = 56;
  localparam int REF_SQRT_HALF_SHIFT = 30;

  // reserved op, fmt or rm
  function automatic logic dsu_ref_is_reserved(input logic [1:0] op, input logic [1:0] fmt, input logic [2:0] rm);
    return !(op inside {REF_OP_DIV, REF_OP_SQRT}) || !(fmt inside {REF_FMT_S, REF_FMT_D, REF_FMT_H}) || rm > REF_RM_RMM;
  endfunction

  // stored significand bits of a format
  function automatic int dsu_ref_mantissa_bits(input logic [1:0] fmt);
    case (fmt)
      REF_FMT_S: return 23;
      REF_FMT_H: return 10;
      default: return 52;
    endcase
  endfunction

  // exponent field width of a format
  function automatic int dsu_ref_exponent_bits(input logic [1:0] fmt);
    case (fmt)
      REF_FMT_S: return 8;
      REF_FMT_H: return 5;
      default: return 11;
    endcase
  endfunction

  // canonical NaN, NaN-boxed
  function automatic logic [63:0] dsu_ref_canonical_nan(input logic [1:0] fmt);
    case (fmt)
      REF_FMT_S: return 64'hFFFFFFFF_7FC00000;
      REF_FMT_H: return 64'hFFFFFFFF_FFFF7E00;
      default: return REF_NAN_D;
    endcase
  endfunction

  // NaN-box a narrow value
  function automatic logic [63:0] dsu_ref_box(input logic [1:0] fmt, input logic [63:0] value);
    case (fmt)
      REF_FMT_S: return {32'hFFFFFFFF, value[31:0]};
      REF_FMT_H: return {48'hFFFFFFFF_FFFF, value[15:0]};
      default: return value;
    endcase
  endfunction

  // operand bits as read, zero-extended
  // A narrow operand that is not NaN-boxed reads as the canonical NaN.
  function automatic logic [63:0] dsu_ref_unbox(input logic [1:0] fmt, input logic [63:0] operand);
    case (fmt)
      REF_FMT_S: return (&operand[63:32]) ? {32'd0, operand[31:0]} : 64'h7FC00000;
      REF_FMT_H: return (&operand[63:16]) ? {48'd0, operand[15:0]} : 64'h7E00;
      default: return operand;
    endcase
  endfunction

  // sign of an unboxed operand
  function automatic logic dsu_ref_sign(input logic [1:0] fmt, input logic [63:0] raw);
    return raw[dsu_ref_exponent_bits(fmt) + dsu_ref_mantissa_bits(fmt)];
  endfunction

  // class of an unboxed operand
  function automatic logic [2:0] dsu_ref_class(input logic [1:0] fmt, input logic [63:0] raw);
    int mantissa_bits;
    logic [63:0] exponent;
    logic [63:0] exponent_max;
    logic [63:0] mantissa;

    mantissa_bits = dsu_ref_mantissa_bits(fmt);
    exponent_max = (64'd1 << dsu_ref_exponent_bits(fmt)) - 64'd1;
    exponent = (raw >> mantissa_bits) & exponent_max;
    mantissa = raw & ((64'd1 << mantissa_bits) - 64'd1);

    if (exponent == exponent_max) begin
      if (mantissa == 64'd0)
        return REF_CLASS_INF;
      if (mantissa[mantissa_bits - 1])
        return REF_CLASS_QNAN;
      return REF_CLASS_SNAN;
    end
    if (exponent == 64'd0) begin
      if (mantissa == 64'd0)
        return REF_CLASS_ZERO;
      return REF_CLASS_SUBNORMAL;
    end
    return REF_CLASS_NORMAL;
  endfunction

  // element skips the engines
  // Reserved codes, NaN, infinity and zero operands, and a negative radicand
  // are resolved without iterations. Square root looks at a alone.
  function automatic logic dsu_ref_is_special(input logic [1:0] op, input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] a, input logic [63:0] b);
    logic [63:0] raw_a;
    logic [63:0] raw_b;
    logic [2:0] class_a;
    logic [2:0] class_b;
    logic finite_a;
    logic finite_b;

    if (dsu_ref_is_reserved(op, fmt, rm))
      return 1'b1;

    raw_a = dsu_ref_unbox(fmt, a);
    raw_b = dsu_ref_unbox(fmt, b);
    class_a = dsu_ref_class(fmt, raw_a);
    class_b = dsu_ref_class(fmt, raw_b);
    finite_a = class_a == REF_CLASS_NORMAL || class_a == REF_CLASS_SUBNORMAL;
    finite_b = class_b == REF_CLASS_NORMAL || class_b == REF_CLASS_SUBNORMAL;

    if (op == REF_OP_SQRT)
      return !finite_a || dsu_ref_sign(fmt, raw_a);
    return !finite_a || !finite_b;
  endfunction

  // signed infinity, unboxed
  function automatic logic [63:0] dsu_ref_infinity(input logic [1:0] fmt, input logic sign);
    int mantissa_bits;
    int exponent_bits;

    mantissa_bits = dsu_ref_mantissa_bits(fmt);
    exponent_bits = dsu_ref_exponent_bits(fmt);
    return ({63'd0, sign} << (exponent_bits + mantissa_bits)) | (((64'd1 << exponent_bits) - 64'd1) << mantissa_bits);
  endfunction

  // signed largest finite number, unboxed
  function automatic logic [63:0] dsu_ref_largest(input logic [1:0] fmt, input logic sign);
    return dsu_ref_infinity(fmt, sign) - 64'd1;
  endfunction

  // signed zero, unboxed
  function automatic logic [63:0] dsu_ref_zero(input logic [1:0] fmt, input logic sign);
    return {63'd0, sign} << (dsu_ref_exponent_bits(fmt) + dsu_ref_mantissa_bits(fmt));
  endfunction

  // significand with its leading one at REF_SIG_TOP
  function automatic logic [63:0] dsu_ref_significand(input logic [1:0] fmt, input logic [63:0] raw);
    int mantissa_bits;
    logic [63:0] exponent;
    logic [63:0] significand;

    mantissa_bits = dsu_ref_mantissa_bits(fmt);
    exponent = (raw >> mantissa_bits) & ((64'd1 << dsu_ref_exponent_bits(fmt)) - 64'd1);
    significand = (raw & ((64'd1 << mantissa_bits) - 64'd1)) << (REF_SIG_TOP - mantissa_bits);
    if (exponent != 64'd0)
      significand[REF_SIG_TOP] = 1'b1;
    for (int step = 0; step < REF_SIG_TOP; step++) begin
      if (!significand[REF_SIG_TOP])
        significand = significand << 1;
    end
    return significand;
  endfunction

  // unbiased exponent of the normalized significand
  function automatic int dsu_ref_exponent(input logic [1:0] fmt, input logic [63:0] raw);
    int mantissa_bits;
    int bias;
    int exponent;
    logic [63:0] field;
    logic [63:0] mantissa;

    mantissa_bits = dsu_ref_mantissa_bits(fmt);
    bias = (1 << (dsu_ref_exponent_bits(fmt) - 1)) - 1;
    field = (raw >> mantissa_bits) & ((64'd1 << dsu_ref_exponent_bits(fmt)) - 64'd1);
    mantissa = raw & ((64'd1 << mantissa_bits) - 64'd1);
    if (field != 64'd0)
      return int'(field) - bias;

    exponent = 1 - bias;
    for (int step = 0; step < REF_SIG_TOP; step++) begin
      if (!mantissa[mantissa_bits]) begin
        mantissa = mantissa << 1;
        exponent = exponent - 1;
      end
    end
    return exponent;
  endfunction

  // rounding increment by mode
  function automatic logic dsu_ref_round_up(input logic [2:0] rm, input logic sign, input logic last_bit, input logic round_bit, input logic low_bits);
    case (rm)
      REF_RM_RNE: return round_bit && (low_bits || last_bit);
      REF_RM_RDN: return (round_bit || low_bits) && sign;
      REF_RM_RUP: return (round_bit || low_bits) && !sign;
      REF_RM_RMM: return round_bit;
      default: return 1'b0;
    endcase
  endfunction

  // round and pack a finite nonzero result
  // The magnitude is (magnitude + sticky fraction) * 2^scale, with the leading
  // one of magnitude at bit 55 or 56. Returns {fflags, unboxed value}.
  function automatic logic [68:0] dsu_ref_round(input logic [1:0] fmt, input logic [2:0] rm, input logic sign, input logic [63:0] magnitude, input int scale, input logic sticky);
    int mantissa_bits;
    int bias;
    int exponent_min;
    int exponent_max;
    int leading;
    int exponent;
    int exponent_rounded;
    int biased;
    int drop;
    logic [63:0] kept;
    logic round_bit;
    logic low_bits;
    logic inexact;
    logic increment;
    logic tiny;
    logic [63:0] full_kept;
    logic full_round_bit;
    logic full_low_bits;
    logic full_increment;
    logic [63:0] packed_value;
    logic [4:0] flags;

    mantissa_bits = dsu_ref_mantissa_bits(fmt);
    bias = (1 << (dsu_ref_exponent_bits(fmt) - 1)) - 1;
    exponent_min = 1 - bias;
    exponent_max = bias;

    leading = magnitude[56] ? 56 : 55;
    exponent = leading + scale;

    // keep the format's bits, or fewer for a subnormal result
    if (exponent >= exponent_min)
      drop = leading - mantissa_bits;
    else
      drop = exponent_min - mantissa_bits - scale;

    if (drop > 60) begin
      kept = 64'd0;
      round_bit = 1'b0;
      low_bits = 1'b1;
    end else begin
      kept = magnitude >> drop;
      round_bit = magnitude[drop - 1];
      low_bits = sticky || ((magnitude & ((64'd1 << (drop - 1)) - 64'd1)) != 64'd0);
    end
    inexact = round_bit || low_bits;

    increment = dsu_ref_round_up(rm, sign, kept[0], round_bit, low_bits);

    // Tininess after rounding: a result just below 2^emin that rounds up to it
    // at full precision is not tiny. No quotient or root comes that close, but
    // the rule is kept as the interface states it.
    full_kept = magnitude >> (leading - mantissa_bits);
    full_round_bit = magnitude[leading - mantissa_bits - 1];
    full_low_bits = sticky || ((magnitude & ((64'd1 << (leading - mantissa_bits - 1)) - 64'd1)) != 64'd0);
    full_increment = dsu_ref_round_up(rm, sign, full_kept[0], full_round_bit, full_low_bits);
    tiny = exponent < exponent_min;
    if (exponent == exponent_min - 1 && full_increment && (full_kept + 64'd1) == (64'd1 << (mantissa_bits + 1)))
      tiny = 1'b0;

    kept = kept + {63'd0, increment};

    // A carry out of a normal significand moves it up one binade.
    exponent_rounded = exponent;
    if (exponent >= exponent_min && kept[mantissa_bits + 1])
      exponent_rounded = exponent + 1;

    flags = 5'd0;
    if (exponent_rounded > exponent_max) begin
      flags = REF_OF | REF_NX;
      case (rm)
        REF_RM_RTZ: packed_value = dsu_ref_largest(fmt, sign);
        REF_RM_RDN: packed_value = sign ? dsu_ref_infinity(fmt, sign) : dsu_ref_largest(fmt, sign);
        REF_RM_RUP: packed_value = sign ? dsu_ref_largest(fmt, sign) : dsu_ref_infinity(fmt, sign);
        default: packed_value = dsu_ref_infinity(fmt, sign);
      endcase
      return {flags, packed_value};
    end

    // The hidden bit adds one to the exponent field. A carry out of the
    // significand, or a subnormal that rounds up to 2^emin, adds to it alike.
    biased = exponent + bias - 1;
    if (exponent >= exponent_min)
      packed_value = ({32'd0, biased} << mantissa_bits) + kept;
    else
      packed_value = kept;
    packed_value = packed_value | dsu_ref_zero(fmt, sign);

    if (inexact)
      flags = flags | REF_NX;
    if (inexact && tiny)
      flags = flags | REF_UF;
    return {flags, packed_value};
  endfunction

  // quotient of two significands, REF_DIV_EXTRA bits below weight one
  // Both significands are in [2^52, 2^53), so the restoring remainder stays
  // below twice the divisor and the quotient has 56 or 57 bits.
  function automatic logic [64:0] dsu_ref_divide_significands(input logic [63:0] dividend, input logic [63:0] divisor);
    logic [63:0] remainder;
    logic [63:0] quotient;

    remainder = dividend;
    quotient = 64'd0;
    for (int position = REF_DIV_EXTRA; position >= 0; position--) begin
      if (remainder >= divisor) begin
        quotient[position] = 1'b1;
        remainder = remainder - divisor;
      end
      remainder = remainder << 1;
    end
    return {remainder != 64'd0, quotient};
  endfunction

  // integer square root of radicand * 2^(2 * REF_SQRT_HALF_SHIFT), bit by bit
  // The radicand is in [2^52, 2^54), so the root is in [2^56, 2^57).
  function automatic logic [64:0] dsu_ref_root_significand(input logic [63:0] radicand);
    logic [127:0] wide;
    logic [63:0] root;
    logic [63:0] remainder;
    logic [63:0] trial;

    wide = {64'd0, radicand} << (2 * REF_SQRT_HALF_SHIFT);
    root = 64'd0;
    remainder = 64'd0;
    for (int pair = 56; pair >= 0; pair--) begin
      remainder = (remainder << 2) | {62'd0, wide[2 * pair +: 2]};
      trial = (root << 2) | 64'd1;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root = (root << 1) | 64'd1;
      end else begin
        root = root << 1;
      end
    end
    return {remainder != 64'd0, root};
  endfunction

  // divide, unboxed operands
  function automatic logic [68:0] dsu_ref_divide(input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] raw_a, input logic [63:0] raw_b);
    logic [2:0] class_a;
    logic [2:0] class_b;
    logic sign;
    logic [64:0] quotient;
    logic [63:0] nan;

    class_a = dsu_ref_class(fmt, raw_a);
    class_b = dsu_ref_class(fmt, raw_b);
    sign = dsu_ref_sign(fmt, raw_a) ^ dsu_ref_sign(fmt, raw_b);
    nan = dsu_ref_canonical_nan(fmt);

    if (class_a == REF_CLASS_SNAN || class_b == REF_CLASS_SNAN)
      return {REF_NV, nan};
    if (class_a == REF_CLASS_QNAN || class_b == REF_CLASS_QNAN)
      return {5'd0, nan};
    if (class_a == REF_CLASS_INF && class_b == REF_CLASS_INF)
      return {REF_NV, nan};
    if (class_a == REF_CLASS_ZERO && class_b == REF_CLASS_ZERO)
      return {REF_NV, nan};
    if (class_a == REF_CLASS_INF)
      return {5'd0, dsu_ref_infinity(fmt, sign)};
    if (class_b == REF_CLASS_INF || class_a == REF_CLASS_ZERO)
      return {5'd0, dsu_ref_zero(fmt, sign)};
    if (class_b == REF_CLASS_ZERO)
      return {REF_DZ, dsu_ref_infinity(fmt, sign)};

    // finite nonzero quotient
    quotient = dsu_ref_divide_significands(dsu_ref_significand(fmt, raw_a), dsu_ref_significand(fmt, raw_b));
    return dsu_ref_round(fmt, rm, sign, quotient[63:0], dsu_ref_exponent(fmt, raw_a) - dsu_ref_exponent(fmt, raw_b) - REF_DIV_EXTRA, quotient[64]);
  endfunction

  // square root, unboxed operand
  function automatic logic [68:0] dsu_ref_sqrt(input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] raw_a);
    logic [2:0] class_a;
    logic sign;
    logic [63:0] radicand;
    int exponent;
    logic [64:0] root;

    class_a = dsu_ref_class(fmt, raw_a);
    sign = dsu_ref_sign(fmt, raw_a);

    if (class_a == REF_CLASS_SNAN)
      return {REF_NV, dsu_ref_canonical_nan(fmt)};
    if (class_a == REF_CLASS_QNAN)
      return {5'd0, dsu_ref_canonical_nan(fmt)};
    if (class_a == REF_CLASS_ZERO)
      return {5'd0, raw_a};
    if (sign)
      return {REF_NV, dsu_ref_canonical_nan(fmt)};
    if (class_a == REF_CLASS_INF)
      return {5'd0, raw_a};

    // make the exponent even
    radicand = dsu_ref_significand(fmt, raw_a);
    exponent = dsu_ref_exponent(fmt, raw_a);
    if (exponent % 2 != 0) begin
      radicand = radicand << 1;
      exponent = exponent - 1;
    end

    root = dsu_ref_root_significand(radicand);
    return dsu_ref_round(fmt, rm, 1'b0, root[63:0], exponent / 2 - REF_SIG_TOP / 2 - REF_SQRT_HALF_SHIFT, root[64]);
  endfunction

  // result of one element: {fflags[4:0], value[63:0]}
  function automatic logic [68:0] dsu_ref(input logic [1:0] op, input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] a, input logic [63:0] b);
    logic [68:0] result;

    if (dsu_ref_is_reserved(op, fmt, rm))
      return {REF_NV, REF_NAN_D};

    if (op == REF_OP_SQRT)
      result = dsu_ref_sqrt(fmt, rm, dsu_ref_unbox(fmt, a));
    else
      result = dsu_ref_divide(fmt, rm, dsu_ref_unbox(fmt, a), dsu_ref_unbox(fmt, b));
    return {result[68:64], dsu_ref_box(fmt, result[63:0])};
  endfunction

endpackage
