--- a/tb/dsu_tb.sv
+++ b/tb/dsu_tb.sv
@@ -230,6 +230,11 @@
   bit measure_latency = 1'b0;
   bit measure_stream = 1'b0;
   int stream_latency_max = 0;
+  bit check_each_latency = 1'b0;
+  int late_elements = 0;
+  int late_latency_max = 0;
+  longint first_late_element = -1;
+  int first_late_latency = 0;
   int latency_max [4];
   int latency_count [4];
 
@@ -358,6 +363,15 @@
       end
       if (measure_stream && latency > stream_latency_max)
         stream_latency_max = latency;
+      if (check_each_latency && latency > LATENCY_LIMIT_B64) begin
+        if (late_elements == 0) begin
+          first_late_element = delivered[n];
+          first_late_latency = latency;
+        end
+        late_elements++;
+        if (latency > late_latency_max)
+          late_latency_max = latency;
+      end
     end
 
     if (res_ready[n]) begin
@@ -1719,9 +1733,10 @@
     judge_issue(1'b1, shadow_issue_share, "after a core reset");
     check_register(ADDR_ISSUE_SHARE);
 
-    // A write during a long core reset can wait in the crossing behind the
-    // settings loaded before it, so the ports may reopen in the old mode. The
-    // new one is in use once STATUS bit 1 falls.
+    // A write during a long core reset is in use when the ports reopen. This
+    // loop only checks that the new mode holds once STATUS bit 1 falls;
+    // test_reset_settings, at the end of this run, checks it from the first
+    // issue.
     for (int round = 0; round < 2; round++) begin
       note("SINGLE_ISSUE written during a core reset");
       assert_core_reset();
@@ -1757,6 +1772,13 @@
     check_register(ADDR_ISSUE_SHARE);
     stop_traffic();
     wait_idle();
+
+    // settings written while the core domain is in reset, from both domains
+    // in reset as at power-up
+    assert_core_reset();
+    assert_cfg_reset();
+    wait_clk(8);
+    test_reset_settings();
   endtask
 
   // register-domain reset alone
@@ -1993,6 +2015,8 @@
     $display("binary64 latency of one core at full rate: %0d cycles", stream_latency_max);
     if (stream_latency_max > LATENCY_LIMIT_B64)
       fail($sformatf("binary64 latency %0d cycles with one core at full rate, limit %0d", stream_latency_max, LATENCY_LIMIT_B64));
+
+    test_tile_choice();
   endtask
 
   // sustained binary64 workload
@@ -2010,10 +2034,32 @@
     $display("%0d binary64 results, %0d of them in %0d cycles", total, rate_last_count - rate_first_count, rate_last_edge - rate_first_edge);
   endtask
 
+  // Cores 0 to 2 at full rate with core 3 idle. With three cores waiting, a
+  // round of equal shares has an odd number of turns for the two picks of a
+  // cycle, so this rate can fall below the four-core one.
+  task automatic three_core_rate(output real rate);
+    longint start_count;
+
+    set_ports(0, 100);
+    for (int n = 0; n < 3; n++) begin
+      traffic_profile[n] = PROFILE_B64;
+      traffic_left[n] = 100000;
+    end
+    wait_clk(500);
+    start_count = delivered_total;
+    wait_clk(3000);
+    rate = real'(delivered_total - start_count) / 3000.0;
+    $display("three cores: %0d binary64 results in 3000 cycles", delivered_total - start_count);
+    stop_traffic();
+    wait_idle();
+  endtask
+
   // +single_issue runs the same workload with SINGLE_ISSUE at 1, for the
   // power-capping figure beside the full-rate one. It is no run of the list.
   task automatic test_workload();
     real rate;
+    real rate_three;
+    real figure;
 
     if ($test$plusargs("single_issue")) begin
       write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
@@ -2024,9 +2070,234 @@
       return;
     end
     b64_rate(rate);
-    $display("FIGURE b64_results_per_cycle %0.3f", rate);
+    three_core_rate(rate_three);
+    $display("binary64 results a cycle, four cores: %0.3f", rate);
+    $display("binary64 results a cycle, three cores: %0.3f", rate_three);
+    figure = rate_three < rate ? rate_three : rate;
+    $display("FIGURE b64_results_per_cycle %0.3f", figure);
     if (rate < 1.2)
       fail($sformatf("binary64 throughput %0.3f results a cycle, below 1.2", rate));
+
+    // the specification's 0.4 a cycle for each engine of a tile
+    if (figure < 0.4 * engines)
+      fail($sformatf("binary64 throughput %0.3f results a cycle with four cores and %0.3f with three, below %0.1f for %0d engines", rate, rate_three, 0.4 * engines, engines));
+  endtask
+
+  // one core's stream through the tile choice
+
+  // Core 2 alone sends binary64 divides back to back, every other one with a
+  // zero dividend. A 0/x element leaves its tile within a few cycles, so
+  // tiles are often left with five free entries, which at four engines still
+  // means an idle engine. Every element must keep the uncontended latency.
+  task automatic test_tile_choice();
+    int core;
+    longint base;
+    request_t request;
+
+    core = 2;
+    set_ports(0, 100);
+    base = delivered[core];
+    for (int i = 0; i < 60; i++) begin
+      request = normal_request(FMT_D, OP_DIV);
+      if (i % 2 == 1)
+        request.a = 64'h0;
+      send(core, request);
+    end
+    stream_latency_max = 0;
+    measure_stream = 1'b1;
+    check_each_latency = 1'b1;
+    wait_idle();
+    check_each_latency = 1'b0;
+    measure_stream = 1'b0;
+    $display("60 elements from core %0d: %0d over %0d cycles, worst %0d", core, late_elements, LATENCY_LIMIT_B64, stream_latency_max);
+    if (late_elements > 0)
+      fail($sformatf("core %0d alone at full rate: %0d of 60 binary64 elements over the %0d-cycle limit, from element %0d at %0d cycles, worst %0d", core, late_elements, LATENCY_LIMIT_B64, first_late_element - base + 1, first_late_latency, late_latency_max));
+  endtask
+
+  // settings written while the core domain is in reset
+
+  // TILE_BUSY reads that must show no tile outside allowed, and some tile of
+  // it at least once
+  function automatic void judge_busy_reads(int serials [$], logic [TILES-1:0] allowed, string when);
+    logic [31:0] value;
+    logic [TILES-1:0] wrong;
+    int wrong_reads;
+    int first_wrong;
+    int shown;
+
+    wrong = '0;
+    wrong_reads = 0;
+    first_wrong = -1;
+    shown = 0;
+    foreach (serials[i]) begin
+      value = cfg_results[serials[i]];
+      if ((value[TILES-1:0] & ~allowed) != '0) begin
+        if (wrong_reads == 0)
+          first_wrong = i;
+        wrong_reads++;
+        wrong |= value[TILES-1:0] & ~allowed;
+      end
+      if ((value[TILES-1:0] & allowed) != '0)
+        shown++;
+    end
+    $display("TILE_BUSY %s: %0d reads, %0d with tiles %h busy, %0d with others", when, serials.size(), shown, allowed, wrong_reads);
+    if (wrong_reads > 0)
+      fail($sformatf("TILE_BUSY %s with tiles %h enabled: %0d of %0d reads show tiles %h, the first is read %0d at %h", when, allowed, wrong_reads, serials.size(), wrong, first_wrong + 1, cfg_results[serials[first_wrong]]));
+    if (shown == 0)
+      fail($sformatf("TILE_BUSY %s never showed tiles %h busy", when, allowed));
+  endfunction
+
+  // Every core offers binary64 elements from power-up. TILE_ENABLE is
+  // written to tile 1 alone between the releases of the two resets, and
+  // TILE_BUSY is read back to back from the register domain's release on.
+  task automatic settings_before_release();
+    int serials [$];
+    int write_serial;
+    logic [31:0] value;
+
+    set_ports(0, 100);
+    start_traffic(PROFILE_B64, 100000);
+    wait_clk(8);
+    release_cfg_reset();
+    note("TILE_ENABLE written while the core domain is still in reset");
+    for (int i = 0; i < 5; i++)
+      void'(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
+    write_serial = cfg_post(1'b1, ADDR_TILE_ENABLE, 32'h002);
+    for (int i = 0; i < 64; i++)
+      serials.push_back(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
+    cfg_wait(write_serial, value);
+    repeat (20) @(posedge cfg_clk);
+    release_core_reset();
+    cfg_wait(serials[$], value);
+    judge_busy_reads(serials, TILES'(2), "from start-up");
+    wait_status_running(100);
+    stop_traffic();
+    wait_idle();
+    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
+  endtask
+
+  // The write comes six or more cfg_clk cycles into the reset, after every
+  // copy of the settings that the crossing took before it. It must be in
+  // force from the first issue after the caller releases the reset.
+  task automatic write_during_core_reset(logic [7:0] addr, logic [31:0] data);
+    assert_core_reset();
+    repeat (random_range(6, 12)) @(posedge cfg_clk);
+    cfg_write(addr, data);
+  endtask
+
+  task automatic test_reset_settings();
+    int serials [$];
+    int tile;
+    int top;
+    int first;
+    int counts [CORES];
+    logic [TILES-1:0] mask;
+    logic [31:0] shares;
+    logic [31:0] value;
+    request_t request;
+
+    settings_before_release();
+
+    // TILE_ENABLE in full binary64 traffic, alternately one tile and all
+    // but one, so that the old value would always show
+    set_ports(0, 100);
+    start_traffic(PROFILE_B64, 100000);
+    for (int round = 0; round < 4; round++) begin
+      if (round % 2 == 0)
+        tile = random_below(TILES);
+      mask = TILES'(1) << tile;
+      if (round % 2 == 1)
+        mask = ~mask;
+      wait_clk(random_range(100, 200));
+      note($sformatf("TILE_ENABLE %h written during a core reset", mask));
+      write_during_core_reset(ADDR_TILE_ENABLE, 32'(mask));
+      serials.delete();
+      for (int i = 0; i < 40; i++)
+        serials.push_back(cfg_post(1'b0, ADDR_TILE_BUSY, '0));
+      repeat (random_range(1, 8)) @(posedge cfg_clk);
+      release_core_reset();
+      cfg_wait(serials[$], value);
+      judge_busy_reads(serials, mask, "across a core reset");
+    end
+    stop_traffic();
+    wait_idle();
+    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
+
+    // ISSUE_SHARE in full traffic of special elements, which keeps every
+    // tile free, so that a core is taken at its port in the cycle after each
+    // issue from it. One core has weight 15 and the others 1, and the heavy
+    // core always waits, so a round lasts at least 15 cycles and a light
+    // core is taken at most twice in any 16 cycles.
+    start_traffic(PROFILE_SPECIAL, 100000);
+    top = random_below(CORES);
+    for (int round = 0; round < 4; round++) begin
+      top = (top + 1 + random_below(CORES - 1)) % CORES;
+      shares = ISSUE_SHARE_RESET | (32'hF << (4 * top));
+      wait_clk(random_range(60, 150));
+      note($sformatf("ISSUE_SHARE %h written during a core reset", shares));
+      write_during_core_reset(ADDR_ISSUE_SHARE, shares);
+      repeat (random_range(1, 8)) @(posedge cfg_clk);
+      foreach (accept_log[i])
+        accept_log[i] = '0;
+      accept_log_start = core_edge + 1;
+      release_core_reset();
+      while (core_edge < accept_log_start + ACCEPT_LOG_CYCLES)
+        @(posedge clk);
+      wait_clk(2);
+      accept_log_start = -1000;
+
+      // The first two edges after the ports open fill the skid buffers.
+      first = -1;
+      foreach (accept_log[i]) begin
+        if (first < 0 && accept_log[i] != '0)
+          first = i;
+      end
+      if (first < 0 || first + 18 > ACCEPT_LOG_CYCLES) begin
+        fail($sformatf("ports not reopened within %0d cycles of a core reset", ACCEPT_LOG_CYCLES - 18));
+        continue;
+      end
+      foreach (counts[n])
+        counts[n] = 0;
+      for (int i = first + 2; i < first + 18; i++) begin
+        for (int n = 0; n < CORES; n++)
+          counts[n] += accept_log[i][n];
+      end
+      $display("issue shares %h: cores taken %0d %0d %0d %0d in the first 16 cycles of issue after a core reset", shares, counts[0], counts[1], counts[2], counts[3]);
+      for (int n = 0; n < CORES; n++) begin
+        if (n != top && counts[n] > 2)
+          fail($sformatf("issue shares %h written during a core reset: core %0d of weight 1 taken %0d times in the first 16 cycles of issue, against core %0d of weight 15 taken %0d times", shares, n, counts[n], top, counts[top]));
+      end
+    end
+    stop_traffic();
+    wait_idle();
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET);
+
+    // SINGLE_ISSUE written during a core reset, with one equal binary64
+    // divide waiting at each core's port. Taken at one edge and issued one a
+    // cycle, the four return in four different cycles.
+    set_ports(0, 100);
+    for (int round = 0; round < 3; round++) begin
+      request = normal_request(FMT_D, OP_DIV);
+      note("SINGLE_ISSUE written during a core reset");
+      write_during_core_reset(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+      for (int n = 0; n < CORES; n++) begin
+        burst_mark[n] = accepted[n] + 1;
+        send(n, request);
+      end
+      repeat (random_range(1, 8)) @(posedge cfg_clk);
+      release_core_reset();
+      wait_idle();
+      $display("single issue after a core reset: taken at edges %0d %0d %0d %0d, results at %0d %0d %0d %0d", burst_start_edge[0], burst_start_edge[1], burst_start_edge[2], burst_start_edge[3], last_delivery_edge[0], last_delivery_edge[1], last_delivery_edge[2], last_delivery_edge[3]);
+      for (int n = 1; n < CORES; n++) begin
+        if (burst_start_edge[n] != burst_start_edge[0])
+          fail($sformatf("core %0d taken at edge %0d and core 0 at %0d after a core reset", n, burst_start_edge[n], burst_start_edge[0]));
+        for (int other = 0; other < n; other++) begin
+          if (last_delivery_edge[n] == last_delivery_edge[other])
+            fail($sformatf("SINGLE_ISSUE written during a core reset: the equal elements of cores %0d and %0d, taken at one edge, both return at edge %0d, so they were issued in one cycle", other, n, last_delivery_edge[n]));
+        end
+      end
+      write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET);
+    end
   endtask
 
   // single issue
