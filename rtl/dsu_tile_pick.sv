// Tile choice within one half, by free entries.
module dsu_tile_pick (
  input  logic [5:0]      ready,
  input  logic [5:0][3:0] free_entries,
  output logic [5:0]      select
);

  // classes
  // Six or more free entries leave an engine idle, so such a tile goes first,
  // then one with three or more, then any with a free entry.
  logic [5:0] idle;
  logic [5:0] light;

  for (genvar t = 0; t < 6; t++) begin : g_class
    assign idle[t] = ready[t] & (free_entries[t] >= 4'd6);
    assign light[t] = ready[t] & (free_entries[t] >= 4'd3);
  end

  // lowest index of the best class
  logic [5:0] pool;

  always_comb begin
    if (idle != '0) begin
      pool = idle;
    end else if (light != '0) begin
      pool = light;
    end else begin
      pool = ready;
    end
  end

  assign select = pool & (~pool + 1'b1);

endmodule
