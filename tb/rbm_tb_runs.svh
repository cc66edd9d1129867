// Start-up, background traffic, and the workload, peak and mixed runs of rbm_tb

  // Both resets from time 0, then the register checks of a fresh block
  task automatic start_bench();
    logic [31:0] data;
    fork
      begin
        repeat (10) @(fabric_tick);
        #(FABRIC_PERIOD_NS * 0.3);
        fabric_rst_n = 1'b1;
      end
      begin
        repeat (12) @(core_tick);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
      end
    join
    wait_fabric_ready();
    wait_core_ready();
    fabric_cycles(2);
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", data));
    end
    ahb_read(REG_STATUS, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS %08h without core ready after threading", data));
    end
    ahb_read(REG_FREE_ENTRIES, data);
    if (data !== CAPACITY) begin
      fail($sformatf("FREE_ENTRIES reads %0d after reset, expected %0d", data, CAPACITY));
    end
  endtask

  // Random background traffic
  int traffic_lo;
  int traffic_hi;
  int traffic_enq_pct;
  int traffic_ack_pct;
  int traffic_req_pct;
  int traffic_max_list;
  bit traffic_on;

  function automatic void traffic_setup(int lo, int hi, int enq_pct, int ack_pct, int req_pct,
                                        int max_list);
    traffic_lo = lo;
    traffic_hi = hi;
    traffic_enq_pct = enq_pct;
    traffic_ack_pct = ack_pct;
    traffic_req_pct = req_pct;
    traffic_max_list = max_list;
  endfunction

  // ACK a random PSN of the flow among those enqueued at least 20 cycles ago
  function automatic void ack_random(int flow);
    int first;
    int last;
    first = sb.ack_next(flow);
    last = sb.history_size(flow) - 1;
    while (last >= first && sb.enq_cycle_of(flow, last) > core_cycle - 20) begin
      last--;
    end
    if (last >= first) begin
      push_ack(flow, sb.psn_of(flow, $urandom_range(last, first)), core_cycle + 1);
    end
  endfunction

  function automatic void traffic_step();
    int flow;
    if (enq_items.size() < 3 && $urandom_range(99) < traffic_enq_pct) begin
      flow = $urandom_range(traffic_hi, traffic_lo);
      if (sb.list_length(flow) < traffic_max_list) begin
        void'(push_enq(flow, $urandom_range(3), core_cycle + 1));
      end
    end
    if (ack_items.size() < 2 && $urandom_range(99) < traffic_ack_pct) begin
      ack_random($urandom_range(traffic_hi, traffic_lo));
    end
    if (req_items.size() < 2 && $urandom_range(99) < traffic_req_pct) begin
      push_req($urandom_range(traffic_hi, traffic_lo), $urandom_range(3), core_cycle + 1);
    end
  endfunction

  task automatic traffic_run(input int cycles);
    traffic_on = 1'b1;
    repeat (cycles) begin
      @(core_tick);
      if (!traffic_on) begin
        break;
      end
      if (core_state == CORE_RUNNING && core_low_edges == 0) begin
        traffic_step();
      end
    end
    traffic_on = 1'b0;
  endtask

  // ACK every flow up to its last PSN, wait for all frees, then check the counters
  task automatic drain_all(input string what);
    logic [31:0] data;
    wait_quiet(4000, {what, " before the final ACKs"});
    retx_hold = 1'b0;
    free_hold = 1'b0;
    retx_ready_pct = 100;
    free_ready_pct = 100;
    wait_cycles(20);
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (sb.unacked_count(f) > 0) begin
        push_ack(f, sb.last_psn(f), core_cycle + 1);
      end
    end
    wait_quiet(8000, what);
    sb.check_quiet();
    wait_cycles(40);
    check_counters(what);
    ahb_read(REG_FREE_ENTRIES, data);
    if (data !== CAPACITY) begin
      fail($sformatf("%s: FREE_ENTRIES reads %0d with every entry freed, expected %0d", what, data,
                     CAPACITY));
    end
  endtask

  // Offer the queued enqueues until the buffer stops taking them, that is
  // until none is taken for 64 cycles, and return how many were taken
  task automatic enqueue_until_refused(input int limit, output longint taken);
    longint first;
    longint seen;
    longint start;
    longint changed;
    first = sb.enq_count;
    seen = sb.enq_count;
    start = core_cycle;
    changed = core_cycle;
    while (enq_items.size() > 0 && core_cycle - changed < 64 && core_cycle - start < limit) begin
      @(core_tick);
      if (sb.enq_count != seen) begin
        seen = sb.enq_count;
        changed = core_cycle;
      end
    end
    taken = sb.enq_count - first;
  endtask

  // A buffer filled from empty takes exactly CAPACITY enqueues, then refuses
  // the next one for as long as nothing is freed, and FREE_ENTRIES reads 0
  task automatic check_full(input string what, input longint taken);
    logic [31:0] data;
    longint held;
    if (taken != CAPACITY) begin
      fail($sformatf("%s: the buffer took %0d enqueues from empty before it refused, expected %0d",
                     what, taken, CAPACITY));
    end
    if (enq_items.size() == 0) begin
      fail($sformatf("%s: enqueue taken by a full buffer", what));
      return;
    end
    held = sb.enq_count;
    wait_cycles(40);
    if (sb.enq_count != held) begin
      fail($sformatf("%s: enqueue taken by a full buffer after %0d", what, taken));
    end
    ahb_read(REG_FREE_ENTRIES, data);
    if (data !== 0) begin
      fail($sformatf("%s: FREE_ENTRIES reads %0d with the buffer full", what, data));
    end
  endtask

  // At a full buffer, one free makes room for the waiting enqueue only from
  // the cycle after the handle left
  task automatic free_one_at_full(input int flow, input string what);
    int waited;
    clear_logs();
    log_events = 1'b1;
    push_ack(flow, sb.psn_of(flow, sb.ack_next(flow)), core_cycle + 1);
    waited = 0;
    while (enq_log.size() == 0 && waited < 500) begin
      @(core_tick);
      waited++;
    end
    if (enq_log.size() == 0 || free_log.size() == 0) begin
      fail($sformatf("%s: no enqueue taken after a free at a full buffer", what));
    end else if (enq_log[0] <= free_log[0].at) begin
      fail($sformatf("%s: full buffer took an enqueue at cycle %0d, the handle left at cycle %0d",
                     what, enq_log[0], free_log[0].at));
    end
  endtask

  // End of every run: drain the block, so that FREE_ENTRIES must read
  // CAPACITY, then take every entry out again. Single enqueues reach the
  // quiet block with idle cycles between them, then a burst follows. The
  // buffer must take exactly CAPACITY of them and refuse the next with
  // FREE_ENTRIES at 0, which shows that every entry was free again; a
  // counter that still counts a lost entry is not enough. A free then lets
  // the waiting enqueue in from the next cycle on, and the last drain gives
  // every handle back once on the free port.
  task automatic capacity_check(input string what);
    longint taken;
    if (watchdog_cycles < core_cycle + 30000) begin
      watchdog_cycles = core_cycle + 30000;
    end
    drain_all(what);
    for (int k = 0; k < 16; k++) begin
      void'(push_enq(17 * k % NUM_FLOWS, k % 4, core_cycle + 1 + 32 * k));
    end
    for (int k = 16; k <= CAPACITY; k++) begin
      void'(push_enq(k % NUM_FLOWS, (k / NUM_FLOWS) % 4, core_cycle + 1));
    end
    enqueue_until_refused(4 * CAPACITY, taken);
    check_full({what, ", refilled"}, taken);
    free_one_at_full(0, {what, ", refilled"});
    drain_all({what, ", refilled"});
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    ahb_read(REG_ENQ_TOTAL, data);
    if (data !== 32'(sb.enq_count)) begin
      fail($sformatf("%s: ENQ_TOTAL %0d, %0d enqueues seen", what, data, sb.enq_count));
    end
    ahb_read(REG_FREE_TOTAL, data);
    if (data !== 32'(sb.free_count)) begin
      fail($sformatf("%s: FREE_TOTAL %0d, %0d handles seen", what, data, sb.free_count));
    end
    ahb_read(REG_RETX_TOTAL, data);
    if (data !== 32'(sb.beat_count)) begin
      fail($sformatf("%s: RETX_TOTAL %0d, %0d beats seen", what, data, sb.beat_count));
    end
  endtask

  // Random traffic with changing ready patterns
  task automatic run_mixed();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    traffic_setup(0, 23, 70, 25, 20, 40);
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin retx_ready_pct = 100; free_ready_pct = 100; end
        1: begin retx_ready_pct = 50; free_ready_pct = 100; end
        2: begin retx_ready_pct = 100; free_ready_pct = 30; end
        3: begin retx_ready_pct = 15; free_ready_pct = 60; end
        4: begin traffic_setup(0, 3, 60, 30, 30, 30); retx_ready_pct = 70; free_ready_pct = 70; end
        default: begin traffic_setup(0, 255, 90, 30, 25, 16); retx_ready_pct = 90; free_ready_pct = 90; end
      endcase
      traffic_run(1500);
    end
    drain_all("mixed");
    print_counts("mixed");
  endtask

  // Relink state: plane 2 fails under 64 skewed flows and 192 line-rate flows
  localparam int WORK_PLANE = 2;
  localparam int WORK_ACK_DELAY = 256;

  function automatic bit relink_flow(int flow);
    return flow % 4 == 0;
  endfunction

  // Line-rate stream: 0.35 a cycle is 7 transfers in 20 cycles
  function automatic void push_line_rate(int first, int count, longint start);
    int line_flows[$];
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (!relink_flow(f)) begin
        line_flows.push_back(f);
      end
    end
    for (int n = first; n < first + count; n++) begin
      int flow;
      longint at;
      logic [PSN_W-1:0] psn;
      flow = line_flows[n % line_flows.size()];
      at = start + longint'(n) * 20 / 7;
      psn = push_enq(flow, (n + n / line_flows.size()) % 4, at);
      push_ack(flow, psn, at + WORK_ACK_DELAY);
    end
  endfunction

  // Poll STATUS until the relink is over, return the core cycle of the read that showed it
  task automatic wait_relink_over(input logic [3:0] expect_down, input int limit,
                                  output longint over_cycle);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[1] && status[11:8] == expect_down) begin
        over_cycle = core_cycle;
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("relink not over after %0d cycles, STATUS %08h", limit, status));
        over_cycle = core_cycle;
        break;
      end
    end
  endtask

  task automatic run_workload();
    longint down_cycle;
    longint over_cycle;
    longint line_start;
    logic [31:0] data;
    logic [31:0] relink_cycles;
    int line_count;
    int pattern[7];
    int replayed;
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // 16 entries on the failing plane and 4 on each other plane for 64 flows
    pattern = '{WORK_PLANE, (WORK_PLANE + 1) % 4, WORK_PLANE, (WORK_PLANE + 2) % 4, WORK_PLANE,
                (WORK_PLANE + 3) % 4, WORK_PLANE};
    for (int k = 0; k < 28; k++) begin
      for (int f = 0; f < NUM_FLOWS; f += 4) begin
        void'(push_enq(f, pattern[k % 7], core_cycle + 1));
      end
    end
    while (enq_items.size() > 0) begin
      @(core_tick);
    end
    if (sb.live_count != 1792) begin
      fail($sformatf("%0d entries live after the skewed fill, expected 1792", sb.live_count));
    end

    // Line-rate traffic, about 90 entries in flight after the ACK delay
    line_start = core_cycle + 2;
    line_count = 3600;
    push_line_rate(0, line_count, line_start);
    pace_check = 1'b1;
    wait_cycles(700);
    ahb_read(REG_FREE_ENTRIES, data);
    note($sformatf("at plane down: %0d entries live, FREE_ENTRIES %0d", sb.live_count, data));
    if (sb.live_count < 1792 + 80) begin
      fail($sformatf("only %0d entries live at plane down", sb.live_count));
    end
    clear_counts();

    // Plane down, with requests for a failing list before and after its merge
    @(core_tick);
    down_cycle = core_cycle;
    set_plane(WORK_PLANE, 1'b1);
    clear_logs();
    log_events = 1'b1;
    push_req(252, WORK_PLANE, core_cycle + 2);
    wait_relink_over(4'b1 << WORK_PLANE, 12000, over_cycle);
    sb.relink_end(4'b1 << WORK_PLANE);
    ahb_read(REG_RELINK_CYCLES, relink_cycles);
    $display("FIGURE relink_cycles %0d", relink_cycles + 3);
    note($sformatf("RELINK_CYCLES %0d, STATUS showed the relink over %0d cycles after the pin",
                   relink_cycles, over_cycle - down_cycle));
    if (relink_cycles == 0 || relink_cycles + 3 > over_cycle - down_cycle) begin
      fail($sformatf("RELINK_CYCLES %0d does not fit the %0d cycles from the pin to the idle STATUS read",
                     relink_cycles, over_cycle - down_cycle));
    end
    if (relink_cycles + 3 > 8192) begin
      fail($sformatf("relink took %0d cycles from the pin, limit 8192", relink_cycles + 3));
    end
    replayed = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i].flow == 252 && !beat_log[i].empty) begin
        replayed++;
      end
    end
    note($sformatf("request for (252,%0d) at plane down replayed %0d entries", WORK_PLANE, replayed));
    if (replayed != 0 && replayed != 16) begin
      fail($sformatf("replay of the failing list gave %0d entries, expected 16 or none", replayed));
    end
    for (int f = 0; f < 16; f += 4) begin
      push_req(f, WORK_PLANE, core_cycle + 1);
      for (int q = 0; q < 4; q++) begin
        push_req(f, q, core_cycle + 1);
      end
    end
    print_counts("workload relink");

    // Rest of the line-rate stream, then free the relinked flows
    while (enq_items.size() > 0) begin
      @(core_tick);
    end
    pace_check = 1'b0;
    drain_all("workload");
    print_counts("workload");
  endtask

  // Peak: 4,096 enqueues, frees and retransmit beats from a standing start
  localparam int PEAK_FREE_FLOWS = 64;
  localparam int PEAK_LISTS = 16;
  localparam int PEAK_LIST_LENGTH = 32;
  localparam int PEAK_TRANSFERS = 4096;

  task automatic run_peak();
    longint start;
    longint enq_done;
    longint free_done;
    longint retx_done;
    longint last;
    logic [PSN_W-1:0] base[PEAK_FREE_FLOWS];
    watchdog_cycles = core_cycle + 40000;
    start_bench();

    // Lists to replay on flows 200 to 215, and 16 entries on each freed flow
    for (int k = 0; k < PEAK_LIST_LENGTH; k++) begin
      for (int l = 0; l < PEAK_LISTS; l++) begin
        void'(push_enq(200 + l, l % 4, core_cycle + 1));
      end
    end
    for (int f = 0; f < PEAK_FREE_FLOWS; f++) begin
      base[f] = next_psn[f];
    end
    for (int k = 0; k < 16; k++) begin
      for (int f = 0; f < PEAK_FREE_FLOWS; f++) begin
        void'(push_enq(f, k % 4, core_cycle + 1));
      end
    end
    while (enq_items.size() > 0) begin
      @(core_tick);
    end
    wait_cycles(20);

    // Three streams from one edge
    start = core_cycle + 2;
    for (int k = 0; k < PEAK_TRANSFERS; k++) begin
      void'(push_enq(k % PEAK_FREE_FLOWS, (k / PEAK_FREE_FLOWS + 1) % 4, start + k));
    end
    for (int i = 0; i < PEAK_TRANSFERS / 4; i++) begin
      int flow;
      flow = i % PEAK_FREE_FLOWS;
      push_ack(flow, base[flow] + PSN_W'(4 * (i / PEAK_FREE_FLOWS) + 3), start + 4 * i);
    end
    for (int j = 0; j < PEAK_TRANSFERS / PEAK_LIST_LENGTH; j++) begin
      push_req(200 + j % PEAK_LISTS, (j % PEAK_LISTS) % 4, start);
    end
    @(core_tick);
    clear_counts();
    enq_done = 0;
    free_done = 0;
    retx_done = 0;
    while (enq_done == 0 || free_done == 0 || retx_done == 0) begin
      @(core_tick);
      if (enq_done == 0 && enq_grants == PEAK_TRANSFERS) enq_done = core_cycle;
      if (free_done == 0 && free_grants == PEAK_TRANSFERS) free_done = core_cycle;
      if (retx_done == 0 && retx_grants == PEAK_TRANSFERS) retx_done = core_cycle;
      if (core_cycle - start > 3 * PEAK_TRANSFERS) begin
        fail($sformatf("peak streams not done after %0d cycles: %0d enqueues, %0d frees, %0d beats",
                       3 * PEAK_TRANSFERS, enq_grants, free_grants, retx_grants));
        break;
      end
    end
    last = enq_done;
    if (free_done > last) last = free_done;
    if (retx_done > last) last = retx_done;
    $display("FIGURE peak_cycles %0d", last - start + 1);
    note($sformatf("last enqueue %0d, free %0d, beat %0d cycles after the start", enq_done - start + 1,
                   free_done - start + 1, retx_done - start + 1));
    // The bound of 4,128 cycles is a goal of the sign-off configuration,
    // which reads the figure above; a run that fails gives no figure.
    if (last - start + 1 > 4128) begin
      note($sformatf("peak run took %0d cycles, over the bound of 4128", last - start + 1));
    end
    print_counts("peak");
    drain_all("peak");
  endtask
