// Reorder buffer of one core. Results are written by slot into the SRAM
// (value) and the sideband (flags, and the tag written at acceptance), and a
// valid bit is set for the slot. The head slot is read once it is valid and
// drains in order through a three-word output queue to the result port.
module dsu_reorder
  import dsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // result write from the return path
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [4:0]            write_flags,
  input  logic [63:0]           write_value,

  // tag write from the request queue
  input  logic                  tag_write,
  input  logic [SLOT_BITS-1:0]  tag_slot,
  input  logic [TAG_BITS-1:0]   tag_value,

  // result port
  output logic                  res_valid,
  output logic [RES_BITS-1:0]   res_data,
  input  logic                  res_ready,
  output logic                  slot_release
);

  logic [SLOT_BITS-1:0] head;
  logic head_read;
  logic [63:0] read_value;

  // value store
  dsu_sram_128x64 u_sram (
    .clk         (clk),
    .write_enable(write_valid),
    .write_addr  (write_slot),
    .write_data  (write_value),
    .read_enable (head_read),
    .read_addr   (head),
    .read_data   (read_value)
  );

  // sideband rows
  // Valid bits stay on the free-running clock with reset, and only the flags
  // and tag rows are gated, because a reset cannot clear a row whose gate is
  // closed.
  logic [SLOTS-1:0] slot_valid;
  logic [4:0] flags_row [SLOTS];
  logic [TAG_BITS-1:0] tag_row [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic flags_clk;
    logic tag_clk;
    logic flags_write;
    logic tag_row_write;

    assign flags_write = write_valid & (write_slot == s);
    assign tag_row_write = tag_write & (tag_slot == s);

    dsu_clock_gate u_flags_gate (
      .clk      (clk),
      .enable   (flags_write & rst_n),
      .test_en  (scan_en),
      .gated_clk(flags_clk)
    );

    dsu_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (tag_row_write & rst_n),
      .test_en  (scan_en),
      .gated_clk(tag_clk)
    );

    logic [4:0] flags_q;
    logic [TAG_BITS-1:0] tag_q;

    always_ff @(posedge flags_clk) begin
      flags_q <= write_flags;
    end

    always_ff @(posedge tag_clk) begin
      tag_q <= tag_value;
    end

    assign flags_row[s] = flags_q;
    assign tag_row[s] = tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else if (flags_write) begin
        slot_valid[s] <= 1'b1;
      end else if (head_read && head == s) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  // head read
  // The valid bit of the head slot is kept a cycle ahead, so that the read
  // decision is a single gate. While the head stays, only a write can set its
  // bit, and when it moves on the bit of the slot after it is looked up.
  // The queue counts words held plus the read in flight, so a read is issued
  // without waiting for res_ready and the queue never overflows.
  logic [SLOT_BITS-1:0] head_after;
  logic head_valid;
  logic head_stays_valid;
  logic after_valid;
  logic [2:0] word_valid;
  logic read_pending;
  logic queue_room;

  assign head_stays_valid = head_valid | (write_valid & (write_slot == head));
  assign after_valid = slot_valid[head_after] | (write_valid & (write_slot == head_after));
  assign queue_room = !word_valid[2] & !(word_valid[1] & read_pending);
  assign head_read = rst_n & head_valid & queue_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_after <= SLOT_BITS'(1);
      head_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (head_read) begin
        head <= head_after;
        head_after <= head_after + 1'b1;
        head_valid <= after_valid;
      end else begin
        head_valid <= head_stays_valid;
      end
      read_pending <= head_read;
    end
  end

  logic [15:0] side_word;
  logic side_clk;

  dsu_clock_gate u_side_gate (
    .clk      (clk),
    .enable   (head_read),
    .test_en  (scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_word <= {tag_row[head], flags_row[head]};
  end

  // output queue
  // Word 0 is the port register. Words only move on a pop or a read's arrival,
  // so res_data keeps the last offered word while res_valid is 0.
  logic [RES_BITS-1:0] arriving;
  logic [2:0][RES_BITS-1:0] word;
  logic pop;

  assign arriving = {side_word, read_value};
  assign res_valid = word_valid[0] & rst_n;
  assign res_data = word[0];
  assign pop = res_valid & res_ready;
  assign slot_release = pop;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pop) begin
        if (word_valid[1]) begin
          word[0] <= word[1];
        end else if (read_pending) begin
          word[0] <= arriving;
        end
        if (word_valid[2]) begin
          word[1] <= word[2];
        end else if (read_pending && word_valid[1]) begin
          word[1] <= arriving;
        end
        if (read_pending && word_valid[2]) begin
          word[2] <= arriving;
        end
      end else begin
        if (read_pending && !word_valid[0]) begin
          word[0] <= arriving;
        end
        if (read_pending && word_valid[0] && !word_valid[1]) begin
          word[1] <= arriving;
        end
        if (read_pending && word_valid[1] && !word_valid[2]) begin
          word[2] <= arriving;
        end
      end
    end
  end

  // word count, kept as a thermometer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (pop && !read_pending) begin
      word_valid <= {1'b0, word_valid[2:1]};
    end else if (!pop && read_pending) begin
      word_valid <= {word_valid[1:0], 1'b1};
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

  head_lookup: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) head_valid == slot_valid[head]);
  write_to_free_slot: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) write_valid |-> !slot_valid[write_slot]);
  queue_bounded: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) read_pending |-> !(&word_valid && !pop));
`endif

endmodule
