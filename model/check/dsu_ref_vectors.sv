// Interface examples and host-checked vectors replayed on the model
module dsu_ref_vectors;
  import dsu_ref_pkg::*;

  int passed;
  int failed;

  task automatic check_result(input string name, input logic [1:0] op, input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] a, input logic [63:0] b, input logic [63:0] value, input logic [4:0] fflags);
    logic [68:0] result;

    result = dsu_ref(op, fmt, rm, a, b);
    if (result === {fflags, value}) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $error("%s: op %0d fmt %0d rm %0d a %h b %h: model gives %h with flags %b, expected %h with %b", name, op, fmt, rm, a, b, result[63:0], result[68:64], value, fflags);
    end
  endtask

  task automatic check_special(input string name, input logic [1:0] op, input logic [1:0] fmt, input logic [2:0] rm, input logic [63:0] a, input logic [63:0] b, input logic special);
    if (dsu_ref_is_special(op, fmt, rm, a, b) === special) begin
      passed++;
    end else begin
      failed++;
      $error("%s: special should be %b", name, special);
    end
  endtask

  initial begin
    string path;
    int file;
    int fields;
    int vectors;
    logic [1:0] op;
    logic [1:0] fmt;
    logic [2:0] rm;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] value;
    logic [4:0] fflags;

    passed = 0;
    failed = 0;

    // examples table
    check_result("binary32 1.0 / 3.0", REF_OP_DIV, REF_FMT_S, REF_RM_RNE, 64'hFFFFFFFF_3F800000, 64'hFFFFFFFF_40400000, 64'hFFFFFFFF_3EAAAAAB, REF_NX);
    check_result("binary64 1.0 / 0.0", REF_OP_DIV, REF_FMT_D, REF_RM_RNE, 64'h3FF00000_00000000, 64'h0, 64'h7FF00000_00000000, REF_DZ);
    check_result("binary64 0.0 / 0.0", REF_OP_DIV, REF_FMT_D, REF_RM_RNE, 64'h0, 64'h0, REF_NAN_D, REF_NV);
    check_result("binary64 sqrt(-1.0)", REF_OP_SQRT, REF_FMT_D, REF_RM_RNE, 64'hBFF00000_00000000, 64'h0, REF_NAN_D, REF_NV);
    check_result("binary64 sqrt(-0.0)", REF_OP_SQRT, REF_FMT_D, REF_RM_RNE, 64'h80000000_00000000, 64'h0, 64'h80000000_00000000, 5'd0);
    check_result("binary16 sqrt(2.0)", REF_OP_SQRT, REF_FMT_H, REF_RM_RNE, 64'hFFFFFFFF_FFFF4000, 64'h0, 64'hFFFFFFFF_FFFF3DA8, REF_NX);
    check_result("binary64 max / 0.5 RTZ", REF_OP_DIV, REF_FMT_D, REF_RM_RTZ, 64'h7FEFFFFF_FFFFFFFF, 64'h3FE00000_00000000, 64'h7FEFFFFF_FFFFFFFF, REF_OF | REF_NX);
    check_result("binary32 a unboxed", REF_OP_DIV, REF_FMT_S, REF_RM_RNE, 64'h00000000_3F800000, 64'hFFFFFFFF_3F800000, 64'hFFFFFFFF_7FC00000, 5'd0);
    check_result("op 2", 2'd2, REF_FMT_D, REF_RM_RNE, 64'h3FF00000_00000000, 64'h3FF00000_00000000, REF_NAN_D, REF_NV);

    // subnormal results
    check_result("binary64 3 * min subnormal / 2 RNE", REF_OP_DIV, REF_FMT_D, REF_RM_RNE, 64'h3, 64'h40000000_00000000, 64'h2, REF_UF | REF_NX);
    check_result("binary32 min normal / 2 RTZ", REF_OP_DIV, REF_FMT_S, REF_RM_RTZ, 64'hFFFFFFFF_00800000, 64'hFFFFFFFF_40000000, 64'hFFFFFFFF_00400000, 5'd0);

    // engine bypass
    check_special("sqrt(-1.0)", REF_OP_SQRT, REF_FMT_D, REF_RM_RNE, 64'hBFF00000_00000000, 64'h0, 1'b1);
    check_special("sqrt ignores b", REF_OP_SQRT, REF_FMT_D, REF_RM_RNE, 64'h40000000_00000000, 64'h0, 1'b0);
    check_special("1.0 / 3.0", REF_OP_DIV, REF_FMT_S, REF_RM_RNE, 64'hFFFFFFFF_3F800000, 64'hFFFFFFFF_40400000, 1'b0);
    check_special("subnormal / 1.0", REF_OP_DIV, REF_FMT_H, REF_RM_RNE, 64'hFFFFFFFF_FFFF0001, 64'hFFFFFFFF_FFFF3C00, 1'b0);
    check_special("b unboxed", REF_OP_DIV, REF_FMT_H, REF_RM_RNE, 64'hFFFFFFFF_FFFF3C00, 64'h3C00, 1'b1);
    check_special("rm 7", REF_OP_DIV, REF_FMT_D, 3'd7, 64'h3FF00000_00000000, 64'h3FF00000_00000000, 1'b1);

    // vectors written by the host cross-check
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no vector file given (+vectors=FILE)");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    vectors = 0;
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", op, fmt, rm, a, b, value, fflags);
      if (fields != 7)
        break;
      check_result("vector", op, fmt, rm, a, b, value, fflags);
      vectors++;
    end
    if (!$feof(file) || vectors == 0)
      $fatal(1, "%s is malformed after %0d vectors", path, vectors);
    $fclose(file);

    $display("%0d vectors from %s", vectors, path);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reference model failed in the simulator");
    $finish;
  end

endmodule
