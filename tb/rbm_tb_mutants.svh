// Directed cases for the end of the ahb run, on a quiet block
begin : mutant_cases
  logic [63:0] patterns[4];
  logic [63:0] stored;
  logic [31:0] readback;
  logic [PSN_W-1:0] first_psn[16];
  logic [DESC_W-1:0] handed[16];
  logic [PSN_W-1:0] psn;
  int flow;
  int target;
  int banks;
  longint over_cycle;

  // Maintenance writes keep every data bit, each set and clear
  // Entry 0x005's descriptor is free on a quiet block, and an enqueue
  // writes it again before it is read.
  patterns = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000, 64'h5A5A_A5A5_A5A5_5A5A,
               64'hA5A5_5A5A_5A5A_A5A5};
  foreach (patterns[i]) begin
    mem_write(12'h005, 1'b0, patterns[i]);
    ahb_read(REG_MEM_WDATA_HI, readback);
    if (readback !== patterns[i][63:32]) begin
      fail($sformatf("MEM_WDATA_HI reads %08h after writing %08h", readback, patterns[i][63:32]));
    end
    mem_read(12'h005, 1'b0, stored);
    if (stored !== patterns[i]) begin
      fail($sformatf("descriptor 0x005 reads %016h after a maintenance write of %016h", stored,
                     patterns[i]));
    end
  end

  // Older ACKs merged behind a newer one in every parking slot
  // The free port is held, so six long walks stall and each new flow's ACK
  // waits in the next parking slot. Behind it come ACKs of the same flow that
  // cover nothing new, which must leave the newer PSN in force.
  free_hold = 1'b1;
  for (int f = 0; f < 6; f++) begin
    for (int i = 0; i < 40; i++) begin
      void'(push_enq(100 + f, f % 4, core_cycle + 1));
    end
  end
  for (int f = 0; f < 16; f++) begin
    first_psn[f] = push_enq(120 + f, 1, core_cycle + 1);
    for (int i = 1; i < 12; i++) begin
      void'(push_enq(120 + f, 1, core_cycle + 1));
    end
  end
  wait_enqueued();
  wait_cycles(20);
  for (int f = 0; f < 6; f++) begin
    push_ack(100 + f, sb.last_psn(100 + f), core_cycle + 1);
  end
  wait_cycles(40);
  for (int f = 0; f < 16; f++) begin
    push_ack(120 + f, first_psn[f] + 24'd8, core_cycle + 1);
    push_ack(120 + f, first_psn[f] + 24'd2, core_cycle + 1);
    push_ack(120 + f, first_psn[f] + 24'd5, core_cycle + 1);
    push_ack(120 + f, first_psn[f] + 24'd1, core_cycle + 1);
  end
  while (ack_items.size() > 0) begin
    @(core_tick);
  end
  wait_cycles(20);
  free_hold = 1'b0;
  wait_quiet(6000, "older ACKs behind a newer one");
  for (int f = 0; f < 16; f++) begin
    flow = 120 + f;
    if (sb.unacked_count(flow) != 3) begin
      fail($sformatf("older ACKs behind a newer one: %0d entries of flow %0d left, expected 3",
                     sb.unacked_count(flow), flow));
    end
    push_ack(flow, sb.last_psn(flow), core_cycle + 1);
  end
  wait_quiet(4000, "older ACKs behind a newer one, last ACKs");
  wait_cycles(40);
  ahb_read(REG_FREE_ENTRIES, readback);
  if (readback !== CAPACITY) begin
    fail($sformatf("older ACKs behind a newer one: FREE_ENTRIES reads %0d, expected %0d", readback,
                   CAPACITY));
  end

  // Merge starts refused while free walks of the flows stall
  // Each flow has entries on plane 2 and on its target list, and an ACK
  // starts a free walk that the held free port stops. Plane 2 then falls, so
  // each merge start meets a running walk and must retry after the walk has
  // freed the heads. Further ACKs of the same flows park and merge meanwhile.
  for (int f = 0; f < 6; f++) begin
    flow = 140 + f;
    target = int'(target_plane(FLOW_W'(flow), 4'b0100, 2'd2));
    first_psn[f] = next_psn[flow];
    for (int i = 0; i < 12; i++) begin
      void'(push_enq(flow, i % 3 == 0 ? target : 2, core_cycle + 1));
    end
  end
  // back-to-back enqueues against table traffic
  for (int i = 0; i < 48; i++) begin
    void'(push_enq(150 + i % 4, i % 4, core_cycle + 1));
  end
  wait_enqueued();
  wait_cycles(20);
  free_hold = 1'b1;
  for (int f = 0; f < 6; f++) begin
    push_ack(140 + f, first_psn[f] + 24'd3, core_cycle + 1);
  end
  wait_cycles(30);
  @(core_tick);
  set_plane(2, 1'b1);
  for (int f = 0; f < 6; f++) begin
    push_ack(140 + f, first_psn[f] + 24'd4, core_cycle + 2);
    push_ack(140 + f, first_psn[f] + 24'd2, core_cycle + 3);
    push_ack(140 + f, first_psn[f] + 24'd5, core_cycle + 4);
  end
  for (int i = 0; i < 4; i++) begin
    push_req(150 + i, i, core_cycle + 2);
  end
  wait_cycles(80);
  free_hold = 1'b0;
  wait_relink_over(4'b0100, 6000, over_cycle);
  sb.relink_end(4'b0100);
  wait_quiet(4000, "merge after refused starts");
  for (int f = 0; f < 6; f++) begin
    flow = 140 + f;
    // freed exactly up to the highest ACK
    if (sb.unacked_count(flow) != 6) begin
      fail($sformatf("merge after refused starts: %0d entries of flow %0d left, expected 6",
                     sb.unacked_count(flow), flow));
    end
    target = int'(target_plane(FLOW_W'(flow), 4'b0100, 2'd2));
    replay_check(flow, target, 6, 0, "merged list after refused starts");
    replay_check(flow, 2, 0, 0, "failed plane after refused starts");
  end
  for (int i = 0; i < 4; i++) begin
    replay_check(150 + i, i == 2 ? int'(target_plane(FLOW_W'(152), 4'b0100, 2'd2)) : i, 12, 0,
                 "burst list after the merge");
  end
  @(core_tick);
  set_plane(2, 1'b0);
  wait_relink_down(4'b0000, 3000);
  sb.plane_up_end(2);
  drain_all("merge after refused starts");

  // Later ACKs of parked flows while every parking slot is taken
  // Six walks stall on the held free port and sixteen flows park one ACK
  // each, which takes every slot. A later ACK of a parked flow only raises
  // that flow's PSN and needs no slot of its own, so all of them must be
  // taken while the free port is still held.
  begin : parked_acks
    logic [PSN_W-1:0] parked_psn[16];
    int steps[3];
    int waited;
    free_hold = 1'b1;
    for (int f = 0; f < 6; f++) begin
      for (int i = 0; i < 40; i++) begin
        void'(push_enq(170 + f, f % 4, core_cycle + 1));
      end
    end
    for (int f = 0; f < 16; f++) begin
      parked_psn[f] = push_enq(180 + f, f % 4, core_cycle + 1);
      for (int i = 1; i < 6; i++) begin
        void'(push_enq(180 + f, (f + i) % 4, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(20);
    for (int f = 0; f < 6; f++) begin
      push_ack(170 + f, sb.last_psn(170 + f), core_cycle + 1);
    end
    wait_cycles(40);
    for (int f = 0; f < 16; f++) begin
      push_ack(180 + f, parked_psn[f] + 24'd1, core_cycle + 1);
    end
    steps = '{3, 0, 4};
    foreach (steps[k]) begin
      for (int f = 0; f < 16; f++) begin
        push_ack(180 + f, parked_psn[f] + PSN_W'(steps[k]), core_cycle + 1);
      end
    end
    waited = 0;
    while (ack_items.size() > 0 && waited < 300) begin
      @(core_tick);
      waited++;
    end
    if (ack_items.size() > 0) begin
      fail($sformatf("%0d ACKs of parked flows still offered after 300 cycles with every slot taken",
                     ack_items.size()));
    end
    free_hold = 1'b0;
    wait_quiet(6000, "later ACKs of parked flows");
    for (int f = 0; f < 16; f++) begin
      if (sb.unacked_count(180 + f) != 1) begin
        fail($sformatf("later ACKs of parked flows: %0d entries of flow %0d left, expected 1",
                       sb.unacked_count(180 + f), 180 + f));
      end
    end
    drain_all("later ACKs of parked flows");
  end

  // Merges that find the down plane's list freed and meet a side chain
  // A long walk of flow 196 fills the held free port, so the walks of flows
  // 197 to 200 start and stall with their whole plane-2 lists covered. Plane
  // 2 then falls, and each merge start is refused until its walk has freed
  // the plane-2 list, so the merge finds only the target list. Enqueues of
  // the four flows, flow 199 every second cycle, build side chains on the
  // target lists meanwhile. Each target list must keep its old entries ahead
  // of the side chain.
  begin : side_chain_after_free
    int targets[4];
    int order[6];
    free_hold = 1'b1;
    for (int i = 0; i < 30; i++) begin
      void'(push_enq(196, i % 2, core_cycle + 1));
    end
    for (int f = 0; f < 4; f++) begin
      targets[f] = int'(target_plane(FLOW_W'(197 + f), 4'b0100, 2'd2));
      first_psn[f] = next_psn[197 + f];
      for (int i = 0; i < 10; i++) begin
        void'(push_enq(197 + f, i < 4 ? 2 : targets[f], core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(20);
    push_ack(196, sb.last_psn(196), core_cycle + 1);
    wait_cycles(20);
    for (int f = 0; f < 4; f++) begin
      push_ack(197 + f, first_psn[f] + 24'd3, core_cycle + 1);
    end
    wait_cycles(30);
    @(core_tick);
    set_plane(2, 1'b1);
    wait_cycles(600);
    order = '{2, 0, 2, 1, 2, 3};
    for (int k = 0; k < 240; k++) begin
      flow = 197 + order[k % 6];
      void'(push_enq(flow, targets[order[k % 6]], core_cycle + 1 + k));
    end
    free_hold = 1'b0;
    wait_relink_over(4'b0100, 6000, over_cycle);
    sb.relink_end(4'b0100);
    wait_quiet(4000, "side chains after freed lists");
    for (int f = 0; f < 4; f++) begin
      replay_check(197 + f, targets[f], sb.list_length(197 + f), 0, "target list with a side chain");
      replay_check(197 + f, 2, 0, 0, "freed plane-2 list after its merge");
    end
    @(core_tick);
    set_plane(2, 1'b0);
    wait_relink_down(4'b0000, 3000);
    sb.plane_up_end(2);
    drain_all("side chains after freed lists");
  end

  // Same-edge ACKs in every parking slot, at PSNs with bit 5 set
  // Six walks stall on the held free port, so each flow's ACK waits in the
  // next parking slot. Its own enqueue is taken at the same edge and reaches
  // the table while the ACK is parked, so that entry must stay. PSNs with bit
  // 5 set put the parked PSN within 32 of the enqueue's.
  begin : same_edge_parked
    int same_seq[16];
    longint same_edge[16];
    longint ack_edge;
    longint enq_edge;
    free_hold = 1'b1;
    for (int f = 0; f < 6; f++) begin
      for (int i = 0; i < 40; i++) begin
        void'(push_enq(100 + f, f % 4, core_cycle + 1));
      end
    end
    for (int f = 0; f < 16; f++) begin
      do begin
        void'(push_enq(201 + f, f % 4, core_cycle + 1));
      end while (!next_psn[201 + f][5]);
    end
    wait_enqueued();
    wait_cycles(20);
    clear_logs();
    log_events = 1'b1;
    for (int f = 0; f < 6; f++) begin
      push_ack(100 + f, sb.last_psn(100 + f), core_cycle + 1);
    end
    wait_cycles(40);
    for (int f = 0; f < 16; f++) begin
      flow = 201 + f;
      psn = next_psn[flow];
      next_psn[flow] = psn + 1'b1;
      same_seq[f] = sb.history_size(flow);
      force_begin(1'b1, flow, psn, 1'b1, flow, (f + 1) % 4, make_desc(psn));
      force_end(ack_edge, enq_edge);
      same_edge[f] = ack_edge;
      if (enq_edge != ack_edge) begin
        fail($sformatf("same-edge ACK in parking slot %0d: enqueue and ACK of flow %0d not taken at one edge",
                       f, flow));
      end
    end
    wait_cycles(20);
    free_hold = 1'b0;
    wait_quiet(6000, "same-edge ACKs in every parking slot");
    wait_cycles(300);
    for (int f = 0; f < 16; f++) begin
      check_not_freed(201 + f, same_seq[f], 1, same_edge[f],
                      $sformatf("same-edge ACK in parking slot %0d", f));
    end
    log_events = 1'b0;
    drain_all("same-edge ACKs in every parking slot");
  end

  // Requests of one flow waiting behind its free walk in slots 3 and 4
  // Replays of flows 221 to 223 stall on the held beat port and take slots 0
  // to 2, whose last plane is 0. A free walk of flow 220 stalls on the held
  // free port, so its requests for planes 1 and 2 are refused and retried
  // from the operation register until the walk ends. Each must replay its
  // own list, plane 1 first. The gap between the two requests moves the
  // second one's retries against the first one's.
  for (int gap = 1; gap <= 8; gap++) begin
    free_hold = 1'b1;
    retx_hold = 1'b1;
    for (int i = 0; i < 40; i++) begin
      void'(push_enq(220, 0, core_cycle + 1));
    end
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        void'(push_enq(220, p, core_cycle + 1));
      end
      for (int i = 0; i < 8; i++) begin
        void'(push_enq(220 + p, 0, core_cycle + 1));
      end
    end
    wait_enqueued();
    wait_cycles(20);
    psn = sb.last_psn(220) - PSN_W'(16);
    push_ack(220, psn, core_cycle + 1);
    wait_cycles(20);
    for (int p = 1; p < 4; p++) begin
      push_req(220 + p, 0, core_cycle + p);
    end
    push_req(220, 1, core_cycle + 4);
    push_req(220, 2, core_cycle + 4 + gap);
    wait_cycles(60);
    free_hold = 1'b0;
    wait_cycles(100);
    retx_hold = 1'b0;
    wait_quiet(4000, $sformatf("two requests behind a free walk, gap %0d", gap));
    for (int p = 0; p < 4; p++) begin
      push_ack(220 + p, sb.last_psn(220 + p), core_cycle + 1);
    end
    wait_quiet(4000, $sformatf("two requests behind a free walk, gap %0d, last ACKs", gap));
  end

  // Entries handed out bank by bank after a core reset
  // After the reset every allocator FIFO holds rows 0 to 3, and with no
  // returns each entry comes from the bank after the last one used. The k-th
  // enqueue therefore lands in bank k mod NUM_BANKS at row k / NUM_BANKS.
  core_reset_pulse(8);
  wait_core_ready();
  banks = CAPACITY / 256;
  for (int k = 0; k < 16; k++) begin
    psn = next_psn[160];
    next_psn[160] = psn + 1'b1;
    handed[k] = make_desc(psn);
    push_enq_desc(160, k % 4, handed[k], core_cycle + 1);
  end
  wait_enqueued();
  wait_cycles(20);
  foreach (handed[k]) begin
    mem_read({4'(k % banks), 8'(k / banks)}, 1'b0, stored);
    if (stored !== handed[k]) begin
      fail($sformatf("enqueue %0d after a core reset: entry %03h holds %016h, expected %016h", k,
                     {4'(k % banks), 8'(k / banks)}, stored, handed[k]));
    end
  end
  drain_all("entries after a core reset");
end

// Control mutants that no port shows
//
// The mutant check of release 3.3 leaves three survivors that no port can
// show. Each one either never changes a port or only changes state that is
// never read, so a bench written from the interface specification cannot
// fail on them. The survivors are named by the place and text that the
// report gives, because their numbers move when the code changes. Each of
// the three, planted by hand on a copy of release 3.3's RTL, passes all
// twelve runs. Entries of older draws follow where their argument still holds
// for release 3.3.
//
// rbm_ack.sv:94, the value after 'if (rst) begin' inverted, in the logic of
// u_ack.queue_mask (3.3 number 13). The words of the ACK queue then reset
// to a full mask instead of an empty one. A word is used only below count,
// since queue_go and with it the pick and the item outputs ask for i < count,
// and the PSN clamp of a word at or above count changes only that unused
// word. count resets to 0 and grows only by a push, which writes the mask of
// the new last word. A pop moves the words behind the pick up by one, so the
// stale word at count lands at the new count, outside the queue, or under
// the push of that cycle. Every word below count was therefore written by a
// push since the reset, and the reset value never reaches an item. No test
// can tell the two apart. Only the scan chains would show the flops after a
// reset, and neither the chains nor their order are part of the interface
// specification. The equivalence check leaves it open because it needs the
// invariant that words at or above count are never used.
//
// rbm_retx.sv:609, '(!op_valid || retx_tbl_ready) && start_mask != '0'
// inverted as the condition of an else-if, in the logic of u_retx.op_plane
// (3.3 number 98, 3.1 number 98). op_plane then takes slot_plane[op_pick] in
// the cycles in which no start is loaded and keeps its old value when one
// is, so a start sent again from the operation register can carry another
// slot's plane. The table reads a request's plane only for TOP_ENQ and, in
// the walk slot, for TOP_RL_START. A TOP_RETX_START answer carries the head
// rows of all four planes and only the four tails' valid bits in tail_row.
// The retransmit unit picks the head and the valid bit, and matches the
// append notes, with slot_plane of the answering slot, so the wrong plane
// never reaches a port.
//
// rbm_enqueue.sv:311, 'u_enqueue.issue stuck at 1 in issue && post_tail ==
// 3'(slot)', in the logic of a post slot's load (3.3 number 109, 3.1 number
// 107 in slot 4). The slot then loads whenever post_tail points at it, issue
// or not. A descriptor waits in the post queue from its issue to the table's
// answer and leaves in the answer's cycle, because the crossbar grants
// enqueue writes when presented. The table request register holds one
// TOP_ENQ until the table takes it, no issue comes while it waits, and the
// answer comes from table stage 3, so at most three descriptors wait: one in
// the request register and one in each of table stages 2 and 3. The slot
// that post_tail names is therefore always empty, an extra load only writes
// an empty slot, and the issue that fills it loads it again. While post_head
// names the same empty slot, the new bits reach enqueue's crossbar request
// register with req_valid low, where the crossbar ignores them. The hand
// run of this mutant planted it in all eight slots at once.
//
// rbm_free.sv:1064, 'the value after for (int w = 0; w < WALKS; w++) begin
// stuck at 1, in the logic of u_free.walk_delay' (3.1 number 101, 3.0
// number 99, not drawn since). Walk 4's walk_delay then counts down in every
// cycle, also through reset and over its load of FIX_DELAY, so the walk
// stays in W_FIX_DELAY for 1 to 8 cycles before its link re-read, where the
// RTL always takes 5. The TOP_ENQ that moved the tail went through the same
// lane at least one cycle ahead of the TOP_FREE_END, and enqueue's link word
// is readable 3 cycles after the table took it, so even the earliest re-read
// finds the new successor. At the ports handles and replay beats only come a
// few cycles earlier or later. The specification bounds the first handle
// only with no other traffic, lets handles of different flows interleave in
// any order and leaves the order of an ACK and a replay of one flow free.
// Planted by hand on release 3.3's RTL, all twelve runs pass.
//
// rbm_relink_slot.sv:278, 'bit 0 of a constant inverted in if
// (tbl_rsp.refused) begin, in the logic of u_relink.g_slot[1].u_slot.current'
// (3.1 number 108, 3.0 number 105, not drawn since). A refused TOP_RL_START
// answer then loads slot 1's current[1] with the target head. current[1] is
// read only in PH_MERGE and PH_FINISH. The slot enters PH_MERGE only on a
// start answer that is not refused and finds both lists, which loads
// current[1] at the same edge, PH_FINISH follows only from PH_MERGE, and a
// refused answer sends the slot back to PH_START. The extra value is
// therefore always replaced before it is read.
//
// rbm_retx.sv:194, 'the value after for (int s = 0; s < SLOTS; s++) begin
// stuck at 1, in the logic of u_retx.slot_ahead' (3.2 number 108, not drawn
// since). Every slot's mask of older requests then resets to all ones
// instead of zero. The mask is read only through start_mask, and only for a
// slot in S_PEND. A slot resets to S_IDLE at the same edge and leaves it
// only at its intake, which loads the mask with same_flow at that edge, so
// the reset value is never read.
//
// rbm_retx.sv:155, the value after 'if (!found && mask[s]) begin' stuck at
// 0, in the logic of u_retx.bank_spread (3.7 number 5). The mutated net is
// the found flag after slot 2 in the turn pick's lowest_set for free's hint
// at bank 7, in the case that no candidate lies at or after the turn. The
// turn pick then also names the lowest candidate of slots 4 to 7 when the
// real one is in slots 0 to 2 and slot 3 is no candidate. If only that
// extra walk lies in the bank of our own read, the pick spreads although
// the turn's walk could read, and the turn stays where it is. This changes
// only which waiting walk reads first, never a beat's data, the list order
// or a protocol rule. In the peak streams with drawn flows the spread
// decision differs in at most 4 cycles of a run. Over 331 inputs at 8 banks
// (peak streams and rate phases with drawn flows and both replay fills) it
// moved the 4,096th handle or beat by at most 6 cycles, and never past 4,128
// where the RTL stays within it. Planted by hand on release 3.7's RTL, all
// twelve runs pass.
