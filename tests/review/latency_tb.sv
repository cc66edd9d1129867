// ACK or replay request of another flow while enqueues wait for a refill, and
// a quiet replay or ACK right after an enqueue of another flow or of its own,
// or among enqueues of other flows in every cycle. +expect=N fails a first
// handle or beat later than N cycles after the ACK or request. +rate sends
// 6 requests of flows with empty lists back to back (as many as rbm_retx has
// idle slots) behind two requests that wait for their flow's enqueues, and
// +expect then bounds the cycles that the pin takes for the 6.
`timescale 1ns/1ps
module latency_tb;
  import rbm_pkg::*;

  int other = -1;
  longint first_free = -1;
  longint first_beat = -1;

  localparam int FLOW = 40;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.5555 core_clk = !core_clk;
  always #1.111 fabric_clk = !fabric_clk;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [DESC_W-1:0] enq_desc = '0;
  logic [FLOW_W-1:0] enq_flow = '0;
  logic retx_req_valid = 1'b0;
  logic retx_req_ready;
  logic [FLOW_W-1:0] retx_req_flow = '0;
  logic retx_valid;
  logic [DESC_W-1:0] retx_desc;
  logic [FLOW_W-1:0] retx_flow;
  logic [PLANE_W-1:0] retx_plane;
  logic retx_last;
  logic retx_empty;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow = '0;
  logic [PSN_W-1:0] ack_psn = '0;
  logic free_valid;
  logic [HANDLE_W-1:0] free_handle;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [7:0] scan_out;

  rbm dut (
    .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_desc(enq_desc), .enq_flow(enq_flow),
    .enq_plane(2'd0),
    .retx_req_valid(retx_req_valid), .retx_req_ready(retx_req_ready), .retx_req_flow(retx_req_flow),
    .retx_req_plane(2'd0),
    .retx_valid(retx_valid), .retx_ready(1'b1), .retx_desc(retx_desc), .retx_flow(retx_flow),
    .retx_plane(retx_plane), .retx_last(retx_last), .retx_empty(retx_empty),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_flow(ack_flow), .ack_psn(ack_psn),
    .free_valid(free_valid), .free_ready(1'b1), .free_handle(free_handle),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .plane_down(4'd0),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Edges counted from reset; a task that samples after an edge reads the
  // count of the edges before it
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Handles carry the flow in bits 15:8 and the PSN's low bits in 7:0
  int freed [NUM_FLOWS];

  always @(posedge core_clk) begin
    if (free_valid) begin
      freed[free_handle[15:8]]++;
      if (free_handle[15:8] == 8'(other) && first_free < 0) begin
        first_free = cycle;
      end
    end
    if (retx_valid && retx_flow == FLOW_W'(other) && first_beat < 0) begin
      first_beat = cycle;
    end
  end

  longint accepted [NUM_FLOWS][256];
  int next_psn [NUM_FLOWS];
  longint event_cycle;

  task automatic enqueue(input int flow);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_flow = FLOW_W'(flow);
    enq_desc = {24'd0, 8'(flow), 8'(next_psn[flow]), 24'(next_psn[flow])};
    @(posedge core_clk);
    while (!enq_ready) begin
      @(posedge core_clk);
    end
    accepted[flow][next_psn[flow]] = cycle;
    next_psn[flow]++;
    #0.1 enq_valid = 1'b0;
  endtask

  task automatic ack(input int flow, input int psn);
    @(negedge core_clk);
    ack_valid = 1'b1;
    ack_flow = FLOW_W'(flow);
    ack_psn = PSN_W'(psn);
    @(posedge core_clk);
    while (!ack_ready) begin
      @(posedge core_clk);
    end
    event_cycle = cycle;
    #0.1 ack_valid = 1'b0;
  endtask

  task automatic replay(input int flow);
    @(negedge core_clk);
    retx_req_valid = 1'b1;
    retx_req_flow = FLOW_W'(flow);
    @(posedge core_clk);
    while (!retx_req_ready) begin
      @(posedge core_clk);
    end
    event_cycle = cycle;
    #0.1 retx_req_valid = 1'b0;
  endtask

  // Requests of flows first_flow and up, one a cycle while the pin takes them
  task automatic replay_stream(input int first_flow, input int count, output longint span);
    longint start;
    @(negedge core_clk);
    retx_req_valid = 1'b1;
    retx_req_flow = FLOW_W'(first_flow);
    start = 0;
    span = 0;
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      while (!retx_req_ready) begin
        @(posedge core_clk);
      end
      if (i == 0) begin
        start = cycle;
      end
      span = cycle - start + 1;
      #0.1 retx_req_flow = FLOW_W'(first_flow + i + 1);
    end
    retx_req_valid = 1'b0;
  endtask

  longint latency;
  longint rate_span;
  int gap = 16;
  int target = 12;
  int burst = 24;
  int walks = 1;
  bit use_replay;

  initial begin
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("target=%d", target));
    void'($value$plusargs("walks=%d", walks));
    use_replay = $test$plusargs("replay");
    void'($value$plusargs("other=%d", other));
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    while (!enq_ready) begin
      @(posedge core_clk);
    end

    // Quiet replay, with an enqueue of another flow (or of its own, +same) a
    // given number of cycles before, or with enqueues of other flows in every
    // cycle from 8 cycles before to 8 after (+stream)
    if ($test$plusargs("quietretx")) begin
      int lead;
      int lead_flow;
      bit same;
      bit stream;
      string kind;
      lead = -1;
      void'($value$plusargs("lead=%d", lead));
      lead_flow = 61;
      void'($value$plusargs("leadflow=%d", lead_flow));
      same = $test$plusargs("same");
      stream = $test$plusargs("stream");
      other = 50;
      for (int i = 0; i < 3; i++) enqueue(50);
      repeat (40) @(posedge core_clk);
      fork
        if (lead >= 0) enqueue(same ? 50 : lead_flow);
        // +lane=L: only flows of table lane L (flow bit 0); the replayed
        // flow 50 is in lane 0
        if (stream) begin
          int lane;
          lane = -1;
          void'($value$plusargs("lane=%d", lane));
          for (int i = 0; i < 17; i++) enqueue(lane < 0 ? 60 + i % 8 : 60 + lane + 2 * (i % 4));
        end
        begin
          repeat (lead >= 0 ? lead : 0) @(posedge core_clk);
          if (stream) repeat (8) @(posedge core_clk);
          if ($test$plusargs("ackmode")) ack(50, 2); else replay(50);
        end
      join
      while ((($test$plusargs("ackmode")) ? first_free : first_beat) < 0) @(posedge core_clk);
      latency = (($test$plusargs("ackmode")) ? first_free : first_beat) - event_cycle;
      if (stream) begin
        int lane;
        kind = "stream";
        if ($value$plusargs("lane=%d", lane)) kind = {kind, $sformatf("_lane%0d", lane)};
      end else if (lead < 0) begin
        kind = "quiet";
      end else begin
        kind = {same ? "same" : "other", $sformatf("_lead%0d", lead)};
        if (!same && lead_flow != 61) kind = {kind, $sformatf("_flow%0d", lead_flow)};
      end
      $display("%0s: first %0s %0d cycles after the %0s", kind, $test$plusargs("ackmode") ? "handle" : "beat",
               latency, $test$plusargs("ackmode") ? "ACK" : "request");
      $display("FIGURE latency_%0s_%0s %0d", kind, $test$plusargs("ackmode") ? "first_handle" : "first_beat", latency);
      finish_check();
    end

    if (other < 0) begin
      $fatal(1, "latency_tb needs +other=FLOW or +quietretx");
    end

    // Fill the buffer from 32 flows in turn, so flow f lies in bank f mod 8
    for (int i = 0; i < 2048; i++) begin
      enqueue(i % 32);
    end
    repeat (50) @(posedge core_clk);

    // Free flow 3: bank 3 then holds every free entry, 8 in its FIFO
    ack(3, 63);
    while (freed[3] < 64) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    $display("bank 3: FIFO %0d, list %0d, free entries %0d", dut.u_alloc.fifo_count[3],
             dut.u_alloc.list_count[3], dut.alloc_count);

    // Replays of lists in bank 3 keep its link macro busy
    fork
      for (int r = 0; r < walks; r++) begin
        replay(11 + 8 * r);
      end
    join_none
    repeat (12) @(posedge core_clk);

    // A burst for the flow, and an ACK or a request gap cycles after one enqueue
    fork
      for (int i = 0; i < burst; i++) begin
        enqueue(FLOW);
      end
      begin
        while (next_psn[FLOW] <= target) begin
          @(posedge core_clk);
        end
        while (cycle < accepted[FLOW][target] + gap - 1) begin
          @(posedge core_clk);
        end
        // +blocker: an ACK or request of the bursting flow just before,
        // which waits for its flow's enqueues
        if (use_replay && $test$plusargs("rate")) begin
          replay(FLOW);
          replay(FLOW);
          replay_stream(100, 6, rate_span);
        end else if (use_replay) begin
          if ($test$plusargs("blocker")) replay(FLOW);
          replay(other);
        end else begin
          if ($test$plusargs("blocker")) ack(FLOW, target - 4);
          ack(other, 71);
        end
      end
    join
    repeat (600) @(posedge core_clk);

    if ($test$plusargs("rate")) begin
      $display("rate: 6 requests of other flows behind two requests of flow %0d that wait, taken in %0d cycles",
               FLOW, rate_span);
      $display("FIGURE rate_other_flows_cycles %0d", rate_span);
      latency = rate_span;
      finish_check();
    end else begin
      latency = use_replay ? first_beat - event_cycle : first_free - event_cycle;
      begin
        string behind;
        string kind;
        behind = "";
        if ($test$plusargs("blocker")) begin
          behind = $sformatf(" and behind %0s of flow %0d", use_replay ? "a request" : "an ACK", FLOW);
        end
        kind = $test$plusargs("blocker") ? "other_flow_blocker" : "other_flow";
        $display("flow %0d: %0s %0d cycles after PSN %0d of flow %0d%0s, its first %0s %0d cycles after it",
                 other, use_replay ? "request" : "ACK", event_cycle - accepted[FLOW][target], target, FLOW, behind,
                 use_replay ? "beat" : "handle", latency);
        $display("FIGURE latency_%0s_first_%0s %0d", kind, use_replay ? "beat" : "handle", latency);
      end
      finish_check();
    end
  end

  // The verdict: DONE, or FAIL when the latency passes +expect
  task automatic finish_check();
    int expect_max;
    if ($value$plusargs("expect=%d", expect_max) && latency > expect_max) begin
      $display("LATENCY FAIL: %0d cycles, expected at most %0d", latency, expect_max);
    end else begin
      $display("LATENCY DONE");
    end
    $finish;
  endtask

  initial begin
    #400000;
    $display("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
