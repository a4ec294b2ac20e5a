// Free operand-file entries of each tile, as seen by the issue scheduler.
module dsu_credits
  import dsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [TILES-1:0]      take,
  input  logic [TILES-1:0]      give_back,
  output logic [TILES-1:0][3:0] credit
);

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[t] <= 4'(TILE_ENTRIES);
      end else if (take[t] && !give_back[t]) begin
        credit[t] <= credit[t] - 1'b1;
      end else if (!take[t] && give_back[t]) begin
        credit[t] <= credit[t] + 1'b1;
      end
    end

`ifndef SYNTHESIS
    // Checks start after the first reset, because gate-level runs begin from
    // random register states in which no invariant holds yet.
    bit checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checks_armed <= 1'b1;
      end
    end

    take_needs_credit: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) take[t] |-> credit[t] != '0);
    credit_bounded: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credit[t] <= 4'(TILE_ENTRIES));
`endif
  end

endmodule
