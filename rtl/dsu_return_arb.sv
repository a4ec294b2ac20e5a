// Return path from the tiles. Each tile has a return register in the center,
// with ret_ready driven from a register, and each core takes one of the
// returned results a cycle by round robin into its write register, which
// writes the reorder SRAM and sideband in the next cycle.
module dsu_return_arb
  import dsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // tile return buses
  input  logic [TILES-1:0]                    ret_valid,
  input  logic [TILES-1:0][RET_BITS-1:0]      ret_data,
  output logic [TILES-1:0]                    ret_ready,

  // one credit back for each element taken from a tile
  output logic [TILES-1:0]                    credit_return,

  // reorder writes, one a cycle for each core
  output logic [CORES-1:0]                    write_valid,
  output logic [CORES-1:0][SLOT_BITS-1:0]     write_slot,
  output logic [CORES-1:0][4:0]               write_flags,
  output logic [CORES-1:0][63:0]              write_value
);

  // return registers
  logic [TILES-1:0] held;
  logic [TILES-1:0] granted;
  logic [TILES-1:0] taken;
  logic [TILES-1:0] hold_clk;
  logic [TILES-1:0][RET_BITS-1:0] held_data;

  assign taken = ret_valid & ret_ready;

  // The register loads whenever it is open, so the long tile wires end at
  // flop inputs and only the valid bit waits for ret_valid.
  for (genvar t = 0; t < TILES; t++) begin : g_hold
    dsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (ret_ready[t] & rst_n),
      .test_en  (scan_en),
      .gated_clk(hold_clk[t])
    );

    logic [RET_BITS-1:0] data_q;

    always_ff @(posedge hold_clk[t]) begin
      data_q <= ret_data[t];
    end

    assign held_data[t] = data_q;
  end

  logic [TILES-1:0] held_next;

  assign held_next = taken | (held & ~granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      ret_ready <= '0;
      credit_return <= '0;
    end else begin
      held <= held_next;
      ret_ready <= ~held_next;
      credit_return <= taken;
    end
  end

  // round robin for each core
  logic [CORES-1:0][TILES-1:0] request;
  logic [CORES-1:0][TILES-1:0] grant;
  logic [CORES-1:0][TILES-1:0] above_last;

  for (genvar n = 0; n < CORES; n++) begin : g_arbiter
    logic [TILES-1:0] masked;
    logic [TILES-1:0] pool;

    for (genvar t = 0; t < TILES; t++) begin : g_request
      assign request[n][t] = held[t] & (held_data[t][RET_CORE_LSB +: 2] == n);
    end

    assign masked = request[n] & above_last[n];
    assign pool = (masked != '0) ? masked : request[n];
    assign grant[n] = pool & (~pool + 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last[n] <= '0;
      end else if (grant[n] != '0) begin
        above_last[n] <= ~(grant[n] | (grant[n] - 1'b1));
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int n = 0; n < CORES; n++) begin
      granted = granted | grant[n];
    end
  end

  // write registers
  for (genvar n = 0; n < CORES; n++) begin : g_write
    logic [RET_BITS-1:0] chosen;
    logic write_clk;

    always_comb begin
      chosen = '0;
      for (int t = 0; t < TILES; t++) begin
        chosen = chosen | ({RET_BITS{grant[n][t]}} & held_data[t]);
      end
    end

    dsu_clock_gate u_gate (
      .clk      (clk),
      .enable   ((grant[n] != '0) & rst_n),
      .test_en  (scan_en),
      .gated_clk(write_clk)
    );

    logic [SLOT_BITS-1:0] slot_q;
    logic [4:0] flags_q;
    logic [63:0] value_q;

    always_ff @(posedge write_clk) begin
      slot_q <= chosen[RET_SLOT_LSB +: SLOT_BITS];
      flags_q <= chosen[RET_FLAGS_LSB +: 5];
      value_q <= chosen[RET_VALUE_LSB +: 64];
    end

    assign write_slot[n] = slot_q;
    assign write_flags[n] = flags_q;
    assign write_value[n] = value_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[n] <= 1'b0;
      end else begin
        write_valid[n] <= grant[n] != '0;
      end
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

  one_owner: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (grant[0] & grant[1]) == '0 && (grant[2] & grant[3]) == '0 && ((grant[0] | grant[1]) & (grant[2] | grant[3])) == '0);
  take_when_free: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (taken & held & ~granted) == '0);
`endif

endmodule
