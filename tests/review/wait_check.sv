// Enqueue wait of ACK items and retransmit requests, bound into rbm: an ACK
// item or a request leaves only after the enqueues of its flow accepted
// before it reached the table, and the places in flight that the masks are
// taken from hold the enqueues in flight, in acceptance order
module wait_check
  import rbm_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic enq_valid, input logic enq_ready, input logic [FLOW_W-1:0] enq_flow,
  input logic ack_valid, input logic ack_ready, input logic [FLOW_W-1:0] ack_flow,
  input logic [PSN_W-1:0] ack_psn,
  input logic retx_req_valid, input logic retx_req_ready, input logic [FLOW_W-1:0] retx_req_flow,
  input logic [PLANE_W-1:0] retx_req_plane,
  input logic enq_sent, input logic [FLOW_W-1:0] sent_flow,
  input logic [FLIGHT_N-1:0][FLOW_W-1:0] flight_flow,
  input flight_t flight_valid,
  input logic item_valid, input logic item_ready, input logic [FLOW_W-1:0] item_flow,
  input psn_t item_psn,
  input logic unit_valid, input logic unit_ready, input logic [FLOW_W-1:0] unit_flow,
  input logic [PLANE_W-1:0] unit_plane
);
  // Enqueues by flow, and the flows of the enqueues in flight in acceptance
  // order
  longint accepted [NUM_FLOWS];
  longint sent [NUM_FLOWS];
  longint accepted_all = 0;
  longint sent_all = 0;
  int flight_q [$];

  // ACKs and requests of each flow in acceptance order: the count of the
  // flow's enqueues that must be at the table, the count of every flow's,
  // the cycle and the PSN or plane
  typedef struct {
    longint need;
    longint need_all;
    longint time_;
    longint tag;
  } wait_t;

  wait_t ack_q [NUM_FLOWS][$];
  wait_t req_q [NUM_FLOWS][$];

  longint cycle = 0;
  int max_flight = 0;
  int errors = 0;

  // For items (0) and requests (1): how many left, how many later than the
  // next cycle, the longest extra wait, and how many left before enqueues of
  // other flows accepted before them had reached the table
  int count [2];
  int waited [2];
  int max_extra [2];
  int passed [2];
  string kind_name [2] = '{"item", "request"};

  task automatic leave(input int kind, input int flow, input longint tag);
    wait_t w;
    if (kind == 0 ? ack_q[flow].size() == 0 : req_q[flow].size() == 0) begin
      $display("WAITCHECK ERROR %0d: %0s of flow %0d without a pin transfer", cycle, kind_name[kind], flow);
      errors++;
      return;
    end
    w = kind == 0 ? ack_q[flow].pop_front() : req_q[flow].pop_front();
    count[kind]++;
    if (w.tag != tag) begin
      $display("WAITCHECK ERROR %0d: %0s of flow %0d leaves with %0h, the next of its flow is %0h", cycle,
               kind_name[kind], flow, tag, w.tag);
      errors++;
    end
    if (sent[flow] < w.need) begin
      $display("WAITCHECK ERROR %0d: %0s of flow %0d taken at %0d leaves with %0d of %0d earlier enqueues of its flow at the table",
               cycle, kind_name[kind], flow, w.time_, sent[flow], w.need);
      errors++;
    end
    if (sent_all < w.need_all) passed[kind]++;
    if (cycle - w.time_ > 1) waited[kind]++;
    if (cycle - w.time_ - 1 > max_extra[kind]) max_extra[kind] = int'(cycle - w.time_ - 1);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      foreach (ack_q[f]) ack_q[f].delete();
      foreach (req_q[f]) req_q[f].delete();
      foreach (accepted[f]) begin
        accepted[f] = 0;
        sent[f] = 0;
      end
      accepted_all = 0;
      sent_all = 0;
      flight_q.delete();
    end else begin
      // The places hold the enqueues in flight, oldest first
      begin
        int seen [$];
        seen.delete();
        for (int k = 0; k < FLIGHT_N; k++) begin
          if (flight_valid[k]) seen.push_back(int'(flight_flow[k]));
        end
        if (seen != flight_q) begin
          $display("WAITCHECK ERROR %0d: positions hold %p, enqueues in flight %p", cycle, seen, flight_q);
          errors++;
        end
        if (seen.size() > max_flight) max_flight = seen.size();
      end
      if (item_valid && item_ready) begin
        leave(0, int'(item_flow), longint'(item_psn));
      end
      if (unit_valid && unit_ready) begin
        leave(1, int'(unit_flow), longint'(unit_plane));
      end
      // Pin transfers at this edge count enqueues of earlier edges only
      if (ack_valid && ack_ready) begin
        ack_q[ack_flow].push_back('{accepted[ack_flow], accepted_all, cycle, longint'(ack_psn)});
      end
      if (retx_req_valid && retx_req_ready) begin
        req_q[retx_req_flow].push_back('{accepted[retx_req_flow], accepted_all, cycle, longint'(retx_req_plane)});
      end
      if (enq_sent) begin
        if (flight_q.size() == 0 || flight_q[0] != int'(sent_flow)) begin
          $display("WAITCHECK ERROR %0d: enqueue of flow %0d reaches the table out of order", cycle, sent_flow);
          errors++;
        end else begin
          void'(flight_q.pop_front());
        end
        sent[sent_flow]++;
        sent_all++;
      end
      if (enq_valid && enq_ready) begin
        accepted[enq_flow]++;
        accepted_all++;
        flight_q.push_back(int'(enq_flow));
      end
    end
  end

  final begin
    $display("WAITCHECK %0s: errors %0d, most enqueues in flight %0d, items %0d (%0d later than the next cycle, longest extra %0d, %0d ahead of other flows' enqueues), requests %0d (%0d later than the next cycle, longest extra %0d, %0d ahead of other flows' enqueues)",
             errors == 0 ? "PASS" : "FAIL", errors, max_flight, count[0], waited[0], max_extra[0], passed[0],
             count[1], waited[1], max_extra[1], passed[1]);
  end
endmodule

bind rbm wait_check u_wait_check (
  .clk(core_clk), .rst(core_rst),
  .enq_valid(enq_valid), .enq_ready(enq_ready), .enq_flow(enq_flow),
  .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_flow(ack_flow), .ack_psn(ack_psn),
  .retx_req_valid(retx_req_valid), .retx_req_ready(retx_req_ready), .retx_req_flow(retx_req_flow),
  .retx_req_plane(retx_req_plane),
  .enq_sent(enq_sent), .sent_flow(enq_tbl_req.flow),
  .flight_flow(flight_flow), .flight_valid(flight_valid),
  .item_valid(item_valid), .item_ready(item_ready), .item_flow(item_flow), .item_psn(item_psn),
  .unit_valid(retx_req_unit_valid), .unit_ready(retx_req_unit_ready), .unit_flow(retx_req_unit_flow),
  .unit_plane(retx_req_unit_plane)
);
