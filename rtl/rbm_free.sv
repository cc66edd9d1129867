// Free walker
module rbm_free
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // items from rbm_ack
  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic [FLOW_W-1:0]     item_flow,
  input  psn_t                  item_psn,

  // table port
  output logic                  free_tbl_valid,
  input  logic                  free_tbl_ready,
  output table_req_t            free_tbl_req,
  input  logic                  free_tbl_rsp_valid,
  input  table_rsp_t            free_tbl_rsp,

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

  // bank of the next request, for rbm_retx
  output logic [NUM_BANKS-1:0]  free_next_bank,

  // entries back to the allocator
  output logic                  free_ret_valid,
  input  logic                  free_ret_ready,
  output ptr_t                  free_ret_entry,

  // free port, registered by the top
  output logic                  free_valid,
  input  logic                  free_ready,
  output logic [HANDLE_W-1:0]   free_handle,

  // one pulse per handle accepted
  output logic                  free_count
);

  assign item_ready = 1'b0;
  assign free_tbl_valid = 1'b0;
  assign free_tbl_req = '0;
  assign req_valid = 1'b0;
  assign req_desc_en = 1'b0;
  assign req_desc_we = 1'b0;
  assign req_desc_ptr = '0;
  assign req_desc_wdata = '0;
  assign req_link_en = 1'b0;
  assign req_link_we = 1'b0;
  assign req_link_ptr = '0;
  assign req_link_wdata = '0;
  assign free_next_bank = '0;
  assign free_ret_valid = 1'b0;
  assign free_ret_entry = '0;
  assign free_valid = 1'b0;
  assign free_handle = '0;
  assign free_count = 1'b0;

endmodule
