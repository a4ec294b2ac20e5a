// Self-checking top-level testbench of vaquita_dsu
module dsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dsu_tb_pkg::*;
  import dsu_ref_pkg::dsu_ref;

  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_ERRORS = 20;
  localparam int ENGINE_CYCLES_B64 = 29;
  localparam int LATENCY_LIMIT_B64 = 44;
  localparam real SETTINGS_LIMIT_NS = 120.0;

  typedef struct packed {
    logic has_literal;
    logic [68:0] literal;
    logic [145:0] word;
  } send_t;

  typedef struct packed {
    logic [63:0] accept_edge;
    logic [145:0] request;
    logic [79:0] word;
  } expected_t;

  typedef struct packed {
    logic [31:0] serial;
    logic we;
    logic [7:0] addr;
    logic [31:0] wdata;
  } access_t;

  // run settings
  string test_name = "directed";
  int unsigned seed = 1;
  int elements = 0;
  real clk_period_ns = 1.111;
  real cfg_period_ns = 4.006;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [CORES-1:0] req_valid = '0;
  logic [145:0] req_data [CORES];
  logic [CORES-1:0] req_ready;
  logic [CORES-1:0] res_valid;
  logic [79:0] res_data [CORES];
  logic [CORES-1:0] res_ready = '0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  vaquita_dsu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req0_valid (req_valid[0]),
    .req0_data  (req_data[0]),
    .req0_ready (req_ready[0]),
    .res0_valid (res_valid[0]),
    .res0_data  (res_data[0]),
    .res0_ready (res_ready[0]),
    .req1_valid (req_valid[1]),
    .req1_data  (req_data[1]),
    .req1_ready (req_ready[1]),
    .res1_valid (res_valid[1]),
    .res1_data  (res_data[1]),
    .res1_ready (res_ready[1]),
    .req2_valid (req_valid[2]),
    .req2_data  (req_data[2]),
    .req2_ready (req_ready[2]),
    .res2_valid (res_valid[2]),
    .res2_data  (res_data[2]),
    .res2_ready (res_ready[2]),
    .req3_valid (req_valid[3]),
    .req3_data  (req_data[3]),
    .req3_ready (req_ready[3]),
    .res3_valid (res_valid[3]),
    .res3_data  (res_data[3]),
    .res3_ready (res_ready[3]),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // errors

  int error_count = 0;
  bit stopping = 1'b0;

  function automatic void stop_run();
    if (!stopping)
      $display("BENCH FAIL after %0d errors", error_count);
    stopping = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      stop_run();
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop_run();
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string describe(logic [145:0] word);
    request_t request;

    request = word;
    return $sformatf("op %0d fmt %0d rm %0d a %h b %h tag %h", request.op, request.fmt, request.rm, request.a, request.b, request.tag);
  endfunction

  // clocks
  // cfg_clk runs 0.15% slow of 4 ns from a seeded phase, so that its edges
  // sweep every position within the clk cycle during a run.

  real clk_high_ns;
  real clk_low_ns;
  real clk_early_ns;
  real clk_late_ns;
  real cfg_early_ns;
  real cfg_late_ns;

  task automatic run_clocks();
    int period_ps;
    real cfg_phase_ns;

    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    clk_early_ns = clk_period_ns * 0.1;
    clk_late_ns = clk_period_ns * 0.9;
    cfg_early_ns = cfg_period_ns * 0.1;
    cfg_late_ns = cfg_period_ns * 0.9;
    cfg_phase_ns = real'(random_below(4000)) / 1000.0;

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
          #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
        end
      end
    join_none
  endtask

  // core ports: drivers, scoreboards and checks

  longint core_edge = 0;
  bit core_meta = 1'b1;
  bit core_running = 1'b1;
  bit core_judging = 1'b0;
  longint core_release_edge = -100;
  int core_resets = 0;

  send_t send_q [CORES][$];
  expected_t expected_q [CORES][$];
  bit offering [CORES];
  send_t offer [CORES];
  int traffic_profile [CORES];
  int traffic_left [CORES];
  int gap_percent [CORES];
  int ready_percent [CORES];
  bit result_hold [CORES];
  bit results_paused = 1'b0;
  bit requests_paused = 1'b0;

  int inflight [CORES];
  int max_inflight [CORES];
  longint accepted [CORES];
  longint delivered [CORES];
  longint delivered_total = 0;
  longint discarded_total = 0;
  longint last_delivery_edge [CORES];
  longint burst_mark [CORES];
  longint burst_start_edge [CORES];
  int offer_age [CORES];
  int stuck_cycles [CORES];

  bit seen_offer [CORES];
  logic [79:0] last_offer [CORES];
  bit stalled [CORES];
  bit head_offered [CORES];

  localparam int ACCEPT_LOG_CYCLES = 256;
  logic [CORES-1:0] accept_log [ACCEPT_LOG_CYCLES];
  longint accept_log_start = -1000;

  bit measure_latency = 1'b0;
  bit measure_stream = 1'b0;
  int stream_latency_max = 0;
  int latency_max [4];
  int latency_count [4];

  longint rate_first_count = -1;
  longint rate_last_count = -1;
  longint rate_first_edge = 0;
  longint rate_last_edge = 0;

  logic [CORES-1:0] ready_early;
  logic [CORES-1:0] valid_early;
  logic [79:0] data_early [CORES];

  initial begin
    for (int n = 0; n < CORES; n++) begin
      req_data[n] = '0;
      offering[n] = 1'b0;
      traffic_profile[n] = PROFILE_NONE;
      traffic_left[n] = 0;
      gap_percent[n] = 0;
      ready_percent[n] = 100;
      result_hold[n] = 1'b0;
      inflight[n] = 0;
      max_inflight[n] = 0;
      accepted[n] = 0;
      delivered[n] = 0;
      last_delivery_edge[n] = 0;
      burst_mark[n] = -1;
      burst_start_edge[n] = 0;
      offer_age[n] = 0;
      stuck_cycles[n] = 0;
      seen_offer[n] = 1'b0;
      last_offer[n] = '0;
      stalled[n] = 1'b0;
      head_offered[n] = 1'b0;
    end
    for (int f = 0; f < 4; f++) begin
      latency_max[f] = 0;
      latency_count[f] = 0;
    end
  end

  function automatic send_t plain_send(request_t request);
    send_t entry;

    entry.has_literal = 1'b0;
    entry.literal = '0;
    entry.word = request;
    return entry;
  endfunction

  function automatic void send(int n, request_t request);
    send_q[n].push_back(plain_send(request));
  endfunction

  function automatic logic [145:0] junk_request();
    return {random64(), random64(), random64()};
  endfunction

  // Elements taken by the block in the two edges before its reset took effect
  // are lost with the rest.
  function automatic void discard_elements();
    for (int n = 0; n < CORES; n++) begin
      discarded_total += expected_q[n].size();
      expected_q[n].delete();
      inflight[n] = 0;
      stalled[n] = 1'b0;
      head_offered[n] = 1'b0;
    end
  endfunction

  function automatic void accept_request(int n, longint transfer_edge);
    request_t request;
    logic [68:0] reference;
    expected_t entry;

    request = offer[n].word;
    reference = dsu_ref(request.op, request.fmt, request.rm, request.a, request.b);
    if (offer[n].has_literal) begin
      if (reference !== offer[n].literal)
        fail($sformatf("reference model gives flags %h value %h where %h %h is expected, %s", reference[68:64], reference[63:0], offer[n].literal[68:64], offer[n].literal[63:0], describe(offer[n].word)));
      reference = offer[n].literal;
    end
    entry.accept_edge = transfer_edge;
    entry.request = offer[n].word;
    entry.word = {request.tag, reference};
    expected_q[n].push_back(entry);

    offering[n] = 1'b0;
    offer_age[n] = 0;
    inflight[n]++;
    if (inflight[n] > max_inflight[n])
      max_inflight[n] = inflight[n];
    accepted[n]++;
    if (transfer_edge >= accept_log_start && transfer_edge < accept_log_start + ACCEPT_LOG_CYCLES)
      accept_log[transfer_edge - accept_log_start][n] = 1'b1;
    if (accepted[n] == burst_mark[n])
      burst_start_edge[n] = transfer_edge;
  endfunction

  function automatic void check_result(int n, longint transfer_edge);
    expected_t head;
    int latency;

    if (expected_q[n].size() == 0) begin
      fail($sformatf("core %0d: result %h offered with no element in flight", n, res_data[n]));
      return;
    end
    head = expected_q[n][0];
    if (res_data[n] !== head.word)
      fail($sformatf("core %0d: result tag %h flags %h value %h, expected tag %h flags %h value %h for %s", n, res_data[n][79:69], res_data[n][68:64], res_data[n][63:0], head.word[79:69], head.word[68:64], head.word[63:0], describe(head.request)));

    if (!head_offered[n]) begin
      head_offered[n] = 1'b1;
      latency = int'(transfer_edge - longint'(head.accept_edge));
      if (measure_latency) begin
        request_t request;
        int slot;

        request = head.request;
        slot = dsu_ref_pkg::dsu_ref_is_reserved(request.op, request.fmt, request.rm) ? 3 : request.fmt;
        if (latency > latency_max[slot])
          latency_max[slot] = latency;
        latency_count[slot]++;
      end
      if (measure_stream && latency > stream_latency_max)
        stream_latency_max = latency;
    end

    if (res_ready[n]) begin
      void'(expected_q[n].pop_front());
      head_offered[n] = 1'b0;
      inflight[n]--;
      delivered[n]++;
      delivered_total++;
      last_delivery_edge[n] = transfer_edge;
      stuck_cycles[n] = 0;
      if (delivered_total == rate_first_count)
        rate_first_edge = transfer_edge;
      if (delivered_total == rate_last_count)
        rate_last_edge = transfer_edge;
    end
  endfunction

  // bench view of the two-stage reset synchronizer
  function automatic void follow_core_reset();
    bit was_running;

    was_running = core_running;
    core_running = core_meta;
    core_meta = rst_n;
    if (was_running && !core_running) begin
      core_judging = 1'b1;
      core_resets++;
      discard_elements();
      // A transfer at the edge where the reset takes effect may load the
      // next word into the output register, and that word is then held.
      for (int n = 0; n < CORES; n++)
        last_offer[n] = res_data[n];
    end
    if (!was_running && core_running)
      core_release_edge = core_edge;
  endfunction

  function automatic void drive_core_ports();
    for (int n = 0; n < CORES; n++) begin
      while (traffic_profile[n] != PROFILE_NONE && traffic_left[n] > 0 && send_q[n].size() < 4) begin
        case (traffic_profile[n])
          PROFILE_B64: send(n, random_b64_request());
          PROFILE_SPECIAL: send(n, special_request());
          default: send(n, random_request());
        endcase
        traffic_left[n]--;
      end
      if (!offering[n] && send_q[n].size() > 0 && !chance(gap_percent[n])) begin
        offer[n] = send_q[n].pop_front();
        offering[n] = 1'b1;
      end
      req_valid[n] = offering[n];
      req_data[n] = offering[n] ? offer[n].word : junk_request();
      res_ready[n] = !result_hold[n] && chance(ready_percent[n]);
    end
  endfunction

  function automatic void check_core_cycle();
    longint transfer_edge;

    transfer_edge = core_edge + 1;
    for (int n = 0; n < CORES; n++) begin
      if (req_ready[n] !== ready_early[n] || res_valid[n] !== valid_early[n] || res_data[n] !== data_early[n])
        fail($sformatf("core %0d: outputs changed between clock edges (ready %b->%b, valid %b->%b, data %h->%h)", n, ready_early[n], req_ready[n], valid_early[n], res_valid[n], data_early[n], res_data[n]));
      if (!core_judging)
        continue;

      if (!core_running && (req_ready[n] !== 1'b0 || res_valid[n] !== 1'b0))
        fail($sformatf("core %0d: ready %b valid %b while the core domain is in reset", n, req_ready[n], res_valid[n]));

      // request port
      if (req_ready[n] === 1'b1) begin
        if (inflight[n] >= SLOTS)
          fail($sformatf("core %0d: ready with %0d elements in flight", n, inflight[n]));
        if (transfer_edge - core_release_edge < 8)
          fail($sformatf("core %0d: ready %0d cycles after the reset release", n, transfer_edge - core_release_edge));
      end
      if (req_ready[n] !== 1'b0 && req_ready[n] !== 1'b1)
        fail($sformatf("core %0d: req_ready is %b", n, req_ready[n]));
      if (offering[n]) begin
        if (req_ready[n] === 1'b1)
          accept_request(n, transfer_edge);
        else if (!requests_paused && !result_hold[n])
          offer_age[n]++;
        if (offer_age[n] > WATCHDOG_CYCLES)
          fatal($sformatf("core %0d: request waited %0d cycles", n, offer_age[n]));
      end

      // result port
      if (res_valid[n] === 1'b1) begin
        check_result(n, transfer_edge);
        stalled[n] = !res_ready[n];
        last_offer[n] = res_data[n];
        seen_offer[n] = 1'b1;
      end else begin
        if (res_valid[n] !== 1'b0)
          fail($sformatf("core %0d: res_valid is %b", n, res_valid[n]));
        if (stalled[n])
          fail($sformatf("core %0d: offered result %h withdrawn before its transfer", n, last_offer[n]));
        if (seen_offer[n] && res_data[n] !== last_offer[n])
          fail($sformatf("core %0d: res_data %h while idle, last offered %h", n, res_data[n], last_offer[n]));
        stalled[n] = 1'b0;
      end

      // watchdog on results
      if (expected_q[n].size() == 0 || results_paused)
        stuck_cycles[n] = 0;
      else if (res_ready[n])
        stuck_cycles[n]++;
      if (stuck_cycles[n] > WATCHDOG_CYCLES)
        fatal($sformatf("core %0d: no result for %0d cycles with %0d in flight", n, stuck_cycles[n], expected_q[n].size()));
    end
  endfunction

  // We sample the outputs just after each rising edge and again just before
  // the next, so that a change between edges shows, and decide the transfers
  // of the coming edge from the late sample.
  initial begin : core_cycle
    forever begin
      @(posedge clk);
      core_edge++;
      #(clk_early_ns);
      follow_core_reset();
      ready_early = req_ready;
      valid_early = res_valid;
      for (int n = 0; n < CORES; n++)
        data_early[n] = res_data[n];
      drive_core_ports();
      #(clk_late_ns - clk_early_ns);
      check_core_cycle();
    end
  end

  // register port: driver, register shadow and checks

  longint cfg_edge = 0;
  bit cfg_meta = 1'b1;
  bit cfg_running = 1'b1;
  bit cfg_judging = 1'b0;
  int cfg_resets = 0;

  access_t cfg_q [$];
  access_t access;
  bit access_open = 1'b0;
  int access_age = 0;
  int cfg_posted = 0;
  int cfg_completed = 0;
  logic [31:0] cfg_results [int];
  longint cfg_ack_edge [int];

  logic [31:0] shadow_tile_enable = TILE_ENABLE_RESET;
  logic [31:0] shadow_issue_share = ISSUE_SHARE_RESET;
  logic ack_early;
  logic [31:0] rdata_early;

  function automatic logic [31:0] expected_read(logic [7:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_TILE_ENABLE: return shadow_tile_enable;
      ADDR_ISSUE_SHARE: return shadow_issue_share;
      default: return '0;
    endcase
  endfunction

  function automatic void shadow_write(logic [7:0] addr, logic [31:0] data);
    if (addr == ADDR_TILE_ENABLE)
      shadow_tile_enable = data & 32'h00000FFF;
    if (addr == ADDR_ISSUE_SHARE) begin
      shadow_issue_share = '0;
      for (int n = 0; n < CORES; n++)
        shadow_issue_share[4*n +: 4] = (data[4*n +: 4] == 4'd0) ? 4'd1 : data[4*n +: 4];
    end
  endfunction

  function automatic void follow_cfg_reset();
    bit was_running;

    was_running = cfg_running;
    cfg_running = cfg_meta;
    cfg_meta = cfg_rst_n;
    if (was_running && !cfg_running) begin
      cfg_judging = 1'b1;
      cfg_resets++;
      shadow_tile_enable = TILE_ENABLE_RESET;
      shadow_issue_share = ISSUE_SHARE_RESET;
      access_age = 0;
    end
  endfunction

  function automatic void drive_cfg_port();
    if (!access_open && cfg_q.size() > 0) begin
      access = cfg_q.pop_front();
      access_open = 1'b1;
      access_age = 0;
    end
    cfg_req = access_open;
    cfg_we = access_open ? access.we : random_below(2) == 1;
    cfg_addr = access_open ? access.addr : 8'(random64());
    cfg_wdata = access_open ? access.wdata : 32'(random64());
  endfunction

  function automatic void check_cfg_cycle();
    logic [31:0] expected;

    if (cfg_ack !== ack_early || cfg_rdata !== rdata_early)
      fail($sformatf("cfg_ack or cfg_rdata changed between clock edges (%b->%b, %h->%h)", ack_early, cfg_ack, rdata_early, cfg_rdata));
    if (!cfg_judging)
      return;

    if (!cfg_running && cfg_ack !== 1'b0)
      fail("cfg_ack while the register domain is in reset");
    if (access_open && cfg_running)
      access_age++;

    if (cfg_ack === 1'b1) begin
      if (!access_open) begin
        fail("cfg_ack with no access requested");
        return;
      end
      if (access_age != 2)
        fail($sformatf("access to %h acknowledged at its edge %0d, not 2", access.addr, access_age));
      if (access.we) begin
        if (cfg_rdata !== '0)
          fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
        shadow_write(access.addr, access.wdata);
      end else begin
        expected = expected_read(access.addr);
        if (access.addr == ADDR_STATUS) begin
          if (cfg_rdata[31:2] !== '0)
            fail($sformatf("STATUS reads %h", cfg_rdata));
        end else if (cfg_rdata !== expected) begin
          fail($sformatf("register %h reads %h, expected %h", access.addr, cfg_rdata, expected));
        end
      end
      cfg_results[access.serial] = cfg_rdata;
      cfg_ack_edge[access.serial] = cfg_edge + 1;
      cfg_completed = access.serial;
      access_open = 1'b0;
    end else begin
      if (cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is %b", cfg_ack));
      if (cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h outside an acknowledge", cfg_rdata));
      if (access_open && access_age == 2)
        fail($sformatf("access to %h not acknowledged at its second edge", access.addr));
      if (access_open && access_age > 64)
        fatal($sformatf("access to %h never acknowledged", access.addr));
    end
  endfunction

  initial begin : cfg_cycle
    forever begin
      @(posedge cfg_clk);
      cfg_edge++;
      #(cfg_early_ns);
      follow_cfg_reset();
      ack_early = cfg_ack;
      rdata_early = cfg_rdata;
      drive_cfg_port();
      #(cfg_late_ns - cfg_early_ns);
      check_cfg_cycle();
    end
  end

  // register accesses from the tests

  function automatic int cfg_post(bit we, logic [7:0] addr, logic [31:0] data);
    access_t entry;

    cfg_posted++;
    entry.serial = cfg_posted;
    entry.we = we;
    entry.addr = addr;
    entry.wdata = data;
    cfg_q.push_back(entry);
    return cfg_posted;
  endfunction

  task automatic cfg_wait(int serial, output logic [31:0] data);
    while (cfg_completed < serial)
      @(posedge cfg_clk);
    data = cfg_results[serial];
  endtask

  task automatic cfg_read(logic [7:0] addr, output logic [31:0] data);
    cfg_wait(cfg_post(1'b0, addr, '0), data);
  endtask

  task automatic cfg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;

    cfg_wait(cfg_post(1'b1, addr, data), ignored);
  endtask

  real settings_update_ns_max = 0.0;

  // Write a setting, read STATUS right behind it with cfg_req held, and poll
  // until the update pending bit falls. A value must be in use within about
  // 60 ns, and we allow twice that for the polling steps.
  task automatic write_setting(logic [7:0] addr, logic [31:0] data);
    int status_serial;
    logic [31:0] status;
    real written_ns;
    real elapsed_ns;

    void'(cfg_post(1'b1, addr, data));
    status_serial = cfg_post(1'b0, ADDR_STATUS, '0);
    cfg_wait(status_serial, status);
    written_ns = $realtime - 2.0 * cfg_period_ns;
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %h right after a write to %h", status, addr));
    while (status[1] !== 1'b0) begin
      cfg_read(ADDR_STATUS, status);
      if ($realtime - written_ns > SETTINGS_LIMIT_NS) begin
        fail($sformatf("STATUS update pending for %0.1f ns", $realtime - written_ns));
        break;
      end
    end
    elapsed_ns = $realtime - written_ns;
    if (elapsed_ns > settings_update_ns_max)
      settings_update_ns_max = elapsed_ns;
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h after an update", status));
  endtask

  task automatic wait_status_running(int limit_polls);
    logic [31:0] status;

    for (int poll = 0; poll < limit_polls; poll++) begin
      cfg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS bit 0 did not rise after reset");
  endtask

  // traffic control

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit block_idle();
    for (int n = 0; n < CORES; n++) begin
      if (send_q[n].size() > 0 || offering[n] || expected_q[n].size() > 0 || traffic_left[n] > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    int waited;

    waited = 0;
    while (!block_idle()) begin
      @(posedge clk);
      if (++waited > 100000)
        fatal("block not idle after 100000 cycles");
    end
    wait_clk(2);
  endtask

  task automatic wait_sent(int level);
    bit busy;

    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int n = 0; n < CORES; n++) begin
        if (send_q[n].size() > level || traffic_left[n] > level)
          busy = 1'b1;
      end
    end while (busy);
  endtask

  function automatic void set_ports(int gap, int ready);
    for (int n = 0; n < CORES; n++) begin
      gap_percent[n] = gap;
      ready_percent[n] = ready;
    end
  endfunction

  function automatic void start_traffic(int profile, int count);
    for (int n = 0; n < CORES; n++) begin
      traffic_profile[n] = profile;
      traffic_left[n] = count;
    end
  endfunction

  function automatic void stop_traffic();
    for (int n = 0; n < CORES; n++) begin
      traffic_profile[n] = PROFILE_NONE;
      traffic_left[n] = 0;
    end
  endfunction

  // Elements wait in the block, and none is offered or delivered.
  function automatic void check_nothing_done(longint start_count, string when);
    int waiting;

    waiting = 0;
    for (int n = 0; n < CORES; n++) begin
      waiting += expected_q[n].size();
      if (expected_q[n].size() > 0 && head_offered[n])
        fail($sformatf("core %0d: result offered %s", n, when));
    end
    if (delivered_total != start_count)
      fail($sformatf("%0d results delivered %s", delivered_total - start_count, when));
    if (waiting == 0)
      fail($sformatf("no element taken %s", when));
  endfunction

  task automatic wait_cfg_idle();
    while (cfg_q.size() > 0 || access_open)
      @(posedge cfg_clk);
  endtask

  // resets, changed inside a cycle

  function automatic real mid_cycle(real period);
    return period * (0.15 + 0.7 * real'(random_below(1000)) / 1000.0);
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(mid_cycle(clk_period_ns));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(mid_cycle(clk_period_ns));
    rst_n = 1'b1;
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #(mid_cycle(cfg_period_ns));
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #(mid_cycle(cfg_period_ns));
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int hold_cycles);
    assert_core_reset();
    wait_clk(hold_cycles);
    release_core_reset();
  endtask

  task automatic pulse_cfg_reset(int hold_cycles);
    assert_cfg_reset();
    repeat (hold_cycles) @(posedge cfg_clk);
    release_cfg_reset();
  endtask

  // first request taken after a core reset
  task automatic wait_core_reopened(int core);
    longint start_count;
    int waited;

    start_count = accepted[core];
    waited = 0;
    while (accepted[core] == start_count) begin
      @(posedge clk);
      if (++waited > 2000)
        fatal($sformatf("core %0d: no request taken for 2000 cycles after reset", core));
    end
  endtask

  // start-up

  int engines = ID_VALUE[15:8];

  task automatic start_up();
    logic [31:0] value;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clk(8);
    if (chance(50)) begin
      release_core_reset();
      release_cfg_reset();
    end else begin
      release_cfg_reset();
      release_core_reset();
    end
    wait_status_running(100);
    cfg_read(ADDR_ID, value);
    engines = value[15:8];
    cfg_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS %h after start-up", value));
  endtask

  // directed cases

  logic [63:0] case_words [0:4095];

  task automatic queue_case_file(string path);
    int count;
    int n;
    send_t entry;
    request_t request;

    for (int i = 0; i < 4096; i++)
      case_words[i] = '1;
    $readmemh(path, case_words);
    count = 0;
    for (int i = 0; i + 4 < 4096; i += 5) begin
      if (case_words[i] == 64'hFFFF)
        break;
      request.op = case_words[i][1:0];
      request.fmt = case_words[i][5:4];
      request.rm = case_words[i][10:8];
      request.a = case_words[i + 1];
      request.b = case_words[i + 2];
      request.tag = 11'(count);
      entry.word = request;
      entry.has_literal = case_words[i][12];
      entry.literal = {case_words[i + 4][4:0], case_words[i + 3]};
      // each case once from every core
      for (n = 0; n < CORES; n++)
        send_q[n].push_back(entry);
      count++;
    end
    if (count < 100)
      fatal($sformatf("%s gave %0d cases", path, count));
    $display("%0d directed cases from %s", count, path);
  endtask

  task automatic queue_named_values();
    request_t request;
    int n;

    n = 0;
    for (int fmt = 0; fmt < 3; fmt++) begin
      for (int rm = 0; rm < 5; rm++) begin
        for (int x = 0; x < VALUE_KINDS; x++) begin
          request.fmt = fmt;
          request.rm = rm;
          request.a = named_value(fmt, x);
          request.op = OP_SQRT;
          request.b = named_value(fmt, random_below(VALUE_KINDS));
          request.tag = 11'(random64());
          send(n++ % CORES, request);
          for (int y = 0; y < VALUE_KINDS; y++) begin
            request.op = OP_DIV;
            request.b = named_value(fmt, y);
            request.tag = 11'(random64());
            send(n++ % CORES, request);
          end
        end
      end
    end
  endtask

  task automatic queue_code_space();
    request_t request;

    for (int code = 0; code < 128; code++) begin
      request.op = code[1:0];
      request.fmt = code[3:2];
      request.rm = code[6:4];
      request.a = named_value(request.fmt, random_below(VALUE_KINDS));
      request.b = named_value(request.fmt, random_below(VALUE_KINDS));
      request.tag = 11'(random64());
      send(code % CORES, request);
      request.a = random_operand(request.fmt, CLASS_NEAR, 0);
      request.b = random_operand(request.fmt, CLASS_NEAR, 0);
      request.tag = 11'(random64());
      send((code + 1) % CORES, request);
    end
  endtask

  task automatic queue_generated(int count);
    request_t request;

    for (int i = 0; i < count; i++) begin
      for (int fmt = 0; fmt < 3; fmt++) begin
        // small binary32 quotients in RNE and RMM
        request.tag = 11'(random64());
        request.op = OP_DIV;
        request.fmt = FMT_S;
        request.rm = (i % 2 == 0) ? RM_RNE : RM_RMM;
        small_quotient_s(request.a, request.b);
        send(i % CORES, request);

        // exact quotients and roots
        request.fmt = fmt;
        request.rm = random_below(5);
        exact_divide(request.fmt, request.a, request.b);
        send((i + 1) % CORES, request);
        request.op = OP_SQRT;
        request.a = exact_square(request.fmt);
        send((i + 2) % CORES, request);

        // rounding carries and ties
        request.op = OP_DIV;
        boundary_divide(request.fmt, request.a, request.b);
        send(i % CORES, request);
        tie_divide(request.fmt, request.a, request.b);
        send((i + 1) % CORES, request);
        request.op = OP_SQRT;
        request.a = boundary_square(request.fmt);
        send((i + 2) % CORES, request);

        // subnormal operands
        request.op = random_below(2);
        request.a = random_operand(request.fmt, CLASS_SUBNORMAL, random_below(2) == 1 && request.op == OP_DIV);
        request.b = random_operand(request.fmt, chance(50) ? CLASS_SUBNORMAL : CLASS_NEAR, random_below(2));
        send((i + 3) % CORES, request);
      end
    end
  endtask

  task automatic test_directed();
    set_ports(0, 100);
    queue_case_file("tests/cases/directed.hex");
    wait_idle();
    queue_named_values();
    queue_code_space();
    queue_generated(elements / 2);
    set_ports(10, 90);
    wait_idle();
  endtask

  // random elements

  task automatic test_random();
    int gaps [4] = '{0, 10, 50, 80};
    int readies [4] = '{100, 90, 50, 25};

    for (int phase = 0; phase < 4; phase++) begin
      for (int n = 0; n < CORES; n++) begin
        gap_percent[n] = gaps[random_below(4)];
        ready_percent[n] = readies[random_below(4)];
        traffic_profile[n] = PROFILE_MIXED;
        traffic_left[n] = elements;
      end
      wait_sent(0);
    end
    wait_idle();
  endtask

  // backpressure until the reorder slots are all taken

  task automatic fill_slots(int core);
    int waited;

    waited = 0;
    while (inflight[core] < SLOTS) begin
      @(posedge clk);
      if (++waited > 4000) begin
        fail($sformatf("core %0d: only %0d elements taken while its results were held", core, inflight[core]));
        return;
      end
    end
  endtask

  task automatic test_backpressure();
    longint others_start [CORES];
    int stalled_core;

    // random ready on every core
    set_ports(0, 50);
    start_traffic(PROFILE_MIXED, elements);
    wait_sent(elements / 2);

    // one core held off until its slots fill, the others flowing
    for (int round = 0; round < 2; round++) begin
      stalled_core = random_below(CORES);
      for (int n = 0; n < CORES; n++) begin
        others_start[n] = delivered[n];
        traffic_left[n] = elements;
        ready_percent[n] = 100;
      end
      result_hold[stalled_core] = 1'b1;
      fill_slots(stalled_core);
      wait_clk(100);
      if (inflight[stalled_core] != SLOTS)
        fail($sformatf("core %0d: %0d in flight while held", stalled_core, inflight[stalled_core]));
      for (int n = 0; n < CORES; n++) begin
        if (n != stalled_core && delivered[n] - others_start[n] < 20)
          fail($sformatf("core %0d: %0d results while core %0d was held", n, delivered[n] - others_start[n], stalled_core));
      end
      result_hold[stalled_core] = 1'b0;
      ready_percent[stalled_core] = 30;
      wait_clk(200);
    end

    // every core held at once, then slow release
    for (int n = 0; n < CORES; n++) begin
      traffic_left[n] = elements;
      result_hold[n] = 1'b1;
    end
    for (int n = 0; n < CORES; n++)
      fill_slots(n);
    wait_clk(50);
    for (int n = 0; n < CORES; n++) begin
      result_hold[n] = 1'b0;
      ready_percent[n] = 10 + 30 * n;
    end
    wait_clk(400);

    // short stalls against bursts of requests
    for (int burst = 0; burst < 20; burst++) begin
      for (int n = 0; n < CORES; n++) begin
        result_hold[n] = chance(50);
        gap_percent[n] = chance(50) ? 0 : 70;
      end
      wait_clk(random_range(20, 150));
    end
    for (int n = 0; n < CORES; n++)
      result_hold[n] = 1'b0;
    set_ports(0, 100);
    stop_traffic();
    wait_idle();
  endtask

  // register port and settings

  task automatic check_register(logic [7:0] addr);
    logic [31:0] value;

    cfg_read(addr, value);
  endtask

  // With one tile enabled, its engines must run a burst of binary64 elements
  // in turn, so the burst takes at least one engine period for each round.
  task automatic single_tile_burst(int tile, int core);
    int count;
    int rounds;
    longint duration;

    wait_idle();
    write_setting(ADDR_TILE_ENABLE, 32'd1 << tile);
    count = 16;
    rounds = (count + engines - 1) / engines;
    burst_mark[core] = accepted[core] + 1;
    for (int i = 0; i < count; i++)
      send(core, random_b64_request());
    wait_idle();
    duration = last_delivery_edge[core] - burst_start_edge[core];
    if (duration < rounds * ENGINE_CYCLES_B64)
      fail($sformatf("tile %0d alone ran %0d binary64 elements in %0d cycles, below %0d", tile, count, duration, rounds * ENGINE_CYCLES_B64));
  endtask

  // All four cores saturate with binary64 elements under a set of issue
  // shares, and their result counts over a window follow the weights.
  task automatic share_window(logic [31:0] shares);
    longint start_count [CORES];
    longint counts [CORES];
    int weights [CORES];
    int top;
    longint smallest;
    longint largest;

    start_traffic(PROFILE_B64, 100000);
    set_ports(0, 100);
    write_setting(ADDR_ISSUE_SHARE, shares);
    wait_clk(200);
    for (int n = 0; n < CORES; n++)
      start_count[n] = delivered[n];
    wait_clk(600);
    top = 0;
    for (int n = 0; n < CORES; n++) begin
      counts[n] = delivered[n] - start_count[n];
      weights[n] = shadow_issue_share[4*n +: 4];
      if (weights[n] > weights[top])
        top = n;
    end
    smallest = counts[0];
    largest = counts[0];
    for (int n = 1; n < CORES; n++) begin
      if (counts[n] < smallest)
        smallest = counts[n];
      if (counts[n] > largest)
        largest = counts[n];
    end
    $display("issue shares %h: results %0d %0d %0d %0d", shadow_issue_share, counts[0], counts[1], counts[2], counts[3]);
    if (smallest == 0)
      fail($sformatf("issue shares %h starve a core", shadow_issue_share));
    if (weights[0] == weights[1] && weights[1] == weights[2] && weights[2] == weights[3]) begin
      if (2 * largest > 3 * smallest)
        fail($sformatf("equal issue shares give results %0d to %0d", smallest, largest));
    end else if (weights[top] >= 8) begin
      for (int n = 0; n < CORES; n++) begin
        if (n != top && counts[top] < 3 * counts[n])
          fail($sformatf("core %0d of weight %0d has %0d results against %0d for core %0d of weight %0d", top, weights[top], counts[top], counts[n], n, weights[n]));
      end
    end
    stop_traffic();
  endtask

  // With equal shares and every core waiting, the round robin takes the cores
  // in turn, two a cycle, so each core is issued exactly once in every two
  // cycles. Elements with special operands keep every tile free, and the
  // skid buffers refill in the cycle after each issue, so the issue order
  // shows one cycle later as the order of acceptance at the request ports.
  task automatic equal_share_order(logic [31:0] shares);
    int faults;

    wait_idle();
    write_setting(ADDR_ISSUE_SHARE, shares);
    set_ports(0, 100);
    start_traffic(PROFILE_SPECIAL, 100000);
    wait_clk(60);
    foreach (accept_log[i])
      accept_log[i] = '0;
    accept_log_start = core_edge + 2;
    wait_clk(ACCEPT_LOG_CYCLES + 4);
    stop_traffic();

    faults = 0;
    for (int i = 0; i + 1 < ACCEPT_LOG_CYCLES; i++) begin
      if ((accept_log[i] | accept_log[i + 1]) != '1 || (accept_log[i] & accept_log[i + 1]) != '0) begin
        if (faults == 0)
          fail($sformatf("issue shares %h: cores %b then %b taken at edges %0d and %0d", shadow_issue_share, accept_log[i], accept_log[i + 1], accept_log_start + i, accept_log_start + i + 1));
        faults++;
      end
    end
    $display("issue shares %h: %0d of %0d cycle pairs out of turn", shadow_issue_share, faults, ACCEPT_LOG_CYCLES - 1);
    accept_log_start = -1000;
    wait_idle();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped [12] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h07, 8'h09, 8'h0D, 8'h10, 8'h14, 8'h44, 8'h84, 8'hFC};
    int serials [$];
    int tile;
    longint start_count;

    set_ports(20, 80);
    start_traffic(PROFILE_MIXED, 100000);

    // map, unmapped addresses and read-only registers
    check_register(ADDR_ID);
    check_register(ADDR_TILE_ENABLE);
    check_register(ADDR_ISSUE_SHARE);
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      cfg_write(unmapped[i], 32'hFFFF_0000 | 32'(i));
    end
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
    check_register(ADDR_ID);
    check_register(ADDR_TILE_ENABLE);
    check_register(ADDR_ISSUE_SHARE);
    cfg_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS %h in normal running", value));

    // tile enables in traffic, all but one, one alone, unused bits
    write_setting(ADDR_TILE_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_TILE_ENABLE);
    for (int step = 0; step < 8; step++) begin
      tile = random_below(12);
      case (step % 4)
        0: value = 32'hFFF & ~(32'd1 << tile);
        1: value = 32'd1 << tile;
        2: value = 32'(random64()) | 32'd1;
        default: value = 32'hFFF000 | (32'h3F << (6 * (step / 4 % 2)));
      endcase
      write_setting(ADDR_TILE_ENABLE, value);
      wait_clk(150);
    end
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
    stop_traffic();

    // every tile disabled: requests wait, then complete after re-enable
    wait_idle();
    write_setting(ADDR_TILE_ENABLE, 32'h0);
    results_paused = 1'b1;
    requests_paused = 1'b1;
    start_count = delivered_total;
    start_traffic(PROFILE_MIXED, 6);
    wait_clk(400);
    check_nothing_done(start_count, "with every tile disabled");
    cfg_read(ADDR_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("STATUS %h with every tile disabled", value));
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
    results_paused = 1'b0;
    requests_paused = 1'b0;
    wait_idle();

    // single tiles carry the load alone
    single_tile_burst(random_below(6), 0);
    single_tile_burst(6 + random_below(6), 3);
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);

    // issue shares: equal, dominant core, written zero
    share_window(32'h1111);
    share_window(32'h111F);
    share_window(32'h11B1);
    share_window(32'h1C11);
    share_window(32'h0000_9111);
    share_window(32'hFFFF_2031);
    equal_share_order(32'h0000_1111);
    equal_share_order(32'h0000_7777);
    equal_share_order(32'h0000_FFFF);
    check_register(ADDR_ISSUE_SHARE);
    wait_idle();

    // back-to-back accesses with cfg_req held, in traffic
    set_ports(10, 90);
    start_traffic(PROFILE_MIXED, 100000);
    for (int i = 0; i < 24; i++) begin
      case (random_below(6))
        0: serials.push_back(cfg_post(1'b1, ADDR_TILE_ENABLE, 32'(random64()) | 32'h1));
        1: serials.push_back(cfg_post(1'b1, ADDR_ISSUE_SHARE, 32'(random64())));
        2: serials.push_back(cfg_post(1'b0, ADDR_STATUS, '0));
        3: serials.push_back(cfg_post(1'b0, unmapped[random_below(12)], '0));
        default: serials.push_back(cfg_post(1'b0, random_below(3) * 4, '0));
      endcase
    end
    serials.push_back(cfg_post(1'b1, ADDR_TILE_ENABLE, 32'hFFF));
    serials.push_back(cfg_post(1'b1, ADDR_ISSUE_SHARE, ISSUE_SHARE_RESET));
    serials.push_back(cfg_post(1'b0, ADDR_TILE_ENABLE, '0));
    cfg_wait(serials[$], value);
    for (int i = 1; i < serials.size(); i++) begin
      if (cfg_ack_edge[serials[i]] != cfg_ack_edge[serials[i - 1]] + 2)
        fail($sformatf("back-to-back access %0d completed %0d cycles after the one before", i, cfg_ack_edge[serials[i]] - cfg_ack_edge[serials[i - 1]]));
    end
    wait_clk(200);
    stop_traffic();
    wait_idle();
    $display("FIGURE settings_update_ns %0.1f", settings_update_ns_max);
  endtask

  // core-domain reset alone

  task automatic test_core_reset();
    logic [31:0] value;
    int tile;
    longint start_count;

    // results held off on two cores so that their reorder buffers fill,
    // binary64 in the engines, requests held valid through the reset
    for (int round = 0; round < 3; round++) begin
      set_ports(0, 100);
      start_traffic(round == 0 ? PROFILE_B64 : PROFILE_MIXED, 100000);
      result_hold[round % CORES] = 1'b1;
      result_hold[(round + 1) % CORES] = 1'b1;
      wait_clk(random_range(120, 250));
      note("core reset with results held on two cores");
      pulse_core_reset(random_range(3, 6));
      for (int n = 0; n < CORES; n++)
        result_hold[n] = 1'b0;
      wait_core_reopened(0);
      wait_clk(300);
      stop_traffic();
      wait_idle();
    end

    // the reorder slots are all free again
    note("reorder slots refilled after the reset");
    start_traffic(PROFILE_MIXED, 200);
    result_hold[1] = 1'b1;
    fill_slots(1);
    result_hold[1] = 1'b0;
    stop_traffic();
    wait_idle();

    // a long reset shows in STATUS
    note("long core reset");
    start_traffic(PROFILE_MIXED, 100000);
    assert_core_reset();
    wait_clk(80);
    cfg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS %h during a core reset", value));
    release_core_reset();
    wait_status_running(100);
    wait_clk(100);
    stop_traffic();
    wait_idle();

    // every tile disabled across the reset: the settings must be loaded
    // before the ports reopen, so nothing may complete
    note("core reset with every tile disabled");
    write_setting(ADDR_TILE_ENABLE, 32'h0);
    start_traffic(PROFILE_MIXED, 8);
    results_paused = 1'b1;
    requests_paused = 1'b1;
    pulse_core_reset(4);
    start_count = delivered_total;
    wait_clk(400);
    check_nothing_done(start_count, "with every tile disabled after a core reset");
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
    results_paused = 1'b0;
    requests_paused = 1'b0;
    wait_idle();

    // one tile enabled across the reset
    tile = random_below(12);
    note($sformatf("core reset with tile %0d alone enabled", tile));
    write_setting(ADDR_TILE_ENABLE, 32'd1 << tile);
    pulse_core_reset(3);
    wait_clk(12);
    burst_mark[2] = accepted[2] + 1;
    for (int i = 0; i < 16; i++)
      send(2, random_b64_request());
    wait_idle();
    if (last_delivery_edge[2] - burst_start_edge[2] < ((16 + engines - 1) / engines) * ENGINE_CYCLES_B64)
      fail($sformatf("tile %0d alone after a core reset ran 16 elements in %0d cycles", tile, last_delivery_edge[2] - burst_start_edge[2]));
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);

    // core reset while the register domain is in reset: reset values apply
    note("core reset inside a register reset");
    write_setting(ADDR_TILE_ENABLE, 32'h0);
    assert_cfg_reset();
    repeat (10) @(posedge cfg_clk);
    start_traffic(PROFILE_MIXED, 40);
    pulse_core_reset(3);
    wait_idle();
    release_cfg_reset();
    wait_status_running(100);
    check_register(ADDR_TILE_ENABLE);

    // mid-cycle reset with every request port offering
    set_ports(0, 70);
    start_traffic(PROFILE_MIXED, 100000);
    for (int round = 0; round < 4; round++) begin
      wait_clk(random_range(30, 200));
      note("core reset in traffic");
      pulse_core_reset(3);
      wait_core_reopened(round % CORES);
    end
    wait_clk(200);
    stop_traffic();
    set_ports(0, 100);
    wait_idle();
  endtask

  // register-domain reset alone

  task automatic test_cfg_reset();
    logic [31:0] value;
    longint start_count;

    // settings held by the core domain while the registers reset
    set_ports(10, 90);
    start_traffic(PROFILE_MIXED, 100000);
    write_setting(ADDR_TILE_ENABLE, 32'h0F0);
    write_setting(ADDR_ISSUE_SHARE, 32'h8421);
    for (int round = 0; round < 4; round++) begin
      // accesses back to back, with a reset in the middle of one
      for (int i = 0; i < 12; i++)
        void'(cfg_post(random_below(4) == 0, random_below(4) * 4, 32'hF0F | 32'(random64())));
      repeat (random_range(3, 12)) @(posedge cfg_clk);
      start_count = delivered_total;
      pulse_cfg_reset(random_range(3, 8));
      wait_cfg_idle();
      check_register(ADDR_TILE_ENABLE);
      check_register(ADDR_ISSUE_SHARE);
      wait_status_running(50);
      if (delivered_total == start_count)
        fail("no results during the register reset");
      write_setting(ADDR_TILE_ENABLE, 32'(random64()) | 32'h1);
    end
    stop_traffic();
    wait_idle();

    // every tile disabled: the core domain keeps that through the register
    // reset, and the reset value crosses only after release
    write_setting(ADDR_TILE_ENABLE, 32'h0);
    start_traffic(PROFILE_MIXED, 6);
    results_paused = 1'b1;
    requests_paused = 1'b1;
    wait_clk(50);
    start_count = delivered_total;
    assert_cfg_reset();
    repeat (40) @(posedge cfg_clk);
    check_nothing_done(start_count, "during a register reset with every tile disabled");
    release_cfg_reset();
    results_paused = 1'b0;
    requests_paused = 1'b0;
    wait_idle();
    check_register(ADDR_TILE_ENABLE);

    // first access right after release, with cfg_req held through the reset
    for (int round = 0; round < 3; round++) begin
      void'(cfg_post(1'b1, ADDR_TILE_ENABLE, 32'h00F));
      for (int i = 0; i < 8; i++)
        void'(cfg_post(1'b0, ADDR_TILE_ENABLE, '0));
      @(posedge cfg_clk);
      pulse_cfg_reset(3);
      wait_cfg_idle();
    end
    wait_status_running(100);
  endtask

  // uncontended latency, one tile at a time

  task automatic latency_probe(int core, logic [1:0] fmt);
    request_t request;

    request = fmt == FMT_D ? random_b64_request() : normal_request(fmt, random_below(2));
    send(core, request);
    wait_idle();
  endtask

  task automatic test_latency();
    set_ports(0, 100);
    measure_latency = 1'b1;
    for (int tile = 0; tile < 12; tile++) begin
      write_setting(ADDR_TILE_ENABLE, 32'd1 << tile);
      for (int n = 0; n < CORES; n++)
        latency_probe(n, FMT_D);
      latency_probe(tile % CORES, FMT_S);
      latency_probe(tile % CORES, FMT_H);
      measure_latency = 1'b0;
      burst_mark[tile % CORES] = accepted[tile % CORES] + 1;
      for (int i = 0; i < 16; i++)
        send(tile % CORES, random_b64_request());
      wait_idle();
      if (last_delivery_edge[tile % CORES] - burst_start_edge[tile % CORES] < ((16 + engines - 1) / engines) * ENGINE_CYCLES_B64)
        fail($sformatf("tile %0d alone ran 16 binary64 elements in %0d cycles", tile, last_delivery_edge[tile % CORES] - burst_start_edge[tile % CORES]));

      // mixed elements from every core, which meet at the tile's rounder
      for (int n = 0; n < CORES; n++) begin
        for (int i = 0; i < 12; i++)
          send(n, random_request());
      end
      wait_idle();

      // rounding up at the largest exponent, every fraction bit in turn
      for (int fmt = 0; fmt < 3; fmt++) begin
        for (int bit_index = 1; bit_index < mantissa_bits(fmt); bit_index++)
          send(bit_index % CORES, largest_binade_divide(fmt, bit_index));
      end
      wait_idle();
      measure_latency = 1'b1;
    end
    write_setting(ADDR_TILE_ENABLE, 32'hFFF);
    for (int i = 0; i < 8; i++)
      latency_probe(i % CORES, FMT_D);
    measure_latency = 1'b0;

    $display("latency in cycles: binary64 %0d over %0d, binary32 %0d over %0d, binary16 %0d over %0d", latency_max[FMT_D], latency_count[FMT_D], latency_max[FMT_S], latency_count[FMT_S], latency_max[FMT_H], latency_count[FMT_H]);
    $display("FIGURE b64_latency_cycles %0d", latency_max[FMT_D]);
    $display("FIGURE b32_latency_cycles %0d", latency_max[FMT_S]);
    $display("FIGURE b16_latency_cycles %0d", latency_max[FMT_H]);
    if (latency_count[FMT_D] == 0 || latency_max[FMT_D] > LATENCY_LIMIT_B64)
      fail($sformatf("binary64 latency %0d cycles, limit %0d", latency_max[FMT_D], LATENCY_LIMIT_B64));
    if (latency_max[FMT_S] > LATENCY_LIMIT_B64 - 14 || latency_max[FMT_H] > LATENCY_LIMIT_B64 - 21)
      fail("binary32 or binary16 latency over its limit");

    // One core alone sends binary64 elements back to back. Its stream needs
    // about 29 engines, more than one half has, so every element can only
    // keep the uncontended latency if lone elements spread over both halves.
    measure_stream = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int core;

      core = (int'(seed) + 2 * round) % CORES;
      traffic_profile[core] = PROFILE_B64;
      traffic_left[core] = 160;
      wait_idle();
      stop_traffic();
    end
    measure_stream = 1'b0;
    $display("binary64 latency of one core at full rate: %0d cycles", stream_latency_max);
    if (stream_latency_max > LATENCY_LIMIT_B64)
      fail($sformatf("binary64 latency %0d cycles with one core at full rate, limit %0d", stream_latency_max, LATENCY_LIMIT_B64));
  endtask

  // sustained binary64 workload

  task automatic test_workload();
    real rate;
    int total;

    total = 4 * elements;
    rate_first_count = delivered_total + 400;
    rate_last_count = delivered_total + total - 300;
    set_ports(0, 100);
    start_traffic(PROFILE_B64, elements);
    wait_idle();
    rate = real'(rate_last_count - rate_first_count) / real'(rate_last_edge - rate_first_edge);
    $display("%0d binary64 results, %0d of them in %0d cycles", total, rate_last_count - rate_first_count, rate_last_edge - rate_first_edge);
    $display("FIGURE b64_results_per_cycle %0.3f", rate);
    if (rate < 1.2)
      fail($sformatf("binary64 throughput %0.3f results a cycle, below 1.2", rate));
  endtask

  // run

  initial begin : main
    longint limit_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("elements=%d", elements));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (elements == 0)
      elements = test_name == "workload" ? 750 : test_name == "directed" ? 200 : 300;
    seed_random(seed);
    run_clocks();
    limit_ns = 200000;

    fork
      begin
        #(limit_ns * 1.0);
        fatal($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
      end
    join_none

    start_up();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "latency": test_latency();
      "workload": test_workload();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();

    $display("test %s seed %0d: %0d results checked, %0d discarded by resets, most in flight %0d %0d %0d %0d", test_name, seed, delivered_total, discarded_total, max_inflight[0], max_inflight[1], max_inflight[2], max_inflight[3]);
    if (core_resets == 0 || cfg_resets == 0)
      fail("a reset never took effect");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end

endmodule
