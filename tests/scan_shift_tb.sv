// Scan shift and chain order of a netlist: dsu_tile, or vaquita_dsu with SCAN_TOP
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 5;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 96;
  localparam int MAX_CHAINS = 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // Functional inputs stay at 0 and the resets asserted: with scan_en at 1
  // no flop on a chain listens to them.
`ifdef SCAN_TOP
  vaquita_dsu dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .req0_valid (1'b0),
    .req0_data  ('0),
    .req0_ready (),
    .res0_valid (),
    .res0_data  (),
    .res0_ready (1'b0),
    .req1_valid (1'b0),
    .req1_data  ('0),
    .req1_ready (),
    .res1_valid (),
    .res1_data  (),
    .res1_ready (1'b0),
    .req2_valid (1'b0),
    .req2_data  ('0),
    .req2_ready (),
    .res2_valid (),
    .res2_data  (),
    .res2_ready (1'b0),
    .req3_valid (1'b0),
    .req3_data  ('0),
    .req3_ready (),
    .res3_valid (),
    .res3_data  (),
    .res3_ready (1'b0),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dsu_tile dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .issue_valid (1'b0),
    .issue_data  ('0),
    .ret_valid   (),
    .ret_data    (),
    .ret_ready   (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // held_bit, one probe a chain flop, from scripts/scan_shift_args.tcl -probes
  `include "scan_order.svh"

  // Each chain gets a walking one, then 0101..., then a word of its own, so a
  // chain that arrives on another's output shows up even at equal lengths.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] own_word;
    own_word = 32'h9E3779B9 * (chain + 1) ^ 32'h5A5A0F0F;
    if (index < 32) begin
      return index == chain;
    end else if (index < 64) begin
      return index[0];
    end
    return own_word[index - 64];
  endfunction

  int length [MAX_CHAINS];
  logic invert [MAX_CHAINS];
  int wrong [MAX_CHAINS];
  int first_wrong [MAX_CHAINS];
  int longest;
  int chain_count;
  int failed;

  // The order test feeds each chain its own stretch of one maximal-length
  // sequence (x^17 + x^14 + 1) and reads every flop on the 18 cycles after
  // the longest chain is full. A run of 18 bits never recurs within the
  // period and is never the complement of another run, so a flop that sits
  // on another chain or position, or behind other inversions, reads wrong.
  // At the top a position counts flops from scan_in through the tiles.
  localparam int SEQUENCE_LENGTH = 131071;
  localparam int ORDER_CYCLES = 18;

  logic sequence_bit [SEQUENCE_LENGTH];
  logic [ORDER_CYCLES-1:0] held [ORDER_FLOPS];
  int run_start [int];

  function automatic logic [ORDER_CYCLES-1:0] sequence_run(int start);
    logic [ORDER_CYCLES-1:0] run;
    for (int cycle = 0; cycle < ORDER_CYCLES; cycle++) begin
      run[cycle] = sequence_bit[(start + cycle) % SEQUENCE_LENGTH];
    end
    return run;
  endfunction

  // Start of the run that position lands on, counted along the sequence
  function automatic int order_start(int chain, int position);
    return chain * longest + longest - 1 - position;
  endfunction

  // The chain position whose bits the probe at index read. The run was
  // taken back through that probe's inversions (ORDER_FLIP), so it is
  // compared with the other position's run in its own polarity.
  function automatic string held_where(int index);
    logic [ORDER_CYCLES-1:0] run;
    logic [ORDER_CYCLES-1:0] complement;
    logic flipped;
    int start;
    run = held[index];
    complement = ~run;
    if ($isunknown(run)) begin
      return "unknown bits";
    end else if (run_start.exists(run)) begin
      start = run_start[run];
      flipped = 1'b0;
    end else if (run_start.exists(complement)) begin
      start = run_start[complement];
      flipped = 1'b1;
    end else begin
      return "no chain position's bits";
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      position = chain * longest + longest - 1 - start;
      if (position >= 0 && position < length[chain]) begin
        flipped ^= ORDER_FLIP[index] ^ ORDER_FLIP[ORDER_FIRST[chain] + position];
        return $sformatf("the bits of chain %0d position %0d%s", chain, position, flipped ? ", inverted" : "");
      end
    end
    return "no chain position's bits";
  endfunction

  initial begin
    if (!$value$plusargs("chains=%d", chain_count)) begin
      $fatal(1, "scan_shift_tb: +chains is missing");
    end
    if (chain_count != CHAINS) begin
      $fatal(1, "scan_shift_tb: the chain file has %0d chains, the netlist %0d", chain_count, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $fatal(1, "scan_shift_tb: no inversion for chain %0d", chain);
      end
      invert[chain] = value[0];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // probes from the same chain file
    if ($size(ORDER_FIRST) != CHAINS + 1) begin
      $fatal(1, "scan_shift_tb: the probes hold %0d chains, the netlist %0d", $size(ORDER_FIRST) - 1, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ORDER_FIRST[chain + 1] - ORDER_FIRST[chain] != length[chain]) begin
        $fatal(1, "scan_shift_tb: chain %0d has %0d probes and %0d flops",
               chain, ORDER_FIRST[chain + 1] - ORDER_FIRST[chain], length[chain]);
      end
    end
    if (CHAINS * longest > SEQUENCE_LENGTH) begin
      $fatal(1, "scan_shift_tb: %0d chains of %0d flops need more than %0d sequence bits",
             CHAINS, longest, SEQUENCE_LENGTH);
    end

    // Bit j enters before edge j and is at the output after edge j + length - 1.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern_bit(chain, index) ^ invert[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = index;
            end
          end
        end
      end
    end

    // Order: load every chain, then read all flops on each further cycle
    for (int index = 0; index < SEQUENCE_LENGTH; index++) begin
      sequence_bit[index] = index < 17 ? 1'b1 : sequence_bit[index - 3] ^ sequence_bit[index - 17];
    end
    for (int start = 0; start < SEQUENCE_LENGTH; start++) begin
      run_start[sequence_run(start)] = start;
    end

    for (int cycle = 0; cycle < longest + ORDER_CYCLES - 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sequence_bit[(chain * longest + cycle) % SEQUENCE_LENGTH];
      end
      @(posedge clk);
      @(negedge clk);
      if (cycle >= longest - 1) begin
        for (int index = 0; index < ORDER_FLOPS; index++) begin
          held[index][cycle - longest + 1] = held_bit[index];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("scan chain %0d  PASS  %0d flops, %0d bits out as shifted in%s",
                 chain, length[chain], PATTERN_BITS, invert[chain] ? ", inverted" : "");
      end else begin
        failed++;
        $display("scan chain %0d  FAIL  %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], wrong[chain], PATTERN_BITS, first_wrong[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int misplaced;
      misplaced = 0;
      for (int position = 0; position < length[chain]; position++) begin
        int index;
        index = ORDER_FIRST[chain] + position;
        if (held[index] !== sequence_run(order_start(chain, position))) begin
          if (misplaced < 10) begin
            $display("scan order chain %0d position %0d  FAIL  %s holds %s",
                     chain, position, ORDER_NAME[index], held_where(index));
          end
          misplaced++;
        end
      end
      if (misplaced == 0) begin
        $display("scan order chain %0d  PASS  %0d flops hold their positions' bits", chain, length[chain]);
      end else begin
        failed++;
        $display("scan order chain %0d  FAIL  %0d of %0d flops hold other bits", chain, misplaced, length[chain]);
      end
    end

    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chain tests", failed, 2 * CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
