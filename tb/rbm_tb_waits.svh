// Walk waits and walk order under load: the ack_load, walk_wait and walk_order runs of rbm_tb

  // Ledger of the driven flows, rebuilt from the port logs
  typedef struct {
    logic [PSN_W-1:0] psn;
    int plane;
    logic [HANDLE_W-1:0] handle;
    longint enq_at;
    longint free_at;
  } ledger_entry_t;

  typedef struct {
    int flow;
    int seq;
  } ledger_ref_t;

  // An accepted ACK, covering seq first to last - 1 of its flow (none when first == last)
  typedef struct {
    int flow;
    logic [PSN_W-1:0] psn;
    longint at;
    int first;
    int last;
    bit flagged;
    bit torn;
  } ack_wait_t;

  typedef struct {
    int flow;
    int plane;
    longint at;
    longint first_at;
    longint last_at;
    int passed;
    bit flagged;
    bit pass_flagged;
  } request_wait_t;

  // Stimulus sent, in port order, until the logs show it taken
  enq_item_t ledger_enqs[$];
  ack_item_t ledger_acks[$];
  req_item_t ledger_reqs[$];

  ledger_entry_t ledger[NUM_FLOWS][$];
  ledger_ref_t ledger_handles[int];
  int ledger_covered[NUM_FLOWS];
  int ledger_issued[NUM_FLOWS];

  ack_wait_t ack_waits[$];
  int acks_open[$];
  int flow_acks[NUM_FLOWS][$];
  request_wait_t request_waits[$];
  int requests_open[$];

  // Replay under way per flow
  bit replay_open[NUM_FLOWS];
  int replay_request[NUM_FLOWS];
  int replay_first[NUM_FLOWS];

  int enq_seen;
  int ack_seen;
  int req_seen;
  int beat_seen;
  int free_seen;
  bit ledger_on;

  int ack_wait_bound;
  int request_wait_bound;
  int pass_limit;
  longint worst_ack_wait;
  int worst_ack;
  longint worst_request_wait;
  int worst_request;
  int worst_passed;
  int order_errors;

  // Stimulus through the ledger
  function automatic void offer_enq(int flow, int plane);
    void'(push_enq(flow, plane, core_cycle + 1));
    ledger_enqs.push_back(enq_items[$]);
  endfunction

  function automatic void offer_ack_seq(int flow, int seq);
    push_ack(flow, ledger[flow][seq].psn, core_cycle + 1);
    ledger_acks.push_back(ack_items[$]);
    if (seq + 1 > ledger_issued[flow]) begin
      ledger_issued[flow] = seq + 1;
    end
  endfunction

  function automatic void offer_req(int flow, int plane);
    push_req(flow, plane, core_cycle + 1);
    ledger_reqs.push_back(req_items[$]);
  endfunction

  // Number of entries not yet named by an ACK, oldest first, that are at
  // least age cycles old, counting at most depth of them
  function automatic int ackable(int flow, int depth, int age);
    int count;
    count = 0;
    while (count < depth && ledger_issued[flow] + count < ledger[flow].size()
           && ledger[flow][ledger_issued[flow] + count].enq_at + age <= core_cycle) begin
      count++;
    end
    return count;
  endfunction

  // ACK one of the depth oldest such entries, return 0 if there is none
  function automatic bit ack_oldest(int flow, int depth, int age);
    int count;
    count = ackable(flow, depth, age);
    if (count == 0) begin
      return 1'b0;
    end
    offer_ack_seq(flow, ledger_issued[flow] + $urandom_range(count - 1));
    return 1'b1;
  endfunction

  function automatic int live_entries(int flow);
    int count;
    count = 0;
    foreach (ledger[flow][k]) begin
      if (ledger[flow][k].free_at < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic ledger_start(input int ack_bound, input int request_bound, input int passes);
    for (int f = 0; f < NUM_FLOWS; f++) begin
      ledger[f].delete();
      flow_acks[f].delete();
      ledger_covered[f] = 0;
      ledger_issued[f] = 0;
      replay_open[f] = 1'b0;
      replay_request[f] = -1;
      replay_first[f] = -1;
    end
    ledger_enqs.delete();
    ledger_acks.delete();
    ledger_reqs.delete();
    ledger_handles.delete();
    ack_waits.delete();
    acks_open.delete();
    request_waits.delete();
    requests_open.delete();
    ack_wait_bound = ack_bound;
    request_wait_bound = request_bound;
    pass_limit = passes;
    worst_ack_wait = -1;
    worst_ack = -1;
    worst_request_wait = -1;
    worst_request = -1;
    worst_passed = 0;
    order_errors = 0;
    clear_logs();
    log_events = 1'b1;
    enq_seen = 0;
    ack_seen = 0;
    req_seen = 0;
    beat_seen = 0;
    free_seen = 0;
    ledger_on = 1'b1;
    fork
      while (ledger_on) begin
        @(core_tick);
        ledger_update();
      end
    join_none
  endtask

  // ACK of flow f whose range holds seq, or -1
  function automatic int covering_ack(int flow, int seq);
    for (int i = flow_acks[flow].size() - 1; i >= 0; i--) begin
      ack_wait_t item;
      item = ack_waits[flow_acks[flow][i]];
      if (item.first <= seq) begin
        return seq < item.last ? flow_acks[flow][i] : -1;
      end
    end
    return -1;
  endfunction

  function automatic string ack_text(int index);
    return $sformatf("ACK (flow %0d, PSN %06h) accepted at cycle %0d", ack_waits[index].flow,
                     ack_waits[index].psn, ack_waits[index].at);
  endfunction

  function automatic string request_text(int index);
    return $sformatf("request (flow %0d, plane %0d) accepted at cycle %0d",
                     request_waits[index].flow, request_waits[index].plane,
                     request_waits[index].at);
  endfunction

  // Transfers of the last edge, in the port engine's order
  task automatic ledger_update();
    int still_open[$];
    bit reported[int];

    // Enqueues
    while (enq_seen < enq_log.size() && ledger_enqs.size() > 0) begin
      enq_item_t item;
      ledger_entry_t entry;
      ledger_ref_t where;
      item = ledger_enqs.pop_front();
      entry.psn = item.desc[DESC_PSN_LSB +: PSN_W];
      entry.plane = int'(item.plane);
      entry.handle = item.desc[DESC_HANDLE_LSB +: HANDLE_W];
      entry.enq_at = enq_log[enq_seen];
      entry.free_at = -1;
      where.flow = int'(item.flow);
      where.seq = ledger[where.flow].size();
      ledger[where.flow].push_back(entry);
      ledger_handles[int'(entry.handle)] = where;
      enq_seen++;
    end

    // ACKs and what each covers
    while (ack_seen < ack_log.size() && ledger_acks.size() > 0) begin
      ack_item_t item;
      ack_wait_t wait_item;
      int flow;
      item = ledger_acks.pop_front();
      flow = int'(item.flow);
      wait_item.flow = flow;
      wait_item.psn = item.psn;
      wait_item.at = ack_log[ack_seen];
      wait_item.first = ledger_covered[flow];
      wait_item.flagged = 1'b0;
      wait_item.torn = 1'b0;
      while (ledger_covered[flow] < ledger[flow].size()
             && !psn_after(ledger[flow][ledger_covered[flow]].psn, item.psn)
             && ledger[flow][ledger_covered[flow]].enq_at < wait_item.at) begin
        ledger_covered[flow]++;
      end
      wait_item.last = ledger_covered[flow];
      if (wait_item.last > wait_item.first) begin
        ack_waits.push_back(wait_item);
        acks_open.push_back(ack_waits.size() - 1);
        flow_acks[flow].push_back(ack_waits.size() - 1);
      end
      ack_seen++;
    end

    // Handles taken on the free port
    while (free_seen < free_log.size()) begin
      int handle;
      handle = int'(free_log[free_seen].handle);
      if (ledger_handles.exists(handle)) begin
        ledger_ref_t where;
        where = ledger_handles[handle];
        if (ledger[where.flow][where.seq].free_at < 0) begin
          ledger[where.flow][where.seq].free_at = free_log[free_seen].at;
        end
      end
      free_seen++;
    end

    // Beats
    while (beat_seen < beat_log.size()) begin
      beat_update(beat_log[beat_seen]);
      beat_seen++;
    end

    // Requests
    while (req_seen < req_log.size() && ledger_reqs.size() > 0) begin
      req_item_t item;
      request_wait_t wait_item;
      item = ledger_reqs.pop_front();
      wait_item.flow = int'(item.flow);
      wait_item.plane = int'(item.plane);
      wait_item.at = req_log[req_seen];
      wait_item.first_at = -1;
      wait_item.last_at = -1;
      wait_item.passed = 0;
      wait_item.flagged = 1'b0;
      wait_item.pass_flagged = 1'b0;
      request_waits.push_back(wait_item);
      requests_open.push_back(request_waits.size() - 1);
      req_seen++;
    end

    // ACK waits. Behind an ACK reported late, the later ones of its flow
    // are marked without a message of their own.
    foreach (acks_open[i]) begin
      int index;
      longint freed;
      longint waited;
      index = acks_open[i];
      freed = ledger[ack_waits[index].flow][ack_waits[index].first].free_at;
      if (freed >= 0) begin
        waited = freed - ack_waits[index].at;
        if (waited > worst_ack_wait) begin
          worst_ack_wait = waited;
          worst_ack = index;
        end
        if (ack_wait_bound > 0 && waited > ack_wait_bound && !ack_waits[index].flagged) begin
          fail($sformatf("%s got its first handle %0d cycles later, bound %0d", ack_text(index),
                         waited, ack_wait_bound));
        end
      end else begin
        waited = core_cycle - ack_waits[index].at;
        if (ack_wait_bound > 0 && waited > ack_wait_bound && !ack_waits[index].flagged) begin
          if (!reported.exists(ack_waits[index].flow)) begin
            fail($sformatf("%s has no handle after %0d cycles, bound %0d", ack_text(index), waited,
                           ack_wait_bound));
          end
          ack_waits[index].flagged = 1'b1;
        end
        if (ack_waits[index].flagged) begin
          reported[ack_waits[index].flow] = 1'b1;
        end
        still_open.push_back(index);
      end
    end
    acks_open = still_open;

    // Request waits, reported in the same way
    reported.delete();
    foreach (requests_open[i]) begin
      int index;
      longint waited;
      index = requests_open[i];
      waited = core_cycle - request_waits[index].at;
      if (request_wait_bound > 0 && waited > request_wait_bound && !request_waits[index].flagged) begin
        if (!reported.exists(request_waits[index].flow)) begin
          fail($sformatf("%s has no beat after %0d cycles, bound %0d", request_text(index), waited,
                         request_wait_bound));
        end
        request_waits[index].flagged = 1'b1;
      end
      if (request_waits[index].flagged) begin
        reported[request_waits[index].flow] = 1'b1;
      end
    end
  endtask

  task automatic beat_update(input beat_log_t beat);
    int flow;
    int plane;
    flow = int'(beat.flow);
    plane = int'(beat.plane);

    // First beat: the oldest open request of the list, as the model matches it
    if (!replay_open[flow]) begin
      int found;
      found = -1;
      foreach (requests_open[i]) begin
        if (found < 0 && request_waits[requests_open[i]].flow == flow
            && request_waits[requests_open[i]].plane == plane) begin
          found = i;
        end
      end
      replay_open[flow] = 1'b1;
      replay_first[flow] = -1;
      replay_request[flow] = -1;
      if (found >= 0) begin
        int index;
        longint waited;
        index = requests_open[found];
        requests_open.delete(found);
        replay_request[flow] = index;
        request_waits[index].first_at = beat.at;
        waited = beat.at - request_waits[index].at;
        if (waited > worst_request_wait) begin
          worst_request_wait = waited;
          worst_request = index;
        end
        if (request_wait_bound > 0 && waited > request_wait_bound && !request_waits[index].flagged) begin
          fail($sformatf("%s got its first beat %0d cycles later, bound %0d", request_text(index),
                         waited, request_wait_bound));
        end

        // Earlier requests of the flow that this one passed
        foreach (requests_open[i]) begin
          int other;
          other = requests_open[i];
          if (request_waits[other].flow == flow && request_waits[other].at < request_waits[index].at) begin
            request_waits[other].passed++;
            if (request_waits[other].passed > worst_passed) begin
              worst_passed = request_waits[other].passed;
            end
            if (pass_limit > 0 && request_waits[other].passed > pass_limit
                && !request_waits[other].pass_flagged) begin
              fail($sformatf("%s still waits after %0d later requests of its flow were answered, limit %0d",
                             request_text(other), request_waits[other].passed, pass_limit));
              request_waits[other].pass_flagged = 1'b1;
            end
          end
        end
      end
    end

    // A replay must show the flow as it stands between whole ACK walks taken
    // in acceptance order. So once its first entry lies in the range of one
    // ACK, no other entry of that range may have left before the replay
    // ended, and none on the replayed list may be missing ahead of it.
    if (!beat.empty && replay_first[flow] < 0
        && ledger_handles.exists(int'(beat.desc[DESC_HANDLE_LSB +: HANDLE_W]))) begin
      ledger_ref_t where;
      int index;
      where = ledger_handles[int'(beat.desc[DESC_HANDLE_LSB +: HANDLE_W])];
      if (where.flow == flow) begin
        replay_first[flow] = where.seq;
        index = covering_ack(flow, where.seq);
        if (index >= 0) begin
          for (int k = ack_waits[index].first; k < where.seq; k++) begin
            if (ledger[flow][k].plane == plane) begin
              order_fail(flow, plane, beat.at, index, k);
              break;
            end
          end
        end
      end
    end

    if (beat.last) begin
      if (replay_request[flow] >= 0) begin
        request_waits[replay_request[flow]].last_at = beat.at;
      end
      if (replay_first[flow] >= 0) begin
        int index;
        index = covering_ack(flow, replay_first[flow]);
        if (index >= 0) begin
          for (int k = ack_waits[index].first; k < ack_waits[index].last; k++) begin
            if (ledger[flow][k].free_at >= 0 && ledger[flow][k].free_at <= beat.at) begin
              order_fail(flow, plane, beat.at, index, k);
              break;
            end
          end
        end
      end
      replay_open[flow] = 1'b0;
    end
  endtask

  function automatic void order_fail(int flow, int plane, longint at, int index, int gone);
    order_errors++;
    if (ack_waits[index].torn) begin
      return;
    end
    ack_waits[index].torn = 1'b1;
    fail($sformatf("replay of (%0d,%0d) at cycle %0d shows PSN %06h without PSN %06h (plane %0d, %s), though one ACK (PSN %06h, accepted at cycle %0d) covers both",
                   flow, plane, at, ledger[flow][replay_first[flow]].psn, ledger[flow][gone].psn,
                   ledger[flow][gone].plane,
                   ledger[flow][gone].free_at >= 0 ? $sformatf("freed at cycle %0d", ledger[flow][gone].free_at)
                                                   : "not freed yet",
                   ack_waits[index].psn, ack_waits[index].at));
  endfunction

  function automatic string bound_text(int bound);
    return bound > 0 ? $sformatf("bound %0d", bound) : "no bound";
  endfunction

  // Stop the stimulus, let every walk end without a further ACK, and report the waits
  task automatic ledger_finish(input int limit);
    int waited;
    int unfreed;
    int freed[NUM_FLOWS];
    waited = 0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      freed[f] = 0;
    end
    do begin
      @(core_tick);
      waited++;
      unfreed = 0;
      for (int f = 0; f < NUM_FLOWS; f++) begin
        while (freed[f] < ledger_covered[f] && ledger[f][freed[f]].free_at >= 0) begin
          freed[f]++;
        end
        unfreed += ledger_covered[f] - freed[f];
      end
    end while ((unfreed > 0 || !stimulus_done() || requests_open.size() > 0 || sb.open_replays() > 0
                || ledger_enqs.size() > 0 || ledger_acks.size() > 0 || ledger_reqs.size() > 0)
               && waited < limit);
    if (unfreed > 0) begin
      fail($sformatf("%0d covered entries not freed %0d cycles after the last ACK was offered",
                     unfreed, limit));
    end
    if (!stimulus_done() || ledger_enqs.size() > 0 || ledger_acks.size() > 0 || ledger_reqs.size() > 0) begin
      fail($sformatf("stimulus not taken %0d cycles after the traffic stopped", limit));
    end
    if (requests_open.size() > 0 || sb.open_replays() > 0) begin
      fail($sformatf("%0d requests without a beat and %0d replays open %0d cycles after the traffic stopped",
                     requests_open.size(), sb.open_replays(), limit));
    end
    ledger_on = 1'b0;
    @(core_tick);
    log_events = 1'b0;
    clear_logs();

    note($sformatf("%0d covering ACKs and %0d requests followed", ack_waits.size(),
                   request_waits.size()));
    if (worst_ack >= 0) begin
      note($sformatf("worst ACK wait %0d cycles (%s), %s", worst_ack_wait, bound_text(ack_wait_bound),
                     ack_text(worst_ack)));
    end
    if (worst_request >= 0) begin
      note($sformatf("worst request wait %0d cycles (%s), %s", worst_request_wait,
                     bound_text(request_wait_bound), request_text(worst_request)));
      note($sformatf("most later requests of a flow answered while one waited: %0d (%s)",
                     worst_passed, bound_text(pass_limit)));
    end
  endtask

  // Distinct random flows
  function automatic void pick_flows(int count, output int flows[$]);
    bit taken[NUM_FLOWS];
    flows.delete();
    while (flows.size() < count) begin
      int flow;
      flow = $urandom_range(NUM_FLOWS - 1);
      if (!taken[flow]) begin
        taken[flow] = 1'b1;
        flows.push_back(flow);
      end
    end
  endfunction

  // ACK load: 64 flows, enqueues at 0.6 and ACKs at 0.4 a cycle, each ACK
  // covering 1 to 4 of its flow's oldest entries at least 30 cycles old.
  // ACKs here are served within about 20 cycles, so a bound of 500 passes
  // a design that serves every ACK in turn by far, while one that passes
  // ACKs over for as long as the traffic lasts breaks it.
  localparam int ACK_LOAD_BOUND = 500;
  localparam int ACK_LOAD_CYCLES = 10000;

  task automatic run_ack_load();
    int flows[$];
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    pick_flows(64, flows);
    ledger_start(ACK_LOAD_BOUND, ACK_LOAD_BOUND, 8);
    repeat (ACK_LOAD_CYCLES) begin
      @(core_tick);
      if (enq_items.size() < 2 && $urandom_range(99) < 60) begin
        offer_enq(flows[$urandom_range(63)], $urandom_range(3));
      end
      if (ack_items.size() < 2 && $urandom_range(99) < 40) begin
        int start;
        start = $urandom_range(63);
        for (int i = 0; i < 64; i++) begin
          if (ack_oldest(flows[(start + i) % 64], 4, 30)) begin
            break;
          end
        end
      end
    end
    ledger_finish(4000);
    print_counts("ack_load");
  endtask

  // Walk wait, in two phases. First one flow's requests meet a stream of
  // its single-entry ACKs, one request at a time. A request then waits for
  // the free walk in progress and replays a list of about 50 entries at one
  // beat every three cycles, so 1,000 cycles leave a wide margin. Then a
  // second flow's requests of planes 1 to 3 come back to back, with one of
  // plane 0 now and then, against its ACKs. The block holds up to twelve
  // requests (eight replaying, four waiting), and the walks of one flow never
  // overlap, so a request may wait for eleven replays of lists of up to 64
  // entries, each followed by a free walk: 12 x (3 x 64 + 40) is about
  // 2,800 cycles, and the bound is 3,000. A request that more than eight
  // later requests of its flow pass is starved.
  localparam int WALK_WAIT_BOUND = 1000;
  localparam int WALK_WAIT_QUEUED_BOUND = 3000;
  localparam int WALK_WAIT_PASSES = 8;

  task automatic run_walk_wait();
    int flows[$];
    int flow;
    int asked;
    int turn;
    longint start;
    longint next_request;
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    pick_flows(2, flows);
    flow = flows[0];
    ledger_start(WALK_WAIT_BOUND, WALK_WAIT_BOUND, WALK_WAIT_PASSES);

    // 200 entries on the flow's four planes
    for (int k = 0; k < 200; k++) begin
      offer_enq(flow, $urandom_range(3));
    end
    wait_enqueued();
    wait_cycles(30);

    // An enqueue and an ACK of the oldest entry offered every cycle, and a
    // request from cycle 500 on, 200 cycles after the last beat of the one before
    start = core_cycle;
    next_request = start + 500;
    asked = 0;
    while (core_cycle - start < 8000 && !(asked == 10 && request_waits.size() == 10
                                          && request_waits[9].last_at >= 0)) begin
      @(core_tick);
      if (enq_items.size() < 2 && live_entries(flow) < 400) begin
        offer_enq(flow, $urandom_range(3));
      end
      if (ack_items.size() < 2) begin
        void'(ack_oldest(flow, 1, 30));
      end
      if (asked < 10 && next_request >= 0 && core_cycle >= next_request) begin
        offer_req(flow, $urandom_range(3));
        asked++;
        next_request = -1;
      end
      if (next_request < 0 && asked < 10 && request_waits.size() == asked
          && request_waits[asked - 1].last_at >= 0) begin
        next_request = request_waits[asked - 1].last_at + 200;
      end
    end
    note($sformatf("flow %0d: %0d requests in %0d cycles, worst ACK wait %0d, worst request wait %0d",
                   flow, asked, core_cycle - start, worst_ack_wait, worst_request_wait));
    wait_acks_and_replays(6000, "walk_wait, ACK stream");

    // 200 entries on a second flow, its other lists requested back to back
    ack_wait_bound = WALK_WAIT_QUEUED_BOUND;
    request_wait_bound = WALK_WAIT_QUEUED_BOUND;
    flow = flows[1];
    for (int k = 0; k < 200; k++) begin
      offer_enq(flow, k % 4);
    end
    wait_enqueued();
    wait_cycles(30);
    start = core_cycle;
    turn = 0;
    while (core_cycle - start < 6000) begin
      @(core_tick);
      if (req_items.size() < 2) begin
        offer_req(flow, 1 + turn % 3);
        turn++;
        if ($urandom_range(9) == 0) begin
          offer_req(flow, 0);
        end
      end
      if (ack_items.size() < 2 && $urandom_range(99) < 5) begin
        void'(ack_oldest(flow, 1, 30));
      end
      if (enq_items.size() < 2 && $urandom_range(99) < 5) begin
        offer_enq(flow, $urandom_range(3));
      end
    end
    ledger_finish(6000);
    print_counts("walk_wait");
  endtask

  // Walk order: one flow with enqueues at 0.6, ACKs at 0.5 and requests at
  // 0.2 a cycle. An ACK names one of the three oldest entries not yet named,
  // and one ACK in ten names one of the last three already named, which
  // frees nothing. Only the order of the walks is checked here, not their
  // waits. The run draws from its own seed, moved by +seed, which brings an
  // ACK walk cut in two by a replay within the first 1,100 cycles of 3.0.
  localparam int WALK_ORDER_CYCLES = 20000;
  localparam int WALK_ORDER_SEED = 7938;

  task automatic run_walk_order();
    int flow;
    int back;
    watchdog_cycles = core_cycle + 80000;
    start_bench();
    void'($urandom(WALK_ORDER_SEED + seed));
    flow = $urandom_range(NUM_FLOWS - 1);
    ledger_start(0, 0, 0);
    repeat (WALK_ORDER_CYCLES) begin
      @(core_tick);
      if (enq_items.size() < 2 && $urandom_range(99) < 60) begin
        offer_enq(flow, $urandom_range(3));
      end
      if (ack_items.size() < 2 && $urandom_range(99) < 50) begin
        if ($urandom_range(9) == 0 && ledger_issued[flow] > 0) begin
          back = $urandom_range(2);
          if (back >= ledger_issued[flow]) begin
            back = 0;
          end
          offer_ack_seq(flow, ledger_issued[flow] - 1 - back);
        end else begin
          void'(ack_oldest(flow, 3, ENQ_ACK_SLACK));
        end
      end
      if (req_items.size() < 2 && $urandom_range(99) < 20) begin
        offer_req(flow, $urandom_range(3));
      end
      if (order_errors > 0) begin
        break;
      end
    end
    ledger_finish(6000);
    print_counts("walk_order");
  endtask
