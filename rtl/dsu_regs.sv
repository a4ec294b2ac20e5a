// Register port and register map, in the cfg_clk domain.
module dsu_regs
  import dsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // register port
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // settings and status
  output logic [TILES-1:0]      tile_enable,
  output logic [CORES-1:0][3:0] issue_share,
  output logic                  settings_write,
  input  logic                  core_running,
  input  logic                  update_pending
);

  logic ack_q;
  logic [31:0] rdata_q;
  logic access;
  logic write;

  assign access = cfg_req & !ack_q;
  assign write = access & cfg_we;
  assign settings_write = write & ((cfg_addr == REG_TILE_ENABLE) | (cfg_addr == REG_ISSUE_SHARE));

  // The ack is gated by the reset as it asserts, and the read data with it,
  // so that neither shows an access that the reset cut off.
  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q & {32{rst_n}};

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= '1;
      for (int c = 0; c < CORES; c++) begin
        issue_share[c] <= 4'd1;
      end
    end else if (write) begin
      if (cfg_addr == REG_TILE_ENABLE) begin
        tile_enable <= cfg_wdata[TILES-1:0];
      end
      if (cfg_addr == REG_ISSUE_SHARE) begin
        for (int c = 0; c < CORES; c++) begin
          issue_share[c] <= (cfg_wdata[4 * c +: 4] == 4'd0) ? 4'd1 : cfg_wdata[4 * c +: 4];
        end
      end
    end
  end

  // read data
  logic [31:0] read_word;

  always_comb begin
    case (cfg_addr)
      REG_ID:          read_word = {ID_CODE, 8'(TILE_ENGINES), 8'(TILES)};
      REG_TILE_ENABLE: read_word = {{(32 - TILES){1'b0}}, tile_enable};
      REG_ISSUE_SHARE: read_word = {16'd0, issue_share};
      REG_STATUS:      read_word = {30'd0, update_pending, core_running};
      default:         read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= access;
      rdata_q <= (access && !cfg_we) ? read_word : '0;
    end
  end

endmodule
