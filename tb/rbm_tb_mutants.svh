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
