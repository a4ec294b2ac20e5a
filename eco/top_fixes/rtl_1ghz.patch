--- a/rtl/dsu_scheduler.sv
+++ b/rtl/dsu_scheduler.sv
@@ -38,38 +38,50 @@
   // weighted round robin over cores
   // Each core counts down the turns it has left in the round. The round starts
   // again, in the same cycle, once no core with a waiting element has a turn.
+  // When the first pick takes the round's last turn, the second pick opens the
+  // next round among the other waiting cores, so that the second issue port
+  // is not left idle.
   logic [CORES-1:0][3:0] turns_left;
   logic [1:0] next_core;
   logic [CORES-1:0] in_round;
   logic round_over;
   logic [CORES-1:0] candidates;
+  logic [CORES-1:0] last_turn;
+  logic final_turn;
+  logic [CORES-1:0] next_round_candidates;
 
   for (genvar c = 0; c < CORES; c++) begin : g_round
     assign in_round[c] = head_valid[c] & (turns_left[c] != '0);
+    assign last_turn[c] = in_round[c] & (turns_left[c] == 4'd1) & ((in_round & ~(CORES'(1) << c)) == '0);
   end
 
   assign round_over = ~|in_round;
   assign candidates = round_over ? head_valid : in_round;
+  assign final_turn = |last_turn;
+  assign next_round_candidates = head_valid & ~in_round;
 
   // The first pick is the candidate with no candidate ahead of it in the
   // rotation that starts at next_core, and the second the one with exactly
-  // one ahead.
+  // one ahead. After a final turn the second is the next round's first.
   logic [CORES-1:0][CORES-1:0] ahead;
   logic [CORES-1:0] first_pick;
   logic [CORES-1:0] second_pick;
 
   for (genvar c = 0; c < CORES; c++) begin : g_pick
     logic [CORES-1:0] ahead_candidates;
+    logic [CORES-1:0] ahead_next_round;
 
     for (genvar other = 0; other < CORES; other++) begin : g_ahead
       assign ahead[c][other] = 2'(other - next_core) < 2'(c - next_core);
     end
 
     assign ahead_candidates = candidates & ahead[c];
+    assign ahead_next_round = next_round_candidates & ahead[c];
     assign first_pick[c] = candidates[c] & (ahead_candidates == '0);
-    assign second_pick[c] = candidates[c]
-                          & (ahead_candidates != '0)
-                          & ((ahead_candidates & (ahead_candidates - 1'b1)) == '0);
+    assign second_pick[c] = (candidates[c]
+                             & (ahead_candidates != '0)
+                             & ((ahead_candidates & (ahead_candidates - 1'b1)) == '0))
+                          | (final_turn & next_round_candidates[c] & (ahead_next_round == '0));
   end
 
   logic first_found;
@@ -145,8 +157,8 @@
       lone_west <= 1'b1;
     end else begin
       for (int c = 0; c < CORES; c++) begin
-        if (round_over) begin
-          turns_left[c] <= issue_share[c] - {3'b000, head_pop[c]};
+        if (round_over || (final_turn && head_pop != '0)) begin
+          turns_left[c] <= issue_share[c] - {3'b000, head_pop[c] & !in_round[c]};
         end else begin
           turns_left[c] <= turns_left[c] - {3'b000, head_pop[c]};
         end
--- a/rtl/dsu_settings_cdc.sv
+++ b/rtl/dsu_settings_cdc.sv
@@ -2,7 +2,8 @@
 // register side copies TILE_ENABLE and ISSUE_SHARE into a hold register and
 // raises a request, and the core side takes the copy when the synchronized
 // request rises and answers with an acknowledge, in a four-phase handshake
-// that repeats as long as both domains run. The core side loads the reset
+// that repeats as long as both domains run. After its own reset the core side
+// answers the first transfer without taking it. The core side loads the reset
 // values instead when it leaves reset while the register domain is in reset.
 // The single-issue bit travels with the settings word in a register of its
 // own, and its core copy is cleared by the core-domain reset.
@@ -97,6 +98,8 @@
   logic request_seen;
   logic register_domain_up;
   logic capture;
+  logic take;
+  logic stale_transfer;
   logic load_reset_values;
 
   dsu_sync u_request_sync (
@@ -116,11 +119,17 @@
   );
 
   assign capture = request_seen & !acknowledge;
+  assign take = capture & !stale_transfer;
   assign load_reset_values = !settings_valid & !register_domain_up;
 
+  // A request that is up when the core domain leaves reset was loaded before
+  // the release, so it can miss a write made during the reset. The hold
+  // register reloads only after this transfer's acknowledge, so the next
+  // transfer holds every write made before the release.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge <= 1'b0;
+      stale_transfer <= 1'b1;
       settings_valid <= 1'b0;
     end else begin
       if (capture) begin
@@ -129,13 +138,16 @@
         acknowledge <= 1'b0;
       end
       if (capture || load_reset_values) begin
+        stale_transfer <= 1'b0;
+      end
+      if (take || load_reset_values) begin
         settings_valid <= 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (capture) begin
+    if (take) begin
       {issue_share, tile_enable} <= hold;
     end else if (rst_n && load_reset_values) begin
       {issue_share, tile_enable} <= RESET_SETTINGS;
@@ -143,7 +155,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (capture) begin
+    if (take) begin
       single_issue <= hold_single_issue;
     end else if (!rst_n || load_reset_values) begin
       single_issue <= 1'b0;
--- a/rtl/dsu_tile_pick.sv
+++ b/rtl/dsu_tile_pick.sv
@@ -1,18 +1,23 @@
 // Tile choice within one half, by free entries.
-module dsu_tile_pick (
+module dsu_tile_pick
+  import dsu_pkg::*;
+(
   input  logic [5:0]      ready,
   input  logic [5:0][3:0] free_entries,
   output logic [5:0]      select
 );
 
   // classes
-  // Six or more free entries leave an engine idle, so such a tile goes first,
-  // then one with three or more, then any with a free entry.
+  // A tile that holds fewer elements than it has engines (five or more free
+  // entries at four engines) has an idle engine, so it goes first, then one
+  // with three or more free, then any with a free entry.
+  localparam logic [3:0] IDLE_ENGINE_FREE = 4'(TILE_ENTRIES - TILE_ENGINES + 1);
+
   logic [5:0] idle;
   logic [5:0] light;
 
   for (genvar t = 0; t < 6; t++) begin : g_class
-    assign idle[t] = ready[t] & (free_entries[t] >= 4'd6);
+    assign idle[t] = ready[t] & (free_entries[t] >= IDLE_ENGINE_FREE);
     assign light[t] = ready[t] & (free_entries[t] >= 4'd3);
   end
 
