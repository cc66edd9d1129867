// Core port drivers, monitors and stimulus functions of rbm_tb

  typedef struct {
    logic [DESC_W-1:0] desc;
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    longint at;
  } enq_item_t;

  typedef struct {
    logic [FLOW_W-1:0] flow;
    logic [PSN_W-1:0] psn;
    longint at;
  } ack_item_t;

  typedef struct {
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    longint at;
  } req_item_t;

  typedef struct {
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    logic [DESC_W-1:0] desc;
    bit last;
    bit empty;
    longint at;
  } beat_log_t;

  typedef struct {
    logic [HANDLE_W-1:0] handle;
    longint at;
  } free_log_t;

  typedef enum int {
    CORE_RUNNING,
    CORE_IN_RESET,
    CORE_THREADING
  } core_state_t;

  // Stimulus queues, each item offered from its cycle on
  enq_item_t enq_items[$];
  ack_item_t ack_items[$];
  req_item_t req_items[$];
  bit enq_shown;
  bit ack_shown;
  bit req_shown;

  // Output ready patterns: percentage of cycles high, or held low
  int retx_ready_pct;
  int free_ready_pct;
  bit retx_hold;
  bit free_hold;

  // Schedule check for the line-rate streams
  bit pace_check;
  bit enq_behind_seen;
  bit ack_behind_seen;

  // Event logs for directed cases
  bit log_events;
  beat_log_t beat_log[$];
  free_log_t free_log[$];
  longint enq_log[$];
  longint ack_log[$];
  longint req_log[$];

  // Port counts: transfers and cycles with valid high and ready low
  longint enq_grants;
  longint enq_lost;
  longint ack_grants;
  longint ack_lost;
  longint req_grants;
  longint req_lost;
  longint retx_grants;
  longint retx_lost;
  longint free_grants;
  longint free_lost;

  // ACKs that may cover enqueues younger than ENQ_ACK_SLACK cycles
  bit near_acks;

  // Per-flow stimulus state
  logic [PSN_W-1:0] next_psn[NUM_FLOWS];
  logic [HANDLE_W-1:0] handle_counter;

  // Core reset tracking, in core edges seen with the pin low or high
  core_state_t core_state;
  int core_low_edges;
  int core_high_edges;
  int core_reset_edges;
  bit core_checks_on;
  realtime core_reset_taken;

  // Previous cycle of the block's outputs, for the handshake rules
  bit retx_stalled;
  bit free_stalled;
  logic [DESC_W+FLOW_W+PLANE_W+1:0] retx_held;
  logic [HANDLE_W-1:0] free_held;

  event core_tick;

  task automatic bench_init();
    enq_valid = 1'b0;
    enq_desc = '0;
    enq_flow = '0;
    enq_plane = '0;
    ack_valid = 1'b0;
    ack_flow = '0;
    ack_psn = '0;
    retx_req_valid = 1'b0;
    retx_req_flow = '0;
    retx_req_plane = '0;
    retx_ready = 1'b0;
    free_ready = 1'b0;
    enq_shown = 1'b0;
    ack_shown = 1'b0;
    req_shown = 1'b0;
    retx_ready_pct = 100;
    free_ready_pct = 100;
    retx_hold = 1'b0;
    free_hold = 1'b0;
    pace_check = 1'b0;
    enq_behind_seen = 1'b0;
    ack_behind_seen = 1'b0;
    log_events = 1'b0;
    near_acks = 1'b0;
    handle_counter = 16'h0100;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      next_psn[f] = PSN_W'($urandom);
    end
    core_state = CORE_IN_RESET;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_edges = -100;
    core_checks_on = 1'b0;
    retx_stalled = 1'b0;
    free_stalled = 1'b0;
    clear_counts();
    ahb_init();
  endtask

  function automatic void clear_counts();
    enq_grants = 0;
    enq_lost = 0;
    ack_grants = 0;
    ack_lost = 0;
    req_grants = 0;
    req_lost = 0;
    retx_grants = 0;
    retx_lost = 0;
    free_grants = 0;
    free_lost = 0;
  endfunction

  function automatic void clear_logs();
    beat_log.delete();
    free_log.delete();
    enq_log.delete();
    ack_log.delete();
    req_log.delete();
  endfunction

  task automatic print_counts(input string label);
    $display("%s port counts: grants / lost grants", label);
    $display("  enq      %8d / %0d", enq_grants, enq_lost);
    $display("  ack      %8d / %0d", ack_grants, ack_lost);
    $display("  retx_req %8d / %0d", req_grants, req_lost);
    $display("  retx     %8d / %0d", retx_grants, retx_lost);
    $display("  free     %8d / %0d", free_grants, free_lost);
  endtask

  // Stimulus functions
  function automatic logic [HANDLE_W-1:0] new_handle();
    do begin
      handle_counter = handle_counter + 1'b1;
    end while (sb.handle_live(handle_counter) || handle_counter == '0);
    return handle_counter;
  endfunction

  function automatic logic [DESC_W-1:0] make_desc(logic [PSN_W-1:0] psn);
    logic [DESC_W-1:0] desc;
    desc = {$urandom, $urandom};
    desc[DESC_PSN_LSB +: PSN_W] = psn;
    desc[DESC_HANDLE_LSB +: HANDLE_W] = new_handle();
    return desc;
  endfunction

  function automatic void push_enq_desc(int flow, int plane, logic [DESC_W-1:0] desc, longint at);
    enq_item_t item;
    item.desc = desc;
    item.flow = FLOW_W'(flow);
    item.plane = PLANE_W'(plane);
    item.at = at;
    enq_items.push_back(item);
  endfunction

  // Next PSN of the flow, returned so that the caller can ACK it later
  function automatic logic [PSN_W-1:0] push_enq(int flow, int plane, longint at);
    logic [PSN_W-1:0] psn;
    psn = next_psn[flow];
    next_psn[flow] = psn + 1'b1;
    push_enq_desc(flow, plane, make_desc(psn), at);
    return psn;
  endfunction

  function automatic void push_ack(int flow, logic [PSN_W-1:0] psn, longint at);
    ack_item_t item;
    item.flow = FLOW_W'(flow);
    item.psn = psn;
    item.at = at;
    ack_items.push_back(item);
  endfunction

  function automatic void push_req(int flow, int plane, longint at);
    req_item_t item;
    item.flow = FLOW_W'(flow);
    item.plane = PLANE_W'(plane);
    item.at = at;
    req_items.push_back(item);
  endfunction

  function automatic void flush_stimulus();
    enq_items.delete();
    ack_items.delete();
    req_items.delete();
    enq_shown = 1'b0;
    ack_shown = 1'b0;
    req_shown = 1'b0;
  endfunction

  function automatic bit stimulus_done();
    return enq_items.size() == 0 && ack_items.size() == 0 && req_items.size() == 0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  // Wait until every queued transfer has gone and every covered entry is freed
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(stimulus_done() && sb.pending_frees() == 0 && sb.open_replays() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d enqueues, %0d ACKs, %0d requests queued, %0d frees pending, %0d replays open)",
                       what, limit, enq_items.size(), ack_items.size(), req_items.size(),
                       sb.pending_frees(), sb.open_replays()));
        sb.check_quiet();
        return;
      end
    end
  endtask

  // An ACK waits until every PSN it covers was enqueued at least 16 cycles before its edge
  function automatic bit ack_allowed(ack_item_t item);
    int size;
    logic [PSN_W-1:0] back;
    size = sb.history_size(int'(item.flow));
    if (size == 0) begin
      return 1'b0;
    end
    back = sb.last_psn(int'(item.flow)) - item.psn;
    if (back[PSN_W-1]) begin
      return 1'b0;
    end
    if (back >= size) begin
      return 1'b1;
    end
    return sb.enq_cycle_of(int'(item.flow), size - 1 - int'(back)) + ENQ_ACK_SLACK <= core_cycle + 1;
  endfunction

  // The scoreboard holds the bench to ACKs at least ENQ_ACK_SLACK cycles after
  // the enqueues they cover, while the interface lets an ACK cover any enqueue
  // of an earlier cycle. With near_acks set, younger entries are shown to the
  // scoreboard as ENQ_ACK_SLACK cycles old for the ACK call alone, and their
  // enqueue cycles are put back before any beat or free is checked.
  function automatic void model_ack(int flow, logic [PSN_W-1:0] psn, longint cycle);
    longint kept[$];
    int first;
    first = sb.ack_next(flow);
    if (near_acks) begin
      for (int k = first; k < sb.history_size(flow); k++) begin
        kept.push_back(sb.history[flow][k].enq_cycle);
        if (sb.history[flow][k].enq_cycle < cycle
            && sb.history[flow][k].enq_cycle > cycle - ENQ_ACK_SLACK) begin
          sb.history[flow][k].enq_cycle = cycle - ENQ_ACK_SLACK;
        end
      end
    end
    sb.ack(flow, psn, cycle);
    foreach (kept[i]) begin
      sb.history[flow][first + i].enq_cycle = kept[i];
    end
  endfunction

  // Port engine: monitor this edge, then drive the next cycle
  always @(posedge core_clk) begin
    bit counting;
    core_cycle = core_cycle + 1;

    // Reset tracking
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 3) begin
        core_state = CORE_IN_RESET;
        core_reset_edges = 0;
        core_reset_taken = $realtime;
        sb.clear();
        sb.reset_counts();
        flush_stimulus();
      end
    end else begin
      core_low_edges = 0;
      if (core_state == CORE_IN_RESET) begin
        core_high_edges++;
        if (core_high_edges == 3) begin
          core_state = CORE_THREADING;
        end
      end else if (core_state == CORE_THREADING) begin
        core_high_edges++;
      end
    end
    if (core_state == CORE_IN_RESET) begin
      core_reset_edges++;
    end
    counting = core_state == CORE_RUNNING;

    // Ports while the core is in reset or threading
    if (core_state == CORE_IN_RESET && core_reset_edges >= 2) begin
      core_checks_on = 1'b1;
      if (enq_ready !== 1'b0 || ack_ready !== 1'b0 || retx_req_ready !== 1'b0
          || retx_valid !== 1'b0 || free_valid !== 1'b0) begin
        fail($sformatf("core in reset: ready %b%b%b valid %b%b (enq, ack, retx_req; retx, free)",
                       enq_ready, ack_ready, retx_req_ready, retx_valid, free_valid));
      end
    end
    if (core_state == CORE_THREADING) begin
      if (retx_valid !== 1'b0 || free_valid !== 1'b0) begin
        fail("retx_valid or free_valid raised while the core threads its free lists");
      end
      if (enq_ready === 1'b1 && ack_ready === 1'b1 && retx_req_ready === 1'b1) begin
        core_state = CORE_RUNNING;
        if (core_high_edges > 300) begin
          fail($sformatf("core ready %0d cycles after its reset pin rose, limit 300",
                         core_high_edges));
        end
      end else if (core_high_edges == 301) begin
        fail($sformatf("core ports not ready 300 cycles after the reset pin rose (%b%b%b)",
                       enq_ready, ack_ready, retx_req_ready));
      end
    end

    // Control outputs are never unknown out of reset
    if (counting && core_checks_on) begin
      if ($isunknown({enq_ready, ack_ready, retx_req_ready, retx_valid, free_valid})) begin
        fail("a core port control output is unknown");
      end
    end

    // Transfers of this edge, enqueue first so that a same-edge free never makes room
    if (counting) begin
      if (enq_valid && enq_ready) begin
        enq_grants++;
        sb.enqueue(enq_desc, int'(enq_flow), int'(enq_plane), core_cycle);
        if (log_events) enq_log.push_back(core_cycle);
        void'(enq_items.pop_front());
        enq_shown = 1'b0;
      end else if (enq_valid) begin
        enq_lost++;
      end

      if (ack_valid && ack_ready) begin
        ack_grants++;
        model_ack(int'(ack_flow), ack_psn, core_cycle);
        if (log_events) ack_log.push_back(core_cycle);
        void'(ack_items.pop_front());
        ack_shown = 1'b0;
      end else if (ack_valid) begin
        ack_lost++;
      end

      if (retx_valid && retx_ready) begin
        retx_grants++;
        sb.beat(int'(retx_flow), int'(retx_plane), retx_desc, retx_last, retx_empty, core_cycle);
        if (log_events) begin
          beat_log_t beat;
          beat.flow = retx_flow;
          beat.plane = retx_plane;
          beat.desc = retx_desc;
          beat.last = retx_last;
          beat.empty = retx_empty;
          beat.at = core_cycle;
          beat_log.push_back(beat);
        end
      end else if (retx_valid) begin
        retx_lost++;
      end

      if (free_valid && free_ready) begin
        free_grants++;
        sb.free(free_handle, core_cycle);
        if (log_events) begin
          free_log_t freed;
          freed.handle = free_handle;
          freed.at = core_cycle;
          free_log.push_back(freed);
        end
      end else if (free_valid) begin
        free_lost++;
      end

      if (retx_req_valid && retx_req_ready) begin
        req_grants++;
        sb.request(int'(retx_req_flow), int'(retx_req_plane), core_cycle);
        if (log_events) req_log.push_back(core_cycle);
        void'(req_items.pop_front());
        req_shown = 1'b0;
      end else if (retx_req_valid) begin
        req_lost++;
      end

      // A stalled output keeps valid and data until it is taken
      if (retx_stalled && (!retx_valid || retx_held != {retx_desc, retx_flow, retx_plane, retx_last, retx_empty})) begin
        fail("retx beat changed or dropped while retx_ready was low");
      end
      if (free_stalled && (!free_valid || free_held != free_handle)) begin
        fail("free handle changed or dropped while free_ready was low");
      end
      retx_stalled = retx_valid && !retx_ready;
      retx_held = {retx_desc, retx_flow, retx_plane, retx_last, retx_empty};
      free_stalled = free_valid && !free_ready;
      free_held = free_handle;
    end else begin
      if (core_state == CORE_THREADING && (enq_valid && enq_ready || ack_valid && ack_ready
                                           || retx_req_valid && retx_req_ready)) begin
        fail("a transfer was accepted while the core threads its free lists");
      end
      retx_stalled = 1'b0;
      free_stalled = 1'b0;
    end

    // Schedule of the line-rate streams
    if (pace_check && counting) begin
      if (!enq_behind_seen && enq_items.size() > 16 && enq_items[16].at <= core_cycle) begin
        fail("enqueue stream fell more than 16 transfers behind its schedule");
        enq_behind_seen = 1'b1;
      end
      if (!ack_behind_seen && ack_items.size() > 16 && ack_items[16].at <= core_cycle) begin
        fail("ACK stream fell more than 16 transfers behind its schedule");
        ack_behind_seen = 1'b1;
      end
    end

    // Drive the next cycle: ports stay quiet from the second edge after the reset pin falls
    if (core_state == CORE_RUNNING && core_low_edges < 2) begin
      if (!enq_shown && enq_items.size() > 0 && enq_items[0].at <= core_cycle + 1) begin
        enq_desc <= enq_items[0].desc;
        enq_flow <= enq_items[0].flow;
        enq_plane <= enq_items[0].plane;
        enq_shown = 1'b1;
      end
      if (!ack_shown && ack_items.size() > 0 && ack_items[0].at <= core_cycle + 1
          && ack_allowed(ack_items[0])) begin
        ack_flow <= ack_items[0].flow;
        ack_psn <= ack_items[0].psn;
        ack_shown = 1'b1;
      end
      if (!req_shown && req_items.size() > 0 && req_items[0].at <= core_cycle + 1) begin
        retx_req_flow <= req_items[0].flow;
        retx_req_plane <= req_items[0].plane;
        req_shown = 1'b1;
      end
      enq_valid <= enq_shown;
      ack_valid <= ack_shown;
      retx_req_valid <= req_shown;
      retx_ready <= !retx_hold && ($urandom_range(99) < retx_ready_pct);
      free_ready <= !free_hold && ($urandom_range(99) < free_ready_pct);
    end else begin
      enq_valid <= 1'b0;
      ack_valid <= 1'b0;
      retx_req_valid <= 1'b0;
      retx_ready <= 1'b0;
      free_ready <= 1'b0;
      enq_shown = 1'b0;
      ack_shown = 1'b0;
      req_shown = 1'b0;
    end

    -> core_tick;
  end

  // Core reset pin: falls 0.3 of a period after an edge and stays low for whole periods
  task automatic core_reset_pulse(input int periods);
    @(core_tick);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    repeat (periods) @(core_tick);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_state != CORE_RUNNING) begin
      @(core_tick);
      waited++;
      if (waited > 400) begin
        fail("core never left reset");
        finish_bench();
      end
    end
  endtask

  // Plane-down pin, changed between core edges
  task automatic set_plane(input int plane, input bit down);
    #(core_period_ns * 0.41);
    plane_down[plane] = down;
    if (down) begin
      sb.relink_begin(plane);
    end else begin
      sb.plane_up_begin(plane);
    end
  endtask
