// ACK coverage and merge, flow restart, reset edge, rate and retransmit order runs of rbm_tb

  // Shared tasks
  localparam longint ORDER_NEVER = 64'h0FFF_FFFF_FFFF_FFFF;

  logic [FLOW_W-1:0] forced_ack_flow;
  logic [PSN_W-1:0] forced_ack_psn;
  logic [DESC_W-1:0] forced_enq_desc;
  logic [FLOW_W-1:0] forced_enq_flow;
  logic [PLANE_W-1:0] forced_enq_plane;
  bit forced_ack;
  bit forced_enq;
  longint forced_ack_grants;
  longint forced_enq_grants;

  // The engine holds an ACK back until every PSN it names is 16 cycles old,
  // and it drives an item no earlier than the edge after the one at which it
  // was queued, so an ACK ahead of its enqueue, or a transfer that must follow
  // an output by one cycle, is forced onto the port. It is raised in a cycle
  // in which the readies are high, so every forced transfer is taken at the
  // edge that ends that cycle. The engine still passes the transfers to the
  // model and pops a placeholder item.
  task automatic force_begin(input bit with_ack, input int ack_flow_value,
                             input logic [PSN_W-1:0] psn, input bit with_enq,
                             input int enq_flow_value, input int enq_plane_value,
                             input logic [DESC_W-1:0] desc);
    while (with_ack && (ack_items.size() > 0 || ack_shown)
           || with_enq && (enq_items.size() > 0 || enq_shown)) begin
      @(core_tick);
    end
    forever begin
      #(core_period_ns * 0.3);
      if (core_state == CORE_RUNNING && (!with_ack || ack_ready === 1'b1)
          && (!with_enq || enq_ready === 1'b1)) begin
        break;
      end
      @(core_tick);
    end
    forced_ack = with_ack;
    if (with_ack) begin
      forced_ack_flow = FLOW_W'(ack_flow_value);
      forced_ack_psn = psn;
      forced_ack_grants = ack_grants;
      push_ack(ack_flow_value, psn, ORDER_NEVER);
      force ack_valid = 1'b1;
      force ack_flow = forced_ack_flow;
      force ack_psn = forced_ack_psn;
    end
    forced_enq = with_enq;
    if (with_enq) begin
      forced_enq_desc = desc;
      forced_enq_flow = FLOW_W'(enq_flow_value);
      forced_enq_plane = PLANE_W'(enq_plane_value);
      forced_enq_grants = enq_grants;
      push_enq_desc(enq_flow_value, enq_plane_value, desc, ORDER_NEVER);
      force enq_valid = 1'b1;
      force enq_desc = forced_enq_desc;
      force enq_flow = forced_enq_flow;
      force enq_plane = forced_enq_plane;
    end
  endtask

  // Hold the forced transfers until each is taken and return their edges
  task automatic force_end(output longint ack_edge, output longint enq_edge);
    ack_edge = -1;
    enq_edge = -1;
    while (forced_ack || forced_enq) begin
      @(core_tick);
      if (forced_ack && ack_grants != forced_ack_grants) begin
        release ack_valid;
        release ack_flow;
        release ack_psn;
        forced_ack = 1'b0;
        ack_edge = core_cycle;
      end
      if (forced_enq && enq_grants != forced_enq_grants) begin
        release enq_valid;
        release enq_desc;
        release enq_flow;
        release enq_plane;
        forced_enq = 1'b0;
        enq_edge = core_cycle;
      end
    end
  endtask

  // Cycle at which the handle left on the free port since the logs were cleared, else -1
  function automatic longint handle_left(logic [HANDLE_W-1:0] handle);
    foreach (free_log[i]) begin
      if (free_log[i].handle == handle) begin
        return free_log[i].at;
      end
    end
    return -1;
  endfunction

  function automatic logic [HANDLE_W-1:0] handle_of(int flow, int seq);
    return sb.history[flow][seq].handle;
  endfunction

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) begin
      @(core_tick);
    end
  endtask

  // ACK coverage
  localparam int COVER_WALK_BASE = 100;
  localparam int COVER_WALK_FLOWS = 6;
  localparam int COVER_WALK_LENGTH = 20;
  localparam int COVER_SETTLE = 300;

  // Six flows of 20 entries whose free walks keep the walker busy
  task automatic fill_walk_flows();
    for (int k = 0; k < COVER_WALK_LENGTH; k++) begin
      for (int i = 0; i < COVER_WALK_FLOWS; i++) begin
        void'(push_enq(COVER_WALK_BASE + i, (k + i) % 4, core_cycle + 1));
      end
    end
  endtask

  // Their ACKs at consecutive edges from the returned cycle on
  function automatic longint ack_walk_flows();
    longint first;
    first = core_cycle + 1;
    for (int i = 0; i < COVER_WALK_FLOWS; i++) begin
      push_ack(COVER_WALK_BASE + i, next_psn[COVER_WALK_BASE + i] - 1'b1, first + i);
    end
    return first;
  endfunction

  // Entries seq to seq + count - 1 of the flow must still be listed
  task automatic check_not_freed(input int flow, input int seq, input int count, input longint ack_edge,
                                 input string what);
    int leaked;
    longint first_left;
    leaked = 0;
    first_left = -1;
    for (int k = seq + count - 1; k >= seq; k--) begin
      longint left;
      left = handle_left(handle_of(flow, k));
      if (left >= 0) begin
        leaked++;
        first_left = left;
      end
    end
    if (leaked > 0) begin
      fail($sformatf("%s: %0d of %0d handles of flow %0d from PSN %06h left, the first at cycle %0d, %0d cycles after the ACK of cycle %0d, which does not cover them, and no later ACK does",
                     what, leaked, count, flow, sb.psn_of(flow, seq), first_left,
                     first_left - ack_edge, ack_edge));
    end
  endtask

  // A: enqueue of x and an ACK naming x at the same edge, x - 1 listed before
  task automatic same_edge_case(input int flow, input int offset, input bit walks, input string what);
    int plane;
    int seq;
    longint first;
    longint ack_edge;
    longint enq_edge;
    logic [PSN_W-1:0] x;
    logic [DESC_W-1:0] desc;
    plane = flow % 4;
    void'(push_enq(flow, plane, core_cycle + 1));
    if (walks) begin
      fill_walk_flows();
    end
    wait_enqueued();
    wait_cycles(20);
    clear_logs();
    log_events = 1'b1;
    first = walks ? ack_walk_flows() : core_cycle + 1;
    wait_until(first + offset - 1);
    x = next_psn[flow];
    next_psn[flow] = x + 1'b1;
    desc = make_desc(x);
    seq = sb.history_size(flow);
    force_begin(1'b1, flow, x, 1'b1, flow, plane, desc);
    force_end(ack_edge, enq_edge);
    if (enq_edge != ack_edge) begin
      fail($sformatf("%s: enqueue and ACK of flow %0d not taken at one edge", what, flow));
    end
    wait_cycles(COVER_SETTLE);
    check_not_freed(flow, seq, 1, ack_edge, what);
    if (handle_left(handle_of(flow, seq - 1)) < 0) begin
      fail($sformatf("%s: flow %0d PSN %06h, covered by the ACK of cycle %0d, not freed", what, flow,
                     x - 1'b1, ack_edge));
    end
    replay_check(flow, plane, 1, 0, what);
    wait_cycles(20);
    push_ack(flow, x, core_cycle + 1);
    wait_quiet(2000, what);
  endtask

  // B: an ACK of the recorded PSN r that covers nothing, then a restart at r - 8
  task automatic restart_after_ack_case(input int flow, input int offset, input string what);
    int plane;
    int seq;
    longint first;
    longint ack_edge;
    longint enq_edge;
    logic [PSN_W-1:0] recorded;
    plane = flow % 4;
    for (int k = 0; k < 4; k++) begin
      recorded = push_enq(flow, (plane + k) % 4, core_cycle + 1);
    end
    wait_enqueued();
    wait_cycles(20);
    push_ack(flow, recorded, core_cycle + 1);
    wait_quiet(2000, what);
    fill_walk_flows();
    wait_enqueued();
    wait_cycles(20);
    clear_logs();
    log_events = 1'b1;
    first = ack_walk_flows();
    wait_until(first + offset - 1);
    seq = sb.history_size(flow);
    force_begin(1'b1, flow, recorded, 1'b0, 0, 0, '0);
    next_psn[flow] = recorded - 4'd8;
    for (int k = 0; k < 5; k++) begin
      void'(push_enq(flow, (plane + k) % 4, core_cycle + 2 + k));
    end
    force_end(ack_edge, enq_edge);
    wait_enqueued();
    if (enq_log.size() < 5 || enq_log[enq_log.size()-5] <= ack_edge) begin
      fail($sformatf("%s: restart of flow %0d not taken after its ACK", what, flow));
    end
    wait_cycles(COVER_SETTLE);
    check_not_freed(flow, seq, 5, ack_edge, what);
    push_ack(flow, next_psn[flow] - 1'b1, core_cycle + 1);
    wait_quiet(2000, what);
  endtask

  // An ACK naming y + 2 while the flow holds up to y - 1, then the enqueues of y to y + 2
  task automatic ack_ahead_case(input int flow, input int offset, input string what);
    int plane;
    int seq;
    longint first;
    longint ack_edge;
    longint enq_edge;
    logic [PSN_W-1:0] ahead;
    plane = flow % 4;
    for (int k = 0; k < 4; k++) begin
      void'(push_enq(flow, (plane + k) % 4, core_cycle + 1));
    end
    fill_walk_flows();
    wait_enqueued();
    wait_cycles(20);
    clear_logs();
    log_events = 1'b1;
    first = ack_walk_flows();
    wait_until(first + offset - 1);
    seq = sb.history_size(flow);
    ahead = next_psn[flow] + 2'd2;
    force_begin(1'b1, flow, ahead, 1'b0, 0, 0, '0);
    for (int k = 0; k < 3; k++) begin
      void'(push_enq(flow, (plane + k) % 4, core_cycle + 2 + k));
    end
    force_end(ack_edge, enq_edge);
    wait_enqueued();
    wait_cycles(COVER_SETTLE);
    check_not_freed(flow, seq, 3, ack_edge, what);
    if (sb.list_length(flow) != 3) begin
      fail($sformatf("%s: flow %0d lists %0d entries after the ACK of %06h, expected the 3 enqueued after it",
                     what, flow, sb.list_length(flow), ahead));
    end
    push_ack(flow, ahead, core_cycle + 1);
    wait_quiet(2000, what);
  endtask

  task automatic run_ack_cover();
    int offsets[4];
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    offsets = '{19, 4, 40, 90};
    for (int i = 0; i < 4; i++) begin
      same_edge_case(10 + i, offsets[i], 1'b1, $sformatf("same-edge ACK, walks running, cycle %0d",
                                                          offsets[i]));
    end
    same_edge_case(14, 19, 1'b0, "same-edge ACK, walker idle");
    for (int i = 0; i < 4; i++) begin
      restart_after_ack_case(20 + i, offsets[i], $sformatf("restart after an empty ACK, cycle %0d",
                                                          offsets[i]));
    end
    for (int i = 0; i < 4; i++) begin
      ack_ahead_case(30 + i, offsets[i], $sformatf("ACK ahead of its enqueues, cycle %0d", offsets[i]));
    end
    print_counts("ack_cover");
  endtask

  // ACK merge
  localparam int MERGE_FLOW = 98;
  localparam logic [PSN_W-1:0] MERGE_RECORDED = 24'h1EC6F1;
  localparam logic [PSN_W-1:0] MERGE_OTHER_RECORDED = 24'hC5D123;
  localparam int MERGE_LEAD_FIRST = 4;
  localparam int MERGE_LEAD_LAST = 12;
  localparam int MERGE_FREE_LIMIT = 64;

  int merge_cases;
  int merge_hits;

  // Flow f holds B (plane 2) and A (plane 3), flow f + 2 two entries. Flow
  // f + 2 is ACKed lead cycles ahead of the edge that takes C's enqueue
  // (f, plane 2) together with the ACK of A, and the ACK of C follows gap
  // cycles later. The end of flow f + 2's walk can push the start of the
  // walk for A into C's enqueue cycle, and C's ACK must not merge into a walk
  // that stops short of C. The flows start again at the same PSNs in every
  // case, and a case that leaves C listed resets the core for the next one.
  task automatic merge_case(input int flow, input int lead, input int gap);
    int other;
    longint start;
    longint c_cycle;
    longint ack_edge;
    longint enq_edge;
    longint left;
    int c_seq;
    logic [PSN_W-1:0] a_psn;
    logic [PSN_W-1:0] c_psn;
    logic [HANDLE_W-1:0] c_handle;
    string what;
    bit hit;
    what = $sformatf("ACK merge, flows %0d and %0d, lead %0d, gap %0d", flow, flow + 2, lead, gap);
    other = flow + 2;
    wait_cycles(20);

    // Enqueues and the first two ACKs at planned edges
    next_psn[flow] = MERGE_RECORDED + 1'b1;
    next_psn[other] = MERGE_OTHER_RECORDED + 1'b1;
    c_seq = sb.history_size(flow) + 2;
    start = core_cycle + 2;
    c_cycle = start + 40;
    void'(push_enq(other, 3, start));
    void'(push_enq(other, 1, start + 1));
    void'(push_enq(flow, 2, start + 2));
    a_psn = push_enq(flow, 3, start + 3);
    push_ack(other, next_psn[other] - 1'b1, c_cycle - lead);
    push_ack(flow, a_psn, c_cycle);
    c_psn = push_enq(flow, 2, c_cycle);
    clear_logs();
    log_events = 1'b1;
    wait_until(c_cycle + gap - 1);

    // ACK of C, forced because it follows C's enqueue by less than ENQ_ACK_SLACK
    near_acks = 1'b1;
    force_begin(1'b1, flow, c_psn, 1'b0, 0, 0, '0);
    force_end(ack_edge, enq_edge);
    near_acks = 1'b0;
    merge_cases++;
    if (enq_log.size() != 5 || enq_log[4] != c_cycle || ack_log.size() != 3
        || ack_log[0] != c_cycle - lead || ack_log[1] != c_cycle || ack_edge != c_cycle + gap) begin
      fail($sformatf("%s: transfers not taken at their planned edges", what));
    end

    // C leaves without a further ACK, and no replay of its list shows it.
    // C's ACK is refused while the walk for A runs and tries again at least
    // 12 cycles later, which puts C's handle about 34 cycles after the ACK,
    // so the limit of 64 cycles leaves room for one more refused try.
    c_handle = handle_of(flow, c_seq);
    left = -1;
    while (left < 0 && core_cycle < ack_edge + MERGE_FREE_LIMIT) begin
      @(core_tick);
      left = handle_left(c_handle);
    end
    hit = left < 0;
    if (hit) begin
      fail($sformatf("%s: C (PSN %06h, handle %04h), enqueued at cycle %0d and ACKed at cycle %0d, not freed %0d cycles later",
                     what, c_psn, c_handle, c_cycle, ack_edge, MERGE_FREE_LIMIT));
    end
    replay_check(flow, 2, 0, 0, what);
    foreach (beat_log[i]) begin
      if (!beat_log[i].empty && beat_log[i].desc[DESC_HANDLE_LSB +: HANDLE_W] == c_handle) begin
        fail($sformatf("%s: replay of (%0d,2) at cycle %0d gives C (PSN %06h), ACKed at cycle %0d",
                       what, flow, beat_log[i].at, c_psn, ack_edge));
        hit = 1'b1;
      end
    end
    log_events = 1'b0;
    if (hit) begin
      merge_hits++;
      core_reset_pulse(8);
      wait_core_ready();
    end else begin
      note($sformatf("%s: C left %0d cycles after its ACK", what, left - ack_edge));
      wait_quiet(2000, what);
    end
  endtask

  task automatic run_ack_merge();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    merge_cases = 0;
    merge_hits = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int gap = 1; gap <= 2; gap++) begin
        for (int lead = MERGE_LEAD_FIRST; lead <= MERGE_LEAD_LAST; lead++) begin
          merge_case(MERGE_FLOW + lane, lead, gap);
        end
      end
    end
    note($sformatf("%0d cases, %0d with C left listed", merge_cases, merge_hits));
    print_counts("ack_merge");
  endtask

  // Flow restart
  localparam int RESTART_ATTEMPTS = 200;
  localparam int RESTART_MAX_OTHERS = 5;
  localparam int RESTART_OTHER_BASE = 80;
  localparam int RESTART_BUSY_BASE = 120;
  localparam int RESTART_BUSY_FLOWS = 8;
  localparam int RESTART_REPLAY_BASE = 160;
  localparam int RESTART_REPLAY_FLOWS = 8;
  localparam int RESTART_REPLAY_LENGTH = 24;
  localparam int RESTART_TAIL_CYCLES = 12;
  localparam int RESTART_ACK_DELAY = 40;
  localparam int RESTART_FREE_LIMIT = 64;
  localparam int RESTART_DETAILS = 4;

  typedef struct {
    int others;
    int length;
    int other_length;
    int gap;
    int delay;
    int density;
    int unsigned planes;
  } restart_plan_t;

  bit requests_on;
  int request_flows[$];
  int restart_hits[3];
  int restart_tries[3];

  // Requests to the listed flows in turn, with the given number always queued
  task automatic keep_requests(input int waiting);
    int next;
    next = 0;
    while (requests_on) begin
      while (core_state == CORE_RUNNING && req_items.size() < waiting) begin
        push_req(request_flows[next % request_flows.size()],
                 request_flows[next % request_flows.size()] % 4, core_cycle + 1);
        next++;
      end
      @(core_tick);
    end
  endtask

  function automatic restart_plan_t restart_plan();
    restart_plan_t plan;
    int delays[3];
    int densities[4];
    delays = '{1, 1, 2};
    densities = '{40, 50, 60, 70};
    plan.others = $urandom_range(RESTART_MAX_OTHERS, 3);
    plan.length = $urandom_range(2, 1);
    plan.other_length = $urandom_range(4, 2);
    plan.gap = $urandom_range(10);
    plan.delay = delays[$urandom_range(2)];
    plan.density = densities[$urandom_range(3)];
    plan.planes = $urandom;
    return plan;
  endfunction

  function automatic int plan_plane(restart_plan_t plan, int flow, int k);
    return (flow + (plan.planes >> (2 * (k % 16)))) % 4;
  endfunction

  // Enqueue pins for the cycle ending at the next edge, raised only while
  // enq_ready is high so that the transfer is taken at that edge
  task automatic drive_enq(input bit valid, input int flow, input int plane, input logic [DESC_W-1:0] desc,
                           output bit driven);
    #(core_period_ns * 0.3);
    driven = valid && core_state == CORE_RUNNING && enq_ready === 1'b1;
    if (driven) begin
      push_enq_desc(flow, plane, desc, ORDER_NEVER);
      forced_enq_desc = desc;
      forced_enq_flow = FLOW_W'(flow);
      forced_enq_plane = PLANE_W'(plane);
    end
    forced_enq = driven;
    force enq_valid = forced_enq;
    force enq_desc = forced_enq_desc;
    force enq_flow = forced_enq_flow;
    force enq_plane = forced_enq_plane;
  endtask

  function automatic void release_enq();
    release enq_valid;
    release enq_desc;
    release enq_flow;
    release enq_plane;
    forced_enq = 1'b0;
  endfunction

  // The flow's entries are freed after those of the other flows, while
  // enqueues of other even flows fill the enqueue port. A few cycles after
  // the last handle the flow restarts at an unrelated PSN, and the ACK of
  // its second new entry must free both.
  task automatic restart_attempt(input int attempt, input int flow, input restart_plan_t plan,
                                 output bit hit);
    int busy[$];
    int seq;
    int next_busy;
    int restart_seq;
    longint t0;
    longint last_edge;
    longint restart_edge;
    longint second_edge;
    longint ack_edge;
    longint stop;
    logic [HANDLE_W-1:0] last_handle;
    logic [PSN_W-1:0] old_psn;
    logic [PSN_W-1:0] start_psn;
    bit driven;
    hit = 1'b0;

    // Lists of the flow and the other flows, and the busy flows' ACKs
    for (int k = 0; k < 4; k++) begin
      if (k < plan.length) begin
        old_psn = push_enq(flow, plan_plane(plan, flow, k), core_cycle + 1);
      end
      for (int i = 0; i < plan.others; i++) begin
        if (k < plan.other_length) begin
          void'(push_enq(RESTART_OTHER_BASE + 2 * i, plan_plane(plan, i, k + 4), core_cycle + 1));
        end
      end
    end
    for (int busy_flow = RESTART_BUSY_BASE; busy_flow < RESTART_BUSY_BASE + 2 * RESTART_BUSY_FLOWS;
         busy_flow += 2) begin
      if (sb.list_length(busy_flow) > 0) begin
        push_ack(busy_flow, next_psn[busy_flow] - 1'b1, core_cycle + 1);
      end
      busy.push_back(busy_flow);
    end
    wait_enqueued();
    for (int waited = 0; waited < 2000; waited++) begin
      int listed;
      listed = 0;
      for (int busy_flow = RESTART_BUSY_BASE; busy_flow < RESTART_BUSY_BASE + 2 * RESTART_BUSY_FLOWS;
           busy_flow += 2) begin
        listed += sb.list_length(busy_flow);
      end
      if (listed == 0 && ack_items.size() == 0 && !ack_shown) begin
        break;
      end
      @(core_tick);
    end
    wait_cycles(20);

    // ACKs at consecutive edges, the flow's last
    clear_logs();
    log_events = 1'b1;
    seq = sb.history_size(flow);
    last_handle = handle_of(flow, seq - 1);
    t0 = core_cycle + 2;
    for (int i = 0; i < plan.others; i++) begin
      push_ack(RESTART_OTHER_BASE + 2 * i, next_psn[RESTART_OTHER_BASE + 2 * i] - 1'b1, t0 + i);
    end
    push_ack(flow, old_psn, t0 + plan.others + plan.gap);

    // Busy enqueues, then the restart and its second entry
    start_psn = old_psn - 24'h400000 - PSN_W'(7919 * attempt);
    restart_seq = seq;
    last_edge = -1;
    restart_edge = -1;
    second_edge = -1;
    next_busy = 0;
    stop = ORDER_NEVER;
    while (core_cycle < stop) begin
      bit restart_now;
      bit second_now;
      bit busy_now;
      int busy_flow;
      restart_now = last_edge >= 0 && restart_edge < 0 && core_cycle + 1 >= last_edge + plan.delay;
      second_now = restart_edge >= 0 && second_edge < 0;
      busy_now = !restart_now && !second_now && $urandom_range(99) < plan.density;
      busy_flow = busy[next_busy % busy.size()];
      if (restart_now) begin
        drive_enq(1'b1, flow, plan_plane(plan, flow, 8), make_desc(start_psn), driven);
      end else if (second_now) begin
        drive_enq(1'b1, flow, plan_plane(plan, flow, 9), make_desc(start_psn + 1'b1), driven);
      end else begin
        drive_enq(busy_now, busy_flow, busy_flow % 4, make_desc(next_psn[busy_flow]), driven);
      end
      @(core_tick);
      if (driven && enq_log.size() == 0 || driven && enq_log[enq_log.size()-1] != core_cycle) begin
        fail($sformatf("restart attempt %0d: enqueue raised with enq_ready high not taken", attempt));
      end else if (driven && restart_now) begin
        restart_edge = core_cycle;
      end else if (driven && second_now) begin
        second_edge = core_cycle;
        stop = core_cycle + RESTART_TAIL_CYCLES;
      end else if (driven) begin
        next_psn[busy_flow]++;
        next_busy++;
      end
      if (last_edge < 0) begin
        last_edge = handle_left(last_handle);
      end
      if (last_edge < 0 && core_cycle - t0 > 1000) begin
        fail($sformatf("restart attempt %0d: flow %0d PSN %06h not freed", attempt, flow, old_psn));
        release_enq();
        hit = 1'b1;
        return;
      end
    end
    release_enq();
    next_psn[flow] = start_psn + 2'd2;

    // ACK of the second entry
    push_ack(flow, start_psn + 1'b1, second_edge + RESTART_ACK_DELAY);
    while (ack_items.size() > 0 || ack_shown) begin
      @(core_tick);
    end
    ack_edge = ack_log[ack_log.size()-1];
    wait_until(ack_edge + RESTART_FREE_LIMIT);
    restart_tries[plan.delay]++;
    if (restart_edge - last_edge != plan.delay) begin
      note($sformatf("restart attempt %0d: restart taken %0d cycles after the last handle, planned %0d",
                     attempt, restart_edge - last_edge, plan.delay));
    end
    if (handle_left(handle_of(flow, restart_seq)) < 0 || handle_left(handle_of(flow, restart_seq + 1)) < 0) begin
      hit = 1'b1;
      restart_hits[plan.delay]++;
      if (restart_hits.sum() <= RESTART_DETAILS) begin
        fail($sformatf("restart attempt %0d: flow %0d restarted at PSN %06h %0d cycles after its last handle (old PSN %06h, %0d other walks): entries %06h and %06h not freed %0d cycles after the ACK of %06h",
                       attempt, flow, start_psn, restart_edge - last_edge, old_psn, plan.others,
                       start_psn, start_psn + 1'b1, RESTART_FREE_LIMIT, start_psn + 1'b1));
      end
    end
  endtask

  task automatic run_restart();
    restart_plan_t plans[RESTART_ATTEMPTS];
    int flows[$];
    int hits;
    bit hit;
    watchdog_cycles = core_cycle + 150000;
    foreach (plans[i]) begin
      plans[i] = restart_plan();
    end
    start_bench();

    // Replays in the flows' lane, four requests always waiting
    for (int i = 0; i < RESTART_REPLAY_FLOWS; i++) begin
      request_flows.push_back(RESTART_REPLAY_BASE + 2 * i);
      for (int k = 0; k < RESTART_REPLAY_LENGTH; k++) begin
        void'(push_enq(RESTART_REPLAY_BASE + 2 * i, (RESTART_REPLAY_BASE + 2 * i) % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    requests_on = 1'b1;
    fork
      keep_requests(4);
    join_none

    // A flow that kept its old PSN holds its entries for good, so it is not used again
    for (int f = 2; f < NUM_FLOWS; f += 2) begin
      if (!(f >= RESTART_OTHER_BASE && f < RESTART_OTHER_BASE + 2 * RESTART_MAX_OTHERS)
          && !(f >= RESTART_BUSY_BASE && f < RESTART_BUSY_BASE + 2 * RESTART_BUSY_FLOWS)
          && !(f >= RESTART_REPLAY_BASE && f < RESTART_REPLAY_BASE + 2 * RESTART_REPLAY_FLOWS)) begin
        flows.push_back(f);
      end
    end
    for (int attempt = 0; attempt < RESTART_ATTEMPTS && flows.size() > 0; attempt++) begin
      int flow;
      flow = flows.pop_front();
      restart_attempt(attempt, flow, plans[attempt], hit);
      if (!hit) begin
        flows.push_back(flow);
      end
    end
    requests_on = 1'b0;
    hits = restart_hits.sum();
    note($sformatf("%0d of %0d restarts kept the old recorded PSN, 1 cycle after the last handle %0d of %0d, 2 cycles after %0d of %0d",
                   hits, restart_tries.sum(), restart_hits[1], restart_tries[1], restart_hits[2],
                   restart_tries[2]));
    if (hits > RESTART_DETAILS) begin
      fail($sformatf("%0d more restarts kept the old recorded PSN", hits - RESTART_DETAILS));
    end
    wait_cycles(2);
    print_counts("restart");
  endtask

  // Reset edge
  bit edge_check_on;
  int edge_low;
  int edge_checks;
  int edge_transfers;

  // Readies at the third edge after the pin falls, where the core flops reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      edge_low++;
    end else begin
      edge_low = 0;
    end
    if (edge_check_on && (edge_low == 1 || edge_low == 2)) begin
      edge_transfers += int'(enq_valid && enq_ready) + int'(ack_valid && ack_ready)
                        + int'(retx_req_valid && retx_req_ready) + int'(retx_valid && retx_ready)
                        + int'(free_valid && free_ready);
    end
    if (edge_check_on && edge_low == 3) begin
      edge_checks++;
      if (enq_ready !== 1'b0 || ack_ready !== 1'b0 || retx_req_ready !== 1'b0) begin
        fail($sformatf("ready high at the third edge after core_rst_n fell, where the core resets: enq_ready %b, ack_ready %b, retx_req_ready %b",
                       enq_ready, ack_ready, retx_req_ready));
      end
    end
  end

  // Pin falls at a fraction of a period after an edge and stays low for the given time
  task automatic core_reset_at(input real phase, input real periods);
    @(core_tick);
    #(core_period_ns * phase);
    core_rst_n = 1'b0;
    #(core_period_ns * periods);
    core_rst_n = 1'b1;
  endtask

  task automatic run_reset_edge();
    real phases[5];
    int rounds;
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    phases = '{0.05, 0.3, 0.5, 0.7, 0.95};
    traffic_setup(0, 31, 95, 60, 50, 24);
    retx_ready_pct = 90;
    free_ready_pct = 90;
    edge_check_on = 1'b1;
    edge_checks = 0;
    edge_transfers = 0;
    rounds = 0;
    for (int length = 8; length <= 12; length += 2) begin
      for (int p = 0; p < 5; p++) begin
        fork
          traffic_run(700);
        join_none
        wait_cycles(250 + 7 * p);
        core_reset_at(phases[p], length + 0.1 * p);
        rounds++;
        wait_core_ready();
        while (traffic_on) begin
          @(core_tick);
        end
      end
    end
    edge_check_on = 1'b0;
    note($sformatf("%0d resets, %0d transfers on the two edges after the pin fell", edge_checks,
                   edge_transfers));
    if (edge_checks != rounds) begin
      fail($sformatf("readies checked at %0d of %0d resets", edge_checks, rounds));
    end
    wait_quiet(4000, "reset_edge");
    print_counts("reset_edge");
  endtask

  // Rate
  localparam int RATE_FLOWS = 8;
  localparam int RATE_REPLAY_LENGTH = 96;
  localparam int RATE_FREE_LENGTH = 64;
  localparam int RATE_TRANSFERS = 4096;
  localparam int RATE_LIMIT = 4128;
  localparam int RATE_ACK_PERIOD = 64;

  // Newest PSN of the flow enqueued at least ENQ_ACK_SLACK cycles before the cycle, else -1
  function automatic int newest_ackable(int flow, longint cycle);
    for (int k = sb.history_size(flow) - 1; k >= sb.ack_next(flow); k--) begin
      if (sb.enq_cycle_of(flow, k) + ENQ_ACK_SLACK <= cycle) begin
        return k;
      end
    end
    return -1;
  endfunction

  // 4,096 enqueues to the free flows in turn, one a cycle, while each free
  // flow is ACKed every 64 cycles and the replay flows are requested in turn.
  // A free flow's packets go on plane (flow mod 4), or with spread set on
  // planes 0 to 3 in turn. Free flow i is ACKed at cycle 8i, or ack_lead
  // cycles earlier, and every 64 cycles after that.
  task automatic rate_phase(input string label, input int free_flows[RATE_FLOWS],
                            input int replay_flows[RATE_FLOWS], input bit spread = 1'b0,
                            input bit replay_by_flow = 1'b0, input int ack_lead = 0);
    longint start;
    longint enq_done;
    longint free_done;
    longint retx_done;
    longint max_live;
    int next_request;
    // Replay lists filled in turn over the flows put each list in one bank;
    // filled one flow after another, the bank turn spreads each list over
    // every bank
    if (replay_by_flow) begin
      for (int i = 0; i < RATE_FLOWS; i++) begin
        for (int k = 0; k < RATE_REPLAY_LENGTH; k++) begin
          void'(push_enq(replay_flows[i], replay_flows[i] % 4, core_cycle + 1));
        end
      end
    end else begin
      for (int k = 0; k < RATE_REPLAY_LENGTH; k++) begin
        for (int i = 0; i < RATE_FLOWS; i++) begin
          void'(push_enq(replay_flows[i], replay_flows[i] % 4, core_cycle + 1));
        end
      end
    end
    for (int k = 0; k < RATE_FREE_LENGTH; k++) begin
      for (int i = 0; i < RATE_FLOWS; i++) begin
        void'(push_enq(free_flows[i], spread ? k % 4 : free_flows[i] % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(50);

    start = core_cycle + 2;
    for (int k = 0; k < RATE_TRANSFERS; k++) begin
      int flow;
      flow = free_flows[k % RATE_FLOWS];
      void'(push_enq(flow, spread ? (RATE_FREE_LENGTH + k / RATE_FLOWS) % 4 : flow % 4, start + k));
    end
    enq_done = 0;
    free_done = 0;
    retx_done = 0;
    max_live = 0;
    next_request = 0;
    forever begin
      @(core_tick);
      if (core_cycle == start - 1) begin
        clear_counts();
      end

      // Figures of the edge just taken
      if (core_cycle >= start) begin
        if (enq_done == 0 && enq_grants == RATE_TRANSFERS) enq_done = core_cycle;
        if (free_done == 0 && free_grants == RATE_TRANSFERS) free_done = core_cycle;
        if (retx_done == 0 && retx_grants == RATE_TRANSFERS) retx_done = core_cycle;
        if (sb.live_count > max_live) max_live = sb.live_count;
      end
      if (enq_done > 0 && free_done > 0 && retx_done > 0) begin
        break;
      end
      if (core_cycle - start > 3 * RATE_TRANSFERS) begin
        fail($sformatf("rate %s: streams not done after %0d cycles: %0d enqueues, %0d frees, %0d beats",
                       label, 3 * RATE_TRANSFERS, enq_grants, free_grants, retx_grants));
        break;
      end

      // Stimulus for the next edge
      for (int i = 0; i < RATE_FLOWS; i++) begin
        if (free_done == 0 && (core_cycle + 1 - start + ack_lead) % RATE_ACK_PERIOD == 8 * i) begin
          int newest;
          newest = newest_ackable(free_flows[i], core_cycle + 1);
          if (newest >= 0) begin
            push_ack(free_flows[i], sb.psn_of(free_flows[i], newest), core_cycle + 1);
          end
        end
      end
      while (retx_done == 0 && req_items.size() < 2) begin
        push_req(replay_flows[next_request % RATE_FLOWS], replay_flows[next_request % RATE_FLOWS] % 4,
                 core_cycle + 1);
        next_request++;
      end
    end

    note($sformatf("rate %s: 4096th enqueue at cycle %0d, handle at %0d, beat at %0d, enq_ready low on %0d cycles, at most %0d entries live",
                   label, enq_done - start + 1, free_done - start + 1, retx_done - start + 1, enq_lost,
                   max_live));
    $display("FIGURE rate_%s_enq_cycles %0d", label, enq_done - start + 1);
    $display("FIGURE rate_%s_free_cycles %0d", label, free_done - start + 1);
    $display("FIGURE rate_%s_retx_cycles %0d", label, retx_done - start + 1);
    if (enq_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("rate %s: 4096th enqueue taken at cycle %0d, limit %0d (enq_ready low on %0d cycles)",
                     label, enq_done - start + 1, RATE_LIMIT, enq_lost));
    end
    if (free_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("rate %s: 4096th handle left at cycle %0d, limit %0d", label,
                     free_done - start + 1, RATE_LIMIT));
    end
    if (retx_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("rate %s: 4096th retransmit beat left at cycle %0d, limit %0d", label,
                     retx_done - start + 1, RATE_LIMIT));
    end
    print_counts({"rate ", label});
    wait_quiet(4000, {"rate ", label});
  endtask

  // One-lane flows put every enqueue and free in table lane 0 and every
  // replay in lane 1; balanced flows give each side four flows of each parity
  task automatic run_rate(input bit one_lane, input bit balanced);
    int free_flows[RATE_FLOWS];
    int replay_flows[RATE_FLOWS];
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    if (one_lane) begin
      for (int i = 0; i < RATE_FLOWS; i++) begin
        free_flows[i] = 2 * i;
        replay_flows[i] = 2 * i + 1;
      end
      rate_phase("lane", free_flows, replay_flows);
    end
    if (one_lane && balanced) begin
      core_reset_pulse(8);
      wait_core_ready();
    end
    if (balanced) begin
      for (int i = 0; i < RATE_FLOWS; i++) begin
        free_flows[i] = i;
        replay_flows[i] = RATE_FLOWS + i;
      end
      rate_phase("balanced", free_flows, replay_flows);
    end
  endtask

  // Retransmit order
  localparam int ORDER_FLOW_BASE = 64;
  localparam int ORDER_THIRD_EARLY = 5;
  localparam int ORDER_THIRD_LATE = 1;
  localparam int ORDER_FOURTH_EARLY = 4;
  localparam int ORDER_FOURTH_LATE = 12;
  localparam int ORDER_LIMIT = 3000;

  int order_cases;
  int order_meets;
  int order_broken;

  // Entries for the walk that the requests meet: the plane-0 list that a
  // request replays, or entries on planes 0 and 2 that one ACK frees
  task automatic order_fill(input int flow, input bit free_walk, input int length);
    for (int k = 0; k < length; k++) begin
      void'(push_enq(flow, free_walk && k % 2 == 0 ? 2 : 0, core_cycle + 1));
    end
    wait_enqueued();
    wait_cycles(ENQ_ACK_SLACK + 1);
  endtask

  task automatic order_settle(input int flow, input string what);
    int waited;
    waited = 0;
    while (!(stimulus_done() && sb.open_replays() == 0 && sb.pending_frees() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > ORDER_LIMIT) begin
        fail($sformatf("%s: flow %0d not quiet after %0d cycles", what, flow, ORDER_LIMIT));
        sb.check_quiet();
        flush_stimulus();
        return;
      end
    end
    wait_cycles(5);
  endtask

  // Cycles from the walk's request or ACK to its last beat or handle, with
  // nothing else of the flow under way
  task automatic order_walk_length(input int flow, input bit free_walk, input int length,
                                   output int cycles);
    order_fill(flow, free_walk, length);
    clear_logs();
    log_events = 1'b1;
    if (free_walk) begin
      push_ack(flow, next_psn[flow] - 1'b1, core_cycle + 1);
    end else begin
      push_req(flow, 0, core_cycle + 1);
    end
    order_settle(flow, "walk alone");
    cycles = -1;
    if (free_walk && ack_log.size() == 1 && free_log.size() == length) begin
      cycles = int'(free_log[$].at - ack_log[0]);
    end else if (!free_walk && req_log.size() == 1 && beat_log.size() == length) begin
      cycles = int'(beat_log[$].at - req_log[0]);
    end
    log_events = 1'b0;
  endtask

  // True when the last request was taken while an older one had no beat and
  // no replay of the flow was at the port
  function automatic bit last_met_waiting();
    int started;
    bit replaying;
    started = 0;
    replaying = 1'b0;
    foreach (beat_log[i]) begin
      if (beat_log[i].at > req_log[$]) begin
        break;
      end
      if (!replaying) begin
        started++;
      end
      replaying = !beat_log[i].last;
    end
    return !replaying && started < req_log.size() - 1;
  endfunction

  // The walk from cycle 0, a request on an empty list at cycle 2 that it
  // holds back, and two more requests of the flow at the cycles given
  task automatic order_case(input int flow, input bit free_walk, input int length, input int third,
                            input int fourth);
    longint start;
    int errors;
    if (free_walk) begin
      order_fill(flow, free_walk, length);
    end
    clear_logs();
    log_events = 1'b1;
    errors = sb.errors;
    start = core_cycle + 1;
    if (free_walk) begin
      push_ack(flow, next_psn[flow] - 1'b1, start);
      push_req(flow, 1, start + 2);
      push_req(flow, 3, start + third);
      push_req(flow, 0, start + fourth);
    end else begin
      push_req(flow, 0, start);
      push_req(flow, 1, start + 2);
      push_req(flow, 2, start + third);
      push_req(flow, 3, start + fourth);
    end
    order_settle(flow, $sformatf("requests at cycles 2, %0d and %0d", third, fourth));
    order_cases++;
    if (req_log.size() > 0 && last_met_waiting()) begin
      order_meets++;
    end
    if (sb.errors != errors) begin
      order_broken++;
    end
    log_events = 1'b0;
  endtask

  // The third request comes around the end of the walk and the fourth a few
  // cycles later, where it can meet the third still waiting just after the
  // second's empty replay has ended. That window is a cycle or two wide, so
  // the sweep is placed from the walk's own length, measured first.
  task automatic order_sweep(input int flow, input bit free_walk, input int length);
    int cycles;
    int first;
    string what;
    what = $sformatf("%s of %0d entries", free_walk ? "free walk" : "replay", length);
    order_walk_length(flow, free_walk, length, cycles);
    if (cycles < 0) begin
      fail($sformatf("%s: walk alone not measured", what));
      return;
    end
    note($sformatf("%s lasts %0d cycles", what, cycles));
    first = cycles > ORDER_THIRD_EARLY + 2 ? cycles - ORDER_THIRD_EARLY : 3;
    for (int third = first; third <= cycles + ORDER_THIRD_LATE; third++) begin
      for (int fourth = cycles + ORDER_FOURTH_EARLY; fourth <= cycles + ORDER_FOURTH_LATE; fourth++) begin
        order_case(flow, free_walk, length, third, fourth);
      end
    end
  endtask

  task automatic run_retx_order();
    int lengths[3];
    watchdog_cycles = core_cycle + 100000;
    start_bench();
    lengths = '{4, 12, 20};
    order_cases = 0;
    order_meets = 0;
    order_broken = 0;
    foreach (lengths[i]) begin
      order_sweep(ORDER_FLOW_BASE + i, 1'b0, lengths[i]);
      order_sweep(ORDER_FLOW_BASE + 3 + i, 1'b1, lengths[i]);
    end
    note($sformatf("%0d cases, %0d with the last request taken between replays while an older one waited, %0d with model errors",
                   order_cases, order_meets, order_broken));
    if (order_meets == 0) begin
      fail("no request was taken between replays while an older one of its flow waited");
    end
    print_counts("retx_order");
  endtask
