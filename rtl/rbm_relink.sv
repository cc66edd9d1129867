// Relink engine
module rbm_relink
  import rbm_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Plane status
  input  logic [NUM_PLANES-1:0] plane_down_sync,
  output logic [NUM_PLANES-1:0] relink_down,
  output logic relink_active,
  output logic [31:0] relink_cycles,

  // Table port
  output logic relink_tbl_valid,
  input  logic relink_tbl_ready,
  output table_req_t relink_tbl_req,
  input  logic relink_tbl_rsp_valid,
  input  table_rsp_t relink_tbl_rsp,

  // Crossbar requester
  output logic req_valid,
  output logic req_desc_en,
  output logic req_desc_we,
  output ptr_t req_desc_ptr,
  output logic [DESC_W-1:0] req_desc_wdata,
  output logic req_link_en,
  output logic req_link_we,
  output ptr_t req_link_ptr,
  output logic [LINK_W-1:0] req_link_wdata,
  input  logic req_gnt,
  input  logic rsp_valid,
  input  logic [DESC_W-1:0] rsp_desc_rdata,
  input  logic [LINK_W-1:0] rsp_link_rdata
);

  assign relink_down = '0;
  assign relink_active = 1'b0;
  assign relink_cycles = '0;
  assign relink_tbl_valid = 1'b0;
  assign relink_tbl_req = '0;
  assign req_valid = 1'b0;
  assign req_desc_en = 1'b0;
  assign req_desc_we = 1'b0;
  assign req_desc_ptr = '0;
  assign req_desc_wdata = '0;
  assign req_link_en = 1'b0;
  assign req_link_we = 1'b0;
  assign req_link_ptr = '0;
  assign req_link_wdata = '0;

endmodule
