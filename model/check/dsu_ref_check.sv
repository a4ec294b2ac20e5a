// Wrapper that exposes the reference model to the C++ cross-check
module dsu_ref_check (
  input  logic [1:0]  op,
  input  logic [1:0]  fmt,
  input  logic [2:0]  rm,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] value,
  output logic [4:0]  fflags
);

  logic [68:0] result;

  assign result = dsu_ref_pkg::dsu_ref(op, fmt, rm, a, b);
  assign value = result[63:0];
  assign fflags = result[68:64];

endmodule
