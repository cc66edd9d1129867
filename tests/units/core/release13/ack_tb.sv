// rbm_ack against a cycle model: ACKs that wait for enqueues in flight, with
// random ACK, enqueue and ready traffic, and resets with items queued
module ack_tb;
  import rbm_pkg::*;

  localparam int DEPTH = 4;
  localparam int MOST_IN_FLIGHT = 2 ** WAIT_W - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic core_ready = 1'b0;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow = '0;
  psn_t ack_psn = '0;
  logic [WAIT_W-1:0] ack_wait = '0;
  logic enq_sent = 1'b0;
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
    .ack_wait(ack_wait),
    .enq_sent(enq_sent),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn)
  );

  // Enqueues in flight, counted as the top counts them: an ACK presented in
  // a cycle waits for every enqueue accepted before that cycle, and an
  // enqueue sent in the same cycle counts toward it
  int in_flight = 0;
  int sent = 0;

  // Model queue: each item keeps the number of enqueues it still waits for
  // and the count of sent enqueues it must see before it may leave
  typedef struct {
    logic [FLOW_W-1:0] flow;
    psn_t psn;
    int left;
    int sent_due;
  } item_t;

  item_t queue [$];
  int errors = 0;
  int acks = 0;
  int items = 0;
  int waited_items = 0;
  int bypassed = 0;
  int early = 0;
  int accept_level = 5;
  int sent_level = 5;
  int ack_level = 5;
  int ready_level = 8;
  logic running = 1'b0;

  // Compare just before the rising edge, then step the model with it
  always @(posedge clk) begin
    if (!rst) begin
      logic expect_valid;
      logic expect_ready;
      logic expect_bypass;
      logic [FLOW_W-1:0] expect_flow;
      psn_t expect_psn;
      logic leave;

      expect_ready = core_ready && queue.size() != DEPTH;
      expect_bypass = queue.size() == 0;
      if (expect_bypass) begin
        expect_valid = ack_valid && ack_wait == '0;
        expect_flow = ack_flow;
        expect_psn = ack_psn;
      end else begin
        expect_valid = queue[0].left == 0;
        expect_flow = queue[0].flow;
        expect_psn = queue[0].psn;
      end

      // The model is not resynchronized after a miss, so only the first
      // misses are printed
      if (item_valid !== expect_valid || ack_ready !== expect_ready) begin
        if (errors < 10) begin
          $display("ERROR %0t: item_valid %b ack_ready %b, model %b %b (queue %0d, head waits for %0d)", $time,
                   item_valid, ack_ready, expect_valid, expect_ready, queue.size(),
                   expect_bypass ? int'(ack_wait) : queue[0].left);
        end
        errors++;
      end else if (item_valid && (item_flow !== expect_flow || item_psn !== expect_psn)) begin
        if (errors < 10) begin
          $display("ERROR %0t: item %0d/%h, model %0d/%h", $time, item_flow, item_psn, expect_flow, expect_psn);
        end
        errors++;
      end

      // An item that leaves must have seen every enqueue accepted before it
      leave = expect_valid && item_ready;
      if (item_valid && item_ready) begin
        items++;
        if (!expect_bypass && sent < queue[0].sent_due) begin
          early++;
        end
      end

      if (leave && expect_bypass) begin
        bypassed++;
      end else if (leave) begin
        void'(queue.pop_front());
      end
      foreach (queue[i]) begin
        if (enq_sent && queue[i].left != 0) begin
          queue[i].left--;
        end
      end
      if (ack_valid && expect_ready) begin
        acks++;
        if (ack_wait != '0) begin
          waited_items++;
        end
        if (!(leave && expect_bypass)) begin
          item_t entry;
          entry.flow = ack_flow;
          entry.psn = ack_psn;
          entry.left = (enq_sent && ack_wait != '0) ? int'(ack_wait) - 1 : int'(ack_wait);
          entry.sent_due = sent + int'(ack_wait);
          queue.push_back(entry);
        end
      end
      sent += int'(enq_sent);
    end
  end

  // Stimulus at the falling edge. The ACK holds until it is taken.
  logic ack_held = 1'b0;
  logic enq_accept;

  always @(negedge clk) begin
    if (!rst && running) begin
      if (ack_valid && ack_held) begin
        ack_valid = 1'b0;
      end
      in_flight += int'(enq_accept) - int'(enq_sent);
      ack_wait = WAIT_W'(in_flight);
      enq_sent = in_flight != 0 && $urandom_range(0, 9) < sent_level;
      enq_accept = in_flight < MOST_IN_FLIGHT && $urandom_range(0, 9) < accept_level;
      if (!ack_valid && $urandom_range(0, 9) < ack_level) begin
        ack_valid = 1'b1;
        ack_flow = FLOW_W'($urandom);
        ack_psn = PSN_W'($urandom);
      end
      item_ready = $urandom_range(0, 9) < ready_level;
    end
  end

  always @(posedge clk) begin
    ack_held <= ack_valid && ack_ready;
  end

  // Every queue word reads zero after a reset
  task automatic check_reset_state(string when);
    for (int i = 0; i < DEPTH; i++) begin
      if (dut.queue_wait[i] != '0 || dut.queue_flow[i] != '0 || dut.queue_psn[i] != '0) begin
        $display("ERROR %s: queue word %0d holds %0d/%h waiting for %0d", when, i, dut.queue_flow[i],
                 dut.queue_psn[i], dut.queue_wait[i]);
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

  task automatic reset_now(string when);
    @(negedge clk);
    if (queue.size() == 0) begin
      $display("ERROR %s: no item queued", when);
      errors++;
    end
    running = 1'b0;
    rst = 1'b1;
    ack_valid = 1'b0;
    enq_sent = 1'b0;
    enq_accept = 1'b0;
    item_ready = 1'b0;
    core_ready = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    queue.delete();
    in_flight = 0;
    ack_wait = '0;
    start(when);
  endtask

  // One phase of traffic, with the rates in tenths of enqueue accepts and
  // sends, ACKs and item_ready
  task automatic phase(int cycles, int accept, int sending, int acking, int ready);
    accept_level = accept;
    sent_level = sending;
    ack_level = acking;
    ready_level = ready;
    running = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    enq_accept = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    start("after reset");

    // Balanced traffic, then enqueues piling up behind slow sends, so that
    // queued items count down through every wait, then a slow free side
    phase(20000, 5, 5, 5, 8);
    phase(20000, 9, 2, 8, 9);
    phase(20000, 3, 8, 9, 3);
    reset_now("reset with items queued");

    // Sends rare and ACKs back to back, then every rate high
    phase(20000, 8, 1, 6, 10);
    phase(20000, 5, 5, 10, 10);
    reset_now("second reset");
    phase(5000, 5, 5, 5, 8);
    @(negedge clk);
    running = 1'b0;

    $display("%0d ACKs, %0d of them waiting, %0d items out, %0d passed the empty queue, %0d left early",
             acks, waited_items, items, bypassed, early);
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
