// Surroundings of dsu_reorder for the proof of its output queue bound
module dsu_reorder_queue_proof (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] word_valid,
  input logic       read_pending,
  input logic       pop
);

  // reset in the first cycle
  // Every other input, later resets included, is left free in every cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the queue does fill
  always_comb begin
    cover (started && rst_n && word_valid == 3'b111);
    cover (started && rst_n && pop && read_pending && word_valid == 3'b011);
  end

endmodule

bind dsu_reorder dsu_reorder_queue_proof u_queue_proof (
  .clk         (clk),
  .rst_n       (rst_n),
  .word_valid  (word_valid),
  .read_pending(read_pending),
  .pop         (pop)
);
