// Control of a tile. Each operand-file entry moves through free, allocated (in the
// pre-normalizer), waiting, running (in an engine or the rounder), done and
// returning. Every cycle the ready engines take the oldest waiting entries, the
// oldest to the lowest engine, and the oldest done entry is loaded into the
// return register. The entry is freed when the top takes it from there.
module dsu_tile_ctrl #(
  parameter int ENGINES = 3,
  parameter int ENTRIES = 8,
  parameter int ENTRY_BITS = 3
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // issue and pre-normalizer
  input  logic                                 issue_valid,
  output logic [ENTRY_BITS-1:0]                issue_entry,
  input  logic                                 prenorm_valid,
  input  logic [ENTRY_BITS-1:0]                prenorm_entry,
  input  logic                                 prenorm_special,
  output logic [ENTRIES-1:0]                   issue_write,

  // engine loads
  input  logic [ENGINES-1:0]                   load_ready,
  output logic [ENGINES-1:0]                   load_valid,
  output logic [ENGINES-1:0][ENTRIES-1:0]      load_select,
  output logic [ENGINES-1:0][ENTRY_BITS-1:0]   load_entry,

  // engine results into the rounder
  input  logic [ENGINES-1:0]                   result_valid,
  output logic [ENGINES-1:0]                   result_ready,
  output logic                                 rounder_valid,

  // rounded results
  input  logic                                 rounded_valid,
  input  logic [ENTRY_BITS-1:0]                rounded_entry,
  output logic [ENTRIES-1:0]                   result_write,

  // return
  output logic [ENTRIES-1:0]                   return_select,
  output logic                                 return_load,
  output logic                                 ret_valid,
  input  logic                                 ret_ready
);

  // Entry state, one mask per state; an entry in none of them is free
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] running;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] returning;
  logic [ENTRIES-1:0] free;

  assign free = ~(allocated | waiting | running | done | returning);

  // Age matrix
  // older[i][j], i < j, is 1 when entry i was allocated before entry j. An
  // entry is younger than every other entry from its allocation on, and the
  // relation to a free entry is never used. The return takes the oldest
  // done entry by it.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0] allocate;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (!rst_n) begin
          older[i][j] <= 1'b0;
        end else if (allocate[j]) begin
          older[i][j] <= 1'b1;
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // ahead[i][j] is 1 when entry j is older than entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          ahead[i][j] = older[j][i];
        end else if (j > i) begin
          ahead[i][j] = ~older[i][j];
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
  end

  // Allocation
  // The entry for the next issue is chosen a cycle ahead, so that it reaches the
  // pre-normalizer from a register together with the input register.
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRIES-1:0] unclaimed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate[i] = issue_valid & (issue_entry == ENTRY_BITS'(i));
    end
  end

  assign unclaimed = free & ~allocate;

  always_comb begin
    next_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (unclaimed[i]) begin
        next_entry = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_entry <= '0;
    end else begin
      issue_entry <= next_entry;
    end
  end

  // Operand-file write from the pre-normalizer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      issue_write[i] = prenorm_valid & (prenorm_entry == ENTRY_BITS'(i));
    end
  end

  // Dispatch
  // Entries start waiting in issue order, and each keeps its rank in that order
  // (the number of older waiting entries) in a register, so that the choice
  // takes only a compare in the cycle of the load. The ready engines take the
  // lowest ranks, oldest entry to the lowest engine, and every entry left
  // behind moves down by the number taken.
  localparam int COUNT_BITS = ENTRY_BITS + 1;

  logic [ENTRIES-1:0][ENTRY_BITS-1:0] rank;
  logic [COUNT_BITS-1:0] waiting_count;
  logic [COUNT_BITS-1:0] remaining_count;
  logic [ENGINES-1:0][COUNT_BITS-1:0] engine_rank;
  logic [COUNT_BITS-1:0] ready_count;
  logic [COUNT_BITS-1:0] taken_count;
  logic [ENTRIES-1:0] entered;
  logic [ENTRIES-1:0] dispatched;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_rank[e] = '0;
      for (int k = 0; k < e; k++) begin
        engine_rank[e] = engine_rank[e] + COUNT_BITS'(load_ready[k]);
      end
    end
  end

  always_comb begin
    ready_count = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ready_count = ready_count + COUNT_BITS'(load_ready[e]);
    end
  end

  assign taken_count = (ready_count < waiting_count) ? ready_count : waiting_count;
  assign remaining_count = waiting_count - taken_count;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_valid[e] = load_ready[e] & (engine_rank[e] < waiting_count);
      for (int i = 0; i < ENTRIES; i++) begin
        load_select[e][i] = load_ready[e] & waiting[i] & (COUNT_BITS'(rank[i]) == engine_rank[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_entry[e] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        load_entry[e] = load_entry[e] | ({ENTRY_BITS{load_select[e][i]}} & ENTRY_BITS'(i));
      end
    end
  end

  always_comb begin
    dispatched = '0;
    for (int e = 0; e < ENGINES; e++) begin
      dispatched = dispatched | load_select[e];
    end
  end

  // At most one entry starts waiting in a cycle, behind all the others.
  assign entered = issue_write & ~{ENTRIES{prenorm_special}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank <= '0;
      waiting_count <= '0;
    end else begin
      waiting_count <= remaining_count + COUNT_BITS'(|entered);
      for (int i = 0; i < ENTRIES; i++) begin
        if (entered[i]) begin
          rank[i] <= remaining_count[ENTRY_BITS-1:0];
        end else if (waiting[i]) begin
          rank[i] <= rank[i] - taken_count[ENTRY_BITS-1:0];
        end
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((allocate & ~free) == '0) else $error("issue into an entry that is not free");
      for (int i = 0; i < ENTRIES; i++) begin
        if (waiting[i]) begin
          automatic int older_count = 0;
          for (int j = 0; j < ENTRIES; j++) begin
            older_count += (waiting[j] && ahead[i][j]) ? 1 : 0;
          end
          assert (older_count == int'(rank[i])) else $error("rank of entry %0d is %0d, age says %0d", i, rank[i], older_count);
        end
      end
      assert (int'(waiting_count) == $countones(waiting)) else $error("waiting count");
    end
  end
`endif

  // Rounder arbitration
  // Fixed priority is enough: an engine finishes at most once in 8 cycles and
  // waits at most ENGINES-1 cycles here, so its staging register is always
  // empty again before its next last iteration.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      result_ready[e] = result_valid[e];
      for (int k = 0; k < e; k++) begin
        result_ready[e] = result_ready[e] & ~result_valid[k];
      end
    end
  end

  assign rounder_valid = |result_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      result_write[i] = rounded_valid & (rounded_entry == ENTRY_BITS'(i));
    end
  end

  // Return selection
  logic [ENTRIES-1:0] returned;
  logic [ENTRY_BITS-1:0] return_index;
  logic [ENTRY_BITS-1:0] return_entry;
  logic handshake;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      return_select[i] = done[i] & ~|(done & ahead[i]);
    end
  end

  assign handshake = ret_valid & ret_ready;
  assign return_load = |done & (~ret_valid | ret_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= return_load | (ret_valid & ~ret_ready);
    end
  end

  always_comb begin
    return_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      return_index = return_index | ({ENTRY_BITS{return_select[i]}} & ENTRY_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_entry <= '0;
    end else if (return_load) begin
      return_entry <= return_index;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      returned[i] = handshake & (return_entry == ENTRY_BITS'(i));
    end
  end

  // State update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      waiting <= '0;
      running <= '0;
      done <= '0;
      returning <= '0;
    end else begin
      allocated <= (allocated | allocate) & ~issue_write;
      waiting <= (waiting | entered) & ~dispatched;
      running <= (running | dispatched) & ~result_write;
      done <= (done | result_write | (issue_write & {ENTRIES{prenorm_special}})) & ~({ENTRIES{return_load}} & return_select);
      returning <= (returning | ({ENTRIES{return_load}} & return_select)) & ~returned;
    end
  end

endmodule
