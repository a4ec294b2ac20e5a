--- a/rtl/dsu_regs.sv
+++ b/rtl/dsu_regs.sv
@@ -16,6 +16,7 @@
   // settings and status
   output logic [TILES-1:0]      tile_enable,
   output logic [CORES-1:0][3:0] issue_share,
+  output logic                  single_issue,
   output logic                  settings_write,
   input  logic                  core_running,
   input  logic                  update_pending,
@@ -43,6 +44,7 @@
       for (int c = 0; c < CORES; c++) begin
         issue_share[c] <= 4'd1;
       end
+      single_issue <= 1'b0;
     end else if (write) begin
       if (cfg_addr == REG_TILE_ENABLE) begin
         tile_enable <= cfg_wdata[TILES-1:0];
@@ -51,6 +53,7 @@
         for (int c = 0; c < CORES; c++) begin
           issue_share[c] <= (cfg_wdata[4 * c +: 4] == 4'd0) ? 4'd1 : cfg_wdata[4 * c +: 4];
         end
+        single_issue <= cfg_wdata[16];
       end
     end
   end
@@ -62,7 +65,7 @@
     case (cfg_addr)
       REG_ID:          read_word = {ID_CODE, 8'(TILE_ENGINES), 8'(TILES)};
       REG_TILE_ENABLE: read_word = {{(32 - TILES){1'b0}}, tile_enable};
-      REG_ISSUE_SHARE: read_word = {16'd0, issue_share};
+      REG_ISSUE_SHARE: read_word = {15'd0, single_issue, issue_share};
       REG_STATUS:      read_word = {30'd0, update_pending, core_running};
       REG_TILE_BUSY:   read_word = {{(32 - TILES){1'b0}}, tile_busy};
       default:         read_word = '0;
--- a/rtl/dsu_scheduler.sv
+++ b/rtl/dsu_scheduler.sv
@@ -1,7 +1,8 @@
 // Issue scheduler. Up to two core heads are picked a cycle by weighted round
 // robin, and each goes to one half (issue port W or E) and, within it, to an
 // enabled tile with free entries, preferring one with an idle engine. The picks are registered here, so
-// every tile input of the issue bus comes straight from a register.
+// every tile input of the issue bus comes straight from a register. In
+// single-issue mode the second pick stays in its queue.
 module dsu_scheduler
   import dsu_pkg::*;
 (
@@ -13,6 +14,7 @@
   input  logic                               settings_valid,
   input  logic [TILES-1:0]                   tile_enable,
   input  logic [CORES-1:0][3:0]              issue_share,
+  input  logic                               single_issue,
 
   // core heads
   input  logic [CORES-1:0]                   head_valid,
@@ -74,7 +76,7 @@
   logic second_found;
 
   assign first_found = |first_pick;
-  assign second_found = |second_pick;
+  assign second_found = |second_pick & !single_issue;
 
   // tile choice in each half
   logic [TILES-1:0] tile_ready;
--- a/rtl/dsu_settings_cdc.sv
+++ b/rtl/dsu_settings_cdc.sv
@@ -4,6 +4,8 @@
 // request rises and answers with an acknowledge, in a four-phase handshake
 // that repeats as long as both domains run. The core side loads the reset
 // values instead when it leaves reset while the register domain is in reset.
+// The single-issue bit travels with the settings word in a register of its
+// own, and its core copy is cleared by the core-domain reset.
 module dsu_settings_cdc
   import dsu_pkg::*;
 (
@@ -12,6 +14,7 @@
   input  logic                  cfg_rst_n,
   input  logic [TILES-1:0]      cfg_tile_enable,
   input  logic [CORES-1:0][3:0] cfg_issue_share,
+  input  logic                  cfg_single_issue,
   input  logic                  cfg_settings_write,
   output logic                  cfg_core_running,
   output logic                  cfg_update_pending,
@@ -22,7 +25,8 @@
   input  logic                  core_running,
   output logic                  settings_valid,
   output logic [TILES-1:0]      tile_enable,
-  output logic [CORES-1:0][3:0] issue_share
+  output logic [CORES-1:0][3:0] issue_share,
+  output logic                  single_issue
 );
 
   localparam int SETTING_BITS = TILES + 4 * CORES;
@@ -35,6 +39,7 @@
   logic load;
   logic carries_write;
   logic [SETTING_BITS-1:0] hold;
+  logic hold_single_issue;
 
   dsu_sync u_acknowledge_sync (
     .clk  (cfg_clk),
@@ -51,6 +56,7 @@
   always_ff @(posedge cfg_clk) begin
     if (load) begin
       hold <= {cfg_issue_share, cfg_tile_enable};
+      hold_single_issue <= cfg_single_issue;
     end
   end
 
@@ -136,4 +142,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (capture) begin
+      single_issue <= hold_single_issue;
+    end else if (!rst_n || load_reset_values) begin
+      single_issue <= 1'b0;
+    end
+  end
+
 endmodule
--- a/rtl/vaquita_dsu.sv
+++ b/rtl/vaquita_dsu.sv
@@ -108,6 +108,7 @@
   // register domain
   logic [TILES-1:0] cfg_tile_enable;
   logic [CORES-1:0][3:0] cfg_issue_share;
+  logic cfg_single_issue;
   logic cfg_settings_write;
   logic cfg_core_running;
   logic cfg_update_pending;
@@ -124,6 +125,7 @@
     .cfg_rdata     (cfg_rdata),
     .tile_enable   (cfg_tile_enable),
     .issue_share   (cfg_issue_share),
+    .single_issue  (cfg_single_issue),
     .settings_write(cfg_settings_write),
     .core_running  (cfg_core_running),
     .update_pending(cfg_update_pending),
@@ -135,12 +137,14 @@
   logic settings_valid;
   logic [TILES-1:0] tile_enable;
   logic [CORES-1:0][3:0] issue_share;
+  logic single_issue;
 
   dsu_settings_cdc u_settings_cdc (
     .cfg_clk           (cfg_clk),
     .cfg_rst_n         (reg_rst_n),
     .cfg_tile_enable   (cfg_tile_enable),
     .cfg_issue_share   (cfg_issue_share),
+    .cfg_single_issue  (cfg_single_issue),
     .cfg_settings_write(cfg_settings_write),
     .cfg_core_running  (cfg_core_running),
     .cfg_update_pending(cfg_update_pending),
@@ -149,7 +153,8 @@
     .core_running      (core_running),
     .settings_valid    (settings_valid),
     .tile_enable       (tile_enable),
-    .issue_share       (issue_share)
+    .issue_share       (issue_share),
+    .single_issue      (single_issue)
   );
 
   // start-up
@@ -214,6 +219,7 @@
     .settings_valid (settings_valid),
     .tile_enable    (tile_enable),
     .issue_share    (issue_share),
+    .single_issue   (single_issue),
     .head_valid     (head_valid),
     .head_request   (head_request),
     .head_slot      (head_slot),
