// Data passed between the tile's pre-normalizer, engines and rounder.
package dsu_tile_pkg;

  localparam int ENTRY_BITS = 3;
  localparam int EXP_BITS = 13;
  localparam int ROOT_BITS = 56;
  localparam int RESIDUAL_BITS = 57;

  // Operand-file entry of an element that goes to an engine. The residual
  // field is the engine's starting residual with weights 2^-3 (bit 53) down
  // to 2^-56 (bit 0). Fractions of binary32 and binary16 sit at the top of
  // the 52-bit fields. The exponent is the biased exponent of the result for
  // a significand in [1, 2), and can lie outside the format's range.
  typedef struct packed {
    logic sqrt;
    logic [1:0] fmt;
    logic [2:0] rm;
    logic sign;
    logic signed [EXP_BITS-1:0] exponent;
    logic [53:0] residual;
    logic [51:0] divisor;
  } dsu_operands_t;

  // Engine staging register. The quotient or root and its value less one
  // unit in the last digit are fixed-point with weights 2^-1 (bit 55) down to
  // 2^-56 (bit 0). The final residual stays in carry-save form, with its
  // sign at bit 56 and weights 2^-1 to 2^-56 below.
  typedef struct packed {
    logic [1:0] fmt;
    logic [2:0] rm;
    logic sign;
    logic signed [EXP_BITS-1:0] exponent;
    logic [ROOT_BITS-1:0] quotient;
    logic [ROOT_BITS-1:0] quotient_minus;
    logic [RESIDUAL_BITS-1:0] residual_sum;
    logic [RESIDUAL_BITS-1:0] residual_carry;
  } dsu_engine_result_t;

  // Finished element as it is returned: NaN-boxed value and fflags
  typedef struct packed {
    logic [63:0] value;
    logic [4:0] flags;
  } dsu_result_t;

endpackage
