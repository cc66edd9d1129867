// Directed cases of rbm_tb

  task automatic run_boundary();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_relink();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_core();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_fabric();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_reset_both();
    start_bench();
    fail("run not written");
  endtask

  task automatic run_ahb();
    start_bench();
    fail("run not written");
  endtask

  // Shared helpers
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

  // Retransmit: latency, empty lists, interleaving, stalls against frees
  task automatic run_retx();
    int count;
    int empties;
    int lasts;
    logic [HANDLE_W-1:0] stalled_handles[$];
    watchdog_cycles = 60000;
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
    watchdog_cycles = 60000;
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
