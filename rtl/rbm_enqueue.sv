// Enqueue unit
module rbm_enqueue
  import rbm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic core_ready,
  input  logic [NUM_PLANES-1:0] relink_down,

  // Enqueue port
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [DESC_W-1:0] enq_desc,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [PLANE_W-1:0] enq_plane,
  output logic enq_accepted,

  // Allocator
  input  logic alloc_valid,
  input  ptr_t alloc_entry,
  output logic alloc_take,
  input  logic [PTR_W-1:0] alloc_count,

  // Table port
  output logic enq_tbl_valid,
  input  logic enq_tbl_ready,
  output table_req_t enq_tbl_req,
  input  logic enq_tbl_rsp_valid,
  input  table_rsp_t enq_tbl_rsp,

  // Crossbar requester, writes only
  output logic req_valid,
  output logic req_desc_en,
  output logic req_desc_we,
  output ptr_t req_desc_ptr,
  output logic [DESC_W-1:0] req_desc_wdata,
  output logic req_link_en,
  output logic req_link_we,
  output ptr_t req_link_ptr,
  output logic [LINK_W-1:0] req_link_wdata,
  input  logic req_gnt
);

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
      enq_accepted <= 1'b0;
    end else begin
      enq_ready <= 1'b0;
      enq_accepted <= enq_valid && enq_ready;
    end
  end

  assign alloc_take = 1'b0;
  assign enq_tbl_valid = 1'b0;
  assign enq_tbl_req = '0;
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
