// rbm_ack against a cycle model: ACKs that wait for the enqueues of their
// flow in flight, with random ACK, enqueue and ready traffic, and resets with
// items queued. The bench keeps the enqueues in flight in acceptance order,
// at most five as in the enqueue unit, gives each ACK the mask of the places
// that hold enqueues of its flow accepted before it, and the model lets an
// item leave once those enqueues, known by number, have been sent: the
// oldest such queued item first, else the ACK at the input. A sent enqueue
// of an item's flow that the item does not wait for lowers a queued item's
// PSN to the PSN before the enqueue's.
module ack_tb;
  import rbm_pkg::*;

  localparam int DEPTH = 4;
  localparam int NONE = -1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic core_ready = 1'b0;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow = '0;
  psn_t ack_psn = '0;
  flight_t ack_mask = '0;
  logic enq_sent = 1'b0;
  logic [FLOW_W-1:0] enq_flow = '0;
  psn_t enq_prev_psn = '0;
  logic item_valid;
  logic item_ready = 1'b0;
  logic [FLOW_W-1:0] item_flow;
  psn_t item_psn;

  rbm_ack #(
    .DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_flow(ack_flow),
    .ack_psn(ack_psn),
    .ack_mask(ack_mask),
    .enq_sent(enq_sent),
    .enq_flow(enq_flow),
    .enq_prev_psn(enq_prev_psn),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn)
  );

  // Enqueues in flight, oldest first: the number of each and its flow.
  // Numbers count up from 0; sent[n] once enqueue n has reached the table.
  int flight_id [$];
  logic [FLOW_W-1:0] flight_flow [$];
  int next_id = 0;
  bit sent [int];

  // Model queue: each item keeps the numbers of the enqueues it waits for
  typedef struct {
    logic [FLOW_W-1:0] flow;
    psn_t psn;
    int need [$];
  } item_t;

  item_t queue [$];
  item_t offered;
  int errors = 0;
  int acks = 0;
  int items = 0;
  int waited_items = 0;
  int bypassed = 0;
  int passing = 0;
  int early = 0;
  int lowered = 0;
  int accept_level = 5;
  int sent_level = 5;
  int ack_level = 5;
  int ready_level = 8;
  int flows = 4;
  logic running = 1'b0;

  function automatic bit all_sent(item_t item);
    foreach (item.need[i]) begin
      if (!sent.exists(item.need[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The mask of the places that hold enqueues an item waits for
  function automatic flight_t mask_of(item_t item);
    flight_t mask;
    mask = '0;
    foreach (flight_id[p]) begin
      foreach (item.need[i]) begin
        if (flight_id[p] == item.need[i]) mask[p] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Compare just before the rising edge, then step the model with it
  always @(posedge clk) begin
    if (!rst) begin
      logic expect_valid;
      logic expect_ready;
      int expect_index;
      logic [FLOW_W-1:0] expect_flow;
      psn_t expect_psn;
      logic leave;

      expect_ready = core_ready && queue.size() != DEPTH;
      expect_index = NONE;
      foreach (queue[i]) begin
        if (expect_index == NONE && all_sent(queue[i])) expect_index = i;
      end
      if (expect_index != NONE) begin
        expect_valid = 1'b1;
        expect_flow = queue[expect_index].flow;
        expect_psn = queue[expect_index].psn;
      end else begin
        expect_valid = ack_valid && expect_ready && all_sent(offered);
        expect_flow = ack_flow;
        expect_psn = ack_psn;
      end

      // The model is not resynchronized after a miss, so only the first
      // misses are printed
      if (item_valid !== expect_valid || ack_ready !== expect_ready) begin
        if (errors < 10) begin
          $display("ERROR %0t: item_valid %b ack_ready %b, model %b %b (queue %0d, item %0d may leave)", $time,
                   item_valid, ack_ready, expect_valid, expect_ready, queue.size(), expect_index);
        end
        errors++;
      end else if (item_valid && (item_flow !== expect_flow || item_psn !== expect_psn)) begin
        if (errors < 10) begin
          $display("ERROR %0t: item %0d/%h, model %0d/%h", $time, item_flow, item_psn, expect_flow, expect_psn);
        end
        errors++;
      end

      // An item that leaves must have seen every enqueue of its flow
      // accepted before it
      leave = expect_valid && item_ready;
      if (item_valid && item_ready) begin
        items++;
        if (!all_sent(expect_index != NONE ? queue[expect_index] : offered)) early++;
      end
      if (leave && expect_index != NONE) begin
        if (expect_index != 0) passing++;
        queue.delete(expect_index);
      end else if (leave) begin
        bypassed++;
      end
      if (ack_valid && expect_ready) begin
        acks++;
        if (!all_sent(offered)) waited_items++;
        if (!(leave && expect_index == NONE)) queue.push_back(offered);
      end

      // The oldest enqueue reaches the table, and lowers the queued items
      // of its flow that do not wait for it
      if (enq_sent) begin
        foreach (queue[i]) begin
          bit waits;
          waits = 1'b0;
          foreach (queue[i].need[k]) begin
            if (queue[i].need[k] == flight_id[0]) waits = 1'b1;
          end
          if (!waits && queue[i].flow == enq_flow && psn_after(queue[i].psn, enq_prev_psn)) begin
            queue[i].psn = enq_prev_psn;
            lowered++;
          end
        end
        sent[flight_id.pop_front()] = 1'b1;
        void'(flight_flow.pop_front());
      end
    end
  end

  // Stimulus at the falling edge. The ACK holds until it is taken, and its
  // mask follows the positions of the enqueues it waits for.
  logic ack_held = 1'b0;

  always @(negedge clk) begin
    if (!rst && running) begin
      if (ack_valid && ack_held) begin
        ack_valid = 1'b0;
      end
      if (flight_id.size() < FLIGHT_N && $urandom_range(0, 9) < accept_level) begin
        flight_id.push_back(next_id);
        flight_flow.push_back(FLOW_W'($urandom_range(0, flows - 1)));
        next_id++;
      end

      // A new ACK waits for the enqueues of its flow among the oldest in
      // flight, as if it was accepted at the pin some cycles before
      if (!ack_valid && $urandom_range(0, 9) < ack_level) begin
        int older;
        ack_valid = 1'b1;
        ack_flow = $urandom_range(0, 3) == 0 ? FLOW_W'($urandom) : FLOW_W'($urandom_range(0, flows - 1));
        ack_psn = PSN_W'($urandom);
        older = $urandom_range(0, flight_id.size());
        offered.flow = ack_flow;
        offered.psn = ack_psn;
        offered.need.delete();
        for (int k = 0; k < older; k++) begin
          if (flight_flow[k] == ack_flow) offered.need.push_back(flight_id[k]);
        end
      end
      ack_mask = ack_valid ? mask_of(offered) : flight_t'($urandom);
      enq_sent = flight_id.size() != 0 && $urandom_range(0, 9) < sent_level;
      enq_flow = flight_id.size() != 0 ? flight_flow[0] : FLOW_W'($urandom);
      enq_prev_psn = PSN_W'($urandom);
      item_ready = $urandom_range(0, 9) < ready_level;
    end
  end

  always @(posedge clk) begin
    ack_held <= ack_valid && ack_ready;
  end

  // Every queue word reads zero after a reset
  task automatic check_reset_state(string when);
    for (int i = 0; i < DEPTH; i++) begin
      if (dut.queue_mask[i] != '0 || dut.queue_flow[i] != '0 || dut.queue_psn[i] != '0) begin
        $display("ERROR %s: queue word %0d holds %0d/%h waiting on %b", when, i, dut.queue_flow[i],
                 dut.queue_psn[i], dut.queue_mask[i]);
        errors++;
      end
    end
    if (item_valid || ack_ready) begin
      $display("ERROR %s: item_valid %b ack_ready %b", when, item_valid, ack_ready);
      errors++;
    end
  endtask

  // The top holds core_ready low while it clears the table and threads the
  // lists after a reset, and offers no ACK then
  task automatic start(string when);
    #1;
    check_reset_state(when);
    repeat (8) @(negedge clk);
    core_ready = 1'b1;
  endtask

  task automatic clear_positions();
    flight_id.delete();
    flight_flow.delete();
  endtask

  task automatic reset_now(string when);
    @(negedge clk);
    if (queue.size() == 0) begin
      $display("ERROR %s: no item queued", when);
      errors++;
    end
    running = 1'b0;
    rst = 1'b1;
    ack_valid = 1'b0;
    ack_mask = '0;
    enq_sent = 1'b0;
    enq_flow = '0;
    item_ready = 1'b0;
    core_ready = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    queue.delete();
    clear_positions();
    start(when);
  endtask

  // One phase of traffic, with the rates in tenths of enqueue accepts and
  // sends, ACKs and item_ready, and the number of flows that enqueue
  task automatic phase(int cycles, int accept, int sending, int acking, int ready, int flow_count);
    accept_level = accept;
    sent_level = sending;
    ack_level = acking;
    ready_level = ready;
    flows = flow_count;
    running = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    clear_positions();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start("after reset");

    // Balanced traffic, then enqueues piling up behind slow sends, so that
    // queued items wait through every place, then a slow free side
    phase(20000, 5, 5, 5, 8, 4);
    phase(20000, 9, 2, 8, 9, 2);
    phase(20000, 3, 8, 9, 3, 4);
    reset_now("reset with items queued");

    // Sends rare and ACKs back to back, many flows, one flow only, then
    // every rate high
    phase(20000, 8, 1, 6, 10, 3);
    phase(10000, 6, 3, 7, 8, 256);
    phase(10000, 6, 3, 7, 8, 1);
    phase(20000, 5, 5, 10, 10, 2);
    reset_now("second reset");
    phase(5000, 5, 5, 5, 8, 4);
    @(negedge clk);
    running = 1'b0;

    $display("%0d ACKs, %0d of them waiting, %0d items out, %0d passed the empty queue, %0d passed an older item, %0d left early, %0d lowered",
             acks, waited_items, items, bypassed, passing, early, lowered);
    if (early != 0) begin
      $display("ERROR %0d items left before the enqueues they wait for were sent", early);
      errors++;
    end
    if (errors == 0) begin
      $display("ACK PASS");
    end else begin
      $display("ACK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
