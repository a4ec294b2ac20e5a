--- a/rtl/dsu_pkg.sv
+++ b/rtl/dsu_pkg.sv
@@ -69,6 +69,7 @@
   localparam logic [7:0] REG_TILE_ENABLE = 8'h04;
   localparam logic [7:0] REG_ISSUE_SHARE = 8'h08;
   localparam logic [7:0] REG_STATUS = 8'h0C;
+  localparam logic [7:0] REG_TILE_BUSY = 8'h10;
   localparam logic [15:0] ID_CODE = 16'hD5A1;
 
 endpackage
--- a/rtl/dsu_regs.sv
+++ b/rtl/dsu_regs.sv
@@ -18,7 +18,8 @@
   output logic [CORES-1:0][3:0] issue_share,
   output logic                  settings_write,
   input  logic                  core_running,
-  input  logic                  update_pending
+  input  logic                  update_pending,
+  input  logic [TILES-1:0]      tile_busy
 );
 
   logic ack_q;
@@ -63,6 +64,7 @@
       REG_TILE_ENABLE: read_word = {{(32 - TILES){1'b0}}, tile_enable};
       REG_ISSUE_SHARE: read_word = {16'd0, issue_share};
       REG_STATUS:      read_word = {30'd0, update_pending, core_running};
+      REG_TILE_BUSY:   read_word = {{(32 - TILES){1'b0}}, tile_busy};
       default:         read_word = '0;
     endcase
   end
--- a/rtl/vaquita_dsu.sv
+++ b/rtl/vaquita_dsu.sv
@@ -111,6 +111,7 @@
   logic cfg_settings_write;
   logic cfg_core_running;
   logic cfg_update_pending;
+  logic [TILES-1:0] cfg_tile_busy;
 
   dsu_regs u_regs (
     .clk           (cfg_clk),
@@ -125,7 +126,8 @@
     .issue_share   (cfg_issue_share),
     .settings_write(cfg_settings_write),
     .core_running  (cfg_core_running),
-    .update_pending(cfg_update_pending)
+    .update_pending(cfg_update_pending),
+    .tile_busy     (cfg_tile_busy)
   );
 
   // settings crossing
@@ -231,6 +233,33 @@
     .credit   (credit)
   );
 
+  // tile busy status
+  // A tile is busy while any of its operand-file entries is taken. Each bit
+  // crosses alone, and resets to busy in the register domain so that a read
+  // right after a register-domain reset never reports a loaded tile as idle.
+  logic [TILES-1:0] tile_busy;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      tile_busy <= '0;
+    end else begin
+      for (int t = 0; t < TILES; t++) begin
+        tile_busy[t] <= credit[t] != 4'(TILE_ENTRIES);
+      end
+    end
+  end
+
+  for (genvar t = 0; t < TILES; t++) begin : g_busy
+    dsu_sync #(
+      .RESET_VALUE(1'b1)
+    ) u_busy_sync (
+      .clk  (cfg_clk),
+      .rst_n(reg_rst_n),
+      .d    (tile_busy[t]),
+      .q    (cfg_tile_busy[t])
+    );
+  end
+
   // tiles
   // Tiles 0 to 5 form the north row and 6 to 11 the south row, west to east.
   // Tiles 0-2 and 6-8 take issue port W, the others issue port E.
