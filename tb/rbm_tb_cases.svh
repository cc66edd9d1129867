// Directed cases of rbm_tb

  // Shared tasks
  task automatic wait_enqueued();
    int waited;
    waited = 0;
    while (enq_items.size() > 0) begin
      @(core_tick);
      waited++;
      if (waited > 6000) begin
        fail("enqueues not taken after 6000 cycles");
        flush_stimulus();
        return;
      end
    end
  endtask

  task automatic fill_list(input int flow, input int plane, input int count);
    for (int i = 0; i < count; i++) begin
      void'(push_enq(flow, plane, core_cycle + 1));
    end
    wait_enqueued();
  endtask

  function automatic int beats_of(int flow, output int empties, output int lasts);
    int count;
    count = 0;
    empties = 0;
    lasts = 0;
    foreach (beat_log[i]) begin
      if (beat_log[i].flow == flow) begin
        if (beat_log[i].empty) begin
          empties++;
        end else begin
          count++;
        end
        if (beat_log[i].last) begin
          lasts++;
        end
      end
    end
    return count;
  endfunction

  // One request on a quiet block: the whole list, first beat within the latency limit
  task automatic replay_check(input int flow, input int plane, input int expected,
                              input int latency_limit, input string what);
    int count;
    int empties;
    int lasts;
    int waited;
    clear_logs();
    log_events = 1'b1;
    push_req(flow, plane, core_cycle + 1);
    waited = 0;
    do begin
      @(core_tick);
      waited++;
      count = beats_of(flow, empties, lasts);
    end while (lasts == 0 && waited < 3000);
    if (lasts == 0) begin
      fail($sformatf("%s: replay of (%0d,%0d) never ended", what, flow, plane));
      return;
    end
    if (expected == 0 && (count != 0 || empties != 1)) begin
      fail($sformatf("%s: empty list (%0d,%0d) gave %0d beats and %0d empty beats", what, flow, plane,
                     count, empties));
    end
    if (expected > 0 && (count != expected || empties != 0)) begin
      fail($sformatf("%s: list (%0d,%0d) gave %0d beats, expected %0d", what, flow, plane, count,
                     expected));
    end
    if (latency_limit > 0 && req_log.size() > 0 && beat_log.size() > 0
        && beat_log[0].at - req_log[0] > latency_limit) begin
      fail($sformatf("%s: first beat of (%0d,%0d) %0d cycles after the request, limit %0d", what, flow,
                     plane, beat_log[0].at - req_log[0], latency_limit));
    end
  endtask

  // List lengths and flow of the enqueues against a replay's end
  localparam int APPEND_FLOW = 86;
  localparam int APPEND_LENGTHS[6] = '{1, 2, 3, 4, 6, 8};

  // Retransmit: latency, empty lists, interleaving, stalls against frees
  task automatic run_retx();
    int count;
    int empties;
    int lasts;
    logic [HANDLE_W-1:0] stalled_handles[$];
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // First beat within 7 cycles, on a list and on an empty list
    fill_list(3, 1, 5);
    wait_cycles(20);
    replay_check(3, 1, 5, 7, "latency");
    replay_check(3, 2, 0, 7, "empty latency");
    replay_check(250, 0, 0, 7, "never used flow");

    // Two requests of one list and of one flow, back to back
    fill_list(9, 0, 6);
    fill_list(9, 3, 4);
    wait_cycles(20);
    clear_logs();
    push_req(9, 0, core_cycle + 1);
    push_req(9, 0, core_cycle + 1);
    push_req(9, 3, core_cycle + 1);
    wait_quiet(3000, "same-flow requests");
    count = beats_of(9, empties, lasts);
    if (count != 16 || lasts != 3) begin
      fail($sformatf("three replays of flow 9 gave %0d beats and %0d last beats, expected 16 and 3",
                     count, lasts));
    end

    // Ten lists replayed at once, eight queued at most
    for (int l = 0; l < 10; l++) begin
      for (int k = 0; k < 10; k++) begin
        void'(push_enq(40 + l, l % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(20);
    for (int l = 0; l < 10; l++) begin
      push_req(40 + l, l % 4, core_cycle + 1);
    end
    wait_quiet(3000, "ten replays");
    retx_ready_pct = 40;
    for (int l = 0; l < 10; l++) begin
      push_req(40 + l, l % 4, core_cycle + 1);
      push_req(40 + l, (l + 1) % 4, core_cycle + 1);
    end
    wait_quiet(6000, "ten replays with stalls");
    retx_ready_pct = 100;

    // Stall mid-replay while an ACK frees part of the list, other flows enqueue every cycle
    for (int round = 0; round < 4; round++) begin
      int flow;
      flow = 5 + round;
      fill_list(flow, 0, 12);
      wait_cycles(20);
      for (int k = 0; k < 300; k++) begin
        void'(push_enq(100 + k % 32, k % 4, core_cycle + 1 + k));
      end
      clear_logs();
      push_req(flow, 0, core_cycle + 1);
      while (beat_log.size() < 2 + round) begin
        @(core_tick);
      end
      retx_hold = 1'b1;
      push_ack(flow, sb.psn_of(flow, sb.ack_next(flow) + 5 + 2 * round), core_cycle + 1);
      wait_cycles(150);
      foreach (free_log[i]) begin
        if (free_log[i].at > beat_log[0].at && sb.history_size(flow) > 0) begin
          for (int k = 0; k < sb.history_size(flow); k++) begin
            if (sb.history[flow][k].handle == free_log[i].handle) begin
              fail($sformatf("handle of flow %0d freed at cycle %0d while its replay is stalled",
                             flow, free_log[i].at));
            end
          end
        end
      end
      retx_hold = 1'b0;
      wait_quiet(3000, "stall against a free");
      count = beats_of(flow, empties, lasts);
      if (count != 12) begin
        fail($sformatf("stalled replay of (%0d,0) gave %0d beats, expected the 12 entries at its start",
                       flow, count));
      end
    end

    // A covering ACK waits while retx_ready is low, requests at distances 0 to 3
    for (int distance = 0; distance < 4; distance++) begin
      int flow;
      flow = 20 + distance;
      fill_list(flow, 2, 8);
      wait_cycles(20);
      retx_hold = 1'b1;
      push_req(flow, 2, core_cycle + 1);
      push_ack(flow, sb.psn_of(flow, sb.ack_next(flow) + 7), core_cycle + 1 + distance);
      wait_cycles(200);
      retx_hold = 1'b0;
      wait_quiet(3000, "covering ACK against a held replay");
      fill_list(flow, 2, 8);
      wait_cycles(20);
      push_ack(flow, sb.psn_of(flow, sb.ack_next(flow) + 7), core_cycle + 1 + distance);
      push_req(flow, 2, core_cycle + 1);
      wait_quiet(3000, "covering ACK before a replay");
    end

    // Enqueue and request of one list at distances around the 16-cycle limit
    for (int distance = -20; distance <= 4; distance += 3) begin
      int flow;
      flow = 30 + (distance + 20) / 3;
      fill_list(flow, 1, 3);
      void'(push_enq(flow, 1, core_cycle + 30));
      push_req(flow, 1, core_cycle + 30 - distance);
      wait_quiet(3000, "enqueue against a request");
    end

    // Enqueue of the replayed list at every offset around the walk's end.
    // The enqueue links behind the old tail while the walk runs, and the walk
    // must stop at that tail, which only the table's append note names once
    // the new link word is readable.
    foreach (APPEND_LENGTHS[i]) begin
      int length;
      int plane;
      length = APPEND_LENGTHS[i];
      plane = length % 4;
      for (int offset = -3; offset <= 2 * length + 10; offset++) begin
        fill_list(APPEND_FLOW, plane, length);
        wait_cycles(4);
        push_req(APPEND_FLOW, plane, core_cycle + 4);
        void'(push_enq(APPEND_FLOW, plane, core_cycle + 4 + offset));
        wait_quiet(1000, $sformatf("enqueue %0d cycles after a request for %0d entries", offset,
                                   length));
        push_ack(APPEND_FLOW, sb.last_psn(APPEND_FLOW), core_cycle + 1);
        wait_quiet(1000, "list freed after an enqueue against its replay");
      end
    end

    // Long stalls with random ready
    traffic_setup(60, 75, 60, 20, 60, 30);
    retx_ready_pct = 10;
    free_ready_pct = 50;
    traffic_run(3000);
    drain_all("retx");
    print_counts("retx");
  endtask

  // Same-flow races: ACK against enqueue, operation distances, ACK pairs, shared table rows
  task automatic run_races();
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // One-entry list emptied by an ACK while an enqueue lands, offsets -6 to +6
    for (int repeat_plane = 0; repeat_plane < 2; repeat_plane++) begin
      for (int offset = -6; offset <= 6; offset++) begin
        int flow;
        int plane;
        longint t0;
        logic [PSN_W-1:0] first;
        flow = 60 + offset + 6 + 13 * repeat_plane;
        plane = (offset + 8) % 4;
        first = push_enq(flow, plane, core_cycle + 1);
        wait_enqueued();
        wait_cycles(20);
        clear_logs();
        log_events = 1'b1;
        t0 = core_cycle + 10;
        push_ack(flow, first, t0);
        void'(push_enq(flow, repeat_plane == 0 ? plane : (plane + 1) % 4, t0 + offset));
        wait_cycles(30);
        if (ack_log.size() != 1 || enq_log.size() != 1 || enq_log[0] - ack_log[0] != offset) begin
          note($sformatf("offset %0d landed as %0d", offset,
                         (ack_log.size() > 0 && enq_log.size() > 0) ? enq_log[0] - ack_log[0] : 99));
        end
        replay_check(flow, repeat_plane == 0 ? plane : (plane + 1) % 4, 1, 0, "ACK against enqueue");
        replay_check(flow, plane, repeat_plane == 0 ? 1 : 0, 0, "ACK against enqueue, old list");
        wait_cycles(20);
        push_ack(flow, next_psn[flow] - 1'b1, core_cycle + 1);
        wait_quiet(2000, "ACK against enqueue");
      end
    end

    // Same-flow operations at distances 1 to 3 with bubbles
    for (int distance = 1; distance <= 3; distance++) begin
      int flow;
      longint t0;
      flow = 90 + distance;
      t0 = core_cycle + 2;
      for (int k = 0; k < 12; k++) begin
        void'(push_enq(flow, (k / 2 + k % 3) % 4, t0 + distance * k));
      end
      wait_enqueued();
      wait_cycles(20);
      t0 = core_cycle + 2;
      for (int k = 0; k < 6; k++) begin
        push_ack(flow, sb.psn_of(flow, sb.ack_next(flow) + k), t0 + 2 * distance * k);
        void'(push_enq(flow, k % 4, t0 + 2 * distance * k + distance));
      end
      wait_enqueued();
      wait_cycles(20);
      for (int q = 0; q < 4; q++) begin
        push_req(flow, q, core_cycle + 1 + distance * q);
      end
      wait_quiet(2000, "same-flow distances");
    end

    // Two ACKs of one flow 1 to 8 cycles apart
    fill_list(120, 0, 10);
    fill_list(120, 1, 10);
    fill_list(120, 2, 10);
    fill_list(120, 3, 10);
    wait_cycles(20);
    for (int gap = 1; gap <= 8; gap++) begin
      longint t0;
      int next;
      t0 = core_cycle + 2;
      next = sb.ack_next(120);
      push_ack(120, sb.psn_of(120, next + 1), t0);
      push_ack(120, sb.psn_of(120, next + (gap % 2 == 0 ? 3 : 0)), t0 + gap);
      wait_quiet(2000, "ACK pair");
    end

    // Flows sharing a PSN table row, ACKed and enqueued in the same cycles
    for (int pair = 0; pair < 4; pair++) begin
      fill_list(130 + 2 * pair, pair, 4);
      fill_list(131 + 2 * pair, pair, 4);
    end
    wait_cycles(20);
    for (int pair = 0; pair < 4; pair++) begin
      push_ack(130 + 2 * pair, next_psn[130 + 2 * pair] - 2'd2, core_cycle + 1 + pair);
      push_ack(131 + 2 * pair, next_psn[131 + 2 * pair] - 2'd1, core_cycle + 1 + pair);
      void'(push_enq(130 + 2 * pair, 3, core_cycle + 1 + pair));
      void'(push_enq(131 + 2 * pair, 3, core_cycle + 1 + pair));
    end
    wait_quiet(2000, "shared table rows");

    // Random traffic on four flows for dense collisions
    traffic_setup(140, 143, 80, 40, 20, 24);
    traffic_run(4000);
    drain_all("races");
    print_counts("races");
  endtask

  localparam int LINK_FLOW = 240;
  localparam int LINK_LIST_LENGTH = 5;

  // Boundary rules: full buffer, recycled entries, links across banks, same-entry maintenance
  task automatic run_boundary();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] pattern;
    logic [PSN_W-1:0] first_psn[128];
    int waited;
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // Link words of a list through MEM_CTRL. The first entry handed out
    // after a reset is row 0 of bank 0, and each link word names the next.
    begin : link_words
      logic [DESC_W-1:0] descs[LINK_LIST_LENGTH];
      logic [11:0] entry;
      for (int k = 0; k < LINK_LIST_LENGTH; k++) begin
        descs[k] = make_desc(next_psn[LINK_FLOW]);
        next_psn[LINK_FLOW] = next_psn[LINK_FLOW] + 1'b1;
        push_enq_desc(LINK_FLOW, 1, descs[k], core_cycle + 1);
      end
      wait_enqueued();
      wait_cycles(20);
      entry = 12'h000;
      for (int k = 0; k < LINK_LIST_LENGTH; k++) begin
        mem_read(entry, 1'b0, word);
        if (word !== descs[k]) begin
          fail($sformatf("entry %0d of list (%0d,1) at %03h holds %016h, expected %016h", k,
                         LINK_FLOW, entry, word, descs[k]));
          break;
        end
        mem_read(entry, 1'b1, word);
        if (k < LINK_LIST_LENGTH - 1) begin
          if (word[30] !== 1'b1 || word[27:12] !== descs[k + 1][15:0]) begin
            fail($sformatf("link word of entry %0d of list (%0d,1) at %03h reads %08h, expected bit 30 set and PSN bits %04h",
                           k, LINK_FLOW, entry, word[31:0], descs[k + 1][15:0]));
          end
        end else if (word[30] !== 1'b0) begin
          fail($sformatf("link word of the last entry of list (%0d,1) at %03h reads %08h with bit 30 set",
                         LINK_FLOW, entry, word[31:0]));
        end
        entry = word[11:0];
      end
      mem_read(12'h7FF, 1'b1, word);
      if (word[30] !== 1'b0) begin
        fail($sformatf("link word of the free entry 7FF reads %08h with bit 30 set", word[31:0]));
      end
      push_ack(LINK_FLOW, sb.last_psn(LINK_FLOW), core_cycle + 1);
      wait_quiet(1000, "list of the link words freed");
      wait_cycles(40);
    end

    // Fill every entry with ones in the unread bits
    for (int f = 0; f < 128; f++) begin
      first_psn[f] = PSN_W'(24'hF00000 + f * 16);
      next_psn[f] = first_psn[f];
    end
    for (int k = 0; k < CAPACITY; k++) begin
      int flow;
      flow = k % 128;
      push_enq_desc(flow, (k / 128) % 4, {24'hFFFFFF, HANDLE_W'(16'h8000 + k), next_psn[flow]},
                    core_cycle + 1);
      next_psn[flow] = next_psn[flow] + 1'b1;
    end
    wait_enqueued();
    if (sb.live_count != CAPACITY) begin
      fail($sformatf("%0d entries live after the fill, expected %0d", sb.live_count, CAPACITY));
    end

    // A full buffer refuses, and a free makes room only from the next cycle
    void'(push_enq(200, 0, core_cycle + 1));
    wait_cycles(60);
    if (enq_items.size() != 1) begin
      fail("enqueue taken by a full buffer");
    end
    ahb_read(REG_FREE_ENTRIES, data);
    if (data !== 0) begin
      fail($sformatf("FREE_ENTRIES reads %0d with the buffer full", data));
    end
    for (int round = 0; round < 3; round++) begin
      clear_logs();
      log_events = 1'b1;
      push_ack(round, first_psn[round], core_cycle + 1);
      waited = 0;
      while (enq_log.size() == 0 && waited < 500) begin
        @(core_tick);
        waited++;
      end
      if (enq_log.size() == 0 || free_log.size() == 0) begin
        fail("no enqueue taken after a free at a full buffer");
      end else if (enq_log[0] <= free_log[0].at) begin
        fail($sformatf("full buffer took an enqueue at cycle %0d, the handle left at cycle %0d",
                       enq_log[0], free_log[0].at));
      end
      if (round < 2) begin
        void'(push_enq(201 + round, 0, core_cycle + 1));
        wait_cycles(40);
      end
    end
    replay_check(5, 0, 4, 0, "full buffer list");
    replay_check(127, 3, 4, 0, "full buffer list");

    // Free everything, then recycle every entry with the complement pattern
    wait_cycles(20);
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (sb.unacked_count(f) > 0) begin
        push_ack(f, sb.last_psn(f), core_cycle + 1);
      end
    end
    wait_quiet(6000, "freeing the full buffer");
    wait_cycles(20);
    for (int f = 0; f < 128; f++) begin
      next_psn[f] = ~(first_psn[f] + PSN_W'(15));
    end
    for (int k = 0; k < CAPACITY - 16; k++) begin
      int flow;
      flow = k % 128;
      push_enq_desc(flow, (k / 128) % 4, {24'h000000, HANDLE_W'(16'h7FFF - k), next_psn[flow]},
                    core_cycle + 1);
      next_psn[flow] = next_psn[flow] + 1'b1;
    end
    wait_enqueued();
    wait_cycles(20);
    for (int f = 0; f < 128; f += 2) begin
      for (int q = 0; q < 4; q++) begin
        push_req(f, q, core_cycle + 1);
      end
    end
    wait_quiet(8000, "replay of recycled entries");
    wait_cycles(20);
    for (int f = 0; f < 128; f++) begin
      if (sb.unacked_count(f) > 0) begin
        push_ack(f, sb.last_psn(f), core_cycle + 1);
      end
    end
    wait_quiet(6000, "freeing recycled entries");

    // One long list over every bank
    fill_list(250, 3, 40);
    wait_cycles(20);
    replay_check(250, 3, 40, 0, "list over every bank");

    // Same entry written and read back through MEM_CTRL, then its complement
    wait_quiet(2000, "before maintenance");
    for (int e = 0; e < 3; e++) begin
      logic [11:0] entry;
      entry = e == 0 ? 12'h123 : (e == 1 ? 12'h7FF : 12'h000);
      pattern = {$urandom, $urandom};
      mem_write(entry, 1'b0, pattern);
      mem_read(entry, 1'b0, word);
      if (word !== pattern) begin
        fail($sformatf("entry %03h descriptor reads %016h after writing %016h", entry, word, pattern));
      end
      mem_write(entry, 1'b0, ~pattern);
      mem_read(entry, 1'b0, word);
      if (word !== ~pattern) begin
        fail($sformatf("entry %03h descriptor reads %016h after writing the complement %016h", entry,
                       word, ~pattern));
      end
      mem_read(entry, 1'b1, word);
      if (word[63:32] !== 32'd0) begin
        fail($sformatf("link word of entry %03h reads %08h in its high half", entry, word[63:32]));
      end
    end
    drain_all("boundary");
    print_counts("boundary");
  endtask

  // Fill: a fresh buffer takes exactly CAPACITY enqueues and refuses the
  // next, every entry is handed out once, and a full buffer is refilled
  // group by group while the group's entries are freed and replayed.
  // Enqueue k of the fill goes to group k mod 8. The allocator of the planned
  // eight banks hands fresh entries out bank by bank, so a group's entries
  // then share a bank, and the entries that its frees return are the only
  // ones the waiting enqueues can get: the freed bank takes every enqueue
  // write while free and replay read it. That is a choice of stimulus only;
  // every check is on the ports and registers.
  localparam int FILL_GROUPS = 8;
  localparam int FILL_FLOWS = 16;

  // Wait until every queued ACK and request has gone and their frees and replays are over
  task automatic wait_acks_and_replays(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(ack_items.size() == 0 && req_items.size() == 0 && sb.pending_frees() == 0
             && sb.open_replays() == 0)) begin
      @(core_tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: frees and replays not over after %0d cycles (%0d ACKs, %0d requests queued, %0d frees pending, %0d replays open)",
                       what, limit, ack_items.size(), req_items.size(), sb.pending_frees(),
                       sb.open_replays()));
        return;
      end
    end
  endtask

  // Flow of a live or freed handle among the flows lo to hi, else -1
  function automatic int flow_of_handle(logic [HANDLE_W-1:0] handle, int lo, int hi);
    for (int f = lo; f <= hi; f++) begin
      for (int k = 0; k < sb.history_size(f); k++) begin
        if (sb.history[f][k].handle == handle) begin
          return f;
        end
      end
    end
    return -1;
  endfunction

  // Cycles from the first logged ACK to the first handle of its flow
  function automatic int first_handle_after_ack(int flow);
    if (ack_log.size() == 0) begin
      return -1;
    end
    foreach (free_log[i]) begin
      if (flow_of_handle(free_log[i].handle, flow, flow) == flow) begin
        return int'(free_log[i].at - ack_log[0]);
      end
    end
    return -1;
  endfunction

  // Enqueues to flows 32 to 63 until the buffer is full again
  task automatic refill_buffer(input string what);
    int missing;
    missing = CAPACITY - int'(sb.live_count);
    for (int k = 0; k < missing; k++) begin
      void'(push_enq(32 + k % 32, (k / 32) % 4, core_cycle + 1));
    end
    wait_enqueued();
    wait_cycles(20);
    if (sb.live_count != CAPACITY) begin
      fail($sformatf("%s: %0d entries live, expected %0d", what, sb.live_count, CAPACITY));
    end
  endtask

  // Turn between free and retransmit at one bank, on the full buffer that
  // the fill run leaves, where every entry of the flows 128 + 16 * g to
  // 143 + 16 * g lies in bank g. Bank 0 is emptied and filled again with
  // four flows of 16 entries to free, four lists of 16 to replay and 128
  // lists of flows 0 to 31 with one entry each, and then two flows of each
  // other bank are freed, so that new entries come mostly from banks 1 to 7.
  // The four flows are then freed while the four lists are replayed three
  // times, and each of the 128 lists takes an enqueue, one every other
  // cycle, which writes the link word of its tail in bank 0 and mostly a
  // descriptor elsewhere. A list of 16 keeps the walk's last hops, which
  // read no link word, rare. Of the first 100 handles and beats of these
  // flows, each requester should take about half.
  localparam int TURN_BASE = 128;
  localparam int TURN_READS = 100;

  // Handles of the flows free_lo to free_hi and beats of the flows retx_lo
  // to retx_hi among the first TURN_READS of both, in the order of their cycles
  function automatic void count_turn(int free_lo, int free_hi, int retx_lo, int retx_hi,
                                     output int free_reads, output int retx_reads);
    int beat_index;
    int free_index;
    free_reads = 0;
    retx_reads = 0;
    beat_index = 0;
    free_index = 0;
    while (free_reads + retx_reads < TURN_READS) begin
      bit take_free;
      while (free_index < free_log.size()
             && flow_of_handle(free_log[free_index].handle, free_lo, free_hi) < 0) begin
        free_index++;
      end
      while (beat_index < beat_log.size()
             && (beat_log[beat_index].empty || beat_log[beat_index].flow < retx_lo
                 || beat_log[beat_index].flow > retx_hi)) begin
        beat_index++;
      end
      if (free_index >= free_log.size() && beat_index >= beat_log.size()) begin
        break;
      end
      take_free = beat_index >= beat_log.size()
                  || (free_index < free_log.size() && free_log[free_index].at <= beat_log[beat_index].at);
      if (take_free) begin
        free_reads++;
        free_index++;
      end else begin
        retx_reads++;
        beat_index++;
      end
    end
  endfunction

  task automatic turn_case();
    int free_reads;
    int retx_reads;
    for (int f = TURN_BASE; f < TURN_BASE + 16; f++) begin
      push_ack(f, sb.last_psn(f), core_cycle + 1);
    end
    wait_quiet(6000, "turn case, bank 0 freed");
    for (int k = 0; k < 64; k++) begin
      void'(push_enq(TURN_BASE + k / 16, k % 4, core_cycle + 1));
    end
    for (int k = 0; k < 64; k++) begin
      void'(push_enq(TURN_BASE + 4 + k / 16, 0, core_cycle + 1));
    end
    for (int k = 0; k < 128; k++) begin
      void'(push_enq(k / 4, k % 4, core_cycle + 1));
    end
    wait_enqueued();
    for (int g = 1; g < 8; g++) begin
      for (int f = TURN_BASE + 16 * g; f < TURN_BASE + 16 * g + 2; f++) begin
        push_ack(f, sb.last_psn(f), core_cycle + 1);
      end
    end
    wait_quiet(6000, "turn case, banks 1 to 7 freed");
    wait_cycles(20);

    clear_logs();
    log_events = 1'b1;
    for (int f = TURN_BASE; f < TURN_BASE + 4; f++) begin
      push_ack(f, sb.last_psn(f), core_cycle + 1);
    end
    for (int round = 0; round < 3; round++) begin
      for (int f = TURN_BASE + 4; f < TURN_BASE + 8; f++) begin
        push_req(f, 0, core_cycle + 1);
      end
    end
    for (int k = 0; k < 128; k++) begin
      void'(push_enq(k / 4, k % 4, core_cycle + 1 + 2 * k));
    end
    wait_quiet(6000, "turn case");

    count_turn(TURN_BASE, TURN_BASE + 3, TURN_BASE + 4, TURN_BASE + 7, free_reads, retx_reads);
    note($sformatf("turn at bank 0: free %0d and retransmit %0d of the first %0d reads", free_reads,
                   retx_reads, TURN_READS));
    if (free_reads + retx_reads < TURN_READS) begin
      fail($sformatf("turn case gave only %0d handles and beats", free_reads + retx_reads));
    end
    $display("FIGURE turn_free_reads %0d", free_reads);
    $display("FIGURE turn_retx_reads %0d", retx_reads);
    log_events = 1'b0;
    refill_buffer("turn case");
  endtask

  // Short turn at every bank, on the full buffer after the group refill,
  // where bank g holds the 16 flows from 128 + 16 * g with four entries on
  // each plane. Four of them are freed while the lists of eight others are
  // replayed, so that free and retransmit read bank g in every cycle and
  // free needs a clear in bank g's link memory for most entries it frees.
  // Those clears find no idle cycle, so free keeps its share only if a clear
  // that has waited holds the reads back. The four flows then take their 64
  // entries again, which only bank g has free.
  localparam int BANK_TURN_MIN = 45;

  task automatic bank_turn_case(input int bank);
    int base;
    int free_reads;
    int retx_reads;
    base = TURN_BASE + 16 * bank;
    clear_logs();
    log_events = 1'b1;
    for (int f = base + 12; f < base + 16; f++) begin
      push_ack(f, sb.last_psn(f), core_cycle + 1);
    end
    for (int f = base; f < base + 8; f++) begin
      for (int q = 0; q < 4; q++) begin
        push_req(f, q, core_cycle + 1);
      end
    end
    wait_quiet(3000, $sformatf("turn at bank %0d", bank));
    count_turn(base + 12, base + 15, base, base + 7, free_reads, retx_reads);
    note($sformatf("turn at bank %0d: free %0d and retransmit %0d of the first %0d reads", bank,
                   free_reads, retx_reads, TURN_READS));
    if (free_reads + retx_reads < TURN_READS || free_reads < BANK_TURN_MIN
        || retx_reads < BANK_TURN_MIN) begin
      fail($sformatf("turn at bank %0d: free %0d and retransmit %0d of the first %0d handles and beats, at least %0d each expected",
                     bank, free_reads, retx_reads, TURN_READS, BANK_TURN_MIN));
    end
    log_events = 1'b0;

    for (int k = 0; k < 64; k++) begin
      void'(push_enq(base + 12 + k % 4, (k / 4) % 4, core_cycle + 1));
    end
    wait_enqueued();
    wait_cycles(20);
  endtask

  // ACK of a flow in bank 4 behind an enqueue of another flow that waits
  // for a refill, on the full buffer: four flows of bank 3 are freed, so that
  // their 64 entries are the only free ones, the lists of ten others of bank
  // 3 are replayed to keep its link macro busy, and 24 enqueues of flow 0
  // empty bank 3's free FIFO. The ACK comes 16 cycles after the twelfth of
  // them. The ACKed flow is odd and flow 0 even, so that the table takes no
  // enqueue ahead of the walk's start. A quiet ACK of the same flow comes
  // first, for comparison.
  localparam int WAIT_BANK = 3;
  localparam int WAIT_BURST = 24;
  localparam int WAIT_TARGET = 12;
  localparam int WAIT_GAP = 16;

  task automatic other_flow_case();
    int base;
    int other;
    int quiet;
    int behind;
    longint target_cycle;
    base = TURN_BASE + 16 * WAIT_BANK + 2;
    other = TURN_BASE + 16 * (WAIT_BANK + 1) + 3;

    clear_logs();
    log_events = 1'b1;
    push_ack(other, sb.psn_of(other, sb.ack_next(other)), core_cycle + 1);
    wait_quiet(3000, "quiet ACK");
    quiet = first_handle_after_ack(other);
    $display("FIGURE quiet_first_handle %0d", quiet);

    for (int f = base; f < base + 4; f++) begin
      push_ack(f, sb.last_psn(f), core_cycle + 1);
    end
    wait_quiet(3000, "bank 3 freed");
    wait_cycles(20);
    for (int f = base + 4; f < base + 14; f++) begin
      for (int q = 0; q < 4; q++) begin
        push_req(f, q, core_cycle + 1);
      end
    end
    wait_cycles(12);

    clear_logs();
    for (int k = 0; k < WAIT_BURST; k++) begin
      void'(push_enq(0, 0, core_cycle + 1));
    end
    while (enq_log.size() <= WAIT_TARGET) begin
      @(core_tick);
    end
    target_cycle = enq_log[WAIT_TARGET];
    while (core_cycle < target_cycle + WAIT_GAP - 2) begin
      @(core_tick);
    end
    push_ack(other, sb.psn_of(other, sb.ack_next(other) + 1), core_cycle + 1);
    wait_quiet(6000, "ACK behind another flow's enqueue");
    behind = first_handle_after_ack(other);
    note($sformatf("first handle of flow %0d %0d cycles after its ACK, %0d cycles after the enqueue, quiet %0d",
                   other, behind, ack_log.size() > 0 ? ack_log[0] - target_cycle : -1, quiet));
    if (quiet < 0 || behind < 0) begin
      fail("no first handle of the ACKs of the refill case");
    end
    $display("FIGURE other_flow_first_handle %0d", behind);
    log_events = 1'b0;
  endtask

  task automatic run_fill();
    longint taken;
    int count;
    bit handles[int];
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // CAPACITY enqueues and one more from a fresh block
    for (int k = 0; k < CAPACITY; k++) begin
      void'(push_enq(FILL_FLOWS * (k % FILL_GROUPS) + (k / FILL_GROUPS) % FILL_FLOWS,
                     (k / (FILL_GROUPS * FILL_FLOWS)) % 4, core_cycle + 1));
    end
    void'(push_enq(0, 1, core_cycle + 1));
    enqueue_until_refused(4 * CAPACITY, taken);
    check_full("fill", taken);
    free_one_at_full(0, "fill");
    wait_cycles(20);

    // Every list replayed: each entry once, with its own descriptor
    clear_logs();
    log_events = 1'b1;
    for (int f = 0; f < FILL_GROUPS * FILL_FLOWS; f++) begin
      for (int q = 0; q < 4; q++) begin
        push_req(f, q, core_cycle + 1);
      end
    end
    wait_quiet(12000, "replay of the full buffer");
    count = 0;
    foreach (beat_log[i]) begin
      if (!beat_log[i].empty) begin
        count++;
        handles[int'(beat_log[i].desc[DESC_HANDLE_LSB +: HANDLE_W])] = 1'b1;
      end
    end
    if (count != CAPACITY || handles.size() != CAPACITY) begin
      fail($sformatf("replay of the full buffer gave %0d descriptors with %0d handles, expected %0d",
                     count, handles.size(), CAPACITY));
    end

    // Group by group: half the group freed while the other half is replayed
    // twice, with the refill of the group waiting for the freed entries,
    // then the other half freed while the refilled lists are replayed
    for (int g = 0; g < FILL_GROUPS; g++) begin
      int base;
      int fresh;
      base = FILL_FLOWS * g;
      fresh = FILL_FLOWS * (FILL_GROUPS + g);
      for (int k = 0; k < CAPACITY / FILL_GROUPS; k++) begin
        void'(push_enq(fresh + k % FILL_FLOWS, (k / FILL_FLOWS) % 4, core_cycle + 1));
      end
      for (int i = 0; i < FILL_FLOWS / 2; i++) begin
        push_ack(base + i, sb.last_psn(base + i), core_cycle + 1);
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = FILL_FLOWS / 2; i < FILL_FLOWS; i++) begin
          for (int q = 0; q < 4; q++) begin
            push_req(base + i, q, core_cycle + 1);
          end
        end
      end
      wait_acks_and_replays(6000, "fill, first half of a group");
      for (int i = FILL_FLOWS / 2; i < FILL_FLOWS; i++) begin
        push_ack(base + i, sb.last_psn(base + i), core_cycle + 1);
      end
      for (int i = 0; i < FILL_FLOWS; i++) begin
        for (int q = 0; q < 4; q++) begin
          push_req(fresh + i, q, core_cycle + 1);
        end
      end
      wait_quiet(6000, "fill, second half of a group");
    end
    if (sb.live_count != CAPACITY) begin
      fail($sformatf("%0d entries live after the refill, expected %0d", sb.live_count, CAPACITY));
    end
    wait_cycles(20);
    for (int bank = 0; bank < FILL_GROUPS; bank++) begin
      bank_turn_case(bank);
    end
    turn_case();
    other_flow_case();
    print_counts("fill");
  endtask

  // One bus cycle driven by hand
  task automatic ahb_cycle(input bit sel, input logic [1:0] trans, input logic [11:0] addr,
                           input bit write, input bit ready_low);
    ahb_hsel <= sel;
    ahb_htrans <= trans;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    ahb_hready_low <= ready_low;
    @(fabric_tick);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hready_low <= 1'b0;
    ahb_hwdata <= 32'hBAD0_0BAD;
  endtask

  // Two reads back to back, the second address phase in the first data phase
  task automatic ahb_read_pair(input logic [11:0] first, input logic [11:0] second,
                               output logic [31:0] first_data, output logic [31:0] second_data);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= first;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    do begin
      @(fabric_tick);
    end while (!ahb_hready);
    ahb_haddr <= second;
    waits = 0;
    do begin
      @(fabric_tick);
      waits++;
    end while (!ahb_hreadyout && waits < 4000);
    first_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("back-to-back read of %03h got ERROR", first));
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    waits = 0;
    do begin
      @(fabric_tick);
      waits++;
    end while (!ahb_hreadyout && waits < 4000);
    second_data = ahb_hrdata;
    if (ahb_hresp) begin
      fail($sformatf("back-to-back read of %03h got ERROR", second));
    end
  endtask

  // Register map and AHB-Lite protocol
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] other;
    logic [11:0] bad_addresses[7];
    watchdog_cycles = core_cycle + 60000;
    start_bench();

    // Idle, busy, unselected and not-ready cycles get a zero-wait OKAY
    fabric_cycles(2);
    ahb_write(REG_MEM_WDATA_LO, 32'h1234_5678);
    ahb_cycle(1'b1, 2'b00, REG_STATUS, 1'b0, 1'b0);
    ahb_cycle(1'b1, 2'b01, REG_STATUS, 1'b0, 1'b0);
    ahb_cycle(1'b0, 2'b10, REG_STATUS, 1'b0, 1'b0);
    ahb_cycle(1'b0, 2'b10, REG_MEM_WDATA_LO, 1'b1, 1'b0);
    ahb_cycle(1'b1, 2'b10, REG_MEM_WDATA_LO, 1'b1, 1'b1);
    ahb_cycle(1'b1, 2'b11, REG_MEM_WDATA_LO, 1'b1, 1'b1);
    ahb_cycle(1'b1, 2'b00, REG_ID, 1'b0, 1'b0);
    ahb_cycle(1'b0, 2'b00, REG_ID, 1'b0, 1'b0);
    fabric_cycles(3);
    ahb_read(REG_MEM_WDATA_LO, data);
    if (data !== 32'h1234_5678) begin
      fail($sformatf("MEM_WDATA_LO reads %08h after unselected or not-ready writes", data));
    end

    // Errors: unknown, unaligned and narrow accesses
    bad_addresses = '{12'h01C, 12'h038, 12'h03C, 12'h100, 12'hFFC, 12'h002, 12'h005};
    foreach (bad_addresses[i]) begin
      ahb_expect_error(1'b0, bad_addresses[i], 3'd2);
      ahb_expect_error(1'b1, bad_addresses[i], 3'd2);
    end
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b0, REG_ID, 3'(size));
        ahb_expect_error(1'b0, REG_STATUS, 3'(size));
        ahb_expect_error(1'b1, REG_MEM_ADDR, 3'(size));
      end
    end
    ahb_read(REG_MEM_WDATA_LO, data);
    if (data !== 32'h1234_5678) begin
      fail($sformatf("MEM_WDATA_LO reads %08h after refused writes", data));
    end

    // Read-only registers ignore writes, read-write ones keep their own bits
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_FREE_ENTRIES, 32'h0);
    ahb_write(REG_ENQ_TOTAL, 32'h55);
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after a write", data));
    ahb_read(REG_FREE_ENTRIES, data);
    if (data !== CAPACITY) fail($sformatf("FREE_ENTRIES reads %0d after a write", data));
    ahb_read(REG_ENQ_TOTAL, data);
    if (data !== 0) fail($sformatf("ENQ_TOTAL reads %0d after a write", data));
    ahb_write(REG_MEM_ADDR, 32'hFFFF_FFFF);
    ahb_read(REG_MEM_ADDR, data);
    if (data !== 32'h0001_0FFF) fail($sformatf("MEM_ADDR reads %08h after writing all ones", data));
    ahb_write(REG_MEM_WDATA_HI, 32'hA5A5_5A5A);
    ahb_read(REG_MEM_WDATA_HI, data);
    if (data !== 32'hA5A5_5A5A) fail($sformatf("MEM_WDATA_HI reads %08h", data));
    ahb_read(REG_STATUS, data);
    if (data !== 32'h0000_0001) fail($sformatf("STATUS reads %08h on an idle block", data));
    ahb_read(REG_RELINK_CYCLES, data);
    if (data !== 0) fail($sformatf("RELINK_CYCLES reads %0d before any relink", data));

    // Back-to-back reads across the crossing
    ahb_read_pair(REG_ID, REG_STATUS, data, other);
    if (data !== ID_VALUE || other !== 32'h1) fail($sformatf("ID, STATUS back to back: %08h %08h", data, other));
    ahb_read_pair(REG_STATUS, REG_ID, data, other);
    if (data !== 32'h1 || other !== ID_VALUE) fail($sformatf("STATUS, ID back to back: %08h %08h", data, other));
    ahb_read_pair(REG_MEM_WDATA_HI, REG_MEM_ADDR, data, other);
    if (data !== 32'hA5A5_5A5A || other !== 32'h0001_0FFF) begin
      fail($sformatf("MEM_WDATA_HI, MEM_ADDR back to back: %08h %08h", data, other));
    end
    ahb_read_pair(REG_ID, REG_ID, data, other);
    if (data !== ID_VALUE || other !== ID_VALUE) fail("ID, ID back to back");

    // Counters and status under traffic, polled while it runs
    traffic_setup(0, 31, 70, 30, 20, 24);
    retx_ready_pct = 70;
    free_ready_pct = 70;
    fork
      traffic_run(4000);
      begin
        while (traffic_on || core_cycle < 10) begin
          ahb_read(REG_STATUS, data);
          if (data[0] !== 1'b1 || data[31:12] !== 0 || data[3:2] !== 0) begin
            fail($sformatf("STATUS reads %08h under traffic", data));
          end
          ahb_read(REG_FREE_ENTRIES, data);
          if (data > CAPACITY || longint'(data) < CAPACITY - sb.live_count - 64) begin
            fail($sformatf("FREE_ENTRIES reads %0d with %0d entries live", data, sb.live_count));
          end
        end
      end
    join
    drain_all("ahb");
    `include "rbm_tb_mutants.svh"
    note($sformatf("%0d ERROR cycles and %0d wait cycles seen on the bus", ahb_errors_seen,
                   ahb_waits_seen));
    print_counts("ahb");
  endtask

  // Poll STATUS until relink_down matches and no relink runs
  task automatic wait_relink_down(input logic [3:0] expect_down, input int limit);
    longint over_cycle;
    wait_relink_over(expect_down, limit, over_cycle);
  endtask

  // Two heads with equal low PSN bits: PSN 100 heads plane 1, PSN 116 alone on plane 0
  task automatic shared_low_bits(input int flow, input string what);
    int freed;
    if (sb.list_length(flow) != 0) begin
      fail($sformatf("%s: flow %0d not empty", what, flow));
    end
    next_psn[flow] = 24'd100;
    fill_list(flow, 1, 16);
    void'(push_enq(flow, 0, core_cycle + 1));
    wait_enqueued();
    wait_cycles(20);
    for (int psn = 100; psn <= 116; psn++) begin
      clear_logs();
      log_events = 1'b1;
      push_ack(flow, PSN_W'(psn), core_cycle + 1);
      wait_quiet(1000, what);
      wait_cycles(10);
      if (free_log.size() != 1) begin
        fail($sformatf("%s: ACK %0d of flow %0d freed %0d handles, expected 1", what, psn, flow,
                       free_log.size()));
      end
    end
  endtask

  // Relink: merges against walks, requests for a failing list, several planes down
  task automatic run_relink();
    logic [31:0] data;
    logic [31:0] base_cycles;
    longint down_cycle;
    longint over_cycle;
    int target;
    watchdog_cycles = core_cycle + 150000;
    start_bench();
    shared_low_bits(10, "shared low bits");

    // Plane 0 relinked away and back, then the same heads
    fill_list(11, 0, 3);
    wait_cycles(5);
    set_plane(0, 1'b1);
    wait_relink_down(4'b0001, 3000);
    sb.relink_end(4'b0001);
    @(core_tick);
    set_plane(0, 1'b0);
    wait_relink_down(4'b0000, 3000);
    sb.plane_up_end(0);
    ahb_read(REG_STATUS, data);
    if (data[7:4] !== 4'b0000) fail($sformatf("STATUS %08h after plane 0 returned", data));
    drain_all("first relink");
    shared_low_bits(11, "shared low bits after a relink");

    // Replay and free of flow 12 started around its merge, one relink for each offset
    target = int'(target_plane(8'd12, 4'b0010, 2'd1));
    base_cycles = 0;
    for (int offset = -1; offset <= 70; offset++) begin
      longint start;
      for (int k = 0; k < 8; k++) begin
        void'(push_enq(12, k % 2 == 0 ? 1 : target, core_cycle + 1));
        void'(push_enq(13 + k, 1, core_cycle + 1));
      end
      wait_enqueued();
      wait_cycles(20);
      retx_ready_pct = 50;
      @(core_tick);
      down_cycle = core_cycle;
      set_plane(1, 1'b1);
      start = base_cycles > 0 ? longint'(base_cycles) - 70 + offset : offset;
      if (start < 0) start = 0;
      if (offset % 2 == 0) begin
        push_req(12, target, down_cycle + start);
        push_ack(12, sb.psn_of(12, sb.ack_next(12) + 1), down_cycle + start + 1);
      end else begin
        push_ack(12, sb.psn_of(12, sb.ack_next(12) + 1), down_cycle + start);
        push_req(12, target, down_cycle + start + 2);
        push_req(12, 1, down_cycle + start + 3);
      end
      wait_relink_over(4'b0010, 6000, over_cycle);
      sb.relink_end(4'b0010);
      if (base_cycles == 0) begin
        ahb_read(REG_RELINK_CYCLES, base_cycles);
        note($sformatf("relink of flows 12 to 20 takes %0d cycles", base_cycles));
      end
      wait_quiet(3000, "merge against walks");
      retx_ready_pct = 100;
      replay_check(12, target, sb.list_length(12), 0, "merged list");
      replay_check(12, 1, 0, 0, "failed plane after its merge");
      @(core_tick);
      set_plane(1, 1'b0);
      wait_relink_down(4'b0000, 3000);
      sb.plane_up_end(1);
      drain_all("merge against walks");
    end

    // Flow 40 gets a repeated ACK every cycle through its merge, so a walk
    // of it is almost always running; the merge must still start.
    begin
      logic [PSN_W-1:0] acked;
      int steady_target;
      fill_list(40, 0, 4);
      acked = next_psn[40] - 1'b1;
      push_ack(40, acked, core_cycle + 40);
      wait_quiet(2000, "steady ACKs set-up");
      fill_list(40, 3, 16);
      fill_list(40, 0, 4);
      wait_enqueued();
      wait_cycles(20);
      @(core_tick);
      down_cycle = core_cycle;
      for (int k = 0; k < 2000; k++) begin
        push_ack(40, acked, down_cycle + k);
      end
      set_plane(3, 1'b1);

      // The ACKs run for 2,000 cycles, so the relink must end before them
      wait_relink_over(4'b1000, 1800, over_cycle);
      sb.relink_end(4'b1000);
      note($sformatf("relink under steady ACKs over %0d cycles after plane 3 fell", over_cycle - down_cycle));
      wait_quiet(4000, "steady ACKs");
      steady_target = int'(target_plane(8'd40, 4'b1000, 2'd3));
      replay_check(40, steady_target, steady_target == 0 ? 20 : 16, 0, "merged list under steady ACKs");
      replay_check(40, 3, 0, 0, "failed plane under steady ACKs");
      @(core_tick);
      set_plane(3, 1'b0);
      wait_relink_down(4'b0000, 3000);
      sb.plane_up_end(3);
      drain_all("steady ACKs");
    end

    // A second plane down during a relink, then all four down
    for (int f = 0; f < 16; f++) begin
      for (int k = 0; k < 8; k++) begin
        void'(push_enq(64 + f, (f + k) % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    @(core_tick);
    set_plane(1, 1'b1);
    wait_cycles(30);
    set_plane(2, 1'b1);
    wait_relink_down(4'b0110, 8000);
    sb.relink_end(4'b0110);
    for (int f = 0; f < 16; f++) begin
      for (int q = 0; q < 4; q++) begin
        push_req(64 + f, q, core_cycle + 1);
      end
    end
    wait_quiet(4000, "two planes relinked");
    @(core_tick);
    set_plane(3, 1'b1);
    wait_relink_down(4'b1110, 8000);
    sb.relink_end(4'b1110);
    @(core_tick);
    set_plane(0, 1'b1);
    wait_cycles(600);
    ahb_read(REG_STATUS, data);
    if (data[11:8] !== 4'b1110 || data[1] !== 1'b0 || data[7:4] !== 4'b1111) begin
      fail($sformatf("STATUS %08h with all planes down, expected relink_down 1110 and no relink", data));
    end
    @(core_tick);
    set_plane(2, 1'b0);
    wait_relink_down(4'b1011, 8000);
    sb.plane_up_end(2);
    sb.relink_end(4'b1011);
    for (int f = 0; f < 16; f++) begin
      for (int q = 0; q < 4; q++) begin
        push_req(64 + f, q, core_cycle + 1);
      end
    end
    wait_quiet(4000, "three planes relinked");
    for (int p = 0; p < 4; p++) begin
      if (p != 2) begin
        @(core_tick);
        set_plane(p, 1'b0);
      end
    end
    wait_relink_down(4'b0000, 8000);
    for (int p = 0; p < 4; p++) begin
      sb.plane_up_end(p);
    end
    drain_all("relink");
    print_counts("relink");
  endtask

  // Flows starting at the edges of the PSN space, ACKed one PSN at a time
  task automatic psn_start_flows(input int base, input string what);
    logic [PSN_W-1:0] starts[5];
    longint t0;
    starts = '{24'h000000, 24'h7FFFFF, 24'h800000, 24'hC00000, 24'hFFFFFE};
    for (int i = 0; i < 5; i++) begin
      if (sb.list_length(base + i) != 0) begin
        fail($sformatf("%s: flow %0d not empty", what, base + i));
      end
      next_psn[base + i] = starts[i];
    end
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 5; i++) begin
        void'(push_enq(base + i, (k + i) % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(20);
    t0 = core_cycle + 1;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 5; i++) begin
        push_ack(base + i, starts[i] + PSN_W'(k), t0 + 3 * k);
      end
    end
    wait_quiet(3000, what);
    for (int i = 0; i < 5; i++) begin
      if (sb.list_length(base + i) != 0) begin
        fail($sformatf("%s: flow %0d starting at %06h kept %0d entries", what, base + i, starts[i],
                       sb.list_length(base + i)));
      end
    end
  endtask

  // Core register access with a reset a given number of fabric cycles after its address phase
  task automatic access_against_reset(input int kind, input int delay, input bit core, input bit fabric,
                                      input string what);
    logic [31:0] data;
    int status;
    realtime ended;
    logic [11:0] addr;
    bit write;
    addr = kind == 0 ? REG_STATUS : (kind == 1 ? REG_ENQ_TOTAL : (kind == 2 ? REG_MEM_WDATA_LO : REG_MEM_CTRL));
    write = kind >= 2;
    core_reset_taken = 0;
    fork
      begin
        ahb_transfer(write, addr, kind == 3 ? 32'd1 : 32'hC0DE_0000 + delay, 3'd2, data, status);
        ended = $realtime;
      end
      begin
        fabric_cycles(delay);
        fork
          if (core) core_reset_pulse(8);
          if (fabric) fabric_reset_pulse(8);
        join
      end
    join
    if (status == AHB_HUNG) begin
      fail($sformatf("%s: access %0d with a reset after %0d cycles hung", what, kind, delay));
    end
    if (fabric && status != AHB_ABANDONED && status != AHB_OKAY && status != AHB_ERROR) begin
      fail($sformatf("%s: access %0d ended with status %0d", what, kind, status));
    end
    if (!fabric && core && core_reset_taken > 0 && ended < core_reset_taken && status != AHB_OKAY) begin
      fail($sformatf("%s: access %0d ended with ERROR before the core reset took effect (delay %0d)",
                     what, kind, delay));
    end
    wait_fabric_ready();
    fabric_cycles(1);
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %08h after the reset", what, data));
    end
    if (core) begin
      wait_core_ready();
      status_after_ready(what);
    end
    ahb_write(REG_MEM_WDATA_LO, 32'h5EED_0000 + delay);
    ahb_read(REG_MEM_WDATA_LO, data);
    if (data !== 32'h5EED_0000 + delay) begin
      fail($sformatf("%s: MEM_WDATA_LO reads %08h after the reset, expected %08h", what, data,
                     32'h5EED_0000 + delay));
    end
  endtask

  // Core reset pulse with the register checks of its window
  task automatic core_reset_checked(input int periods, input string what);
    logic [31:0] data;
    int status;
    fork
      core_reset_pulse(periods);
      begin
        while (core_state != CORE_IN_RESET) begin
          @(core_tick);
        end
        ahb_read(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("%s: ID reads %08h during the core reset", what, data));
        ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, status);
        if (status != AHB_ERROR) begin
          fail($sformatf("%s: STATUS read during the core reset ended with status %0d", what, status));
        end
      end
    join
    while (!(core_state == CORE_THREADING && core_high_edges == 3)) begin
      @(core_tick);
    end
    ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, status);
    if (status != AHB_ERROR) begin
      fail($sformatf("%s: STATUS read in the first fabric cycle after the core reset ended with status %0d",
                     what, status));
    end
    wait_core_ready();
    status_after_ready(what);
  endtask

  // Once the ports are ready, core register accesses answer OKAY
  task automatic status_after_ready(input string what);
    logic [31:0] data;
    int status;
    int refused;
    longint ready_cycle;
    ready_cycle = core_cycle;
    refused = 0;

    // The fabric side sees core ready through its synchronizer. The wait
    // counts the bus monitor's ticks, because a transfer started on the bare
    // edge is taken back in the same time step and never reaches the slave.
    repeat (4) @(fabric_tick);
    do begin
      ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, status);
      if (status != AHB_OKAY) refused++;
    end while (status != AHB_OKAY && refused < 40);
    if (refused > 0) begin
      fail($sformatf("%s: %0d STATUS reads ended with ERROR after the core ports were ready, the first OKAY %0d cycles later",
                     what, refused, core_cycle - ready_cycle));
    end
    if (data[0] !== 1'b1) fail($sformatf("%s: STATUS %08h after threading", what, data));
    ahb_read(REG_ENQ_TOTAL, data);
    if (data > sb.enq_count) begin
      fail($sformatf("%s: ENQ_TOTAL %0d after the reset, only %0d enqueues since", what, data,
                     sb.enq_count));
    end
  endtask

  // Fabric reset pulse with an ID read in the first cycle after it
  task automatic fabric_reset_checked(input int periods, input string what);
    logic [31:0] data;
    int status;
    fork
      fabric_reset_pulse(periods);
    join_none
    while (!(fabric_in_reset && fabric_high_edges == 2)) begin
      @(fabric_tick);
    end
    ahb_transfer(1'b0, REG_ID, '0, 3'd2, data, status);
    if (status != AHB_OKAY || data !== ID_VALUE) begin
      fail($sformatf("%s: ID read in the first fabric cycle after reset: status %0d data %08h", what,
                     status, data));
    end
  endtask

  task automatic run_reset_core();
    watchdog_cycles = core_cycle + 100000;
    start_bench();
    traffic_setup(0, 31, 60, 30, 15, 24);
    retx_ready_pct = 80;
    free_ready_pct = 80;

    // Mid-traffic resets at the minimum length
    for (int round = 0; round < 3; round++) begin
      fork
        traffic_run(900);
      join_none
      wait_cycles(300 + 37 * round);
      core_reset_checked(8 + round * 3, "core reset mid-traffic");
      psn_start_flows(200, "PSN starts after a core reset");
      while (traffic_on) begin
        @(core_tick);
      end
    end

    // A reset in each cycle of a register crossing
    for (int delay = 0; delay < 24; delay++) begin
      access_against_reset(delay % 4, delay, 1'b1, 1'b0, "core reset against an access");
    end
    psn_start_flows(210, "PSN starts after the last core reset");
    drain_all("reset_core");
    print_counts("reset_core");
  endtask

  task automatic run_reset_fabric();
    logic [63:0] word;
    watchdog_cycles = core_cycle + 100000;
    start_bench();
    traffic_setup(0, 31, 60, 30, 15, 24);
    retx_ready_pct = 80;
    free_ready_pct = 80;

    // Core traffic goes on through resets of the fabric domain alone
    fork
      traffic_run(6000);
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200);
      fabric_reset_checked(8 + 5 * round, "fabric reset");
    end
    for (int delay = 0; delay < 24; delay++) begin
      access_against_reset(delay % 3, delay, 1'b0, 1'b1, "fabric reset against an access");
    end
    while (traffic_on) begin
      @(core_tick);
    end
    wait_quiet(4000, "traffic through fabric resets");
    check_counters("after fabric resets");

    // An abandoned bank write happens whole or not at all
    for (int delay = 0; delay < 20; delay++) begin
      logic [31:0] data;
      int status;
      mem_write(12'h456, 1'b0, 64'h0123_4567_89AB_CDEF);
      ahb_write(REG_MEM_WDATA_LO, 32'hFEDC_BA98);
      ahb_write(REG_MEM_WDATA_HI, 32'h7654_3210);
      fork
        ahb_transfer(1'b1, REG_MEM_CTRL, 32'd2, 3'd2, data, status);
        begin
          fabric_cycles(delay / 2);
          if (delay % 2 == 1) #(FABRIC_PERIOD_NS * 0.5);
          fabric_reset_pulse(8);
        end
      join
      wait_fabric_ready();
      fabric_cycles(1);
      mem_wait_idle();
      mem_read(12'h456, 1'b0, word);
      if (word !== 64'h0123_4567_89AB_CDEF && word !== 64'h7654_3210_FEDC_BA98) begin
        fail($sformatf("bank write abandoned after %0d half cycles left %016h", delay, word));
      end
    end
    psn_start_flows(220, "PSN starts after fabric resets");
    drain_all("reset_fabric");
    print_counts("reset_fabric");
  endtask

  task automatic run_reset_both();
    watchdog_cycles = core_cycle + 100000;
    start_bench();
    traffic_setup(0, 31, 60, 30, 15, 24);
    retx_ready_pct = 80;
    free_ready_pct = 80;

    // Both together mid-traffic, and the fabric reset starting inside the core reset
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      int status;
      fork
        traffic_run(900);
      join_none
      wait_cycles(250);
      fork
        core_reset_pulse(8);
        begin
          if (round == 1) fabric_cycles(2);
          fabric_reset_checked(round == 2 ? 12 : 8, "both resets");
        end
      join
      if (core_state == CORE_THREADING) begin
        ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, status);
        if (status != AHB_ERROR) begin
          fail($sformatf("both resets: STATUS read while the core threads ended with status %0d", status));
        end
      end
      wait_core_ready();
      status_after_ready("both resets");
      psn_start_flows(200, "PSN starts after both resets");
      while (traffic_on) begin
        @(core_tick);
      end
    end
    for (int delay = 0; delay < 20; delay++) begin
      access_against_reset(delay % 4, delay, 1'b1, 1'b1, "both resets against an access");
    end
    psn_start_flows(210, "PSN starts after the last resets");
    drain_all("reset_both");
    print_counts("reset_both");
  endtask
