// ACK intake and item queue toward rbm_free
module rbm_ack
  import rbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              core_ready,

  // ACK port, registered by the top
  input  logic              ack_valid,
  output logic              ack_ready,
  input  logic [FLOW_W-1:0] ack_flow,
  input  psn_t              ack_psn,

  // items to rbm_free
  output logic              item_valid,
  input  logic              item_ready,
  output logic [FLOW_W-1:0] item_flow,
  output psn_t              item_psn
);

  assign ack_ready = 1'b0;
  assign item_valid = 1'b0;
  assign item_flow = '0;
  assign item_psn = '0;

endmodule
