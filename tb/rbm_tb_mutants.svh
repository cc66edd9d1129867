// Directed cases for the end of the ahb run, on a quiet block
begin : mutant_cases
  logic [63:0] patterns[4];
  logic [63:0] stored;
  logic [31:0] readback;
  logic [PSN_W-1:0] first_psn[16];
  int flow;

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
end
