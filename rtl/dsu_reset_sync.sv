// Reset synchronizer. Assertion and release both pass through two plain flops,
// so the reset and every handshake gate that uses it change on one clock edge
// and never inside a neighbour's setup window.
module dsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
