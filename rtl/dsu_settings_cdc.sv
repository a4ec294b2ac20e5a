// Settings and status crossing between the register and core domains. The
// register side copies TILE_ENABLE and ISSUE_SHARE into a hold register and
// raises a request, and the core side takes the copy when the synchronized
// request rises and answers with an acknowledge, in a four-phase handshake
// that repeats as long as both domains run. The core side loads the reset
// values instead when it leaves reset while the register domain is in reset.
module dsu_settings_cdc
  import dsu_pkg::*;
(
  // register domain
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic [TILES-1:0]      cfg_tile_enable,
  input  logic [CORES-1:0][3:0] cfg_issue_share,
  input  logic                  cfg_settings_write,
  output logic                  cfg_core_running,
  output logic                  cfg_update_pending,

  // core domain
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_running,
  output logic                  settings_valid,
  output logic [TILES-1:0]      tile_enable,
  output logic [CORES-1:0][3:0] issue_share
);

  localparam int SETTING_BITS = TILES + 4 * CORES;
  localparam logic [SETTING_BITS-1:0] RESET_SETTINGS = {16'h1111, 12'hFFF};

  // register side
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic load;
  logic carries_write;
  logic [SETTING_BITS-1:0] hold;

  dsu_sync u_acknowledge_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  assign load = cfg_rst_n & !request & !acknowledge_seen;

  // The hold register has no reset and loads only while the request and
  // acknowledge are both low, so a register-domain reset can never change it
  // while the core side may be taking it.
  always_ff @(posedge cfg_clk) begin
    if (load) begin
      hold <= {cfg_issue_share, cfg_tile_enable};
    end
  end

  // A write marks the update pending until a transfer loaded after it has
  // been taken by the core side.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      carries_write <= 1'b0;
      cfg_update_pending <= 1'b0;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
      if (cfg_settings_write) begin
        carries_write <= 1'b0;
      end else if (load) begin
        carries_write <= cfg_update_pending;
      end
      if (cfg_settings_write) begin
        cfg_update_pending <= 1'b1;
      end else if (request && acknowledge_seen && carries_write) begin
        cfg_update_pending <= 1'b0;
      end
    end
  end

  dsu_sync u_running_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (core_running),
    .q    (cfg_core_running)
  );

  // core side
  logic request_seen;
  logic register_domain_up;
  logic capture;
  logic load_reset_values;

  dsu_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  dsu_sync #(
    .RESET_VALUE(1'b1)
  ) u_register_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_rst_n),
    .q    (register_domain_up)
  );

  assign capture = request_seen & !acknowledge;
  assign load_reset_values = !settings_valid & !register_domain_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      settings_valid <= 1'b0;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (capture || load_reset_values) begin
        settings_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      {issue_share, tile_enable} <= hold;
    end else if (rst_n && load_reset_values) begin
      {issue_share, tile_enable} <= RESET_SETTINGS;
    end
  end

endmodule
