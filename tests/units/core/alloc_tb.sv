// rbm_alloc on the crossbar: random takes and returns, refills and spills,
// with register accesses mixed in, and directed cases for the entry on offer,
// the FIFO slot that a pending refill holds and the hand-out of a full FIFO
module alloc_tb;
  import rbm_pkg::*;

  localparam int NUM_BANKS = 8;
  localparam int TOTAL = NUM_BANKS * 256;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic alloc_ready;
  logic alloc_valid;
  ptr_t alloc_entry;
  logic alloc_take = 1'b0;
  logic [PTR_W-1:0] alloc_count;
  logic ret_valid = 1'b0;
  logic ret_ready;
  ptr_t ret_entry = '0;
  logic mem_req_valid = 1'b0;
  logic mem_req_ready;
  logic mem_req_write = 1'b0;
  logic mem_req_link = 1'b0;
  logic [PTR_W-1:0] mem_req_ptr = '0;
  logic [63:0] mem_req_wdata = '0;
  logic mem_rsp_valid;
  logic [63:0] mem_rsp_rdata;
  logic thread_valid;
  logic [ROW_W-1:0] thread_row;

  logic [NUM_REQ-1:0] req_valid;
  logic [NUM_REQ-1:0] req_desc_en;
  logic [NUM_REQ-1:0] req_desc_we;
  ptr_t [NUM_REQ-1:0] req_desc_ptr;
  logic [NUM_REQ-1:0][DESC_W-1:0] req_desc_wdata;
  logic [NUM_REQ-1:0] req_link_en;
  logic [NUM_REQ-1:0] req_link_we;
  ptr_t [NUM_REQ-1:0] req_link_ptr;
  logic [NUM_REQ-1:0][LINK_W-1:0] req_link_wdata;
  logic [NUM_REQ-1:0] req_gnt;
  logic [NUM_REQ-1:0] rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata;

  // Besides the maintenance requester, only free is active, and only in the
  // refill case, where its link reads hold a refill back at one bank
  logic blocker_valid = 1'b0;
  ptr_t blocker_ptr = '0;

  assign req_valid[REQ_FREE] = blocker_valid;
  assign req_desc_en[REQ_FREE] = 1'b0;
  assign req_desc_we[REQ_FREE] = 1'b0;
  assign req_desc_ptr[REQ_FREE] = '0;
  assign req_desc_wdata[REQ_FREE] = '0;
  assign req_link_en[REQ_FREE] = 1'b1;
  assign req_link_we[REQ_FREE] = 1'b0;
  assign req_link_ptr[REQ_FREE] = blocker_ptr;
  assign req_link_wdata[REQ_FREE] = '0;

  for (genvar r = 0; r < NUM_REQ - 1; r++) begin : g_idle
    if (r != REQ_FREE) begin : g_off
      assign req_valid[r] = 1'b0;
      assign req_desc_en[r] = 1'b0;
      assign req_desc_we[r] = 1'b0;
      assign req_desc_ptr[r] = '0;
      assign req_desc_wdata[r] = '0;
      assign req_link_en[r] = 1'b0;
      assign req_link_we[r] = 1'b0;
      assign req_link_ptr[r] = '0;
      assign req_link_wdata[r] = '0;
    end
  end

  rbm_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_xbar (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_desc_wdata(req_desc_wdata),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_link_wdata(req_link_wdata),
    .req_gnt(req_gnt),
    .rsp_valid(rsp_valid),
    .rsp_desc_rdata(rsp_desc_rdata),
    .rsp_link_rdata(rsp_link_rdata),
    .thread_valid(thread_valid),
    .thread_row(thread_row)
  );

  rbm_alloc #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .alloc_ready(alloc_ready),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_take(alloc_take),
    .alloc_count(alloc_count),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_entry(ret_entry),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_link(mem_req_link),
    .mem_req_ptr(mem_req_ptr),
    .mem_req_wdata(mem_req_wdata),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_rdata(mem_rsp_rdata),
    .thread_valid(thread_valid),
    .thread_row(thread_row),
    .req_valid(req_valid[REQ_MAINT]),
    .req_desc_en(req_desc_en[REQ_MAINT]),
    .req_desc_we(req_desc_we[REQ_MAINT]),
    .req_desc_ptr(req_desc_ptr[REQ_MAINT]),
    .req_desc_wdata(req_desc_wdata[REQ_MAINT]),
    .req_link_en(req_link_en[REQ_MAINT]),
    .req_link_we(req_link_we[REQ_MAINT]),
    .req_link_ptr(req_link_ptr[REQ_MAINT]),
    .req_link_wdata(req_link_wdata[REQ_MAINT]),
    .req_gnt(req_gnt[REQ_MAINT]),
    .rsp_valid(rsp_valid[REQ_MAINT]),
    .rsp_desc_rdata(rsp_desc_rdata[REQ_MAINT]),
    .rsp_link_rdata(rsp_link_rdata[REQ_MAINT])
  );

  // Entries held by the testbench
  bit held [TOTAL];
  ptr_t held_list [$];
  int errors = 0;
  int take_level = 1;
  int return_level = 1;
  int takes = 0;
  int returns = 0;
  int low_bank = 0;
  logic [63:0] desc_model [TOTAL];
  int mem_reads = 0;
  logic mem_wait = 1'b0;
  logic ret_done = 1'b0;
  logic mem_done = 1'b0;
  logic [63:0] mem_expect;

  always @(posedge clk) begin
    if (!rst) begin
      if (alloc_take && alloc_valid) begin
        if (held[alloc_entry]) begin
          $display("ERROR entry %h handed out twice at take %0d returns %0d count %0d", alloc_entry, takes, returns, alloc_count);
          errors++;
        end
        held[alloc_entry] = 1'b1;
        held_list.push_back(alloc_entry);
        takes++;
      end
      if (ret_valid && ret_ready) begin
        returns++;
        ret_done = 1'b1;
      end
      if (mem_req_valid && mem_req_ready) begin
        mem_done = 1'b1;
        if (mem_req_write) begin
          desc_model[mem_req_ptr] = mem_req_wdata;
        end else begin
          mem_wait = 1'b1;
          mem_expect = desc_model[mem_req_ptr];
        end
      end
      if (mem_rsp_valid) begin
        if (!mem_wait || mem_rsp_rdata !== mem_expect) begin
          $display("ERROR register read %h, expected %h", mem_rsp_rdata, mem_expect);
          errors++;
        end
        mem_wait = 1'b0;
        mem_reads++;
      end
    end
  end

  // Stimulus at the falling edge, random outside the directed cases
  logic directed = 1'b1;

  always @(negedge clk) begin
    if (!rst && alloc_ready && !directed) begin
      if (ret_done) begin
        ret_valid = 1'b0;
        ret_done = 1'b0;
      end
      if (mem_done) begin
        mem_req_valid = 1'b0;
        mem_done = 1'b0;
      end
      alloc_take = $urandom_range(0, 9) < take_level;
      if (!ret_valid && held_list.size() != 0 && $urandom_range(0, 9) < return_level) begin
        int pick;
        pick = $urandom_range(0, held_list.size() - 1);
        if (low_bank != 0) begin
          for (int i = 0; i < held_list.size(); i++) begin
            if (ptr_bank(held_list[i]) < 2) begin
              pick = i;
            end
          end
        end
        ret_entry = held_list[pick];
        held_list.delete(pick);
        held[ret_entry] = 1'b0;
        ret_valid = 1'b1;
      end
      if (!mem_req_valid && !mem_wait && $urandom_range(0, 30) == 0) begin
        mem_req_valid = 1'b1;
        mem_req_write = $urandom_range(0, 1);
        mem_req_link = 1'b0;
        mem_req_ptr = 12'($urandom_range(0, TOTAL - 1));
        mem_req_wdata = {$urandom, $urandom};
      end
    end
  end

  // Directed stimulus, driven at the falling edge and sampled just before
  // the rising one
  task automatic take_one();
    @(negedge clk);
    alloc_take = 1'b1;
    #1;
    if (!alloc_valid) begin
      $display("ERROR no entry on offer for a directed take, count %0d", alloc_count);
      errors++;
    end
    @(negedge clk);
    alloc_take = 1'b0;
  endtask

  // Returns one entry and waits for it to be taken, counting the cycles it
  // waited. It starts and ends at a falling edge, so that returns can follow
  // back to back, and the caller lowers ret_valid after the last one.
  int waited;

  task automatic give_back(ptr_t entry);
    logic taken;
    foreach (held_list[i]) begin
      if (held_list[i] == entry) begin
        held_list.delete(i);
        break;
      end
    end
    held[entry] = 1'b0;
    ret_valid = 1'b1;
    ret_entry = entry;
    waited = 0;
    forever begin
      #1;
      taken = ret_ready;
      @(negedge clk);
      if (taken) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        $display("ERROR return of %h not taken in 200 cycles", entry);
        errors++;
        break;
      end
    end
    ret_done = 1'b0;
  endtask

  // The entry on offer stays on offer while it is not taken, whichever bank
  // it comes from: two rounds of the banks, 16 idle cycles each
  task automatic offer_case();
    ptr_t offer;
    int moved;
    moved = 0;
    for (int i = 0; i < 2 * NUM_BANKS; i++) begin
      take_one();
      repeat (4) @(negedge clk);
      offer = alloc_entry;
      for (int c = 0; c < 16; c++) begin
        @(negedge clk);
        if (!alloc_valid || alloc_entry != offer) begin
          moved++;
        end
      end
    end
    if (moved != 0) begin
      $display("ERROR offer case: the offer moved in %0d idle cycles", moved);
      errors++;
    end else begin
      $display("offer case: the offer held in %0d idle cycles", 2 * NUM_BANKS * 16);
    end
  endtask

  // A pending refill holds a slot of its FIFO. Free's link reads hold the
  // refill of one bank back at the crossbar, while six entries of that bank
  // come back onto a FIFO of two: only five fit beside the refill, and the
  // sixth goes to the spill queue without a wait. Every entry must then be
  // handed out exactly once.
  task automatic refill_room_case();
    int bank;
    int level;
    int pending_seen;
    int waits;
    ptr_t returning [$];
    while (alloc_count > PTR_W'(TOTAL - 6 * NUM_BANKS)) begin
      take_one();
    end
    repeat (20) @(negedge clk);
    bank = int'(ptr_bank(alloc_entry));
    level = int'(dut.fifo_count[bank]);
    foreach (held_list[i]) begin
      if (int'(ptr_bank(held_list[i])) == bank && returning.size() < 6) begin
        returning.push_back(held_list[i]);
      end
    end
    blocker_ptr = {BANK_W'(bank), 8'd0};
    blocker_valid = 1'b1;
    take_one();
    pending_seen = 0;
    waits = 0;
    foreach (returning[i]) begin
      give_back(returning[i]);
      pending_seen += int'(dut.refill_pending[bank]);
      waits += waited;
    end
    ret_valid = 1'b0;
    blocker_valid = 1'b0;
    $display("refill case: bank %0d, FIFO of %0d after the take, %0d of 6 returns with the refill pending, %0d cycles of wait",
             bank, level - 1, pending_seen, waits);
    if (level != 3 || pending_seen < 5) begin
      $display("ERROR refill case did not reach a FIFO of two with a pending refill");
      errors++;
    end
    if (waits != 0) begin
      $display("ERROR refill case: returns waited %0d cycles with room in the spill queue", waits);
      errors++;
    end
    repeat (20) @(negedge clk);
    alloc_take = 1'b1;
    repeat (TOTAL + 500) @(negedge clk);
    alloc_take = 1'b0;
    if (held_list.size() != TOTAL || alloc_count != 0) begin
      $display("ERROR after the refill case: %0d entries taken back, count %0d", held_list.size(), alloc_count);
      errors++;
    end
  endtask

  // A run of returns to one bank is handed out again ahead of the rotation,
  // never twice in a row, while that FIFO holds six entries or more. It
  // starts with every entry taken, so no list holds an entry and nothing is
  // refilled, then returns two entries of every bank and six more of one.
  task automatic high_bank_case();
    int bank;
    int count [NUM_BANKS];
    int last;
    int expected;
    int got;
    int from_bank;
    ptr_t back [$];
    bank = 3;
    for (int b = 0; b < NUM_BANKS; b++) begin
      count[b] = 0;
    end
    foreach (held_list[i]) begin
      got = int'(ptr_bank(held_list[i]));
      if (count[got] < (got == bank ? 8 : 2)) begin
        back.push_back(held_list[i]);
        count[got]++;
      end
    end
    foreach (back[i]) begin
      give_back(back[i]);
    end
    ret_valid = 1'b0;
    repeat (4) @(negedge clk);
    last = int'(dut.last_bank);
    from_bank = 0;
    for (int i = 0; i < 12; i++) begin
      expected = -1;
      for (int k = 1; k <= NUM_BANKS && expected < 0; k++) begin
        int b;
        b = (last + k) % NUM_BANKS;
        if (count[b] >= 6 && b != last) begin
          expected = b;
        end
      end
      for (int k = 1; k <= NUM_BANKS && expected < 0; k++) begin
        int b;
        b = (last + k) % NUM_BANKS;
        if (count[b] > 0) begin
          expected = b;
        end
      end
      got = int'(ptr_bank(alloc_entry));
      take_one();
      if (got != expected) begin
        $display("ERROR high bank case: take %0d from bank %0d, expected bank %0d", i, got, expected);
        errors++;
      end
      count[got]--;
      last = got;
      from_bank += int'(got == bank);
    end
    $display("high bank case: %0d of 12 takes from the bank with eight entries", from_bank);
    if (from_bank != 4) begin
      $display("ERROR high bank case: %0d takes from the full bank, expected 4", from_bank);
      errors++;
    end
  endtask

  initial begin
    int ready_cycles;
    for (int i = 0; i < TOTAL; i++) begin
      desc_model[i] = 'x;
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;
    ready_cycles = 0;
    while (!alloc_ready) begin
      @(posedge clk);
      ready_cycles++;
    end
    $display("allocator ready after %0d cycles", ready_cycles);

    // Offer case from the reset state, then random traffic
    offer_case();
    while (held_list.size() != 0) begin
      give_back(held_list[0]);
    end
    ret_valid = 1'b0;
    @(negedge clk);
    directed = 1'b0;

    // Descriptor words start unknown in the model: write them all first
    for (int i = 0; i < TOTAL; i++) begin
      @(posedge clk);
      while (mem_req_valid || mem_wait) begin
        @(posedge clk);
      end
      @(negedge clk);
      if (!mem_req_valid && !mem_wait) begin
        mem_req_valid = 1'b1;
        mem_req_write = 1'b1;
        mem_req_ptr = 12'(i);
        mem_req_wdata = {32'(i), $urandom};
      end
    end

    // Take everything, give it back, then mixed traffic
    take_level = 10;
    return_level = 0;
    repeat (3000) @(posedge clk);
    if (alloc_count != 0 || held_list.size() != TOTAL) begin
      $display("ERROR after taking all: count %0d, held %0d", alloc_count, held_list.size());
      errors++;
    end
    take_level = 0;
    return_level = 10;
    repeat (3000) @(posedge clk);
    if (alloc_count != TOTAL) begin
      $display("ERROR after returning all: count %0d", alloc_count);
      errors++;
    end
    take_level = 5;
    return_level = 5;
    repeat (20000) @(posedge clk);
    low_bank = 1;
    take_level = 3;
    return_level = 9;
    repeat (20000) @(posedge clk);
    low_bank = 0;
    take_level = 9;
    return_level = 8;
    repeat (20000) @(posedge clk);
    take_level = 0;
    return_level = 10;
    repeat (4000) @(posedge clk);
    if (alloc_count != TOTAL || held_list.size() != 0) begin
      $display("ERROR at the end: count %0d, held %0d", alloc_count, held_list.size());
      errors++;
    end
    take_level = 10;
    return_level = 0;
    repeat (4000) @(posedge clk);
    if (held_list.size() != TOTAL) begin
      $display("ERROR could take back only %0d entries", held_list.size());
      errors++;
    end
    $display("%0d takes, %0d returns, %0d register reads", takes, returns, mem_reads);

    // Directed cases from a known state: every entry back in the allocator
    @(negedge clk);
    directed = 1'b1;
    alloc_take = 1'b0;
    while (mem_req_valid || mem_wait) begin
      if (mem_done) begin
        mem_req_valid = 1'b0;
        mem_done = 1'b0;
      end
      @(negedge clk);
    end
    ret_valid = 1'b0;
    ret_done = 1'b0;
    while (held_list.size() != 0) begin
      give_back(held_list[0]);
    end
    ret_valid = 1'b0;
    repeat (20) @(negedge clk);
    refill_room_case();
    high_bank_case();
    if (errors == 0) begin
      $display("ALLOC PASS");
    end else begin
      $display("ALLOC FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
