// Entry allocator and maintenance port
module rbm_alloc
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  output logic alloc_ready,

  // Entries to enqueue
  output logic alloc_valid,
  output ptr_t alloc_entry,
  input  logic alloc_take,
  output logic [PTR_W-1:0] alloc_count,

  // Entries back from free
  input  logic ret_valid,
  output logic ret_ready,
  input  ptr_t ret_entry,

  // Bank accesses from the registers
  input  logic mem_req_valid,
  output logic mem_req_ready,
  input  logic mem_req_write,
  input  logic mem_req_link,
  input  logic [PTR_W-1:0] mem_req_ptr,
  input  logic [63:0] mem_req_wdata,
  output logic mem_rsp_valid,
  output logic [63:0] mem_rsp_rdata,

  // Free list threading
  output logic thread_valid,
  output logic [ROW_W-1:0] thread_row,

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

  always_ff @(posedge clk) begin
    if (rst) begin
      thread_valid <= 1'b1;
      thread_row <= '0;
      alloc_ready <= 1'b0;
    end else if (thread_valid) begin
      thread_row <= thread_row + 8'd1;
      thread_valid <= thread_row != 8'd255;
      alloc_ready <= thread_row == 8'd255;
    end
  end

  assign alloc_valid = 1'b0;
  assign alloc_entry = '0;
  assign alloc_count = '0;
  assign ret_ready = 1'b0;
  assign mem_req_ready = 1'b0;
  assign mem_rsp_valid = 1'b0;
  assign mem_rsp_rdata = '0;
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
