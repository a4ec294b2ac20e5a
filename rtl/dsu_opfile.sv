// Operand file of a tile. An entry holds an element's operands from issue until
// its engine has loaded them, and then its rounded result until return. The result
// is written over the low operand bits, so an entry has two clock gates: one for
// the shared low part (issue or result write) and one for the operand-only high
// part and the core and slot (issue write only). Entry state lives in the control.
module dsu_opfile #(
  parameter int ENTRIES = 8,
  parameter int READ_PORTS = 3,
  parameter int OPERAND_BITS = 128,
  parameter int RESULT_BITS = 69,
  parameter int ORIGIN_BITS = 9
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [ENTRIES-1:0]                          issue_write,
  input  logic [OPERAND_BITS-1:0]                     issue_operands,
  input  logic [ORIGIN_BITS-1:0]                      issue_origin,

  input  logic [ENTRIES-1:0]                          result_write,
  input  logic [RESULT_BITS-1:0]                      result_data,

  input  logic [READ_PORTS-1:0][ENTRIES-1:0]          read_select,
  output logic [READ_PORTS-1:0][OPERAND_BITS-1:0]     read_operands,

  input  logic [ENTRIES-1:0]                          return_select,
  output logic [RESULT_BITS-1:0]                      return_result,
  output logic [ORIGIN_BITS-1:0]                      return_origin
);

  localparam int HIGH_BITS = OPERAND_BITS - RESULT_BITS;

  logic [ENTRIES-1:0][RESULT_BITS-1:0] low_part;
  logic [ENTRIES-1:0][HIGH_BITS-1:0]   high_part;
  logic [ENTRIES-1:0][ORIGIN_BITS-1:0] origin;

  // Entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic low_clk;
    logic high_clk;
    logic low_enable;
    logic high_enable;
    logic [RESULT_BITS-1:0] low_q;
    logic [HIGH_BITS-1:0] high_q;
    logic [ORIGIN_BITS-1:0] origin_q;

    // Reset holds both gates open so that nothing behind them can be stuck at
    // a closed gate when the tile comes out of reset.
    assign low_enable = issue_write[entry] | result_write[entry] | ~rst_n;
    assign high_enable = issue_write[entry] | ~rst_n;

    dsu_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (low_enable),
      .test_en  (scan_en),
      .gated_clk(low_clk)
    );

    dsu_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (high_enable),
      .test_en  (scan_en),
      .gated_clk(high_clk)
    );

    // The issue and result writes never meet on one entry: an entry is free
    // when it is issued and held by an engine when its result arrives.
    always_ff @(posedge low_clk) begin
      if (issue_write[entry]) begin
        low_q <= issue_operands[RESULT_BITS-1:0];
      end else begin
        low_q <= result_data;
      end
    end

    always_ff @(posedge high_clk) begin
      high_q <= issue_operands[OPERAND_BITS-1:RESULT_BITS];
      origin_q <= issue_origin;
    end

    assign low_part[entry] = low_q;
    assign high_part[entry] = high_q;
    assign origin[entry] = origin_q;
  end

  // Engine read ports
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_operands[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_operands[port] |= {OPERAND_BITS{read_select[port][entry]}} & {high_part[entry], low_part[entry]};
      end
    end
  end

  // Return read port
  always_comb begin
    return_result = '0;
    return_origin = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      return_result |= {RESULT_BITS{return_select[entry]}} & low_part[entry];
      return_origin |= {ORIGIN_BITS{return_select[entry]}} & origin[entry];
    end
  end

endmodule
