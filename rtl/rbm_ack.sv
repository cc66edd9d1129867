// ACK intake and item queue toward rbm_free. An item leaves only once the
// enqueues accepted before its ACK have reached the table.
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
  input  logic [WAIT_W-1:0] ack_wait,
  input  logic              enq_sent,

  // items to rbm_free
  output logic              item_valid,
  input  logic              item_ready,
  output logic [FLOW_W-1:0] item_flow,
  output psn_t              item_psn
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [FLOW_W-1:0] queue_flow [DEPTH];
  psn_t queue_psn [DEPTH];
  logic [WAIT_W-1:0] queue_wait [DEPTH];
  logic [INDEX_W:0] count;
  logic [INDEX_W-1:0] wr;
  logic [INDEX_W-1:0] rd;
  logic push;
  logic pop;

  // An ACK passes the empty queue in its own cycle when it waits for no
  // enqueue
  logic bypass;
  logic head_wait;

  function automatic logic [WAIT_W-1:0] wait_down(input logic [WAIT_W-1:0] left, input logic sent);
    return (sent && left != '0) ? left - 1'b1 : left;
  endfunction

  assign bypass = count == '0;
  assign head_wait = bypass ? ack_wait != '0 : queue_wait[rd] != '0;
  assign ack_ready = core_ready && (count != (INDEX_W + 1)'(DEPTH));
  assign item_valid = (!bypass || ack_valid) && !head_wait;
  assign item_flow = bypass ? ack_flow : queue_flow[rd];
  assign item_psn = bypass ? ack_psn : queue_psn[rd];
  assign push = ack_valid && ack_ready && !(bypass && item_ready && !head_wait);
  assign pop = !bypass && item_ready && !head_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      wr <= '0;
      rd <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_flow[i] <= '0;
        queue_psn[i] <= '0;
        queue_wait[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_wait[i] <= wait_down(queue_wait[i], enq_sent);
      end
      if (push) begin
        queue_flow[wr] <= ack_flow;
        queue_psn[wr] <= ack_psn;
        queue_wait[wr] <= wait_down(ack_wait, enq_sent);
        wr <= wr + 1'b1;
      end
      if (pop) begin
        rd <= rd + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

endmodule
