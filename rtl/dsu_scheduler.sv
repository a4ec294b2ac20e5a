// Issue scheduler. Up to two core heads are picked a cycle by weighted round
// robin, and each goes to one half (issue port W or E) and, within it, to an
// enabled tile with free entries, preferring one with an idle engine. The picks are registered here, so
// every tile input of the issue bus comes straight from a register.
module dsu_scheduler
  import dsu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // settings in use
  input  logic                               settings_valid,
  input  logic [TILES-1:0]                   tile_enable,
  input  logic [CORES-1:0][3:0]              issue_share,

  // core heads
  input  logic [CORES-1:0]                   head_valid,
  input  logic [CORES-1:0][REQ_TAG_LSB-1:0]  head_request,
  input  logic [CORES-1:0][SLOT_BITS-1:0]    head_slot,
  output logic [CORES-1:0]                   head_pop,

  // tile credits
  input  logic [TILES-1:0][3:0]              credit,
  output logic [TILES-1:0]                   credit_take,

  // issue bus
  output logic [TILES-1:0]                   issue_valid,
  output logic [ISSUE_BITS-1:0]              issue_data_west,
  output logic [ISSUE_BITS-1:0]              issue_data_east
);

  localparam logic [TILES-1:0] WEST_TILES = 12'b0001_1100_0111;
  localparam logic [TILES-1:0] EAST_TILES = ~WEST_TILES;

  // weighted round robin over cores
  // Each core counts down the turns it has left in the round. The round starts
  // again, in the same cycle, once no core with a waiting element has a turn.
  logic [CORES-1:0][3:0] turns_left;
  logic [1:0] next_core;
  logic [CORES-1:0] in_round;
  logic round_over;
  logic [CORES-1:0] candidates;

  for (genvar c = 0; c < CORES; c++) begin : g_round
    assign in_round[c] = head_valid[c] & (turns_left[c] != '0);
  end

  assign round_over = ~|in_round;
  assign candidates = round_over ? head_valid : in_round;

  // The first pick is the candidate with no candidate ahead of it in the
  // rotation that starts at next_core, and the second the one with exactly
  // one ahead.
  logic [CORES-1:0][CORES-1:0] ahead;
  logic [CORES-1:0] first_pick;
  logic [CORES-1:0] second_pick;

  for (genvar c = 0; c < CORES; c++) begin : g_pick
    logic [CORES-1:0] ahead_candidates;

    for (genvar other = 0; other < CORES; other++) begin : g_ahead
      assign ahead[c][other] = 2'(other - next_core) < 2'(c - next_core);
    end

    assign ahead_candidates = candidates & ahead[c];
    assign first_pick[c] = candidates[c] & (ahead_candidates == '0);
    assign second_pick[c] = candidates[c]
                          & (ahead_candidates != '0)
                          & ((ahead_candidates & (ahead_candidates - 1'b1)) == '0);
  end

  logic first_found;
  logic second_found;

  assign first_found = |first_pick;
  assign second_found = |second_pick;

  // tile choice in each half
  logic [TILES-1:0] tile_ready;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_ready
    assign tile_ready[t] = settings_valid & tile_enable[t] & (credit[t] != '0);
  end

  logic west_ready;
  logic east_ready;
  logic [TILES-1:0] west_select;
  logic [TILES-1:0] east_select;

  assign west_ready = |(tile_ready & WEST_TILES);
  assign east_ready = |(tile_ready & EAST_TILES);

  dsu_tile_pick u_west_pick (
    .ready       ({tile_ready[8:6], tile_ready[2:0]}),
    .free_entries({credit[8:6], credit[2:0]}),
    .select      ({west_select[8:6], west_select[2:0]})
  );

  dsu_tile_pick u_east_pick (
    .ready       ({tile_ready[11:9], tile_ready[5:3]}),
    .free_entries({credit[11:9], credit[5:3]}),
    .select      ({east_select[11:9], east_select[5:3]})
  );

  assign west_select[5:3] = '0;
  assign west_select[11:9] = '0;
  assign east_select[2:0] = '0;
  assign east_select[8:6] = '0;

  // cores to ports
  // A lone pick takes the halves in turn, so that a light load spreads over
  // both and the port choice stays clear of the credit compares.
  logic lone_west;
  logic first_west;
  logic west_issue;
  logic east_issue;
  logic [CORES-1:0] west_pick;
  logic [CORES-1:0] east_pick;

  assign first_west = west_ready & (!east_ready | lone_west);
  assign west_issue = first_west ? first_found : (west_ready & second_found);
  assign east_issue = first_west ? (east_ready & second_found) : (east_ready & first_found);
  assign west_pick = first_west ? first_pick : second_pick;
  assign east_pick = first_west ? second_pick : first_pick;
  assign head_pop = ({CORES{west_issue}} & west_pick) | ({CORES{east_issue}} & east_pick);
  assign credit_take = ({TILES{west_issue}} & west_select) | ({TILES{east_issue}} & east_select);

  // round state
  function automatic logic [1:0] core_number(logic [CORES-1:0] pick);
    core_number = '0;
    for (int c = 0; c < CORES; c++) begin
      if (pick[c]) begin
        core_number = 2'(c);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turns_left <= '0;
      next_core <= '0;
      lone_west <= 1'b1;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (round_over) begin
          turns_left[c] <= issue_share[c] - {3'b000, head_pop[c]};
        end else begin
          turns_left[c] <= turns_left[c] - {3'b000, head_pop[c]};
        end
      end
      if (west_issue && east_issue) begin
        next_core <= core_number(second_pick) + 1'b1;
      end else if (west_issue || east_issue) begin
        next_core <= core_number(first_pick) + 1'b1;
        lone_west <= !west_issue;
      end
    end
  end

  // issue registers
  logic [ISSUE_BITS-1:0] west_word;
  logic [ISSUE_BITS-1:0] east_word;
  logic west_clk;
  logic east_clk;

  always_comb begin
    west_word = '0;
    east_word = '0;
    for (int c = 0; c < CORES; c++) begin
      west_word = west_word | ({ISSUE_BITS{west_pick[c]}} & {head_slot[c], 2'(c), head_request[c]});
      east_word = east_word | ({ISSUE_BITS{east_pick[c]}} & {head_slot[c], 2'(c), head_request[c]});
    end
  end

  dsu_clock_gate u_west_gate (
    .clk      (clk),
    .enable   (west_issue & rst_n),
    .test_en  (scan_en),
    .gated_clk(west_clk)
  );

  dsu_clock_gate u_east_gate (
    .clk      (clk),
    .enable   (east_issue & rst_n),
    .test_en  (scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    issue_data_west <= west_word;
  end

  always_ff @(posedge east_clk) begin
    issue_data_east <= east_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= credit_take;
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

  issue_needs_settings: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (|credit_take) |-> settings_valid);
  issue_to_enabled: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (credit_take & ~tile_enable) == '0);
  one_tile_a_half: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    $onehot0(credit_take & WEST_TILES) && $onehot0(credit_take & EAST_TILES));
  distinct_cores: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (west_issue && east_issue) |-> (west_pick & east_pick) == '0);
`endif

endmodule
