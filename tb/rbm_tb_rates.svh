// Rate phases of rbm_tb: list starts, free-side spread and peak workloads

  localparam int STARTS_LONG_FLOWS = 8;
  localparam int STARTS_LONG_LENGTH = 100;
  localparam int STARTS_SHORT_FLOWS = 112;
  localparam int STARTS_GROUP = 4;
  localparam int STARTS_LONG_ACK_PERIOD = 8;
  localparam int STARTS_TURN_CAPACITY = 1792;
  localparam int STARTS_GROUPS_CAPACITY = 2048;
  localparam int STARTS_FULL_MARGIN = 128;
  localparam int unsigned RATE_DRAW_SEED = 32'd4096;

  // Enqueues that start a list, one a cycle. Every flow has flow bit 0 equal
  // to parity. Short flows take four enqueues in a row on planes 0 to 3 and
  // are ACKed up to the fourth once it is ENQ_ACK_SLACK cycles old, while
  // every 8 cycles one long flow is ACKed one entry further, so that its free
  // walk ends inside its list and writes a head. With interleave above 1 the
  // groups of that many flows go plane by plane in turn over the flows. No
  // replay is requested, and only the enqueue port is held to the limit.
  task automatic rate_starts(input string label, input int parity, input int interleave = 1);
    int long_flows[STARTS_LONG_FLOWS];
    int short_flows[STARTS_SHORT_FLOWS];
    int long_acked[STARTS_LONG_FLOWS];
    int group_flow[$];
    int group_seq[$];
    logic [PSN_W-1:0] group_psn[$];
    longint start;
    longint enq_done;
    longint free_done;
    longint max_live;
    int next_long;
    int list_starts;

    // Long lists, then the stream of groups from one edge
    for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
      long_flows[i] = 2 * i + parity;
      long_acked[i] = 0;
    end
    for (int i = 0; i < STARTS_SHORT_FLOWS; i++) begin
      short_flows[i] = 2 * (STARTS_LONG_FLOWS + i) + parity;
    end
    for (int k = 0; k < STARTS_LONG_LENGTH; k++) begin
      for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
        void'(push_enq(long_flows[i], long_flows[i] % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(50);

    start = core_cycle + 2;
    for (int block = 0; block < RATE_TRANSFERS / STARTS_GROUP / interleave; block++) begin
      logic [PSN_W-1:0] psn[STARTS_SHORT_FLOWS];
      for (int q = 0; q < STARTS_GROUP; q++) begin
        for (int j = 0; j < interleave; j++) begin
          int g;
          g = block * interleave + j;
          psn[j] = push_enq(short_flows[g % STARTS_SHORT_FLOWS], q,
                            start + STARTS_GROUP * block * interleave + q * interleave + j);
        end
      end
      for (int j = 0; j < interleave; j++) begin
        int g;
        g = block * interleave + j;
        group_flow.push_back(short_flows[g % STARTS_SHORT_FLOWS]);
        group_seq.push_back(STARTS_GROUP * (g / STARTS_SHORT_FLOWS) + STARTS_GROUP - 1);
        group_psn.push_back(psn[j]);
      end
    end
    enq_done = 0;
    free_done = 0;
    max_live = 0;
    next_long = 0;
    forever begin
      @(core_tick);
      if (core_cycle == start - 1) begin
        clear_counts();
      end

      // Figures of the edge just taken
      if (core_cycle >= start) begin
        if (enq_done == 0 && enq_grants == RATE_TRANSFERS) enq_done = core_cycle;
        if (free_done == 0 && free_grants == RATE_TRANSFERS) free_done = core_cycle;
        if (sb.live_count > max_live) max_live = sb.live_count;
      end
      if (enq_done > 0 && free_done > 0) begin
        break;
      end
      if (core_cycle - start > 3 * RATE_TRANSFERS) begin
        fail($sformatf("rate %s: streams not done after %0d cycles: %0d enqueues, %0d frees",
                       label, 3 * RATE_TRANSFERS, enq_grants, free_grants));
        break;
      end

      // ACKs for the next edge
      while (group_flow.size() > 0 && sb.history_size(group_flow[0]) > group_seq[0]
             && sb.enq_cycle_of(group_flow[0], group_seq[0]) + ENQ_ACK_SLACK <= core_cycle + 1) begin
        push_ack(group_flow[0], group_psn[0], core_cycle + 1);
        void'(group_flow.pop_front());
        void'(group_seq.pop_front());
        void'(group_psn.pop_front());
      end
      if (core_cycle + 1 >= start && (core_cycle + 1 - start) % STARTS_LONG_ACK_PERIOD == 0) begin
        int i;
        i = next_long % STARTS_LONG_FLOWS;
        push_ack(long_flows[i], sb.psn_of(long_flows[i], long_acked[i]), core_cycle + 1);
        long_acked[i]++;
        next_long++;
      end
    end

    note($sformatf("rate %s: 4096th enqueue at cycle %0d, handle at %0d, enq_ready low on %0d cycles, at most %0d entries live",
                   label, enq_done - start + 1, free_done - start + 1, enq_lost, max_live));
    $display("FIGURE rate_%s_enq_cycles %0d", label, enq_done - start + 1);
    $display("FIGURE rate_%s_free_cycles %0d", label, free_done - start + 1);
    if (enq_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("rate %s: 4096th enqueue taken at cycle %0d, limit %0d (enq_ready low on %0d cycles)",
                     label, enq_done - start + 1, RATE_LIMIT, enq_lost));
    end
    print_counts({"rate ", label});
    wait_quiet(4000, {"rate ", label});

    // Enqueues whose list had given its last handle back before their edge.
    // A handle leaves some cycles after its entry is unlinked, so the block
    // sees more enqueues onto an empty list than this count.
    list_starts = 0;
    foreach (short_flows[i]) begin
      for (int k = 0; k < sb.history_size(short_flows[i]); k++) begin
        if (k < STARTS_GROUP || sb.history[short_flows[i]][k - STARTS_GROUP].free_cycle
                                 < sb.enq_cycle_of(short_flows[i], k)) begin
          list_starts++;
        end
      end
    end
    note($sformatf("rate %s: %0d of %0d enqueues after the last handle of their list had left", label,
                   list_starts, RATE_TRANSFERS));
  endtask

  // List starts of groups of short flows in one table lane. The group's flows
  // take plane 0 in turn, then planes 1, 2 and 3, then the next group comes,
  // and the first group again after the last. A short flow is ACKed once its
  // plane-3 entry is ENQ_ACK_SLACK cycles old, and every 8 cycles one long
  // flow one entry further, as in rate_starts. The free port cannot keep up
  // with this, so the ACKs queue: each one names its flow's newest ackable
  // entry when it goes to the pin, so a late ACK also covers the flow's next
  // starts.
  task automatic rate_start_groups(input string label, input int parity, input int group,
                                   input int long_parity);
    int long_flows[STARTS_LONG_FLOWS];
    int short_flows[STARTS_SHORT_FLOWS];
    int long_acked[STARTS_LONG_FLOWS];
    int enqueued[NUM_FLOWS];
    int due_flow[$];
    int due_seq[$];
    int ack_flow[$];
    int ack_seq[$];
    longint start;
    longint enq_done;
    longint free_done;
    longint max_live;
    longint lost_before;
    int lost_not_full;
    int next_long;
    int list_starts;

    // Long lists, then the groups' enqueues from one edge
    for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
      long_flows[i] = 2 * i + long_parity;
      long_acked[i] = 0;
    end
    for (int i = 0; i < STARTS_SHORT_FLOWS; i++) begin
      short_flows[i] = 2 * (STARTS_LONG_FLOWS + i) + parity;
    end
    for (int k = 0; k < STARTS_LONG_LENGTH; k++) begin
      for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
        void'(push_enq(long_flows[i], long_flows[i] % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(50);

    start = core_cycle + 2;
    enqueued = '{default: 0};
    for (int n = 0; n < RATE_TRANSFERS; n++) begin
      int block;
      int plane;
      int flow;
      block = n / (STARTS_GROUP * group);
      plane = n / group % STARTS_GROUP;
      flow = short_flows[(block * group + n % group) % STARTS_SHORT_FLOWS];
      void'(push_enq(flow, plane, start + n));
      if (plane == STARTS_GROUP - 1) begin
        due_flow.push_back(flow);
        due_seq.push_back(enqueued[flow]);
      end
      enqueued[flow]++;
    end

    enq_done = 0;
    free_done = 0;
    max_live = 0;
    lost_before = 0;
    lost_not_full = 0;
    next_long = 0;
    forever begin
      @(core_tick);
      if (core_cycle == start - 1) begin
        clear_counts();
      end

      // Figures of the edge just taken
      if (core_cycle >= start) begin
        if (enq_done == 0 && enq_grants == RATE_TRANSFERS) enq_done = core_cycle;
        if (free_done == 0 && free_grants == RATE_TRANSFERS) free_done = core_cycle;
        if (sb.live_count > max_live) max_live = sb.live_count;
        if (enq_lost > lost_before && CAPACITY - sb.live_count > STARTS_FULL_MARGIN) lost_not_full++;
        lost_before = enq_lost;
      end
      if (enq_done > 0 && free_done > 0) begin
        break;
      end
      if (core_cycle - start > 3 * RATE_TRANSFERS) begin
        fail($sformatf("rate %s: streams not done after %0d cycles: %0d enqueues, %0d frees",
                       label, 3 * RATE_TRANSFERS, enq_grants, free_grants));
        break;
      end

      // ACKs due for the next edge, in the order they fell due
      while (due_flow.size() > 0 && sb.history_size(due_flow[0]) > due_seq[0]
             && sb.enq_cycle_of(due_flow[0], due_seq[0]) + ENQ_ACK_SLACK <= core_cycle + 1) begin
        ack_flow.push_back(due_flow.pop_front());
        ack_seq.push_back(-1);
        void'(due_seq.pop_front());
      end
      if (core_cycle + 1 >= start && (core_cycle + 1 - start) % STARTS_LONG_ACK_PERIOD == 0) begin
        int i;
        i = next_long % STARTS_LONG_FLOWS;
        ack_flow.push_back(long_flows[i]);
        ack_seq.push_back(long_acked[i]);
        long_acked[i]++;
        next_long++;
      end

      // Two ACKs at the pin, so that the next stands there as one is taken
      while (ack_items.size() < 2 && ack_flow.size() > 0) begin
        int flow;
        int seq;
        flow = ack_flow.pop_front();
        seq = ack_seq.pop_front();
        if (seq < 0) begin
          seq = newest_ackable(flow, core_cycle + 1);
        end
        if (seq >= sb.ack_next(flow)) begin
          push_ack(flow, sb.psn_of(flow, seq), core_cycle + 1);
        end
      end
    end

    note($sformatf("rate %s: 4096th enqueue at cycle %0d, handle at %0d, enq_ready low on %0d cycles (%0d with more than %0d entries free), at most %0d entries live",
                   label, enq_done - start + 1, free_done - start + 1, enq_lost, lost_not_full,
                   STARTS_FULL_MARGIN, max_live));
    $display("FIGURE rate_%s_enq_cycles %0d", label, enq_done - start + 1);
    $display("FIGURE rate_%s_free_cycles %0d", label, free_done - start + 1);
    if (max_live > CAPACITY - STARTS_FULL_MARGIN) begin
      fail($sformatf("rate %s: %0d entries live, within %0d of the %0d entries, so the enqueue figure does not show the rate",
                     label, max_live, STARTS_FULL_MARGIN, CAPACITY));
    end
    if (enq_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("rate %s: 4096th enqueue taken at cycle %0d, limit %0d (enq_ready low on %0d cycles)",
                     label, enq_done - start + 1, RATE_LIMIT, enq_lost));
    end
    print_counts({"rate ", label});
    wait_quiet(4000, {"rate ", label});

    // Enqueues whose plane's last handle had left before their edge
    list_starts = 0;
    foreach (short_flows[i]) begin
      for (int k = 0; k < sb.history_size(short_flows[i]); k++) begin
        if (k < STARTS_GROUP || sb.history[short_flows[i]][k - STARTS_GROUP].free_cycle
                                 < sb.enq_cycle_of(short_flows[i], k)) begin
          list_starts++;
        end
      end
    end
    note($sformatf("rate %s: %0d of %0d enqueues after the last handle of their list had left", label,
                   list_starts, RATE_TRANSFERS));
  endtask

  // Sixteen distinct flows from a fixed seed, the first eight on the free
  // side. Parity 0 or 1 asks for that flow bit 0 and -1 for either.
  task automatic draw_flows(input int free_parity[RATE_FLOWS], input int replay_parity[RATE_FLOWS],
                            output int free_flows[RATE_FLOWS], output int replay_flows[RATE_FLOWS]);
    int unsigned state;
    bit taken[NUM_FLOWS];
    state = RATE_DRAW_SEED;
    for (int slot = 0; slot < 2 * RATE_FLOWS; slot++) begin
      int parity;
      int flow;
      parity = slot < RATE_FLOWS ? free_parity[slot] : replay_parity[slot - RATE_FLOWS];
      do begin
        state = state * 32'd1664525 + 32'd1013904223;
        flow = int'(state >> 24);
      end while (taken[flow] || parity >= 0 && flow % 2 != parity);
      taken[flow] = 1'b1;
      if (slot < RATE_FLOWS) begin
        free_flows[slot] = flow;
      end else begin
        replay_flows[slot - RATE_FLOWS] = flow;
      end
    end
  endtask

  task automatic rate_reset();
    core_reset_pulse(8);
    wait_core_ready();
  endtask

  // Section runs of the throughput requirement. Each starts from its own
  // reset; the flows are drawn from a fixed seed.
  task automatic rate_flow_sets(output int any[RATE_FLOWS], output int alternate[RATE_FLOWS],
                                output int even[RATE_FLOWS], output int odd[RATE_FLOWS]);
    for (int i = 0; i < RATE_FLOWS; i++) begin
      any[i] = -1;
      alternate[i] = i % 2;
      even[i] = 0;
      odd[i] = 1;
    end
  endtask

  // Enqueue port, list starts in one table lane, each flow bit 0 value
  task automatic run_rate_starts();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    rate_starts("starts_even", 0);
    rate_reset();
    rate_starts("starts_odd", 1);
  endtask

  // Enqueue port, list starts of eight flows in turn, plane by plane
  task automatic run_rate_starts_turn();
    watchdog_cycles = core_cycle + 30000;
    start_bench();
    if (CAPACITY < STARTS_TURN_CAPACITY) begin
      note($sformatf("rate_starts_turn not run: its input needs %0d entries, the block has %0d",
                     STARTS_TURN_CAPACITY, CAPACITY));
      return;
    end
    rate_starts("starts_turn", 0, 8);
  endtask

  // Enqueue port, list starts of groups of eight flows, each flow bit 0 value.
  // Below STARTS_GROUPS_CAPACITY entries the queued ACKs fill the buffer.
  task automatic run_rate_starts_groups();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    if (CAPACITY < STARTS_GROUPS_CAPACITY) begin
      note($sformatf("rate_starts_groups not run: its input needs %0d entries, the block has %0d",
                     STARTS_GROUPS_CAPACITY, CAPACITY));
      return;
    end
    rate_start_groups("groups_even", 0, 8, 0);
    rate_reset();
    rate_start_groups("groups_odd", 1, 8, 1);
  endtask

  // Enqueue port, list starts of all the short flows in turn, so that a
  // flow's next start comes 112 enqueues later
  task automatic run_rate_starts_all();
    watchdog_cycles = core_cycle + 30000;
    start_bench();
    if (CAPACITY < STARTS_GROUPS_CAPACITY) begin
      note($sformatf("rate_starts_all not run: its input needs %0d entries, the block has %0d",
                     STARTS_GROUPS_CAPACITY, CAPACITY));
      return;
    end
    rate_start_groups("starts_all", 0, STARTS_SHORT_FLOWS, 0);
  endtask

  // Free port, free-side packets over the planes
  task automatic run_rate_spread();
    int free_flows[RATE_FLOWS];
    int replay_flows[RATE_FLOWS];
    watchdog_cycles = core_cycle + 30000;
    start_bench();
    for (int i = 0; i < RATE_FLOWS; i++) begin
      free_flows[i] = i;
      replay_flows[i] = RATE_FLOWS + i;
    end
    rate_phase("spread", free_flows, replay_flows, 1'b1);
  endtask

  // Free and retransmit ports, drawn flows. Replay lists filled in turn over
  // the flows (each list in one bank) or one flow after another (each list
  // over every bank).
  task automatic run_rate_peaks(input bit replay_by_flow);
    int free_flows[RATE_FLOWS];
    int replay_flows[RATE_FLOWS];
    int any[RATE_FLOWS];
    int alternate[RATE_FLOWS];
    int even[RATE_FLOWS];
    int odd[RATE_FLOWS];
    string suffix;
    suffix = replay_by_flow ? "_serial" : "";
    watchdog_cycles = core_cycle + 80000;
    start_bench();
    rate_flow_sets(any, alternate, even, odd);
    draw_flows(any, any, free_flows, replay_flows);
    note($sformatf("peak_random%s: free flows %p, replay flows %p", suffix, free_flows, replay_flows));
    rate_phase({"peak_random", suffix}, free_flows, replay_flows, 1'b0, replay_by_flow);
    rate_reset();
    draw_flows(alternate, alternate, free_flows, replay_flows);
    note($sformatf("peak_mixed%s: free flows %p, replay flows %p", suffix, free_flows, replay_flows));
    rate_phase({"peak_mixed", suffix}, free_flows, replay_flows, 1'b0, replay_by_flow);
    rate_reset();
    draw_flows(even, odd, free_flows, replay_flows);
    note($sformatf("peak_split%s: free flows %p, replay flows %p", suffix, free_flows, replay_flows));
    rate_phase({"peak_split", suffix}, free_flows, replay_flows, 1'b0, replay_by_flow);
  endtask

  // Free and retransmit ports, named flow sets with the replay lists filled
  // one flow after another: two random sets, four flows of each flow bit 0
  // value on each side alternating, and every free-side flow even with every
  // replay flow odd. Each set runs twice, the second time with the ACKs one
  // cycle earlier, as when cycle 0 is the edge before the first enqueue's.
  // The figures swing by up to 20 cycles with the ACK phase.
  task automatic run_rate_serial_sets();
    int free_sets[4][RATE_FLOWS];
    int replay_sets[4][RATE_FLOWS];
    string names[4];
    watchdog_cycles = core_cycle + 150000;
    start_bench();
    names = '{"sets_random_a", "sets_random_b", "sets_mixed", "sets_split"};
    free_sets[0] = '{81, 167, 160, 21, 198, 148, 197, 175};
    replay_sets[0] = '{89, 180, 15, 165, 38, 4, 176, 29};
    free_sets[1] = '{25, 132, 42, 234, 22, 174, 47, 8};
    replay_sets[1] = '{63, 147, 207, 1, 152, 184, 235, 55};
    free_sets[2] = '{24, 43, 114, 153, 156, 51, 78, 195};
    replay_sets[2] = '{98, 143, 96, 175, 168, 247, 216, 59};
    for (int i = 0; i < RATE_FLOWS; i++) begin
      free_sets[3][i] = 2 * i;
      replay_sets[3][i] = 2 * i + 1;
    end
    for (int lead = 0; lead < 2; lead++) begin
      for (int set = 0; set < 4; set++) begin
        if (lead > 0 || set > 0) begin
          rate_reset();
        end
        rate_phase(lead > 0 ? {names[set], "_early"} : names[set], free_sets[set], replay_sets[set],
                   1'b0, 1'b1, lead);
      end
    end
  endtask

  // Cycles without an enqueue between the fill and the streams. The order
  // run's peak_drawn figures are taken with 21.
  localparam int PEAK_DRAWN_IDLE = 21;
  localparam int PEAK_PHASES_IDLE = 20;

  // The peak run's streams with drawn flows: 64 freed flows with 16 entries
  // each, ACKed four entries at a time, and replay lists filled in turn over
  // the lists or one list after another. Unlike the peak run, each port is
  // held to RATE_LIMIT here.
  task automatic peak_drawn(input string label, input int unsigned seed, input int lists,
                            input int list_length, input bit list_by_list);
    longint cycles[3];
    string ports[3];
    peak_streams(label, seed, lists, list_length, list_by_list, PEAK_DRAWN_IDLE, 0, 0, cycles);
    ports = '{"enq", "free", "retx"};
    foreach (ports[p]) begin
      if (cycles[p] == 0) continue;
      $display("FIGURE %s_%s_cycles %0d", label, ports[p], cycles[p]);
      if (cycles[p] > RATE_LIMIT) begin
        fail($sformatf("%s: 4096th %s transfer at cycle %0d, limit %0d", label, ports[p], cycles[p],
                       RATE_LIMIT));
      end
    end
  endtask

  // The streams of peak_drawn after idle_cycles cycles without an enqueue,
  // with the ACK stream ack_delay and the requests req_delay cycles after
  // the first enqueue. Gives the cycles to the 4,096th transfer of each
  // port, 0 for a port that did not get there.
  task automatic peak_streams(input string label, input int unsigned seed, input int lists,
                              input int list_length, input bit list_by_list, input int idle_cycles,
                              input int ack_delay, input int req_delay, output longint cycles[3]);
    int free_flows[PEAK_FREE_FLOWS];
    int replay_flows[$];
    logic [PSN_W-1:0] base[PEAK_FREE_FLOWS];
    bit taken[NUM_FLOWS];
    int unsigned state;
    longint start;
    longint done[3];

    // Flows
    state = seed;
    for (int slot = 0; slot < PEAK_FREE_FLOWS + lists; slot++) begin
      int flow;
      do begin
        state = state * 32'd1664525 + 32'd1013904223;
        flow = int'(state >> 24);
      end while (taken[flow]);
      taken[flow] = 1'b1;
      if (slot < PEAK_FREE_FLOWS) begin
        free_flows[slot] = flow;
      end else begin
        replay_flows.push_back(flow);
      end
    end

    // Fill
    if (list_by_list) begin
      for (int l = 0; l < lists; l++) begin
        for (int k = 0; k < list_length; k++) begin
          void'(push_enq(replay_flows[l], l % 4, core_cycle + 1));
        end
      end
    end else begin
      for (int k = 0; k < list_length; k++) begin
        for (int l = 0; l < lists; l++) begin
          void'(push_enq(replay_flows[l], l % 4, core_cycle + 1));
        end
      end
    end
    for (int f = 0; f < PEAK_FREE_FLOWS; f++) begin
      base[f] = next_psn[free_flows[f]];
    end
    for (int k = 0; k < 16; k++) begin
      for (int f = 0; f < PEAK_FREE_FLOWS; f++) begin
        void'(push_enq(free_flows[f], k % 4, core_cycle + 1));
      end
    end
    // Idle cycles from the last fill edge on
    wait_enqueued();
    wait_cycles(idle_cycles - 1);

    // Three streams
    start = core_cycle + 2;
    for (int k = 0; k < PEAK_TRANSFERS; k++) begin
      void'(push_enq(free_flows[k % PEAK_FREE_FLOWS], (k / PEAK_FREE_FLOWS + 1) % 4, start + k));
    end
    for (int i = 0; i < PEAK_TRANSFERS / 4; i++) begin
      int f;
      f = i % PEAK_FREE_FLOWS;
      push_ack(free_flows[f], base[f] + PSN_W'(4 * (i / PEAK_FREE_FLOWS) + 3), start + ack_delay + 4 * i);
    end
    for (int j = 0; j < PEAK_TRANSFERS / list_length; j++) begin
      push_req(replay_flows[j % lists], (j % lists) % 4, start + req_delay);
    end
    @(core_tick);
    clear_counts();
    done = '{0, 0, 0};
    while (done[0] == 0 || done[1] == 0 || done[2] == 0) begin
      @(core_tick);
      if (done[0] == 0 && enq_grants == PEAK_TRANSFERS) done[0] = core_cycle;
      if (done[1] == 0 && free_grants == PEAK_TRANSFERS) done[1] = core_cycle;
      if (done[2] == 0 && retx_grants == PEAK_TRANSFERS) done[2] = core_cycle;
      if (core_cycle - start > 3 * PEAK_TRANSFERS) begin
        fail($sformatf("%s: streams not done after %0d cycles: %0d enqueues, %0d frees, %0d beats", label,
                       3 * PEAK_TRANSFERS, enq_grants, free_grants, retx_grants));
        break;
      end
    end

    note($sformatf("%s: free flows %p, replay flows %p", label, free_flows, replay_flows));
    foreach (done[p]) begin
      cycles[p] = done[p] == 0 ? 0 : done[p] - start + 1;
    end
    print_counts(label);
    drain_all(label);
  endtask

  // Peak streams with drawn flows, two sets: short replay lists filled one
  // list after another, whose heads sit in a few banks that free also reads,
  // and long lists filled in turn. The long set's fill of 1,792 entries does
  // not fit below seven banks, so it is left out there.
  // Peak streams with drawn flows that the block does not keep to the bound
  // yet: short replay lists filled one list after another
  task automatic run_peak_open();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    peak_drawn("peak_open_a", 32'd316761, 8, 16, 1'b1);
    rate_reset();
    peak_drawn("peak_open_b", 32'd45602, 8, 16, 1'b1);
    rate_reset();
    peak_drawn("peak_open_c", 32'd9781, 12, 16, 1'b1);
  endtask

  task automatic run_peak_drawn();
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    peak_drawn("peak_drawn_short", 32'd8804, 8, 16, 1'b1);
    if (12 * 64 + PEAK_FREE_FLOWS * 16 > CAPACITY) begin
      note($sformatf("peak_drawn_long not run: its fill needs %0d entries, the block has %0d",
                     12 * 64 + PEAK_FREE_FLOWS * 16, CAPACITY));
      return;
    end
    rate_reset();
    peak_drawn("peak_drawn_long", 32'd16730, 12, 64, 1'b0);
  endtask

  // List starts in one table lane as in rate_start_groups, with every flow
  // of one flow bit 0 value. A short flow's ACK names its newest entry once
  // its plane-3 entry is ENQ_ACK_SLACK cycles old, and all ACKs wait at the
  // pin in the order they fell due, so that a late ACK covers no later start.
  task automatic lane_starts(input string label, input int parity, input int group, output longint cycles);
    int long_flows[STARTS_LONG_FLOWS];
    int short_flows[STARTS_SHORT_FLOWS];
    int long_acked[STARTS_LONG_FLOWS];
    int enqueued[NUM_FLOWS];
    int due_flow[$];
    int due_seq[$];
    longint start;
    longint enq_done;
    longint max_live;
    longint lost_before;
    int lost_free;
    int next_long;

    // Long lists, then 50 idle cycles
    for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
      long_flows[i] = 2 * i + parity;
      long_acked[i] = 0;
    end
    for (int i = 0; i < STARTS_SHORT_FLOWS; i++) begin
      short_flows[i] = 2 * (STARTS_LONG_FLOWS + i) + parity;
    end
    for (int k = 0; k < STARTS_LONG_LENGTH; k++) begin
      for (int i = 0; i < STARTS_LONG_FLOWS; i++) begin
        void'(push_enq(long_flows[i], long_flows[i] % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(50);

    // Enqueues plane by plane over each group, one a cycle
    start = core_cycle + 2;
    enqueued = '{default: 0};
    for (int n = 0; n < RATE_TRANSFERS; n++) begin
      int block;
      int plane;
      int flow;
      block = n / (STARTS_GROUP * group);
      plane = n / group % STARTS_GROUP;
      flow = short_flows[(block * group + n % group) % STARTS_SHORT_FLOWS];
      void'(push_enq(flow, plane, start + n));
      if (plane == STARTS_GROUP - 1) begin
        due_flow.push_back(flow);
        due_seq.push_back(enqueued[flow]);
      end
      enqueued[flow]++;
    end

    enq_done = 0;
    max_live = 0;
    lost_before = 0;
    lost_free = 0;
    next_long = 0;
    while (enq_done == 0 || due_flow.size() > 0) begin
      @(core_tick);
      if (core_cycle == start - 1) begin
        clear_counts();
      end

      // Figures of the edge just taken
      if (core_cycle >= start && enq_done == 0) begin
        if (enq_grants == RATE_TRANSFERS) enq_done = core_cycle;
        if (sb.live_count > max_live) max_live = sb.live_count;
        if (enq_lost > lost_before && CAPACITY - sb.live_count > STARTS_FULL_MARGIN) lost_free++;
        lost_before = enq_lost;
      end
      if (core_cycle - start > 3 * RATE_TRANSFERS) begin
        fail($sformatf("%s: enqueues not done after %0d cycles: %0d taken", label,
                       3 * RATE_TRANSFERS, enq_grants));
        break;
      end

      // ACKs that fall due at the next edge
      while (due_flow.size() > 0 && sb.history_size(due_flow[0]) > due_seq[0]
             && sb.enq_cycle_of(due_flow[0], due_seq[0]) + ENQ_ACK_SLACK <= core_cycle + 1) begin
        int flow;
        flow = due_flow.pop_front();
        void'(due_seq.pop_front());
        push_ack(flow, sb.last_psn(flow), core_cycle + 1);
      end
      if (enq_done == 0 && core_cycle + 1 >= start
          && (core_cycle + 1 - start) % STARTS_LONG_ACK_PERIOD == 0) begin
        int i;
        i = next_long % STARTS_LONG_FLOWS;
        push_ack(long_flows[i], sb.psn_of(long_flows[i], long_acked[i]), core_cycle + 1);
        long_acked[i]++;
        next_long++;
      end
    end

    // Figures and bounds
    note($sformatf("%s: 4096th enqueue at cycle %0d, enq_ready low on %0d cycles (%0d with more than %0d entries free), at most %0d entries live",
                   label, enq_done - start + 1, enq_lost, lost_free, STARTS_FULL_MARGIN, max_live));
    cycles = enq_done - start + 1;
    $display("FIGURE %s_enq_cycles %0d", label, cycles);
    $display("FIGURE %s_enq_low_free %0d", label, lost_free);
    if (max_live > CAPACITY - STARTS_FULL_MARGIN) begin
      fail($sformatf("%s: %0d entries live, within %0d of the %0d entries, so the input does not hold",
                     label, max_live, STARTS_FULL_MARGIN, CAPACITY));
    end
    if (enq_done - start + 1 > RATE_LIMIT) begin
      fail($sformatf("%s: 4096th enqueue taken at cycle %0d, limit %0d (enq_ready low on %0d cycles, %0d with more than %0d entries free)",
                     label, enq_done - start + 1, RATE_LIMIT, enq_lost, lost_free, STARTS_FULL_MARGIN));
    end
    print_counts(label);
    drain_all(label);
  endtask

  // Enqueue port, list starts of 112 flows in turn and of groups of 16 to
  // 48 flows, each flow bit 0 value
  task automatic run_lane_starts();
    int groups[6];
    longint cycles;
    groups = '{112, 16, 17, 24, 32, 48};
    watchdog_cycles = core_cycle + 200000;
    start_bench();
    if (CAPACITY < STARTS_GROUPS_CAPACITY) begin
      fail($sformatf("lane_starts: its input needs %0d entries, the block has %0d",
                     STARTS_GROUPS_CAPACITY, CAPACITY));
      return;
    end
    foreach (groups[g]) begin
      for (int parity = 0; parity < 2; parity++) begin
        string value;
        if (g > 0 || parity > 0) begin
          rate_reset();
        end
        value = parity > 0 ? "odd" : "even";
        lane_starts($sformatf("lane_starts_%0d_%s", groups[g], value), parity, groups[g], cycles);
      end
    end
  endtask

  // Enqueue port, list starts of 112 flows in turn in either table lane, as
  // lane_starts takes them, inside the order run. The lanes share the head
  // hold and are built alike, so with the other lane idle the input takes
  // the same cycles on either value of flow bit 0.
  task automatic run_rate_starts_112();
    longint cycles[2];
    watchdog_cycles = core_cycle + 60000;
    start_bench();
    if (CAPACITY < STARTS_GROUPS_CAPACITY) begin
      note($sformatf("rate_starts_112 not run: its input needs %0d entries, the block has %0d",
                     STARTS_GROUPS_CAPACITY, CAPACITY));
      return;
    end
    lane_starts("starts_112_even", 0, 112, cycles[0]);
    rate_reset();
    lane_starts("starts_112_odd", 1, 112, cycles[1]);
    if (cycles[0] != cycles[1]) begin
      fail($sformatf("%0d cycles with flow bit 0 clear, %0d with it set", cycles[0], cycles[1]));
    end
  endtask

  // The peak_open streams with the ACKs from cycle ack_delay and the
  // requests from cycle req_delay, each 0 to 7, on the flows drawn from one
  // seed. Cycle 0 takes the first enqueue, and every port of every run is
  // held to RATE_LIMIT from there.
  task automatic run_peak_phases(input string label, input int unsigned seed, input int lists);
    longint worst[3];
    int worst_at[3];
    int past;
    string ports[3];
    ports = '{"enq", "free", "retx"};
    worst = '{0, 0, 0};
    worst_at = '{0, 0, 0};
    past = 0;
    watchdog_cycles = core_cycle + 1000000;
    start_bench();
    for (int ack_delay = 0; ack_delay < 8; ack_delay++) begin
      for (int req_delay = 0; req_delay < 8; req_delay++) begin
        longint cycles[3];
        bit over;
        string name;
        if (ack_delay > 0 || req_delay > 0) begin
          rate_reset();
        end
        name = $sformatf("%s_ack%0d_req%0d", label, ack_delay, req_delay);
        peak_streams(name, seed, lists, 16, 1'b1, PEAK_PHASES_IDLE, ack_delay, req_delay, cycles);
        over = 1'b0;
        foreach (cycles[p]) begin
          if (cycles[p] == 0 || cycles[p] > RATE_LIMIT) begin
            over = 1'b1;
            fail($sformatf("%s: 4096th %s transfer at cycle %0d, limit %0d", name, ports[p], cycles[p],
                           RATE_LIMIT));
          end
          // A port that never got there counts as the longest run
          if (cycles[p] == 0) begin
            cycles[p] = 3 * PEAK_TRANSFERS;
          end
          if (cycles[p] > worst[p]) begin
            worst[p] = cycles[p];
            worst_at[p] = 8 * ack_delay + req_delay;
          end
        end
        note($sformatf("%s: handles after %0d cycles, beats after %0d, enqueues after %0d", name,
                       cycles[1], cycles[2], cycles[0]));
        if (over) begin
          past++;
        end
      end
    end
    foreach (ports[p]) begin
      $display("FIGURE %s_%s_worst %0d", label, ports[p], worst[p]);
      note($sformatf("worst %s %0d cycles with ACKs from cycle %0d, requests from cycle %0d", ports[p],
                     worst[p], worst_at[p] / 8, worst_at[p] % 8));
    end
    $display("FIGURE %s_runs_past %0d", label, past);
    note($sformatf("%0d of 64 runs past %0d cycles", past, RATE_LIMIT));
  endtask
