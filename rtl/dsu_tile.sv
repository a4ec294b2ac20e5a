// Tile partition: an element is registered at the edge, pre-normalized into an
// operand-file entry, computed by one of ENGINES recurrence engines, rounded back
// into its entry and returned from there. Special operands skip the engines and
// are written into the entry already finished.
module dsu_tile
  import dsu_pkg::*;
  import dsu_tile_pkg::*;
#(
  parameter int ENGINES = TILE_ENGINES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue_valid,
  input  logic [ISSUE_BITS-1:0] issue_data,

  output logic                  ret_valid,
  output logic [RET_BITS-1:0]   ret_data,
  input  logic                  ret_ready,

  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int OPERAND_BITS = $bits(dsu_operands_t);
  localparam int RESULT_BITS = $bits(dsu_result_t);
  localparam int STAGING_BITS = $bits(dsu_engine_result_t);
  localparam int ORIGIN_BITS = 2 + SLOT_BITS;

  // The flow stitches the scan chains in the netlist.
  assign scan_out = '0;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input register
  logic issue_valid_q;
  logic [ISSUE_BITS-1:0] issue_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
    end
  end

  // The issue bus is shared by the six tiles of a half, so the data register
  // loads only for this tile's own elements.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_data_q <= issue_data;
    end
  end

  // Core and slot wait beside the pre-normalizer's stage register
  logic [ORIGIN_BITS-1:0] issue_origin;

  always_ff @(posedge clk) begin
    issue_origin <= {issue_data_q[ISSUE_SLOT_LSB +: SLOT_BITS], issue_data_q[ISSUE_CORE_LSB +: 2]};
  end

  // Control
  logic [ENTRY_BITS-1:0] issue_entry;
  logic prenorm_valid;
  logic [ENTRY_BITS-1:0] prenorm_entry;
  logic prenorm_special;
  logic [TILE_ENTRIES-1:0] issue_write;
  logic [ENGINES-1:0] load_ready;
  logic [ENGINES-1:0] load_valid;
  logic [ENGINES-1:0][TILE_ENTRIES-1:0] load_select;
  logic [ENGINES-1:0][ENTRY_BITS-1:0] load_entry;
  logic [ENGINES-1:0] result_valid;
  logic [ENGINES-1:0] result_ready;
  logic rounder_valid;
  logic rounded_valid;
  logic [ENTRY_BITS-1:0] rounded_entry;
  logic [TILE_ENTRIES-1:0] result_write;
  logic [TILE_ENTRIES-1:0] return_select;
  logic return_load;

  dsu_tile_ctrl #(
    .ENGINES   (ENGINES),
    .ENTRIES   (TILE_ENTRIES),
    .ENTRY_BITS(ENTRY_BITS)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .issue_valid    (issue_valid_q),
    .issue_entry    (issue_entry),
    .prenorm_valid  (prenorm_valid),
    .prenorm_entry  (prenorm_entry),
    .prenorm_special(prenorm_special),
    .issue_write    (issue_write),
    .load_ready     (load_ready),
    .load_valid     (load_valid),
    .load_select    (load_select),
    .load_entry     (load_entry),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .rounder_valid  (rounder_valid),
    .rounded_valid  (rounded_valid),
    .rounded_entry  (rounded_entry),
    .result_write   (result_write),
    .return_select  (return_select),
    .return_load    (return_load),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready)
  );

  // Pre-normalizer
  dsu_operands_t prenorm_operands;
  dsu_result_t prenorm_result;

  dsu_prenorm u_prenorm (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (issue_valid_q),
    .in_entry    (issue_entry),
    .in_a        (issue_data_q[ISSUE_A_LSB +: 64]),
    .in_b        (issue_data_q[ISSUE_B_LSB +: 64]),
    .in_op       (issue_data_q[ISSUE_OP_LSB +: 2]),
    .in_fmt      (issue_data_q[ISSUE_FMT_LSB +: 2]),
    .in_rm       (issue_data_q[ISSUE_RM_LSB +: 3]),
    .out_valid   (prenorm_valid),
    .out_entry   (prenorm_entry),
    .out_special (prenorm_special),
    .out_operands(prenorm_operands),
    .out_result  (prenorm_result)
  );

  // A special element is written with its result in place of the operands.
  logic [OPERAND_BITS-1:0] entry_operands;

  assign entry_operands[OPERAND_BITS-1:RESULT_BITS] = prenorm_operands[OPERAND_BITS-1:RESULT_BITS];
  assign entry_operands[RESULT_BITS-1:0] = prenorm_special ? prenorm_result : prenorm_operands[RESULT_BITS-1:0];

  // Operand file
  logic [ENGINES-1:0][OPERAND_BITS-1:0] read_operands;
  dsu_result_t rounded_result;
  dsu_result_t return_result;
  logic [ORIGIN_BITS-1:0] return_origin;

  dsu_opfile #(
    .ENTRIES     (TILE_ENTRIES),
    .READ_PORTS  (ENGINES),
    .OPERAND_BITS(OPERAND_BITS),
    .RESULT_BITS (RESULT_BITS),
    .ORIGIN_BITS (ORIGIN_BITS)
  ) u_opfile (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .issue_write   (issue_write),
    .issue_operands(entry_operands),
    .issue_origin  (issue_origin),
    .result_write  (result_write),
    .result_data   (rounded_result),
    .read_select   (load_select),
    .read_operands (read_operands),
    .return_select (return_select),
    .return_result (return_result),
    .return_origin (return_origin)
  );

  // Engines
  logic [ENGINES-1:0][STAGING_BITS-1:0] staging;
  logic [ENGINES-1:0][ENTRY_BITS-1:0] staging_entry;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    dsu_engine u_engine (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .load_valid   (load_valid[e]),
      .load_ready   (load_ready[e]),
      .load_entry   (load_entry[e]),
      .load_operands(read_operands[e]),
      .result_valid (result_valid[e]),
      .result_ready (result_ready[e]),
      .result_entry (staging_entry[e]),
      .result       (staging[e])
    );
  end

  // Rounder input, one engine's staging register a cycle
  logic [STAGING_BITS-1:0] rounder_in;
  logic [ENTRY_BITS-1:0] rounder_entry;

  always_comb begin
    rounder_in = '0;
    rounder_entry = '0;
    for (int e = 0; e < ENGINES; e++) begin
      rounder_in = rounder_in | ({STAGING_BITS{result_ready[e]}} & staging[e]);
      rounder_entry = rounder_entry | ({ENTRY_BITS{result_ready[e]}} & staging_entry[e]);
    end
  end

  dsu_rounder u_rounder (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (rounder_valid),
    .in_entry  (rounder_entry),
    .in_result (rounder_in),
    .out_valid (rounded_valid),
    .out_entry (rounded_entry),
    .out_result(rounded_result)
  );

  // Return register
  always_ff @(posedge clk) begin
    if (return_load) begin
      ret_data[RET_VALUE_LSB +: 64] <= return_result.value;
      ret_data[RET_FLAGS_LSB +: 5] <= return_result.flags;
      ret_data[RET_CORE_LSB +: 2] <= return_origin[1:0];
      ret_data[RET_SLOT_LSB +: SLOT_BITS] <= return_origin[ORIGIN_BITS-1:2];
    end
  end

endmodule
