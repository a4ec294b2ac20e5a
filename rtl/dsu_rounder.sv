// Rounder shared by the tile's engines. The first stage resolves the sign
// and zero of the final carry-save residual and takes Q, or QM for a negative
// residual, with its leading one at bit 54. The second stage shifts a tiny
// result to the subnormal position, rounds by rm, packs the format and sets
// OF, UF and NX.
module dsu_rounder
  import dsu_pkg::*;
  import dsu_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  dsu_engine_result_t in_result,

  output logic out_valid,
  output logic [ENTRY_BITS-1:0] out_entry,
  output dsu_result_t out_result
);

  // Carry out of a 56-bit sum through a prefix tree. Only the sign of the
  // residual is needed, and a plain adder here was synthesized as a slow
  // partly rippled chain.
  function automatic logic carry_out(input logic [55:0] a, input logic [55:0] b);
    logic [55:0] generate_bits;
    logic [55:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 56; span = span * 2) begin
      for (int i = 55; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return generate_bits[55];
  endfunction

  // stage 1: residual sign, and zero without a carry chain
  // (s + c = 0 exactly when s ^ c equals (s | c) shifted left by one)
  logic residual_negative;
  logic residual_zero;

  assign residual_negative = in_result.residual_sum[56] ^ in_result.residual_carry[56]
                           ^ carry_out(in_result.residual_sum[55:0], in_result.residual_carry[55:0]);
  assign residual_zero = (in_result.residual_sum ^ in_result.residual_carry)
                      == {in_result.residual_sum[55:0] | in_result.residual_carry[55:0], 1'b0};

  // Q and QM are normalized while the sign is being resolved. The value lies
  // in [1/8, 1/2), so bit 55 is zero and the leading one is at 2^-2 (bit 54)
  // or 2^-3. The exponent and the subnormal shift (1 - exponent, limited to
  // 63) are kept for both cases and chosen in the second stage, because
  // synthesis otherwise turns the choice into a decrement behind the sign.
  function automatic logic [5:0] limit_shift(input logic signed [EXP_BITS-1:0] amount);
    if (amount > 13'sd63) begin
      return 6'd63;
    end
    return amount[5:0];
  endfunction

  logic quotient_high;
  logic minus_high;
  logic [54:0] quotient_significand;
  logic [54:0] minus_significand;

  assign quotient_high = in_result.quotient[54];
  assign minus_high = in_result.quotient_minus[54];
  assign quotient_significand = quotient_high ? in_result.quotient[54:0] : {in_result.quotient[53:0], 1'b0};
  assign minus_significand = minus_high ? in_result.quotient_minus[54:0] : {in_result.quotient_minus[53:0], 1'b0};

  logic stage_valid;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [1:0] stage_fmt;
  logic [2:0] stage_rm;
  logic stage_sign;
  logic stage_high;
  logic signed [EXP_BITS-1:0] stage_exponent;
  logic [5:0] stage_shift_high;
  logic [5:0] stage_shift_low;
  logic [54:0] stage_significand;
  logic stage_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= in_entry;
    stage_fmt <= in_result.fmt;
    stage_rm <= in_result.rm;
    stage_sign <= in_result.sign;
    stage_high <= residual_negative ? minus_high : quotient_high;
    stage_exponent <= in_result.exponent;
    stage_shift_high <= limit_shift(13'sd1 - in_result.exponent);
    stage_shift_low <= limit_shift(13'sd2 - in_result.exponent);
    stage_significand <= residual_negative ? minus_significand : quotient_significand;
    stage_sticky <= !residual_zero;
  end

  // stage 2: exponent of the normalized value
  logic signed [EXP_BITS-1:0] normal_exponent;
  logic [5:0] shift;
  logic tiny;

  assign normal_exponent = stage_high ? stage_exponent : stage_exponent - 13'sd1;
  assign shift = stage_high ? stage_shift_high : stage_shift_low;

  // Tininess after rounding needs no check of its own. A quotient of two
  // significands of p bits never lies within 2^-p of a power of two without
  // being equal to it, so a tiny quotient cannot round up to 2^emin at the
  // normal precision, and a square root never underflows.
  assign tiny = stage_high ? (stage_exponent < 13'sd1) : (stage_exponent < 13'sd2);

  // significand at the subnormal position if tiny, without the hidden bit,
  // which the exponent field stands for
  logic [118:0] shifted;
  logic [53:0] aligned;
  logic shifted_out;

  assign shifted = {stage_significand, 64'd0} >> (tiny ? shift : 6'd0);
  assign aligned = shifted[117:64];
  assign shifted_out = shifted[63:0] != '0;

  // Rounding mode decision from sign, lsb, round and sticky bits
  function automatic logic round_up(input logic [2:0] rm, input logic sign,
                                    input logic lsb, input logic round, input logic sticky);
    case (rm)
      RM_RNE: return round & (sticky | lsb);
      RM_RDN: return sign & (round | sticky);
      RM_RUP: return !sign & (round | sticky);
      RM_RMM: return round;
      default: return 1'b0;
    endcase
  endfunction

  // round at the format's precision
  logic [10:0] exponent_field;
  logic [10:0] exponent_top;
  logic [62:0] packed_magnitude;
  logic fraction_ones;
  logic lsb;
  logic round;
  logic sticky;
  logic [62:0] infinity;
  logic [62:0] largest;

  always_comb begin
    // a tiny result has lost its hidden bit in the shift
    exponent_field = shifted[118] ? normal_exponent[10:0] : 11'd0;
    case (stage_fmt)
      FMT_S: begin
        exponent_top = 11'd255;
        packed_magnitude = {32'd0, exponent_field[7:0], aligned[53:31]};
        fraction_ones = &aligned[53:31];
        lsb = aligned[31];
        round = aligned[30];
        sticky = aligned[29:0] != '0;
        infinity = {32'd0, 31'h7F80_0000};
        largest = {32'd0, 31'h7F7F_FFFF};
      end
      FMT_H: begin
        exponent_top = 11'd31;
        packed_magnitude = {48'd0, exponent_field[4:0], aligned[53:44]};
        fraction_ones = &aligned[53:44];
        lsb = aligned[44];
        round = aligned[43];
        sticky = aligned[42:0] != '0;
        infinity = {48'd0, 15'h7C00};
        largest = {48'd0, 15'h7BFF};
      end
      default: begin
        exponent_top = 11'd2047;
        packed_magnitude = {exponent_field, aligned[53:2]};
        fraction_ones = &aligned[53:2];
        lsb = aligned[2];
        round = aligned[1];
        sticky = aligned[0];
        infinity = 63'h7FF0_0000_0000_0000;
        largest = 63'h7FEF_FFFF_FFFF_FFFF;
      end
    endcase
  end

  logic sticky_all;
  logic increment;
  logic inexact;
  logic [62:0] incremented;
  logic [62:0] rounded;
  logic overflow;

  assign sticky_all = sticky | shifted_out | stage_sticky;
  assign increment = round_up(stage_rm, stage_sign, lsb, round, sticky_all);
  assign inexact = round | sticky_all;

  // The increment carries from the fraction into the exponent field, which
  // also turns a subnormal that rounds up to 2^emin into the smallest normal.
  // It is added beside the rounding decision and chosen afterwards.
  assign incremented = packed_magnitude + 63'd1;
  assign rounded = increment ? incremented : packed_magnitude;

  // Rounding overflows only from the largest exponent with an all-ones
  // fraction, so the flag does not wait for the sum.
  assign overflow = (normal_exponent >= $signed({2'b00, exponent_top}))
                  | ((normal_exponent == $signed({2'b00, exponent_top - 11'd1})) & fraction_ones & increment);

  // Overflow gives infinity or the largest finite number by rm and sign
  logic overflow_to_infinity;
  logic [62:0] magnitude;
  logic [63:0] value;

  always_comb begin
    case (stage_rm)
      RM_RTZ: overflow_to_infinity = 1'b0;
      RM_RDN: overflow_to_infinity = stage_sign;
      RM_RUP: overflow_to_infinity = !stage_sign;
      default: overflow_to_infinity = 1'b1;
    endcase
    if (!overflow) begin
      magnitude = rounded;
    end else if (overflow_to_infinity) begin
      magnitude = infinity;
    end else begin
      magnitude = largest;
    end
    case (stage_fmt)
      FMT_S: value = {32'hFFFF_FFFF, stage_sign, magnitude[30:0]};
      FMT_H: value = {48'hFFFF_FFFF_FFFF, stage_sign, magnitude[14:0]};
      default: value = {stage_sign, magnitude};
    endcase
  end

  assign out_valid = stage_valid;
  assign out_entry = stage_entry;
  assign out_result.value = value;
  assign out_result.flags = {2'b00, overflow, tiny & inexact, inexact | overflow};

endmodule
