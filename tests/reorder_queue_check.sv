// Output queue bound of every dsu_reorder, for make bench and the proof
module dsu_reorder_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] word_valid,
  input logic       read_pending,
  input logic       pop
);

  // The registers start from any value, so the check waits for a reset.
  bit armed = 1'b0;

  // Three held words and a read in flight would need a fourth word.
  always @(posedge clk) begin
    if (armed) begin
      queue_count: assert (word_valid == 3'b000 || word_valid == 3'b001 || word_valid == 3'b011 || word_valid == 3'b111)
        else $error("output queue valid bits %b are not a count", word_valid);
      queue_room: assert (!(word_valid[2] && read_pending))
        else $error("a read arrives while the output queue holds three words (pop %b)", pop);
    end
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

endmodule

bind dsu_reorder dsu_reorder_queue_check u_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .word_valid  (word_valid),
  .read_pending(read_pending),
  .pop         (pop)
);
