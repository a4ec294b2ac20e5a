// Vaquita-DSU, the shared divide and square-root unit of a four-core cluster.
// Requests from each core pass a skid buffer and are issued, two a cycle, to
// twelve dsu_tile partitions. Results return to a reorder SRAM for each core
// and drain to the core in request order.
module vaquita_dsu
  import dsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // core 0
  input  logic                req0_valid,
  input  logic [REQ_BITS-1:0] req0_data,
  output logic                req0_ready,
  output logic                res0_valid,
  output logic [RES_BITS-1:0] res0_data,
  input  logic                res0_ready,

  // core 1
  input  logic                req1_valid,
  input  logic [REQ_BITS-1:0] req1_data,
  output logic                req1_ready,
  output logic                res1_valid,
  output logic [RES_BITS-1:0] res1_data,
  input  logic                res1_ready,

  // core 2
  input  logic                req2_valid,
  input  logic [REQ_BITS-1:0] req2_data,
  output logic                req2_ready,
  output logic                res2_valid,
  output logic [RES_BITS-1:0] res2_data,
  input  logic                res2_ready,

  // core 3
  input  logic                req3_valid,
  input  logic [REQ_BITS-1:0] req3_data,
  output logic                req3_ready,
  output logic                res3_valid,
  output logic [RES_BITS-1:0] res3_data,
  input  logic                res3_ready,

  // register port
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // scan
  input  logic                scan_en,
  input  logic [4:0]          scan_in,
  output logic [4:0]          scan_out
);

  // core ports as arrays
  logic [CORES-1:0] req_valid;
  logic [CORES-1:0][REQ_BITS-1:0] req_data;
  logic [CORES-1:0] req_ready;
  logic [CORES-1:0] res_valid;
  logic [CORES-1:0][RES_BITS-1:0] res_data;
  logic [CORES-1:0] res_ready;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data = {req3_data, req2_data, req1_data, req0_data};
  assign res_ready = {res3_ready, res2_ready, res1_ready, res0_ready};

  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];
  assign res0_valid = res_valid[0];
  assign res1_valid = res_valid[1];
  assign res2_valid = res_valid[2];
  assign res3_valid = res_valid[3];
  assign res0_data = res_data[0];
  assign res1_data = res_data[1];
  assign res2_data = res_data[2];
  assign res3_data = res_data[3];

  // resets
  logic core_rst_n;
  logic reg_rst_n;

  dsu_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  dsu_reset_sync u_reg_reset_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_n_out(reg_rst_n)
  );

  // The tiles take their reset from one more register here, and register it
  // again on entry.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  // register domain
  logic [TILES-1:0] cfg_tile_enable;
  logic [CORES-1:0][3:0] cfg_issue_share;
  logic cfg_settings_write;
  logic cfg_core_running;
  logic cfg_update_pending;

  dsu_regs u_regs (
    .clk           (cfg_clk),
    .rst_n         (reg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .tile_enable   (cfg_tile_enable),
    .issue_share   (cfg_issue_share),
    .settings_write(cfg_settings_write),
    .core_running  (cfg_core_running),
    .update_pending(cfg_update_pending)
  );

  // settings crossing
  logic core_running;
  logic settings_valid;
  logic [TILES-1:0] tile_enable;
  logic [CORES-1:0][3:0] issue_share;

  dsu_settings_cdc u_settings_cdc (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (reg_rst_n),
    .cfg_tile_enable   (cfg_tile_enable),
    .cfg_issue_share   (cfg_issue_share),
    .cfg_settings_write(cfg_settings_write),
    .cfg_core_running  (cfg_core_running),
    .cfg_update_pending(cfg_update_pending),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_running      (core_running),
    .settings_valid    (settings_valid),
    .tile_enable       (tile_enable),
    .issue_share       (issue_share)
  );

  // start-up
  // The request ports open once the settings are loaded and eight cycles have
  // passed, by which time every tile has left reset.
  logic [3:0] start_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_count <= '0;
      core_running <= 1'b0;
    end else begin
      if (!start_count[3]) begin
        start_count <= start_count + 1'b1;
      end
      core_running <= settings_valid & start_count[3];
    end
  end

  // request queues
  logic [CORES-1:0] head_valid;
  logic [CORES-1:0][REQ_TAG_LSB-1:0] head_request;
  logic [CORES-1:0][SLOT_BITS-1:0] head_slot;
  logic [CORES-1:0] head_pop;
  logic [CORES-1:0] slot_release;
  logic [CORES-1:0] tag_write;
  logic [CORES-1:0][SLOT_BITS-1:0] tag_slot;
  logic [CORES-1:0][TAG_BITS-1:0] tag_value;

  for (genvar n = 0; n < CORES; n++) begin : g_queue
    dsu_req_queue u_queue (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .port_open   (core_running),
      .req_valid   (req_valid[n]),
      .req_data    (req_data[n]),
      .req_ready   (req_ready[n]),
      .slot_release(slot_release[n]),
      .head_valid  (head_valid[n]),
      .head_request(head_request[n]),
      .head_slot   (head_slot[n]),
      .head_pop    (head_pop[n]),
      .tag_write   (tag_write[n]),
      .tag_slot    (tag_slot[n]),
      .tag_value   (tag_value[n])
    );
  end

  // issue
  logic [TILES-1:0][3:0] credit;
  logic [TILES-1:0] credit_take;
  logic [TILES-1:0] credit_return;
  logic [TILES-1:0] issue_valid;
  logic [ISSUE_BITS-1:0] issue_data_west;
  logic [ISSUE_BITS-1:0] issue_data_east;

  dsu_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .settings_valid (settings_valid),
    .tile_enable    (tile_enable),
    .issue_share    (issue_share),
    .head_valid     (head_valid),
    .head_request   (head_request),
    .head_slot      (head_slot),
    .head_pop       (head_pop),
    .credit         (credit),
    .credit_take    (credit_take),
    .issue_valid    (issue_valid),
    .issue_data_west(issue_data_west),
    .issue_data_east(issue_data_east)
  );

  dsu_credits u_credits (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .take     (credit_take),
    .give_back(credit_return),
    .credit   (credit)
  );

  // tiles
  // Tiles 0 to 5 form the north row and 6 to 11 the south row, west to east.
  // Tiles 0-2 and 6-8 take issue port W, the others issue port E.
  logic [TILES-1:0] ret_valid;
  logic [TILES-1:0][RET_BITS-1:0] ret_data;
  logic [TILES-1:0] ret_ready;
  logic [TILES:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in[3:0];

  dsu_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[0]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[0]),
    .ret_data   (ret_data[0]),
    .ret_ready  (ret_ready[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  dsu_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[1]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[1]),
    .ret_data   (ret_data[1]),
    .ret_ready  (ret_ready[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  dsu_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[2]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[2]),
    .ret_data   (ret_data[2]),
    .ret_ready  (ret_ready[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  dsu_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[3]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[3]),
    .ret_data   (ret_data[3]),
    .ret_ready  (ret_ready[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  dsu_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[4]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[4]),
    .ret_data   (ret_data[4]),
    .ret_ready  (ret_ready[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[4]),
    .scan_out   (scan_chain[5])
  );

  dsu_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[5]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[5]),
    .ret_data   (ret_data[5]),
    .ret_ready  (ret_ready[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[5]),
    .scan_out   (scan_chain[6])
  );

  dsu_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[6]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[6]),
    .ret_data   (ret_data[6]),
    .ret_ready  (ret_ready[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[6]),
    .scan_out   (scan_chain[7])
  );

  dsu_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[7]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[7]),
    .ret_data   (ret_data[7]),
    .ret_ready  (ret_ready[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[7]),
    .scan_out   (scan_chain[8])
  );

  dsu_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[8]),
    .issue_data (issue_data_west),
    .ret_valid  (ret_valid[8]),
    .ret_data   (ret_data[8]),
    .ret_ready  (ret_ready[8]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[8]),
    .scan_out   (scan_chain[9])
  );

  dsu_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[9]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[9]),
    .ret_data   (ret_data[9]),
    .ret_ready  (ret_ready[9]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[9]),
    .scan_out   (scan_chain[10])
  );

  dsu_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[10]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[10]),
    .ret_data   (ret_data[10]),
    .ret_ready  (ret_ready[10]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[10]),
    .scan_out   (scan_chain[11])
  );

  dsu_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .issue_valid(issue_valid[11]),
    .issue_data (issue_data_east),
    .ret_valid  (ret_valid[11]),
    .ret_data   (ret_data[11]),
    .ret_ready  (ret_ready[11]),
    .scan_en    (scan_en),
    .scan_in    (scan_chain[11]),
    .scan_out   (scan_chain[12])
  );

  // The top's own scan flops are placed before scan_out[3:0] by the flow, and
  // chain 4 through the register domain is stitched there too.
  assign scan_out = {1'b0, scan_chain[TILES]};

  // return and reorder
  logic [CORES-1:0] write_valid;
  logic [CORES-1:0][SLOT_BITS-1:0] write_slot;
  logic [CORES-1:0][4:0] write_flags;
  logic [CORES-1:0][63:0] write_value;

  dsu_return_arb u_return_arb (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_ready    (ret_ready),
    .credit_return(credit_return),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_flags  (write_flags),
    .write_value  (write_value)
  );

  for (genvar n = 0; n < CORES; n++) begin : g_reorder
    dsu_reorder u_reorder (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write_valid (write_valid[n]),
      .write_slot  (write_slot[n]),
      .write_flags (write_flags[n]),
      .write_value (write_value[n]),
      .tag_write   (tag_write[n]),
      .tag_slot    (tag_slot[n]),
      .tag_value   (tag_value[n]),
      .res_valid   (res_valid[n]),
      .res_data    (res_data[n]),
      .res_ready   (res_ready[n]),
      .slot_release(slot_release[n])
    );
  end

endmodule
