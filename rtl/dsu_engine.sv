// One radix-4 divide and square-root engine. After a load cycle it runs one
// iteration a cycle: a digit in -2..2 is selected from the carry-save
// residual, the digit's multiple of the divisor (or of the partial root,
// formed from Q and QM) is added, and the digit enters Q and QM by on-the-fly
// conversion at fixed positions. The last iteration writes the staging
// register directly, so the next element loads in the following cycle.
module dsu_engine
  import dsu_pkg::*;
  import dsu_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_valid,
  output logic load_ready,
  input  logic [ENTRY_BITS-1:0] load_entry,
  input  dsu_operands_t load_operands,

  output logic result_valid,
  input  logic result_ready,
  output logic [ENTRY_BITS-1:0] result_entry,
  output dsu_engine_result_t result
);

  // element held for its iterations
  logic element_sqrt;
  logic [1:0] element_fmt;
  logic [2:0] element_rm;
  logic element_sign;
  logic signed [EXP_BITS-1:0] element_exponent;
  logic [51:0] divisor;
  logic [ENTRY_BITS-1:0] element_entry;

  // control
  logic busy;
  logic [27:0] step;
  logic last_step;
  logic stall;
  logic load;
  logic iterate;
  logic finish;

  always_comb begin
    case (element_fmt)
      FMT_D: last_step = step[27];
      FMT_S: last_step = step[13];
      default: last_step = step[6];
    endcase
  end

  assign load_ready = !busy;
  assign load = load_valid & !busy;
  assign stall = last_step & result_valid & !result_ready;
  assign iterate = busy & !stall;
  assign finish = busy & last_step & !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        step <= 28'd1;
      end else if (finish) begin
        busy <= 1'b0;
        step <= '0;
      end else if (iterate) begin
        step <= step << 1;
      end
      if (finish) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // clock gates
  logic operand_clk;
  logic iteration_clk;
  logic staging_clk;

  dsu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .test_en(scan_en),
    .gated_clk(operand_clk)
  );

  dsu_clock_gate u_iteration_gate (
    .clk(clk),
    .enable(load | iterate | !rst_n),
    .test_en(scan_en),
    .gated_clk(iteration_clk)
  );

  dsu_clock_gate u_staging_gate (
    .clk(clk),
    .enable(finish | !rst_n),
    .test_en(scan_en),
    .gated_clk(staging_clk)
  );

  // element registers
  always_ff @(posedge operand_clk) begin
    element_sqrt <= load_operands.sqrt;
    element_fmt <= load_operands.fmt;
    element_rm <= load_operands.rm;
    element_sign <= load_operands.sign;
    element_exponent <= load_operands.exponent;
    divisor <= load_operands.divisor;
    element_entry <= load_entry;
  end

  // Residual w with its sign at bit 56 and weights 2^-1 .. 2^-56 below.
  // Q and QM hold the root or quotient with weights 2^-1 .. 2^-56.
  logic [RESIDUAL_BITS-1:0] residual_sum;
  logic [RESIDUAL_BITS-1:3] carry_upper;
  logic carry_lowest;
  logic [RESIDUAL_BITS-1:0] residual_carry;
  logic [ROOT_BITS-1:0] quotient;
  logic [ROOT_BITS-1:0] quotient_minus;

  // digit selection
  logic plus_two;
  logic plus_one;
  logic minus_one;
  logic minus_two;
  logic zero;

  dsu_digit_select u_select (
    .sum_top(residual_sum[56:50]),
    .carry_top(residual_carry[56:50]),
    .sqrt(element_sqrt),
    .first_step(step[0]),
    .early_step(step[1] | step[2]),
    .divisor_top(divisor[51:49]),
    .root_top(quotient[55:51]),
    .root_minus_top(quotient_minus[55:51]),
    .plus_two(plus_two),
    .plus_one(plus_one),
    .minus_one(minus_one),
    .minus_two(minus_two)
  );

  assign zero = !(plus_two | plus_one | minus_one | minus_two);

  // Digit positions in the frame of w (bit 56 has weight 1). In step j the
  // new digit takes bits 55-2j and 54-2j, and the previous one ends at bit
  // 56-2j.
  logic [RESIDUAL_BITS-1:0] new_high;
  logic [RESIDUAL_BITS-1:0] new_low;
  logic [RESIDUAL_BITS-1:0] previous_low;
  logic [RESIDUAL_BITS-1:0] previous_high;

  always_comb begin
    new_high = '0;
    new_low = '0;
    previous_low = '0;
    previous_high = '0;
    for (int j = 0; j < 28; j++) begin
      new_low[54-2*j] = step[j];
      new_high[55-2*j] = step[j];
      previous_low[56-2*j] = step[j];
    end
    for (int j = 1; j < 28; j++) begin
      previous_high[57-2*j] = step[j];
    end
  end

  // Multiples. Division subtracts q*D. Square root subtracts
  // q*(2S + q*4^-(j+1)), which is 2Q + 4^-(j+1) and 4Q + 4^-j for positive
  // digits, and adds back 2QM + 7*4^-(j+1) and 4QM + 3*4^-j for negative
  // ones. The small terms fall in bits that Q and QM leave at zero. The
  // residual is kept modulo 2, so bits of weight 2 and above are dropped.
  logic [RESIDUAL_BITS-1:0] divisor_once;
  logic [RESIDUAL_BITS-1:0] divisor_twice;
  logic [RESIDUAL_BITS-1:0] root_plus_one;
  logic [RESIDUAL_BITS-1:0] root_plus_two;
  logic [RESIDUAL_BITS-1:0] root_minus_one;
  logic [RESIDUAL_BITS-1:0] root_minus_two;
  logic [RESIDUAL_BITS-1:0] multiple_plus_one;
  logic [RESIDUAL_BITS-1:0] multiple_plus_two;
  logic [RESIDUAL_BITS-1:0] multiple_minus_one;
  logic [RESIDUAL_BITS-1:0] multiple_minus_two;
  logic [RESIDUAL_BITS-1:0] addend;

  assign divisor_once = {1'b0, 1'b1, divisor, 3'b000};
  assign divisor_twice = {1'b1, divisor, 4'b0000};
  assign root_plus_one = {quotient, 1'b0} | new_low;
  assign root_plus_two = {quotient[54:0], 2'b00} | previous_low;
  assign root_minus_one = {quotient_minus, 1'b0} | previous_low | new_high | new_low;
  assign root_minus_two = {quotient_minus[54:0], 2'b00} | previous_high | previous_low;

  assign multiple_plus_one = element_sqrt ? root_plus_one : divisor_once;
  assign multiple_plus_two = element_sqrt ? root_plus_two : divisor_twice;
  assign multiple_minus_one = element_sqrt ? root_minus_one : divisor_once;
  assign multiple_minus_two = element_sqrt ? root_minus_two : divisor_twice;

  // positive digits subtract: ones' complement here, the +1 enters carry bit 0
  assign addend = ({RESIDUAL_BITS{plus_two}} & ~multiple_plus_two)
                | ({RESIDUAL_BITS{plus_one}} & ~multiple_plus_one)
                | ({RESIDUAL_BITS{minus_one}} & multiple_minus_one)
                | ({RESIDUAL_BITS{minus_two}} & multiple_minus_two);

  // Carry-save add of 4w and the addend. The low two bits of 4w are zero,
  // so bits 2 and 1 of the carry word are always zero and are not stored,
  // and the +1 of a subtraction takes bit 0.
  logic [RESIDUAL_BITS-1:0] shifted_sum;
  logic [RESIDUAL_BITS-1:0] shifted_carry;
  logic [RESIDUAL_BITS-1:0] next_sum;
  logic [RESIDUAL_BITS-1:3] next_carry_upper;
  logic next_carry_lowest;

  assign shifted_sum = {residual_sum[54:0], 2'b00};
  assign shifted_carry = {residual_carry[54:0], 2'b00};
  assign next_sum = shifted_sum ^ shifted_carry ^ addend;
  assign next_carry_upper = (shifted_sum[55:2] & shifted_carry[55:2])
                          | (shifted_sum[55:2] & addend[55:2])
                          | (shifted_carry[55:2] & addend[55:2]);
  assign next_carry_lowest = plus_two | plus_one;
  assign residual_carry = {carry_upper, 2'b00, carry_lowest};

  // on-the-fly conversion
  logic quotient_high;
  logic quotient_low;
  logic minus_high;
  logic minus_low;
  logic [ROOT_BITS-1:0] quotient_base;
  logic [ROOT_BITS-1:0] minus_base;
  logic [ROOT_BITS-1:0] next_quotient;
  logic [ROOT_BITS-1:0] next_quotient_minus;

  assign quotient_high = plus_two | minus_one | minus_two;
  assign quotient_low = plus_one | minus_one;
  assign minus_high = zero | minus_one;
  assign minus_low = plus_two | zero | minus_two;

  assign quotient_base = (minus_one | minus_two) ? quotient_minus : quotient;
  assign minus_base = (plus_one | plus_two) ? quotient : quotient_minus;

  assign next_quotient = quotient_base
                       | ({ROOT_BITS{quotient_high}} & new_high[ROOT_BITS-1:0])
                       | ({ROOT_BITS{quotient_low}} & new_low[ROOT_BITS-1:0]);
  assign next_quotient_minus = minus_base
                             | ({ROOT_BITS{minus_high}} & new_high[ROOT_BITS-1:0])
                             | ({ROOT_BITS{minus_low}} & new_low[ROOT_BITS-1:0]);

  // iteration registers
  always_ff @(posedge iteration_clk) begin
    if (load) begin
      residual_sum <= {3'b000, load_operands.residual};
      carry_upper <= '0;
      carry_lowest <= 1'b0;
      quotient <= '0;
      quotient_minus <= '0;
    end else begin
      residual_sum <= next_sum;
      carry_upper <= next_carry_upper;
      carry_lowest <= next_carry_lowest;
      quotient <= next_quotient;
      quotient_minus <= next_quotient_minus;
    end
  end

  // staging register
  logic [1:0] staged_fmt;
  logic [2:0] staged_rm;
  logic staged_sign;
  logic signed [EXP_BITS-1:0] staged_exponent;
  logic [ROOT_BITS-1:0] staged_quotient;
  logic [ROOT_BITS-1:0] staged_quotient_minus;
  logic [RESIDUAL_BITS-1:0] staged_sum;
  logic [RESIDUAL_BITS-1:3] staged_carry_upper;
  logic staged_carry_lowest;

  always_ff @(posedge staging_clk) begin
    staged_fmt <= element_fmt;
    staged_rm <= element_rm;
    staged_sign <= element_sign;
    staged_exponent <= element_exponent;
    staged_quotient <= next_quotient;
    staged_quotient_minus <= next_quotient_minus;
    staged_sum <= next_sum;
    staged_carry_upper <= next_carry_upper;
    staged_carry_lowest <= next_carry_lowest;
    result_entry <= element_entry;
  end

  assign result.fmt = staged_fmt;
  assign result.rm = staged_rm;
  assign result.sign = staged_sign;
  assign result.exponent = staged_exponent;
  assign result.quotient = staged_quotient;
  assign result.quotient_minus = staged_quotient_minus;
  assign result.residual_sum = staged_sum;
  assign result.residual_carry = {staged_carry_upper, 2'b00, staged_carry_lowest};

endmodule
