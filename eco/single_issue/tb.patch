--- a/tb/dsu_tb.sv
+++ b/tb/dsu_tb.sv
@@ -542,7 +542,7 @@
       tile_disabled &= ~data[TILES-1:0];
     end
     if (addr == ADDR_ISSUE_SHARE) begin
-      shadow_issue_share = '0;
+      shadow_issue_share = data & SINGLE_ISSUE;
       for (int n = 0; n < CORES; n++)
         shadow_issue_share[4*n +: 4] = (data[4*n +: 4] == 4'd0) ? 4'd1 : data[4*n +: 4];
     end
@@ -718,18 +718,28 @@
   endtask
 
   real settings_update_ns_max = 0.0;
+  longint setting_written_edge = 0;
+  longint setting_used_edge = 0;
 
   // Write a setting, read STATUS right behind it with cfg_req held, and poll
   // until the update pending bit falls. A value must be in use within about
   // 60 ns, and we allow twice that for the polling steps.
+  // We also keep the core edges that bound the update. The old value holds
+  // up to the clk edge after the write completes, because the copy still has
+  // two synchronizer stages to cross, and the new one is in use once the read
+  // that shows bit 1 at 0 has completed.
   task automatic write_setting(logic [7:0] addr, logic [31:0] data);
+    int write_serial;
     int status_serial;
+    logic [31:0] ignored;
     logic [31:0] status;
     real written_ns;
     real elapsed_ns;
 
-    void'(cfg_post(1'b1, addr, data));
+    write_serial = cfg_post(1'b1, addr, data);
     status_serial = cfg_post(1'b0, ADDR_STATUS, '0);
+    cfg_wait(write_serial, ignored);
+    setting_written_edge = core_edge + 1;
     cfg_wait(status_serial, status);
     written_ns = $realtime - 2.0 * cfg_period_ns;
     if (status[1] !== 1'b1)
@@ -741,6 +751,7 @@
         break;
       end
     end
+    setting_used_edge = core_edge + 1;
     elapsed_ns = $realtime - written_ns;
     if (elapsed_ns > settings_update_ns_max)
       settings_update_ns_max = elapsed_ns;
@@ -1255,9 +1266,145 @@
     wait_idle();
   endtask
 
+  // issue pattern at the request ports
+
+  // With every core offering back to back and no result held, each core's
+  // two skid entries stay full, so each core is taken at the request port in
+  // the cycle after each issue from it. The log then counts the elements
+  // issued a cycle, whatever their format, as long as a tile is free.
+  longint log_first_edge = 0;
+
+  function automatic void start_acceptance_log(int settle_cycles);
+    foreach (accept_log[i])
+      accept_log[i] = '0;
+    accept_log_start = core_edge + settle_cycles;
+    log_first_edge = accept_log_start;
+  endfunction
+
+  task automatic end_acceptance_log();
+    while (core_edge < log_first_edge + ACCEPT_LOG_CYCLES)
+      @(posedge clk);
+    wait_clk(2);
+    accept_log_start = -1000;
+  endtask
+
+  task automatic log_acceptance(int settle_cycles);
+    start_acceptance_log(settle_cycles);
+    end_acceptance_log();
+  endtask
+
+  function automatic string mode_name(bit single);
+    if (single)
+      return "single";
+    return "dual";
+  endfunction
+
+  // In single-issue mode exactly one element is taken in every cycle of the
+  // log. A round then lasts as many cycles as the shares add up to, so over
+  // the log each core is taken its share of the cycles, give or take its
+  // turns in the two partial rounds at the ends, and with equal shares each
+  // core once in every four cycles. With equal shares in dual-issue mode each
+  // core is taken once in every two cycles.
+  function automatic void judge_issue(bit single, logic [31:0] shares, string when);
+    int faults;
+    int weights [CORES];
+    int counts [CORES];
+    int round_cycles;
+    bit equal;
+    bit wrong;
+    real share_of_log;
+
+    round_cycles = 0;
+    for (int n = 0; n < CORES; n++) begin
+      weights[n] = shares[4*n +: 4] == 4'd0 ? 1 : int'(shares[4*n +: 4]);
+      round_cycles += weights[n];
+      counts[n] = 0;
+    end
+    equal = weights[0] == weights[1] && weights[1] == weights[2] && weights[2] == weights[3];
+    if (!single && !equal)
+      fatal("dual issue judged with unequal shares");
+
+    faults = 0;
+    for (int i = 0; i < ACCEPT_LOG_CYCLES; i++) begin
+      for (int n = 0; n < CORES; n++)
+        counts[n] += accept_log[i][n];
+      if (single) begin
+        wrong = $countones(accept_log[i]) != 1;
+        if (equal && i + 3 < ACCEPT_LOG_CYCLES)
+          wrong |= (accept_log[i] | accept_log[i + 1] | accept_log[i + 2] | accept_log[i + 3]) != '1;
+      end else begin
+        wrong = i + 1 < ACCEPT_LOG_CYCLES && ((accept_log[i] | accept_log[i + 1]) != '1 || (accept_log[i] & accept_log[i + 1]) != '0);
+      end
+      if (wrong) begin
+        if (faults == 0)
+          fail($sformatf("%s issue %s, shares %h: cores %b taken at edge %0d", mode_name(single), when, shares, accept_log[i], log_first_edge + i));
+        faults++;
+      end
+    end
+
+    if (single) begin
+      for (int n = 0; n < CORES; n++) begin
+        share_of_log = real'(ACCEPT_LOG_CYCLES * weights[n]) / real'(round_cycles);
+        if (real'(counts[n]) < share_of_log - real'(2 * weights[n]) || real'(counts[n]) > share_of_log + real'(2 * weights[n]))
+          fail($sformatf("single issue %s, shares %h: core %0d taken %0d times in %0d cycles", when, shares, n, counts[n], ACCEPT_LOG_CYCLES));
+      end
+    end
+    $display("%s issue %s, shares %h: %0d of %0d cycles out of turn, cores taken %0d %0d %0d %0d", mode_name(single), when, shares, faults, ACCEPT_LOG_CYCLES, counts[0], counts[1], counts[2], counts[3]);
+  endfunction
+
+  // Across a change of mode the count taken a cycle steps once from the old
+  // mode's to the new one's, after the write and before STATUS bit 1 is seen
+  // to fall, with no cycle lost or doubled around the step. A log that starts
+  // after the write may already be in the new mode, and the step is then its
+  // first cycle.
+  function automatic void judge_switch(bit to_single, string when);
+    int old_count;
+    int new_count;
+    int taken;
+    int step;
+
+    old_count = to_single ? 2 : 1;
+    new_count = to_single ? 1 : 2;
+    if (setting_used_edge >= log_first_edge + ACCEPT_LOG_CYCLES)
+      fatal($sformatf("log from edge %0d ends before the update is in use at %0d", log_first_edge, setting_used_edge));
+
+    step = -1;
+    for (int i = 0; i < ACCEPT_LOG_CYCLES; i++) begin
+      taken = $countones(accept_log[i]);
+      if (step < 0 && taken != old_count)
+        step = i;
+      if (step >= 0 && taken != new_count) begin
+        fail($sformatf("switch to %s issue %s: %0d taken at edge %0d, %0d after the step", mode_name(to_single), when, taken, log_first_edge + i, i - step));
+        return;
+      end
+    end
+    if (step < 0 || log_first_edge + step <= setting_written_edge || log_first_edge + step > setting_used_edge)
+      fail($sformatf("switch to %s issue %s: step at edge %0d, write done at %0d, in use by %0d", mode_name(to_single), when, step < 0 ? -1 : log_first_edge + step, setting_written_edge, setting_used_edge));
+    else
+      $display("switch to %s issue %s: step %0d edges into the log, %0d after the write, %0d before STATUS showed it", mode_name(to_single), when, step, log_first_edge + step - setting_written_edge, setting_used_edge - (log_first_edge + step));
+  endfunction
+
+  // A setting written while the core domain could not take it is in use
+  // once STATUS bit 1 falls.
+  task automatic wait_update_in_use();
+    logic [31:0] status;
+    int polls;
+
+    polls = 0;
+    do begin
+      cfg_read(ADDR_STATUS, status);
+      if (++polls > 100) begin
+        fail($sformatf("STATUS %h after 100 reads", status));
+        break;
+      end
+    end while (status[1] !== 1'b0);
+    setting_used_edge = core_edge + 1;
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [7:0] unmapped [12] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h09, 8'h0D, 8'h11, 8'h14, 8'h44, 8'h84, 8'hFC};
+    logic [31:0] share_words [5] = '{32'hFFFF_FFFF, 32'h0001_0000, 32'hFFFE_FFFF, 32'h0003_2222, ISSUE_SHARE_RESET};
     int serials [$];
     int tile;
     longint start_count;
@@ -1292,6 +1439,12 @@
     if (value !== 32'h1)
       fail($sformatf("STATUS %h in normal running", value));
 
+    // SINGLE_ISSUE set and cleared, with the unused bits beside it
+    foreach (share_words[i]) begin
+      write_setting(ADDR_ISSUE_SHARE, share_words[i]);
+      check_register(ADDR_ISSUE_SHARE);
+    end
+
     // tile enables in traffic, all but one, one alone, unused bits
     write_setting(ADDR_TILE_ENABLE, 32'hFFFF_FFFF);
     check_register(ADDR_TILE_ENABLE);
@@ -1418,6 +1571,7 @@
     int tile;
     longint start_count;
     int judged;
+    logic [31:0] shares;
 
     // results held off on two cores so that their reorder buffers fill,
     // binary64 in the engines, requests held valid through the reset
@@ -1547,6 +1701,62 @@
     stop_traffic();
     set_ports(0, 100);
     wait_idle();
+
+    // SINGLE_ISSUE at 1 through core resets
+    // Binary64 elements fill the engines and special elements follow them,
+    // so the reset discards work in the tiles and the reopened ports show the
+    // issue pattern. The core copy of the bit is cleared by the reset and
+    // loaded with the register's value before the ports open.
+    note("core reset in single issue under full load");
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+    start_traffic(PROFILE_B64, 100000);
+    wait_clk(random_range(120, 200));
+    start_traffic(PROFILE_SPECIAL, 100000);
+    wait_clk(random_range(4, 20));
+    pulse_core_reset(random_range(3, 6));
+    wait_core_reopened(random_below(CORES));
+    log_acceptance(4);
+    judge_issue(1'b1, shadow_issue_share, "after a core reset");
+    check_register(ADDR_ISSUE_SHARE);
+
+    // A write during a long core reset can wait in the crossing behind the
+    // settings loaded before it, so the ports may reopen in the old mode. The
+    // new one is in use once STATUS bit 1 falls.
+    for (int round = 0; round < 2; round++) begin
+      note("SINGLE_ISSUE written during a core reset");
+      assert_core_reset();
+      wait_clk(random_range(10, 40));
+      cfg_write(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | (round == 0 ? '0 : SINGLE_ISSUE));
+      setting_written_edge = core_edge + 1;
+      wait_clk(random_range(0, 40));
+      release_core_reset();
+      wait_core_reopened(round);
+      start_acceptance_log(4);
+      wait_update_in_use();
+      end_acceptance_log();
+      judge_switch(round == 1, "across a core reset");
+      log_acceptance(4);
+      judge_issue(round == 1, shadow_issue_share, "after a write during a core reset");
+    end
+
+    // While the register domain is in reset the core domain keeps single
+    // issue, and a core reset then loads the reset values, which turn it off.
+    note("core reset in single issue inside a register reset");
+    write_setting(ADDR_ISSUE_SHARE, 32'h0000_2131 | SINGLE_ISSUE);
+    shares = shadow_issue_share;
+    assert_cfg_reset();
+    repeat (4) @(posedge cfg_clk);
+    log_acceptance(4);
+    judge_issue(1'b1, shares, "during a register reset");
+    pulse_core_reset(3);
+    wait_core_reopened(random_below(CORES));
+    log_acceptance(4);
+    judge_issue(1'b0, ISSUE_SHARE_RESET, "after a core reset inside a register reset");
+    release_cfg_reset();
+    wait_status_running(100);
+    check_register(ADDR_ISSUE_SHARE);
+    stop_traffic();
+    wait_idle();
   endtask
 
   // register-domain reset alone
@@ -1580,6 +1790,8 @@
     logic [31:0] value;
     longint start_count;
     logic [TILES-1:0] mask;
+    logic [31:0] shares;
+    int serials [$];
 
     // settings held by the core domain while the registers reset
     set_ports(10, 90);
@@ -1659,6 +1871,53 @@
     for (int round = 0; round < 2; round++)
       busy_reads_across_cfg_reset('0);
     wait_status_running(100);
+
+    // SINGLE_ISSUE at 1 through register resets
+    // The core domain keeps single issue through the reset, and the reset
+    // value crosses after release. Reads of ISSUE_SHARE posted during the
+    // reset keep cfg_req high, so the first is taken in the first cycle after
+    // release.
+    set_ports(0, 100);
+    start_traffic(PROFILE_SPECIAL, 100000);
+    for (int round = 0; round < 2; round++) begin
+      note("register reset in single issue");
+      write_setting(ADDR_ISSUE_SHARE, (round == 0 ? ISSUE_SHARE_RESET : 32'h0000_3121) | SINGLE_ISSUE);
+      shares = shadow_issue_share;
+      wait_clk(random_range(10, 60));
+      assert_cfg_reset();
+      repeat (random_range(3, 12)) @(posedge cfg_clk);
+      log_acceptance(4);
+      judge_issue(1'b1, shares, "during a register reset");
+      serials.delete();
+      for (int i = 0; i < 4; i++)
+        serials.push_back(cfg_post(1'b0, ADDR_ISSUE_SHARE, '0));
+      release_cfg_reset();
+      wait_cfg_idle();
+      if (cfg_ack_edge[serials[0]] != cfg_release_edge + 2)
+        fail($sformatf("ISSUE_SHARE read completed %0d cfg_clk edges after a register reset ended", cfg_ack_edge[serials[0]] - cfg_release_edge));
+
+      // reset values in use within two round trips of the handshake
+      repeat (30) @(posedge cfg_clk);
+      log_acceptance(4);
+      judge_issue(1'b0, ISSUE_SHARE_RESET, "after a register reset");
+    end
+
+    // SINGLE_ISSUE written in the first cycle after a register reset
+    note("SINGLE_ISSUE written as a register reset ends");
+    assert_cfg_reset();
+    repeat (4) @(posedge cfg_clk);
+    fork
+      write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+      begin
+        repeat (random_range(2, 6)) @(posedge cfg_clk);
+        release_cfg_reset();
+      end
+    join
+    check_register(ADDR_ISSUE_SHARE);
+    log_acceptance(4);
+    judge_issue(1'b1, shadow_issue_share, "after a write in the first cycle after a register reset");
+    stop_traffic();
+    wait_idle();
   endtask
 
   // uncontended latency, one tile at a time
@@ -1738,8 +1997,7 @@
 
   // sustained binary64 workload
 
-  task automatic test_workload();
-    real rate;
+  task automatic b64_rate(output real rate);
     int total;
 
     total = 4 * elements;
@@ -1750,11 +2008,134 @@
     wait_idle();
     rate = real'(rate_last_count - rate_first_count) / real'(rate_last_edge - rate_first_edge);
     $display("%0d binary64 results, %0d of them in %0d cycles", total, rate_last_count - rate_first_count, rate_last_edge - rate_first_edge);
+  endtask
+
+  // +single_issue runs the same workload with SINGLE_ISSUE at 1, for the
+  // power-capping figure beside the full-rate one. It is no run of the list.
+  task automatic test_workload();
+    real rate;
+
+    if ($test$plusargs("single_issue")) begin
+      write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+      b64_rate(rate);
+      $display("FIGURE b64_single_issue_results_per_cycle %0.3f", rate);
+      if (rate > 1.0 || rate < 0.95)
+        fail($sformatf("binary64 throughput %0.3f results a cycle in single issue, not within 0.95 to 1.0", rate));
+      return;
+    end
+    b64_rate(rate);
     $display("FIGURE b64_results_per_cycle %0.3f", rate);
     if (rate < 1.2)
       fail($sformatf("binary64 throughput %0.3f results a cycle, below 1.2", rate));
   endtask
 
+  // single issue
+
+  task automatic switch_in_traffic(bit to_single, logic [31:0] shares, string when);
+    wait_cfg_idle();
+    repeat (random_below(12)) @(posedge cfg_clk);
+    start_acceptance_log(2);
+    wait_clk(random_range(4, 24));
+    write_setting(ADDR_ISSUE_SHARE, shares | (to_single ? SINGLE_ISSUE : '0));
+    end_acceptance_log();
+    judge_switch(to_single, when);
+  endtask
+
+  task automatic test_single_issue();
+    real rate;
+    int core;
+    logic [31:0] shares;
+    logic [31:0] pattern_shares [3] = '{32'h0001_1111, 32'h0001_111F, 32'hFFFF_2031};
+
+    // sustained binary64 rate
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+    b64_rate(rate);
+    $display("FIGURE b64_single_issue_results_per_cycle %0.3f", rate);
+    if (rate > 1.0 || rate < 0.95)
+      fail($sformatf("binary64 throughput %0.3f results a cycle in single issue, not within 0.95 to 1.0", rate));
+
+    // one element a cycle under each set of shares, then two again
+    set_ports(0, 100);
+    start_traffic(PROFILE_SPECIAL, 100000);
+    foreach (pattern_shares[i]) begin
+      write_setting(ADDR_ISSUE_SHARE, pattern_shares[i]);
+      log_acceptance(8);
+      judge_issue(1'b1, shadow_issue_share, "with special elements");
+    end
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET);
+    log_acceptance(8);
+    judge_issue(1'b0, shadow_issue_share, "with special elements");
+    start_traffic(PROFILE_B64, 100000);
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+    wait_clk(100);
+    log_acceptance(8);
+    judge_issue(1'b1, shadow_issue_share, "under full binary64 load");
+    stop_traffic();
+
+    // result counts under full load follow the shares
+    share_window(32'h0001_111F);
+    share_window(32'h0001_1C11);
+    wait_idle();
+
+    // One core at full rate has one element to issue a cycle in either mode,
+    // and its lone picks must still alternate between the halves to keep
+    // the uncontended latency.
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | SINGLE_ISSUE);
+    stream_latency_max = 0;
+    measure_stream = 1'b1;
+    core = random_below(CORES);
+    traffic_profile[core] = PROFILE_B64;
+    traffic_left[core] = 160;
+    wait_idle();
+    stop_traffic();
+    measure_stream = 1'b0;
+    $display("binary64 latency of one core at full rate in single issue: %0d cycles", stream_latency_max);
+    if (stream_latency_max > LATENCY_LIMIT_B64)
+      fail($sformatf("binary64 latency %0d cycles with core %0d alone at full rate in single issue, limit %0d", stream_latency_max, core, LATENCY_LIMIT_B64));
+
+    // mode changes in mid-traffic, seen at the request ports
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET);
+    set_ports(0, 100);
+    start_traffic(PROFILE_SPECIAL, 100000);
+    wait_clk(40);
+    for (int round = 0; round < 8; round++)
+      switch_in_traffic(round % 2 == 0, ISSUE_SHARE_RESET, "with special elements");
+    stop_traffic();
+
+    // mode changes with gaps and backpressure, some back to back
+    set_ports(10, 70);
+    start_traffic(PROFILE_MIXED, 100000);
+    for (int round = 0; round < 12; round++) begin
+      wait_clk(random_range(20, 200));
+      shares = 32'(random64()) & 32'h0000_FFFF;
+      if (round % 2 == 0)
+        shares |= SINGLE_ISSUE;
+      if (round % 4 == 3)
+        void'(cfg_post(1'b1, ADDR_ISSUE_SHARE, shares ^ SINGLE_ISSUE));
+      write_setting(ADDR_ISSUE_SHARE, shares);
+    end
+    stop_traffic();
+    set_ports(0, 100);
+
+    // and under full binary64 load, where the tiles limit dual issue
+    start_traffic(PROFILE_B64, 100000);
+    for (int round = 0; round < 6; round++) begin
+      wait_clk(random_range(60, 200));
+      write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET | (round % 2 == 0 ? SINGLE_ISSUE : '0));
+    end
+    stop_traffic();
+    wait_idle();
+    write_setting(ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET);
+
+    // every element taken has returned its result, once and in order
+    for (int n = 0; n < CORES; n++) begin
+      if (delivered[n] != accepted[n])
+        fail($sformatf("core %0d: %0d elements taken, %0d results", n, accepted[n], delivered[n]));
+    end
+    if (discarded_total != 0)
+      fail($sformatf("%0d elements discarded with no reset", discarded_total));
+  endtask
+
   // draining a tile
 
   localparam int PHASE_STEPS = 12;
@@ -1995,7 +2376,7 @@
     void'($value$plusargs("elements=%d", elements));
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     if (elements == 0)
-      elements = test_name == "workload" ? 750 : test_name == "directed" ? 200 : 300;
+      elements = test_name == "workload" || test_name == "single_issue" ? 750 : test_name == "directed" ? 200 : 300;
     seed_random(seed);
     run_clocks();
     limit_ns = 200000;
@@ -2018,6 +2399,7 @@
       "latency": test_latency();
       "workload": test_workload();
       "tile_busy": test_tile_busy();
+      "single_issue": test_single_issue();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
--- a/tb/dsu_tb_pkg.sv
+++ b/tb/dsu_tb_pkg.sv
@@ -21,6 +21,7 @@
   localparam logic [31:0] ID_VALUE = 32'hD5A1040C;
   localparam logic [31:0] TILE_ENABLE_RESET = 32'h00000FFF;
   localparam logic [31:0] ISSUE_SHARE_RESET = 32'h00001111;
+  localparam logic [31:0] SINGLE_ISSUE = 32'h00010000;
   localparam logic [31:0] TILE_BUSY_RESET = 32'h00000FFF;
 
   // traffic profiles for the request drivers
