// ACK intake and item queue toward rbm_free. An item leaves only once the
// enqueues of its flow accepted before its ACK have reached the table, and
// an item that waits for none passes the items that still wait. A TOP_ENQ
// of the item's flow that is not one of those was accepted in the ACK's
// cycle or later, so it lowers the item's PSN to the one before its own.
module rbm_ack
  import rbm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_ready,

  // ACK port, registered by the top
  input  logic              ack_valid,
  output logic              ack_ready,
  input  logic [FLOW_W-1:0] ack_flow,
  input  psn_t              ack_psn,
  input  flight_t           ack_mask,

  // The oldest enqueue in flight reaches the table (rbm_pkg::flight_advance),
  // with its flow and the PSN before its own
  input  logic              enq_sent,
  input  logic [FLOW_W-1:0] enq_flow,
  input  psn_t              enq_prev_psn,

  // items to rbm_free
  output logic              item_valid,
  input  logic              item_ready,
  output logic [FLOW_W-1:0] item_flow,
  output psn_t              item_psn
);

  localparam int INDEX_W = $clog2(DEPTH);

  // Queue in arrival order, oldest in word 0. A word leaves from any place
  // and the words behind it move up.
  logic [FLOW_W-1:0] queue_flow [DEPTH];
  psn_t queue_psn [DEPTH];
  flight_t queue_mask [DEPTH];
  logic [INDEX_W:0] count;
  logic [DEPTH-1:0] queue_go;
  logic queue_any;
  logic [INDEX_W-1:0] pick;
  logic push;
  logic pop;
  logic take_in;
  logic [INDEX_W:0] fill;

  // A word may leave once its mask is empty. The oldest such word leaves
  // first; words of one flow never pass each other, since a later ACK's mask
  // holds every bit of an earlier one of its flow.
  always_comb begin
    queue_any = 1'b0;
    pick = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      queue_go[i] = (INDEX_W + 1)'(i) < count && queue_mask[i] == '0;
      if (queue_go[i]) begin
        queue_any = 1'b1;
        pick = INDEX_W'(i);
      end
    end
  end

  // PSNs after this cycle's TOP_ENQ
  psn_t ack_psn_next;
  psn_t queue_psn_next [DEPTH];

  function automatic psn_t clamp(input logic later, input psn_t psn, input psn_t limit);
    return (later && psn_after(psn, limit)) ? limit : psn;
  endfunction

  always_comb begin
    ack_psn_next = clamp(enq_sent && !ack_mask[0] && ack_flow == enq_flow, ack_psn, enq_prev_psn);
    for (int i = 0; i < DEPTH; i++) begin
      queue_psn_next[i] = clamp(enq_sent && !queue_mask[i][0] && queue_flow[i] == enq_flow,
                                queue_psn[i], enq_prev_psn);
    end
  end

  // An ACK that waits for no enqueue of its flow passes the queue in its own
  // cycle when no queued word may leave and the queue could take it
  assign ack_ready = core_ready && (count != (INDEX_W + 1)'(DEPTH));
  assign item_valid = queue_any || (ack_valid && ack_ready && ack_mask == '0);
  assign item_flow = queue_any ? queue_flow[pick] : ack_flow;
  assign item_psn = queue_any ? queue_psn[pick] : ack_psn;
  assign pop = queue_any && item_ready;
  assign take_in = !queue_any && ack_valid && ack_ready && ack_mask == '0 && item_ready;
  assign push = ack_valid && ack_ready && !take_in;
  assign fill = count - (INDEX_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_flow[i] <= '0;
        queue_psn[i] <= '0;
        queue_mask[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (pop && INDEX_W'(i) >= pick && i < DEPTH - 1) begin
          queue_flow[i] <= queue_flow[(i + 1) % DEPTH];
          queue_psn[i] <= queue_psn_next[(i + 1) % DEPTH];
          queue_mask[i] <= flight_advance(queue_mask[(i + 1) % DEPTH], enq_sent);
        end else begin
          queue_psn[i] <= queue_psn_next[i];
          queue_mask[i] <= flight_advance(queue_mask[i], enq_sent);
        end
        if (push && fill == (INDEX_W + 1)'(i)) begin
          queue_flow[i] <= ack_flow;
          queue_psn[i] <= ack_psn_next;
          queue_mask[i] <= flight_advance(ack_mask, enq_sent);
        end
      end
      count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

endmodule
