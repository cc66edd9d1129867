// Retransmit engine
module rbm_retx
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_ready,

  // request port, registered by the top
  input  logic                  retx_req_valid,
  output logic                  retx_req_ready,
  input  logic [FLOW_W-1:0]     retx_req_flow,
  input  logic [PLANE_W-1:0]    retx_req_plane,

  // beat port, registered by the top
  output logic                  retx_valid,
  input  logic                  retx_ready,
  output logic [DESC_W-1:0]     retx_desc,
  output logic [FLOW_W-1:0]     retx_flow,
  output logic [PLANE_W-1:0]    retx_plane,
  output logic                  retx_last,
  output logic                  retx_empty,

  // table port
  output logic                  retx_tbl_valid,
  input  logic                  retx_tbl_ready,
  output table_req_t            retx_tbl_req,
  input  logic                  retx_tbl_rsp_valid,
  input  table_rsp_t            retx_tbl_rsp,

  // walk end, clears walk_busy in the table
  output logic                  retx_done_valid,
  output logic [FLOW_W-1:0]     retx_done_flow,

  // crossbar requester
  output logic                  req_valid,
  output logic                  req_desc_en,
  output logic                  req_desc_we,
  output ptr_t                  req_desc_ptr,
  output logic [DESC_W-1:0]     req_desc_wdata,
  output logic                  req_link_en,
  output logic                  req_link_we,
  output ptr_t                  req_link_ptr,
  output logic [LINK_W-1:0]     req_link_wdata,
  input  logic                  req_gnt,
  input  logic                  rsp_valid,
  input  logic [DESC_W-1:0]     rsp_desc_rdata,
  input  logic [LINK_W-1:0]     rsp_link_rdata,

  // bank of free's next request
  input  logic [NUM_BANKS-1:0]  free_next_bank,

  // one pulse per beat accepted
  output logic                  retx_count
);

  assign retx_req_ready = 1'b0;
  assign retx_valid = 1'b0;
  assign retx_desc = '0;
  assign retx_flow = '0;
  assign retx_plane = '0;
  assign retx_last = 1'b0;
  assign retx_empty = 1'b0;
  assign retx_tbl_valid = 1'b0;
  assign retx_tbl_req = '0;
  assign retx_done_valid = 1'b0;
  assign retx_done_flow = '0;
  assign req_valid = 1'b0;
  assign req_desc_en = 1'b0;
  assign req_desc_we = 1'b0;
  assign req_desc_ptr = '0;
  assign req_desc_wdata = '0;
  assign req_link_en = 1'b0;
  assign req_link_we = 1'b0;
  assign req_link_ptr = '0;
  assign req_link_wdata = '0;
  assign retx_count = 1'b0;

endmodule
