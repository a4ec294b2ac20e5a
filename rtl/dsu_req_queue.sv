// Request queue of one core. A request is taken into one of two skid entries
// and given the core's next reorder slot, and its tag goes to the sideband a
// cycle later. req_ready is a register, computed from the next state, so the
// port stays open at one request a cycle while entries and slots are free.
module dsu_req_queue
  import dsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  port_open,

  // request port
  input  logic                  req_valid,
  input  logic [REQ_BITS-1:0]   req_data,
  output logic                  req_ready,

  // a result has left on the result port
  input  logic                  slot_release,

  // head entry, taken by the scheduler
  output logic                  head_valid,
  output logic [REQ_TAG_LSB-1:0] head_request,
  output logic [SLOT_BITS-1:0]  head_slot,
  input  logic                  head_pop,

  // tag write into the sideband
  output logic                  tag_write,
  output logic [SLOT_BITS-1:0]  tag_slot,
  output logic [TAG_BITS-1:0]   tag_value
);

  logic ready_q;
  logic accept;

  assign req_ready = ready_q & rst_n;
  assign accept = req_valid & req_ready;

  // slot allocation
  logic [SLOT_BITS-1:0] tail_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_slot <= '0;
    end else if (accept) begin
      tail_slot <= tail_slot + 1'b1;
    end
  end

  // skid entries
  logic [1:0] entry_valid;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_clk;
  logic [REQ_TAG_LSB-1:0] entry_request [2];
  logic [SLOT_BITS-1:0] entry_slot [2];

  // An entry at the write pointer is free whenever ready_q is 1, so it loads
  // the port on every open cycle and only the valid bit depends on req_valid.
  for (genvar k = 0; k < 2; k++) begin : g_entry
    dsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (ready_q & rst_n & (write_pointer == k)),
      .test_en  (scan_en),
      .gated_clk(entry_clk[k])
    );

    logic [REQ_TAG_LSB-1:0] request_q;
    logic [SLOT_BITS-1:0] slot_q;

    always_ff @(posedge entry_clk[k]) begin
      request_q <= req_data[REQ_TAG_LSB-1:0];
      slot_q <= tail_slot;
    end

    assign entry_request[k] = request_q;
    assign entry_slot[k] = slot_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
      end else if (accept && write_pointer == k) begin
        entry_valid[k] <= 1'b1;
      end else if (head_pop && read_pointer == k) begin
        entry_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_pop;
    end
  end

  // The head entry is valid whenever either is, which keeps the read pointer
  // off the scheduler's control path.
  assign head_valid = |entry_valid;
  assign head_request = entry_request[read_pointer];
  assign head_slot = entry_slot[read_pointer];

  // elements in flight, up to the result port
  logic [SLOT_BITS:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accept && !slot_release) begin
      in_flight <= in_flight + 1'b1;
    end else if (!accept && slot_release) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // ready for the next cycle
  // The slot limit is decided from compares on the current count, so the late
  // req_valid and res_ready inputs only meet it in the last gates.
  logic at_limit;
  logic below_limit;
  logic slots_full_next;
  logic entries_full_next;

  assign at_limit = in_flight == (SLOT_BITS + 1)'(SLOTS);
  assign below_limit = in_flight == (SLOT_BITS + 1)'(SLOTS - 1);
  assign slots_full_next = (at_limit & (accept == slot_release)) | (below_limit & accept & !slot_release);
  assign entries_full_next = !head_pop & ((&entry_valid) | ((^entry_valid) & accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_open & !slots_full_next & !entries_full_next;
    end
  end

  // tag write, a cycle after acceptance
  logic tag_clk;

  dsu_clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (ready_q & rst_n),
    .test_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_value <= req_data[REQ_TAG_LSB +: TAG_BITS];
    tag_slot <= tail_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= accept;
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

  entries_bounded: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) accept |-> !(&entry_valid));
  slots_bounded: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) in_flight <= (SLOT_BITS + 1)'(SLOTS));
  pop_needs_head: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) head_pop |-> head_valid);
`endif

endmodule
