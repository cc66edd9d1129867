// Enqueue wait of ACK items and retransmit requests, bound into rbm
module wait_check
  import rbm_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic enq_valid, input logic enq_ready,
  input logic ack_valid, input logic ack_ready,
  input logic retx_req_valid, input logic retx_req_ready,
  input logic enq_sent,
  input logic [WAIT_W-1:0] enq_flight,
  input logic [2:0] in_count,
  input logic enq_tbl_valid,
  input logic item_valid, input logic item_ready,
  input logic unit_valid, input logic unit_ready
);
  longint accepted = 0;
  longint sent = 0;
  longint ack_need [$];
  longint ack_time [$];
  longint req_need [$];
  longint req_time [$];
  longint cycle = 0;
  int max_flight = 0;
  int max_ack_extra = 0;
  int max_req_extra = 0;
  int items = 0;
  int reqs = 0;
  int waited_items = 0;
  int waited_reqs = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      ack_need.delete(); ack_time.delete(); req_need.delete(); req_time.delete();
      accepted = 0; sent = 0;
    end else begin
      if (int'(enq_flight) != int'(in_count) + int'(enq_tbl_valid)) begin
        $display("WAITCHECK ERROR %0d: enq_flight %0d, in_count %0d, tbl_valid %0d", cycle, enq_flight, in_count, enq_tbl_valid);
        errors++;
      end
      if (enq_flight > max_flight) max_flight = enq_flight;
      // items leave in ACK order, one an ACK
      if (item_valid && item_ready) begin
        if (ack_need.size() == 0) begin
          $display("WAITCHECK ERROR %0d: item without ACK", cycle); errors++;
        end else begin
          longint need, t;
          need = ack_need.pop_front(); t = ack_time.pop_front();
          items++;
          if (sent < need) begin
            $display("WAITCHECK ERROR %0d: item of the ACK at %0d leaves with %0d of %0d earlier enqueues at the table", cycle, t, sent, need);
            errors++;
          end
          if (cycle - t > 1) waited_items++;
          if (cycle - t - 1 > max_ack_extra) max_ack_extra = cycle - t - 1;
        end
      end
      if (unit_valid && unit_ready) begin
        if (req_need.size() == 0) begin
          $display("WAITCHECK ERROR %0d: request without pin transfer", cycle); errors++;
        end else begin
          longint need, t;
          need = req_need.pop_front(); t = req_time.pop_front();
          reqs++;
          if (sent < need) begin
            $display("WAITCHECK ERROR %0d: request of %0d leaves with %0d of %0d earlier enqueues at the table", cycle, t, sent, need);
            errors++;
          end
          if (cycle - t > 1) waited_reqs++;
          if (cycle - t - 1 > max_req_extra) max_req_extra = cycle - t - 1;
        end
      end
      // pin transfers at this edge count enqueues of earlier edges only
      if (ack_valid && ack_ready) begin ack_need.push_back(accepted); ack_time.push_back(cycle); end
      if (retx_req_valid && retx_req_ready) begin req_need.push_back(accepted); req_time.push_back(cycle); end
      if (enq_valid && enq_ready) accepted++;
      if (enq_sent) sent++;
    end
  end

  final begin
    $display("WAITCHECK %0s: errors %0d, max enq_flight %0d, items %0d (%0d later than the next cycle, longest extra %0d), requests %0d (%0d later than the next cycle, longest extra %0d)",
             errors == 0 ? "PASS" : "FAIL", errors, max_flight, items, waited_items, max_ack_extra, reqs, waited_reqs, max_req_extra);
  end
endmodule

bind rbm wait_check u_wait_check (
  .clk(core_clk), .rst(core_rst),
  .enq_valid(enq_valid), .enq_ready(enq_ready),
  .ack_valid(ack_valid), .ack_ready(ack_ready),
  .retx_req_valid(retx_req_valid), .retx_req_ready(retx_req_ready),
  .enq_sent(enq_sent), .enq_flight(enq_flight),
  .in_count(u_enqueue.in_count), .enq_tbl_valid(enq_tbl_valid),
  .item_valid(item_valid), .item_ready(item_ready),
  .unit_valid(retx_req_unit_valid), .unit_ready(retx_req_unit_ready)
);
