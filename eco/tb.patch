--- a/tb/dsu_tb_pkg.sv
+++ b/tb/dsu_tb_pkg.sv
@@ -17,9 +17,11 @@
   localparam logic [7:0] ADDR_TILE_ENABLE = 8'h04;
   localparam logic [7:0] ADDR_ISSUE_SHARE = 8'h08;
   localparam logic [7:0] ADDR_STATUS = 8'h0C;
+  localparam logic [7:0] ADDR_TILE_BUSY = 8'h10;
   localparam logic [31:0] ID_VALUE = 32'hD5A1040C;
   localparam logic [31:0] TILE_ENABLE_RESET = 32'h00000FFF;
   localparam logic [31:0] ISSUE_SHARE_RESET = 32'h00001111;
+  localparam logic [31:0] TILE_BUSY_RESET = 32'h00000FFF;
 
   // traffic profiles for the request drivers
   localparam int PROFILE_NONE = 0;
--- a/tb/dsu_tb.sv
+++ b/tb/dsu_tb.sv
@@ -12,6 +12,8 @@
   localparam int ENGINE_CYCLES_B64 = 29;
   localparam int LATENCY_LIMIT_B64 = 44;
   localparam real SETTINGS_LIMIT_NS = 120.0;
+  localparam int TILES = ID_VALUE[7:0];
+  localparam int DRAIN_CYCLES = 100;
 
   typedef struct packed {
     logic has_literal;
@@ -147,6 +149,7 @@
   real clk_late_ns;
   real cfg_early_ns;
   real cfg_late_ns;
+  real clk_rise_ns = 0.0;
 
   task automatic run_clocks();
     int period_ps;
@@ -164,6 +167,7 @@
     fork
       forever begin
         #(clk_low_ns) clk = 1'b1;
+        clk_rise_ns = $realtime;
         #(clk_high_ns) clk = 1'b0;
       end
       begin
@@ -204,6 +208,8 @@
   longint delivered_total = 0;
   longint discarded_total = 0;
   longint last_delivery_edge [CORES];
+  longint last_offer_edge = 0;
+  real occupied_ns = 0.0;
   longint burst_mark [CORES];
   longint burst_start_edge [CORES];
   int offer_age [CORES];
@@ -218,6 +224,9 @@
   logic [CORES-1:0] accept_log [ACCEPT_LOG_CYCLES];
   longint accept_log_start = -1000;
 
+  int train_core = -1;
+  longint train_edges [$];
+
   bit measure_latency = 1'b0;
   bit measure_stream = 1'b0;
   int stream_latency_max = 0;
@@ -318,6 +327,8 @@
       accept_log[transfer_edge - accept_log_start][n] = 1'b1;
     if (accepted[n] == burst_mark[n])
       burst_start_edge[n] = transfer_edge;
+    if (n == train_core)
+      train_edges.push_back(transfer_edge);
   endfunction
 
   function automatic void check_result(int n, longint transfer_edge);
@@ -437,6 +448,7 @@
 
       // result port
       if (res_valid[n] === 1'b1) begin
+        last_offer_edge = transfer_edge;
         check_result(n, transfer_edge);
         stalled[n] = !res_ready[n];
         last_offer[n] = res_data[n];
@@ -459,6 +471,12 @@
       if (stuck_cycles[n] > WATCHDOG_CYCLES)
         fatal($sformatf("core %0d: no result for %0d cycles with %0d in flight", n, stuck_cycles[n], expected_q[n].size()));
     end
+
+    // Any element that the block holds may hold a tile.
+    for (int n = 0; n < CORES; n++) begin
+      if (expected_q[n].size() > 0)
+        occupied_ns = $realtime;
+    end
   endfunction
 
   // We sample the outputs just after each rising edge and again just before
@@ -483,10 +501,12 @@
   // register port: driver, register shadow and checks
 
   longint cfg_edge = 0;
+  real cfg_edge_ns = 0.0;
   bit cfg_meta = 1'b1;
   bit cfg_running = 1'b1;
   bit cfg_judging = 1'b0;
   int cfg_resets = 0;
+  longint cfg_release_edge = -100;
 
   access_t cfg_q [$];
   access_t access;
@@ -499,6 +519,11 @@
 
   logic [31:0] shadow_tile_enable = TILE_ENABLE_RESET;
   logic [31:0] shadow_issue_share = ISSUE_SHARE_RESET;
+  bit [TILES-1:0] tile_disabled = '0;
+  real tile_disabled_ns [TILES];
+  int busy_reads = 0;
+  int busy_reads_after_release = 0;
+  int busy_reads_idle = 0;
   logic ack_early;
   logic [31:0] rdata_early;
 
@@ -512,8 +537,10 @@
   endfunction
 
   function automatic void shadow_write(logic [7:0] addr, logic [31:0] data);
-    if (addr == ADDR_TILE_ENABLE)
+    if (addr == ADDR_TILE_ENABLE) begin
       shadow_tile_enable = data & 32'h00000FFF;
+      tile_disabled &= ~data[TILES-1:0];
+    end
     if (addr == ADDR_ISSUE_SHARE) begin
       shadow_issue_share = '0;
       for (int n = 0; n < CORES; n++)
@@ -532,8 +559,54 @@
       cfg_resets++;
       shadow_tile_enable = TILE_ENABLE_RESET;
       shadow_issue_share = ISSUE_SHARE_RESET;
+      tile_disabled = '0;
       access_age = 0;
     end
+    if (!was_running && cfg_running)
+      cfg_release_edge = cfg_edge;
+  endfunction
+
+  // Once a TILE_ENABLE value is in use, the tiles that it disables have
+  // emptied within DRAIN_CYCLES, an element's own time in a tile with margin.
+  function automatic void note_tiles_disabled();
+    for (int t = 0; t < TILES; t++) begin
+      if (!shadow_tile_enable[t] && !tile_disabled[t]) begin
+        tile_disabled[t] = 1'b1;
+        tile_disabled_ns[t] = $realtime;
+      end
+    end
+  endfunction
+
+  // A TILE_BUSY read shows each tile as it was up to three cfg_clk cycles and
+  // one clk cycle before the edge that loads it, and every bit must be 0 for a
+  // tile that held nothing over that span. The first access after a register
+  // reset reads the reset value.
+  function automatic void check_tile_busy(logic [31:0] value);
+    real span_start_ns;
+    logic [TILES-1:0] idle;
+
+    busy_reads++;
+    if (value[31:TILES] !== '0)
+      fail($sformatf("TILE_BUSY reads %h", value));
+    if (cfg_edge == cfg_release_edge + 1) begin
+      busy_reads_after_release++;
+      if (value !== TILE_BUSY_RESET)
+        fail($sformatf("TILE_BUSY reads %h in the first cycle after a register reset", value));
+      return;
+    end
+
+    span_start_ns = cfg_edge_ns - 3.0 * cfg_period_ns - 2.0 * clk_period_ns;
+    idle = '0;
+    if (occupied_ns < span_start_ns)
+      idle = '1;
+    for (int t = 0; t < TILES; t++) begin
+      if (tile_disabled[t] && tile_disabled_ns[t] + DRAIN_CYCLES * clk_period_ns < span_start_ns)
+        idle[t] = 1'b1;
+    end
+    if (idle == '1)
+      busy_reads_idle++;
+    if ((value[TILES-1:0] & idle) !== '0)
+      fail($sformatf("TILE_BUSY reads %h with tiles %h idle", value, idle));
   endfunction
 
   function automatic void drive_cfg_port();
@@ -577,6 +650,8 @@
         if (access.addr == ADDR_STATUS) begin
           if (cfg_rdata[31:2] !== '0)
             fail($sformatf("STATUS reads %h", cfg_rdata));
+        end else if (access.addr == ADDR_TILE_BUSY) begin
+          check_tile_busy(cfg_rdata);
         end else if (cfg_rdata !== expected) begin
           fail($sformatf("register %h reads %h, expected %h", access.addr, cfg_rdata, expected));
         end
@@ -601,6 +676,7 @@
     forever begin
       @(posedge cfg_clk);
       cfg_edge++;
+      cfg_edge_ns = $realtime;
       #(cfg_early_ns);
       follow_cfg_reset();
       ack_early = cfg_ack;
@@ -668,6 +744,8 @@
     elapsed_ns = $realtime - written_ns;
     if (elapsed_ns > settings_update_ns_max)
       settings_update_ns_max = elapsed_ns;
+    if (addr == ADDR_TILE_ENABLE && status[1] === 1'b0)
+      note_tiles_disabled();
     if (status[0] !== 1'b1)
       fail($sformatf("STATUS %h after an update", status));
   endtask
@@ -1179,10 +1257,20 @@
 
   task automatic test_registers();
     logic [31:0] value;
-    logic [7:0] unmapped [12] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h09, 8'h0D, 8'h10, 8'h14, 8'h44, 8'h84, 8'hFC};
+    logic [7:0] unmapped [12] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h09, 8'h0D, 8'h11, 8'h14, 8'h44, 8'h84, 8'hFC};
     int serials [$];
     int tile;
     longint start_count;
+    logic [31:0] busy;
+
+    // TILE_BUSY idle after start-up, and read-only
+    cfg_read(ADDR_TILE_BUSY, busy);
+    if (busy !== '0)
+      fail($sformatf("TILE_BUSY %h after start-up", busy));
+    cfg_write(ADDR_TILE_BUSY, 32'hFFFF_FFFF);
+    cfg_read(ADDR_TILE_BUSY, busy);
+    if (busy !== '0)
+      fail($sformatf("TILE_BUSY %h after a write to it", busy));
 
     set_ports(20, 80);
     start_traffic(PROFILE_MIXED, 100000);
@@ -1217,6 +1305,30 @@
       endcase
       write_setting(ADDR_TILE_ENABLE, value);
       wait_clk(150);
+      check_register(ADDR_TILE_BUSY);
+    end
+    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
+    stop_traffic();
+
+    // Every core saturated by binary64 elements keeps each enabled tile
+    // holding some, and a disabled tile drains.
+    set_ports(0, 100);
+    start_traffic(PROFILE_B64, 100000);
+    for (int step = 0; step < 5; step++) begin
+      tile = random_below(TILES);
+      case (step)
+        0: value = 32'hFFF;
+        1: value = 32'd1 << tile;
+        2: value = 32'hFFF & ~(32'd1 << tile);
+        default: value = (32'(random64()) & 32'hFFF) | (32'd1 << tile);
+      endcase
+      write_setting(ADDR_TILE_ENABLE, value);
+      wait_clk(DRAIN_CYCLES + 20);
+      for (int i = 0; i < 3; i++) begin
+        cfg_read(ADDR_TILE_BUSY, busy);
+        if (busy !== (value & 32'hFFF))
+          fail($sformatf("TILE_BUSY %h under full load with tiles %h enabled", busy, value & 32'hFFF));
+      end
     end
     write_setting(ADDR_TILE_ENABLE, 32'hFFF);
     stop_traffic();
@@ -1233,6 +1345,9 @@
     cfg_read(ADDR_STATUS, value);
     if (value !== 32'h1)
       fail($sformatf("STATUS %h with every tile disabled", value));
+    cfg_read(ADDR_TILE_BUSY, busy);
+    if (busy !== '0)
+      fail($sformatf("TILE_BUSY %h with every tile disabled", busy));
     write_setting(ADDR_TILE_ENABLE, 32'hFFF);
     results_paused = 1'b0;
     requests_paused = 1'b0;
@@ -1260,11 +1375,12 @@
     set_ports(10, 90);
     start_traffic(PROFILE_MIXED, 100000);
     for (int i = 0; i < 24; i++) begin
-      case (random_below(6))
+      case (random_below(7))
         0: serials.push_back(cfg_post(1'b1, ADDR_TILE_ENABLE, 32'(random64()) | 32'h1));
         1: serials.push_back(cfg_post(1'b1, ADDR_ISSUE_SHARE, 32'(random64())));
         2: serials.push_back(cfg_post(1'b0, ADDR_STATUS, '0));
         3: serials.push_back(cfg_post(1'b0, unmapped[random_below(12)], '0));
+        4: serials.push_back(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
         default: serials.push_back(cfg_post(1'b0, random_below(3) * 4, '0));
       endcase
     end
@@ -1284,10 +1400,24 @@
 
   // core-domain reset alone
 
+  // TILE_BUSY reads back to back from the first cfg_clk cycle after the core
+  // reset pin rises. The reset has emptied every tile, so check_tile_busy
+  // wants 0 from each read whose span starts once the reset has crossed.
+  task automatic read_busy_after_core_reset(int count, output logic [31:0] first);
+    int serials [$];
+    logic [31:0] value;
+
+    for (int i = 0; i < count; i++)
+      serials.push_back(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
+    cfg_wait(serials[0], first);
+    cfg_wait(serials[$], value);
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] value;
     int tile;
     longint start_count;
+    int judged;
 
     // results held off on two cores so that their reorder buffers fill,
     // binary64 in the engines, requests held valid through the reset
@@ -1299,6 +1429,7 @@
       wait_clk(random_range(120, 250));
       note("core reset with results held on two cores");
       pulse_core_reset(random_range(3, 6));
+      read_busy_after_core_reset(3, value);
       for (int n = 0; n < CORES; n++)
         result_hold[n] = 1'b0;
       wait_core_reopened(0);
@@ -1307,6 +1438,33 @@
       wait_idle();
     end
 
+    // Under a full binary64 load every tile holds elements. A reset held
+    // for 12 cycles or more has crossed before a read in the first cfg_clk
+    // cycle after it loads, so that read must show every tile idle.
+    note("core reset under full load");
+    set_ports(0, 100);
+    start_traffic(PROFILE_B64, 100000);
+    for (int round = 0; round < 3; round++) begin
+      wait_clk(150);
+      cfg_read(ADDR_TILE_BUSY, value);
+      if (value !== 32'hFFF)
+        fail($sformatf("TILE_BUSY %h under full load", value));
+      judged = busy_reads_idle;
+      pulse_core_reset(round == 0 ? 3 : random_range(12, 16));
+      read_busy_after_core_reset(4, value);
+      if (round > 0 && value !== '0)
+        fail($sformatf("TILE_BUSY %h in the first cfg_clk cycle after a core reset", value));
+      if (round > 0 && busy_reads_idle == judged)
+        fail("no TILE_BUSY read between the core reset and the reopening of the ports");
+      wait_core_reopened(round % CORES);
+    end
+    wait_clk(150);
+    cfg_read(ADDR_TILE_BUSY, value);
+    if (value !== 32'hFFF)
+      fail($sformatf("TILE_BUSY %h under full load after a core reset", value));
+    stop_traffic();
+    wait_idle();
+
     // the reorder slots are all free again
     note("reorder slots refilled after the reset");
     start_traffic(PROFILE_MIXED, 200);
@@ -1324,6 +1482,9 @@
     cfg_read(ADDR_STATUS, value);
     if (value[0] !== 1'b0)
       fail($sformatf("STATUS %h during a core reset", value));
+    cfg_read(ADDR_TILE_BUSY, value);
+    if (value !== '0)
+      fail($sformatf("TILE_BUSY %h during a core reset", value));
     release_core_reset();
     wait_status_running(100);
     wait_clk(100);
@@ -1379,6 +1540,7 @@
       wait_clk(random_range(30, 200));
       note("core reset in traffic");
       pulse_core_reset(3);
+      read_busy_after_core_reset(2, value);
       wait_core_reopened(round % CORES);
     end
     wait_clk(200);
@@ -1389,9 +1551,35 @@
 
   // register-domain reset alone
 
+  // TILE_BUSY reads back to back with cfg_req held through a register reset.
+  // The read that is taken in the first cycle after release returns the
+  // reset value, and each later one must show every tile in mask busy.
+  task automatic busy_reads_across_cfg_reset(logic [TILES-1:0] mask);
+    int serials [$];
+    int first_reads;
+    longint release_edge;
+    logic [31:0] value;
+
+    first_reads = busy_reads_after_release;
+    for (int i = 0; i < 8; i++)
+      serials.push_back(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
+    @(posedge cfg_clk);
+    pulse_cfg_reset(random_range(3, 6));
+    cfg_wait(serials[$], value);
+    if (busy_reads_after_release != first_reads + 1)
+      fail("no TILE_BUSY read in the first cycle after the register reset");
+    release_edge = cfg_release_edge;
+    foreach (serials[i]) begin
+      value = cfg_results[serials[i]];
+      if (cfg_ack_edge[serials[i]] > release_edge + 2 && (value[TILES-1:0] & mask) !== mask)
+        fail($sformatf("TILE_BUSY %h after a register reset, tiles %h loaded", value, mask));
+    end
+  endtask
+
   task automatic test_cfg_reset();
     logic [31:0] value;
     longint start_count;
+    logic [TILES-1:0] mask;
 
     // settings held by the core domain while the registers reset
     set_ports(10, 90);
@@ -1401,13 +1589,14 @@
     for (int round = 0; round < 4; round++) begin
       // accesses back to back, with a reset in the middle of one
       for (int i = 0; i < 12; i++)
-        void'(cfg_post(random_below(4) == 0, random_below(4) * 4, 32'hF0F | 32'(random64())));
+        void'(cfg_post(random_below(4) == 0, random_below(5) * 4, 32'hF0F | 32'(random64())));
       repeat (random_range(3, 12)) @(posedge cfg_clk);
       start_count = delivered_total;
       pulse_cfg_reset(random_range(3, 8));
       wait_cfg_idle();
       check_register(ADDR_TILE_ENABLE);
       check_register(ADDR_ISSUE_SHARE);
+      check_register(ADDR_TILE_BUSY);
       wait_status_running(50);
       if (delivered_total == start_count)
         fail("no results during the register reset");
@@ -1416,6 +1605,24 @@
     stop_traffic();
     wait_idle();
 
+    // Under a full binary64 load the enabled tiles stay busy through a
+    // register reset. The core domain keeps its enables until the reset
+    // value crosses after release.
+    set_ports(0, 100);
+    start_traffic(PROFILE_B64, 100000);
+    for (int round = 0; round < 3; round++) begin
+      mask = round == 0 ? 12'hFFF : 12'(random64()) | 12'd1;
+      write_setting(ADDR_TILE_ENABLE, 32'(mask));
+      wait_clk(DRAIN_CYCLES + 20);
+      cfg_read(ADDR_TILE_BUSY, value);
+      if (value !== 32'(mask))
+        fail($sformatf("TILE_BUSY %h under full load with tiles %h enabled", value, mask));
+      busy_reads_across_cfg_reset(mask);
+      wait_status_running(50);
+    end
+    stop_traffic();
+    wait_idle();
+
     // every tile disabled: the core domain keeps that through the register
     // reset, and the reset value crosses only after release
     write_setting(ADDR_TILE_ENABLE, 32'h0);
@@ -1423,11 +1630,15 @@
     results_paused = 1'b1;
     requests_paused = 1'b1;
     wait_clk(50);
+    cfg_read(ADDR_TILE_BUSY, value);
+    if (value !== '0)
+      fail($sformatf("TILE_BUSY %h with every tile disabled", value));
     start_count = delivered_total;
     assert_cfg_reset();
     repeat (40) @(posedge cfg_clk);
     check_nothing_done(start_count, "during a register reset with every tile disabled");
     release_cfg_reset();
+    check_register(ADDR_TILE_BUSY);
     results_paused = 1'b0;
     requests_paused = 1'b0;
     wait_idle();
@@ -1442,6 +1653,11 @@
       pulse_cfg_reset(3);
       wait_cfg_idle();
     end
+
+    // the same with TILE_BUSY reads and the block idle
+    wait_idle();
+    for (int round = 0; round < 2; round++)
+      busy_reads_across_cfg_reset('0);
     wait_status_running(100);
   endtask
 
@@ -1539,6 +1755,236 @@
       fail($sformatf("binary64 throughput %0.3f results a cycle, below 1.2", rate));
   endtask
 
+  // draining a tile
+
+  localparam int PHASE_STEPS = 12;
+  localparam int TRAIN = 8;
+  localparam int HOLD_CYCLES = 45;
+
+  // The top's own stages before and after a tile take about 14 cycles, as a
+  // special operand's result comes about 30 cycles before binary64's 44.
+  localparam int POST_RETURN_CYCLES = 14;
+
+  int sweep_trials = 80;
+  bit verbose = 1'b0;
+  int drain_late_max = -1000;
+  bit phase_used [PHASE_STEPS];
+  longint write_edge;
+
+  // Wait for a cfg_clk edge in a twelfth of the clk cycle that this round of
+  // twelve has not had yet, and return that step.
+  task automatic wait_write_phase(output int step);
+    real phase;
+    bit all_used;
+
+    all_used = 1'b1;
+    foreach (phase_used[i])
+      all_used &= phase_used[i];
+    if (all_used) begin
+      foreach (phase_used[i])
+        phase_used[i] = 1'b0;
+    end
+    do begin
+      @(posedge cfg_clk);
+      phase = $realtime - clk_rise_ns;
+      if (phase >= clk_period_ns)
+        phase -= clk_period_ns;
+      step = int'($floor(phase / clk_period_ns * PHASE_STEPS));
+      if (step >= PHASE_STEPS)
+        step = PHASE_STEPS - 1;
+    end while (phase_used[step]);
+    phase_used[step] = 1'b1;
+  endtask
+
+  // Software's way to take a tile out of use: the write to TILE_ENABLE, taken
+  // at the next cfg_clk edge, STATUS until bit 1 falls, then TILE_BUSY until
+  // the tile's bit falls. With offset 0 or more, a train of binary64 requests
+  // from one core starts that many cycles after the write is posted. Tiles
+  // outside busy_allowed must read 0 throughout. The returned edge is that of
+  // the read that shows the tile idle.
+  task automatic drain_tile(int tile, logic [31:0] enables, logic [TILES-1:0] busy_allowed, int offset, int core, output longint drained_edge);
+    int status_serial;
+    logic [31:0] status;
+    logic [31:0] busy;
+    real written_ns;
+    int polls;
+
+    void'(cfg_post(1'b1, ADDR_TILE_ENABLE, enables));
+    status_serial = cfg_post(1'b0, ADDR_STATUS, '0);
+    written_ns = $realtime + cfg_period_ns;
+    write_edge = core_edge;
+    if (offset >= 0) begin
+      wait_clk(offset);
+      train_core = core;
+      train_edges.delete();
+      for (int i = 0; i < TRAIN; i++)
+        send(core, random_b64_request());
+    end
+
+    cfg_wait(status_serial, status);
+    while (status[1] !== 1'b0) begin
+      cfg_read(ADDR_STATUS, status);
+      if ($realtime - written_ns > SETTINGS_LIMIT_NS) begin
+        fail($sformatf("STATUS update pending for %0.1f ns", $realtime - written_ns));
+        break;
+      end
+    end
+    note_tiles_disabled();
+
+    polls = 0;
+    do begin
+      cfg_read(ADDR_TILE_BUSY, busy);
+      if ((busy[TILES-1:0] & ~busy_allowed) !== '0)
+        fail($sformatf("TILE_BUSY %h while tile %0d drains", busy, tile));
+      if (++polls > 100) begin
+        fail($sformatf("tile %0d still busy 100 reads after its disable", tile));
+        break;
+      end
+    end while (busy[tile] !== 1'b0);
+    drained_edge = core_edge;
+  endtask
+
+  // Once the drain read shows the tile idle, results may still leave the
+  // top's own stages for POST_RETURN_CYCLES, and then none until a tile is
+  // enabled again. An element still in the tile would leave about 30 cycles
+  // later or more.
+  task automatic hold_after_drain(int tile, longint drained_edge);
+    int late;
+    longint start_count;
+
+    start_count = delivered_total;
+    wait_clk(HOLD_CYCLES);
+    late = int'(last_offer_edge - drained_edge);
+    if (late > drain_late_max)
+      drain_late_max = late;
+    if (late > POST_RETURN_CYCLES)
+      fail($sformatf("result offered %0d cycles after TILE_BUSY showed tile %0d idle, %0d results in the hold", late, tile, delivered_total - start_count));
+  endtask
+
+  // The next tile, the drained one or another, is enabled and takes what
+  // waits. Every other tile must still read idle.
+  task automatic enable_next(int tile, int next);
+    logic [31:0] busy;
+
+    write_setting(ADDR_TILE_ENABLE, 32'd1 << next);
+    cfg_read(ADDR_TILE_BUSY, busy);
+    if ((busy[TILES-1:0] & ~(TILES'(1) << next)) !== '0)
+      fail($sformatf("TILE_BUSY %h with tile %0d drained and tile %0d enabled", busy, tile, next));
+    wait_idle();
+  endtask
+
+  // the first count elements of the train taken at consecutive edges
+  function automatic bit back_to_back(int count);
+    if (train_edges.size() < count)
+      return 1'b0;
+    for (int i = 1; i < count; i++) begin
+      if (train_edges[i] != train_edges[0] + i)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic test_tile_busy();
+    int tile;
+    int next;
+    int core;
+    int step;
+    int offset;
+    int issued;
+    int captures [$];
+    int train_hits;
+    int idle_hits;
+    int broken_trains;
+    int phase_hits [PHASE_STEPS];
+    longint start_count;
+    longint drained_edge;
+    logic [31:0] busy;
+
+    void'($value$plusargs("trials=%d", sweep_trials));
+    verbose = $test$plusargs("verbose");
+    set_ports(0, 100);
+
+    // A backlog of binary64 elements from every core on tile t alone keeps
+    // the tile full, so credits return and are taken again up to the disable.
+    tile = random_below(TILES);
+    write_setting(ADDR_TILE_ENABLE, 32'd1 << tile);
+    for (int trial = 0; trial < TILES; trial++) begin
+      next = trial % 2 == 0 ? tile : (tile + 1 + random_below(TILES - 1)) % TILES;
+      for (int n = 0; n < CORES; n++) begin
+        for (int i = 0; i < 6; i++)
+          send(n, random_b64_request());
+      end
+      wait_clk(random_range(40, 120));
+      cfg_read(ADDR_TILE_BUSY, busy);
+      if (busy !== (32'd1 << tile))
+        fail($sformatf("TILE_BUSY %h with tile %0d alone loaded", busy, tile));
+      wait_write_phase(step);
+      drain_tile(tile, '0, TILES'(1) << tile, -1, 0, drained_edge);
+      hold_after_drain(tile, drained_edge);
+      enable_next(tile, next);
+      tile = next;
+    end
+
+    // A train of binary64 requests from one core into an idle tile, with the
+    // disable written at swept phases and the train at swept offsets after
+    // it. Elements taken at consecutive edges are issued at consecutive
+    // edges while the tile has credits. When the first n of the train leave
+    // before a tile is enabled again, and the train was longer, element n was
+    // issued in the last cycle before the new setting was loaded. With n = 1
+    // the tile was idle until then, and only the busy bit's own timing can
+    // keep the drain from ending early.
+    // The setting loads at only a few offsets from the write, one for each
+    // cfg_clk cycle that the handshake may take. After some trials that sweep
+    // the offset widely, most aim the first element at an offset + n seen
+    // before.
+    train_hits = 0;
+    idle_hits = 0;
+    broken_trains = 0;
+    captures.delete();
+    foreach (phase_hits[i])
+      phase_hits[i] = 0;
+    for (int trial = 0; trial < sweep_trials; trial++) begin
+      next = (tile + 1 + random_below(TILES - 1)) % TILES;
+      core = trial % CORES;
+      if (trial < 24 || captures.size() == 0 || chance(10))
+        offset = (trial * (TRAIN - 1)) % 48;
+      else
+        offset = captures[random_below(captures.size())] - 1;
+      start_count = delivered[core];
+      wait_cfg_idle();
+
+      // The handshake that carries the settings runs freely, so the write
+      // starts from a random point in it.
+      repeat (random_below(12)) @(posedge cfg_clk);
+      wait_write_phase(step);
+      drain_tile(tile, '0, TILES'(1) << tile, offset, core, drained_edge);
+      hold_after_drain(tile, drained_edge);
+      issued = int'(delivered[core] - start_count);
+      enable_next(tile, next);
+      train_core = -1;
+      if (issued > 0 && issued < TRAIN) begin
+        if (back_to_back(issued + 1)) begin
+          train_hits++;
+          phase_hits[step]++;
+          if (issued == 1)
+            idle_hits++;
+          captures.push_back(offset + issued);
+        end else begin
+          broken_trains++;
+        end
+      end
+      if (verbose)
+        $display("sweep %0d: step %0d offset %0d taken %0d issued %0d", trial, step, offset, train_edges.size() > 0 ? int'(train_edges[0] - write_edge) : -1, issued);
+      tile = next;
+    end
+    $display("drain sweep: %0d trials, %0d with an element issued in the last cycle before the disable, %0d of them into an idle tile, %0d trains not taken back to back", sweep_trials, train_hits, idle_hits, broken_trains);
+    $display("drain sweep hits by phase step: %p", phase_hits);
+    $display("latest result after a drain: %0d cycles after the TILE_BUSY read", drain_late_max);
+    if (idle_hits == 0)
+      fail("the sweep never issued an element into an idle tile in the last cycle before its disable");
+    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
+  endtask
+
   // run
 
   initial begin : main
@@ -1571,6 +2017,7 @@
       "cfg_reset": test_cfg_reset();
       "latency": test_latency();
       "workload": test_workload();
+      "tile_busy": test_tile_busy();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
--- /dev/null
+++ b/tb/tile_busy_check.sv
@@ -0,0 +1,60 @@
+// Issues around a change of the tile enables, for the RTL runs of the bench
+module dsu_tile_busy_check #(
+  parameter int TILES = 12
+) (
+  input logic                  clk,
+  input logic                  rst_n,
+  input logic [TILES-1:0]      tile_enable,
+  input logic [TILES-1:0]      credit_take,
+  input logic [TILES-1:0][3:0] credit
+);
+
+  bit armed = 1'b0;
+  logic [TILES-1:0] take_enabled = '0;
+  logic [TILES-1:0] take_idle = '0;
+  int last_cycle_issues = 0;
+  int last_cycle_issues_idle = 0;
+  string test_name;
+
+  // A credit taken with the tile enabled, seen at the next edge with the
+  // enable gone, is an element issued in the last cycle before the new
+  // setting was loaded.
+  always @(posedge clk) begin
+    if (armed && rst_n) begin
+      for (int t = 0; t < TILES; t++) begin
+        if (take_enabled[t] && !tile_enable[t]) begin
+          last_cycle_issues++;
+          if (take_idle[t])
+            last_cycle_issues_idle++;
+          if (take_idle[t])
+            $display("%0.3f ns: idle tile %0d took an element in the last cycle before its disable, %0d such elements, %0d into an idle tile", $realtime, t, last_cycle_issues, last_cycle_issues_idle);
+          else
+            $display("%0.3f ns: tile %0d took an element in the last cycle before its disable, %0d such elements, %0d into an idle tile", $realtime, t, last_cycle_issues, last_cycle_issues_idle);
+        end
+        no_issue_disabled: assert (!(credit_take[t] && !tile_enable[t]))
+          else $error("tile %0d takes an element while disabled", t);
+      end
+    end
+    take_enabled <= rst_n ? credit_take & tile_enable : '0;
+    for (int t = 0; t < TILES; t++)
+      take_idle[t] <= credit[t] == 4'd8;
+    if (rst_n === 1'b0)
+      armed <= 1'b1;
+  end
+
+  // The bench prints its verdict before the final blocks run, so only a
+  // failure is reported here.
+  final begin
+    if ($value$plusargs("test=%s", test_name) && test_name == "tile_busy" && last_cycle_issues_idle == 0)
+      $error("no element was issued into an idle tile in the last cycle before its disable");
+  end
+
+endmodule
+
+bind vaquita_dsu dsu_tile_busy_check u_tile_busy_check (
+  .clk         (clk),
+  .rst_n       (core_rst_n),
+  .tile_enable (tile_enable),
+  .credit_take (credit_take),
+  .credit      (credit)
+);
