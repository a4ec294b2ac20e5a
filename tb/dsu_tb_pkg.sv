// Testbench helpers: random source, float encodings and element generators
package dsu_tb_pkg;

  localparam int CORES = 4;
  localparam int SLOTS = 128;

  localparam logic [1:0] OP_DIV = 2'd0;
  localparam logic [1:0] OP_SQRT = 2'd1;
  localparam logic [1:0] FMT_S = 2'd0;
  localparam logic [1:0] FMT_D = 2'd1;
  localparam logic [1:0] FMT_H = 2'd2;
  localparam logic [2:0] RM_RNE = 3'd0;
  localparam logic [2:0] RM_RMM = 3'd4;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_TILE_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_ISSUE_SHARE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'hD5A1040C;
  localparam logic [31:0] TILE_ENABLE_RESET = 32'h00000FFF;
  localparam logic [31:0] ISSUE_SHARE_RESET = 32'h00001111;

  // traffic profiles for the request drivers
  localparam int PROFILE_NONE = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_B64 = 2;
  localparam int PROFILE_SPECIAL = 3;

  typedef struct packed {
    logic [10:0] tag;
    logic [2:0] rm;
    logic [1:0] fmt;
    logic [1:0] op;
    logic [63:0] b;
    logic [63:0] a;
  } request_t;

  // random source
  // A private xorshift keeps runs repeatable between RTL and netlists.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ ({32'd0, seed} * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // format sizes
  function automatic int exponent_bits(logic [1:0] fmt);
    case (fmt)
      FMT_S: return 8;
      FMT_H: return 5;
      default: return 11;
    endcase
  endfunction

  function automatic int mantissa_bits(logic [1:0] fmt);
    case (fmt)
      FMT_S: return 23;
      FMT_H: return 10;
      default: return 52;
    endcase
  endfunction

  function automatic int bias(logic [1:0] fmt);
    return (1 << (exponent_bits(fmt) - 1)) - 1;
  endfunction

  function automatic int exponent_field_max(logic [1:0] fmt);
    return (1 << exponent_bits(fmt)) - 1;
  endfunction

  function automatic logic [63:0] mantissa_mask(logic [1:0] fmt);
    return (64'd1 << mantissa_bits(fmt)) - 64'd1;
  endfunction

  function automatic logic [63:0] nan_box(logic [1:0] fmt, logic [63:0] bits);
    case (fmt)
      FMT_S: return {32'hFFFFFFFF, bits[31:0]};
      FMT_H: return {48'hFFFFFFFFFFFF, bits[15:0]};
      default: return bits;
    endcase
  endfunction

  // boxed encoding from its three fields
  function automatic logic [63:0] encode(logic [1:0] fmt, logic sign, int exponent, logic [63:0] mantissa);
    logic [63:0] bits;

    bits = mantissa & mantissa_mask(fmt);
    bits = bits | (64'(exponent & exponent_field_max(fmt)) << mantissa_bits(fmt));
    bits = bits | (64'(sign) << (exponent_bits(fmt) + mantissa_bits(fmt)));
    return nan_box(fmt, bits);
  endfunction

  // magnitude * 2^scale, truncated to the format, as a boxed encoding
  function automatic logic [63:0] from_integer(logic [1:0] fmt, logic sign, logic [127:0] magnitude, int scale);
    int top;
    int exponent;
    int shift;
    int width;

    if (magnitude == 0)
      return encode(fmt, sign, 0, 0);
    top = 0;
    for (int position = 0; position < 128; position++) begin
      if (magnitude[position])
        top = position;
    end
    width = mantissa_bits(fmt);
    exponent = top + scale;
    if (exponent > bias(fmt))
      return encode(fmt, sign, exponent_field_max(fmt), 0);
    if (exponent >= 1 - bias(fmt)) begin
      if (top > width)
        magnitude = magnitude >> (top - width);
      else
        magnitude = magnitude << (width - top);
      return encode(fmt, sign, exponent + bias(fmt), magnitude[63:0]);
    end

    // subnormal: the unit of the mantissa field is 2^(1 - bias - width)
    shift = scale - (1 - bias(fmt) - width);
    if (shift >= 0)
      magnitude = magnitude << shift;
    else if (shift > -128)
      magnitude = magnitude >> (-shift);
    else
      magnitude = 0;
    return encode(fmt, sign, 0, magnitude[63:0]);
  endfunction

  // named values for the directed cross product
  localparam int VALUE_KINDS = 17;

  function automatic logic [63:0] named_value(logic [1:0] fmt, int kind);
    int top;
    logic [63:0] all_ones;

    top = exponent_field_max(fmt);
    all_ones = mantissa_mask(fmt);
    case (kind)
      0: return encode(fmt, 0, 0, 0);
      1: return encode(fmt, 1, 0, 0);
      2: return encode(fmt, 0, top, 0);
      3: return encode(fmt, 1, top, 0);
      4: return encode(fmt, 0, top, (64'd1 << (mantissa_bits(fmt) - 1)) | 64'd5);
      5: return encode(fmt, 0, top, 64'd1);
      6: return encode(fmt, 1, top, 64'd1 << (mantissa_bits(fmt) - 1));
      7: return encode(fmt, 0, bias(fmt), 0);
      8: return encode(fmt, 1, bias(fmt), 0);
      9: return encode(fmt, 0, bias(fmt) + 1, 64'd1 << (mantissa_bits(fmt) - 1));
      10: return encode(fmt, 0, bias(fmt) - 1, 0);
      11: return encode(fmt, 0, 0, 64'd1);
      12: return encode(fmt, 1, 0, all_ones);
      13: return encode(fmt, 0, 1, 0);
      14: return encode(fmt, 0, top - 1, all_ones);
      15: return encode(fmt, 1, top - 1, all_ones);
      default: begin
        // badly boxed 1.0 in the narrow formats, 1.5 in binary64
        case (fmt)
          FMT_S: return 64'h00000000_3F800000;
          FMT_H: return 64'hFFFFFFFF_7FFF_3C00;
          default: return 64'h3FF8000000000000;
        endcase
      end
    endcase
  endfunction

  // random operands by class
  localparam int CLASS_NEAR = 0;
  localparam int CLASS_WIDE = 1;
  localparam int CLASS_SUBNORMAL = 2;
  localparam int CLASS_EDGE = 3;
  localparam int CLASS_ZERO = 4;
  localparam int CLASS_INF = 5;
  localparam int CLASS_QNAN = 6;
  localparam int CLASS_SNAN = 7;
  localparam int CLASS_BAD_BOX = 8;
  localparam int CLASS_PATTERN = 9;

  function automatic int random_class();
    int pick;

    pick = random_below(100);
    if (pick < 40)
      return CLASS_NEAR;
    if (pick < 55)
      return CLASS_WIDE;
    if (pick < 67)
      return CLASS_SUBNORMAL;
    if (pick < 77)
      return CLASS_EDGE;
    if (pick < 81)
      return CLASS_ZERO;
    if (pick < 84)
      return CLASS_INF;
    if (pick < 86)
      return CLASS_QNAN;
    if (pick < 88)
      return CLASS_SNAN;
    if (pick < 90)
      return CLASS_BAD_BOX;
    return CLASS_PATTERN;
  endfunction

  function automatic logic [63:0] random_mantissa(logic [1:0] fmt);
    return random64() & mantissa_mask(fmt);
  endfunction

  function automatic logic [63:0] random_operand(logic [1:0] fmt, int operand_class, logic sign);
    int top;
    logic [63:0] mantissa;

    top = exponent_field_max(fmt);
    case (operand_class)
      CLASS_NEAR:
        return encode(fmt, sign, bias(fmt) + random_range(-4, 4), random_mantissa(fmt));
      CLASS_WIDE:
        return encode(fmt, sign, random_range(1, top - 1), random_mantissa(fmt));
      CLASS_SUBNORMAL: begin
        mantissa = random_mantissa(fmt) >> random_below(mantissa_bits(fmt));
        if (mantissa == 0)
          mantissa = 1;
        return encode(fmt, sign, 0, mantissa);
      end
      CLASS_EDGE: begin
        if (chance(50))
          return encode(fmt, sign, random_range(1, 3), random_mantissa(fmt));
        return encode(fmt, sign, random_range(top - 3, top - 1), random_mantissa(fmt));
      end
      CLASS_ZERO:
        return encode(fmt, sign, 0, 0);
      CLASS_INF:
        return encode(fmt, sign, top, 0);
      CLASS_QNAN:
        return encode(fmt, sign, top, (64'd1 << (mantissa_bits(fmt) - 1)) | random_mantissa(fmt));
      CLASS_SNAN: begin
        mantissa = random_mantissa(fmt) & ~(64'd1 << (mantissa_bits(fmt) - 1));
        if (mantissa == 0)
          mantissa = 1;
        return encode(fmt, sign, top, mantissa);
      end
      CLASS_BAD_BOX: begin
        // at least one bit of the box cleared
        mantissa = encode(fmt, sign, bias(fmt) + random_range(-2, 2), random_mantissa(fmt));
        case (fmt)
          FMT_S: mantissa[63:32] = (chance(50) ? 32'hFFFFFFFF : 32'(random64())) & ~(32'd1 << random_below(32));
          FMT_H: mantissa[63:16] = (chance(50) ? 48'hFFFFFFFFFFFF : 48'(random64())) & ~(48'd1 << random_below(48));
          default: ;
        endcase
        return mantissa;
      end
      default: begin
        // mantissa of all ones or with a long run of zeros, near rounding boundaries
        mantissa = chance(50) ? mantissa_mask(fmt) : (random_mantissa(fmt) & ~((64'd1 << random_below(mantissa_bits(fmt))) - 64'd1));
        if (chance(30))
          mantissa = mantissa ^ 64'd1;
        return encode(fmt, sign, bias(fmt) + random_range(-6, 6), mantissa);
      end
    endcase
  endfunction

  // a divide with an exact quotient: a = q * b with short significands
  function automatic void exact_divide(logic [1:0] fmt, output logic [63:0] a, output logic [63:0] b);
    int precision;
    int quotient_bits;
    int divisor_bits;
    int quotient_scale;
    int divisor_scale;
    logic [63:0] quotient;
    logic [63:0] divisor;

    precision = mantissa_bits(fmt) + 1;
    quotient_bits = random_range(1, precision / 2);
    divisor_bits = precision - quotient_bits;
    quotient = (random64() >> (64 - quotient_bits)) | (64'd1 << (quotient_bits - 1));
    divisor = (random64() >> (64 - divisor_bits)) | (64'd1 << (divisor_bits - 1));
    quotient_scale = random_range(-bias(fmt) / 2, bias(fmt) / 2) - (quotient_bits - 1);
    divisor_scale = random_range(-bias(fmt) / 2, bias(fmt) / 2) - (divisor_bits - 1);
    b = from_integer(fmt, random_below(2), {64'd0, divisor}, divisor_scale);
    a = from_integer(fmt, random_below(2), {64'd0, quotient} * {64'd0, divisor}, quotient_scale + divisor_scale);
  endfunction

  // a square root with an exact result: a = r * r, down into the subnormals
  function automatic logic [63:0] exact_square(logic [1:0] fmt);
    int root_bits;
    int scale;
    logic [63:0] root;

    root_bits = (mantissa_bits(fmt) + 1) / 2;
    root = (random64() >> (64 - root_bits)) | (64'd1 << (root_bits - 1));
    scale = random_range(-(bias(fmt) + mantissa_bits(fmt)) / 2, bias(fmt) / 2) - (root_bits - 1);
    return from_integer(fmt, 0, {64'd0, root} * {64'd0, root}, 2 * scale);
  endfunction

  // A divide whose quotient lies within two units of a significand with a
  // fraction of all ones, or all ones but one bit, so that rounding carries
  // far. The divisor is 1 + ulp, which takes the dividend's significand
  // down by one to two units. Between normal significands such a quotient
  // never rounds up to a power of two, so we also divide powers of two, whose
  // quotients in the subnormal range do.
  function automatic void boundary_divide(logic [1:0] fmt, output logic [63:0] a, output logic [63:0] b);
    int width;
    int exponent;
    logic [63:0] significand;

    width = mantissa_bits(fmt);
    significand = (64'd1 << (width + 1)) - 64'd1;
    if (chance(80))
      significand[random_below(width)] = 1'b0;
    if (significand + 64'd2 < (64'd1 << (width + 1)))
      significand = significand + 64'd2;
    if (chance(20))
      significand = 64'd1 << width;
    case (random_below(4))
      0: exponent = random_range(1, 4);
      1: exponent = exponent_field_max(fmt) - random_range(1, 3);
      default: exponent = bias(fmt) + random_range(-8, 8);
    endcase
    a = encode(fmt, random_below(2), exponent, significand);
    b = encode(fmt, random_below(2), bias(fmt) + random_range(-2, 2), 64'd1);
  endfunction

  // A divide at the largest exponent that rounds up from a fraction of all
  // ones but the given bit, and must stay finite. It is the same shape as
  // above with the bit fixed and the operand signs and rm chosen to round up.
  function automatic request_t largest_binade_divide(logic [1:0] fmt, int bit_index);
    request_t request;
    logic [63:0] significand;

    significand = (64'd1 << (mantissa_bits(fmt) + 1)) - 64'd1;
    significand[bit_index] = 1'b0;
    request.tag = 11'(random64());
    request.op = OP_DIV;
    request.fmt = fmt;
    request.rm = 3'd3;
    request.a = encode(fmt, 0, exponent_field_max(fmt) - 1, significand + 64'd2);
    request.b = encode(fmt, 0, bias(fmt), 64'd1);
    return request;
  endfunction

  // A square root just below such a significand. The root of the largest
  // significand at an odd exponent lies just below the midpoint under 2.0,
  // and rounds up to the next binade in RUP.
  function automatic logic [63:0] boundary_square(logic [1:0] fmt);
    int width;
    logic [63:0] root;

    width = mantissa_bits(fmt);
    if (chance(25))
      return encode(fmt, 0, bias(fmt) + 1 + 2 * random_range(-bias(fmt) / 4, bias(fmt) / 4), '1);
    root = (64'd1 << (width + 1)) - 64'd1;
    if (chance(80))
      root[random_below(width)] = 1'b0;
    return from_integer(fmt, 0, {64'd0, root} * {64'd0, root}, 2 * (random_range(-bias(fmt) / 2, bias(fmt) / 2) - width));
  endfunction

  // a subnormal quotient exactly halfway between two neighbours
  function automatic void tie_divide(logic [1:0] fmt, output logic [63:0] a, output logic [63:0] b);
    logic [63:0] mantissa;

    mantissa = random_mantissa(fmt) | 64'd1;
    a = encode(fmt, random_below(2), random_below(2), mantissa);
    b = encode(fmt, random_below(2), bias(fmt) + 1, 0);
  endfunction

  // binary32 divide with the dividend's significand below the divisor's
  function automatic void small_quotient_s(output logic [63:0] a, output logic [63:0] b);
    logic [63:0] low;
    logic [63:0] high;

    low = random_mantissa(FMT_S);
    high = random_mantissa(FMT_S);
    if (low == high)
      high = high + 1;
    if (low > high) begin
      a = high;
      high = low;
      low = a;
    end
    a = encode(FMT_S, random_below(2), bias(FMT_S) + random_range(-20, 20), low);
    b = encode(FMT_S, random_below(2), bias(FMT_S) + random_range(-20, 20), high);
  endfunction

  // one random element
  function automatic request_t random_request();
    request_t request;
    int pick;
    logic sign;

    request.tag = 11'(random64());
    request.fmt = 2'(random_below(3));
    request.op = chance(60) ? OP_DIV : OP_SQRT;
    request.rm = 3'(random_below(5));
    sign = chance(15);
    request.a = random_operand(request.fmt, random_class(), sign);
    request.b = random_operand(request.fmt, random_class(), random_below(2));

    pick = random_below(100);
    if (pick < 10) begin
      if (request.op == OP_DIV)
        exact_divide(request.fmt, request.a, request.b);
      else
        request.a = exact_square(request.fmt);
    end else if (pick < 16 && request.fmt == FMT_S) begin
      request.op = OP_DIV;
      request.rm = chance(50) ? RM_RNE : RM_RMM;
      small_quotient_s(request.a, request.b);
    end else if (pick < 24) begin
      if (request.op == OP_DIV)
        boundary_divide(request.fmt, request.a, request.b);
      else
        request.a = boundary_square(request.fmt);
    end else if (pick < 27) begin
      request.op = OP_DIV;
      tie_divide(request.fmt, request.a, request.b);
    end else if (pick < 29) begin
      // overflow and underflow
      request.op = OP_DIV;
      if (chance(50)) begin
        request.a = encode(request.fmt, sign, exponent_field_max(request.fmt) - random_range(1, 3), random_mantissa(request.fmt));
        request.b = encode(request.fmt, random_below(2), random_range(1, bias(request.fmt) - 1), random_mantissa(request.fmt));
      end else begin
        request.a = random_operand(request.fmt, chance(50) ? CLASS_SUBNORMAL : CLASS_EDGE, sign);
        request.b = encode(request.fmt, random_below(2), bias(request.fmt) + random_range(1, bias(request.fmt)), random_mantissa(request.fmt));
      end
    end

    // reserved codes, rarely
    pick = random_below(200);
    if (pick == 0)
      request.op = random_range(2, 3);
    else if (pick == 1)
      request.fmt = 2'd3;
    else if (pick == 2)
      request.rm = random_range(5, 7);
    return request;
  endfunction

  // a binary64 element that runs the full recurrence
  function automatic request_t random_b64_request();
    request_t request;

    request.tag = 11'(random64());
    request.fmt = FMT_D;
    request.op = 2'(random_below(2));
    request.rm = 3'(random_below(5));
    request.a = encode(FMT_D, request.op == OP_DIV && chance(50), bias(FMT_D) + random_range(-60, 60), random_mantissa(FMT_D));
    request.b = encode(FMT_D, chance(50), bias(FMT_D) + random_range(-60, 60), random_mantissa(FMT_D));
    return request;
  endfunction

  // An element with a zero, infinite or NaN operand, which skips the engines
  // and holds its tile entry only briefly.
  function automatic request_t special_request();
    request_t request;

    request.tag = 11'(random64());
    request.fmt = 2'(random_below(3));
    request.op = 2'(random_below(2));
    request.rm = 3'(random_below(5));
    request.a = named_value(request.fmt, random_below(7));
    request.b = named_value(request.fmt, random_below(VALUE_KINDS));
    return request;
  endfunction

  // element of a given format with normal operands
  function automatic request_t normal_request(logic [1:0] fmt, logic [1:0] op);
    request_t request;

    request.tag = 11'(random64());
    request.fmt = fmt;
    request.op = op;
    request.rm = 3'(random_below(5));
    request.a = random_operand(fmt, CLASS_NEAR, 0);
    request.b = random_operand(fmt, CLASS_NEAR, random_below(2));
    return request;
  endfunction

endpackage
