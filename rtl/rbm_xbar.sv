// Bank crossbar
module rbm_xbar
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Requesters
  input  logic [NUM_REQ-1:0] req_valid,
  input  logic [NUM_REQ-1:0] req_desc_en,
  input  logic [NUM_REQ-1:0] req_desc_we,
  input  ptr_t [NUM_REQ-1:0] req_desc_ptr,
  input  logic [NUM_REQ-1:0][DESC_W-1:0] req_desc_wdata,
  input  logic [NUM_REQ-1:0] req_link_en,
  input  logic [NUM_REQ-1:0] req_link_we,
  input  ptr_t [NUM_REQ-1:0] req_link_ptr,
  input  logic [NUM_REQ-1:0][LINK_W-1:0] req_link_wdata,
  output logic [NUM_REQ-1:0] req_gnt,
  output logic [NUM_REQ-1:0] rsp_valid,
  output logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata,
  output logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata,

  // Free list threading after reset
  input  logic thread_valid,
  input  logic [ROW_W-1:0] thread_row
);

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [DESC_W-1:0] desc_rdata;
    logic [LINK_W-1:0] link_rdata;

    rbm_desc_ram u_desc (
      .clk(clk),
      .enable(1'b0),
      .write(1'b0),
      .row('0),
      .wdata('0),
      .rdata(desc_rdata)
    );

    rbm_link_ram u_link (
      .clk(clk),
      .enable(thread_valid),
      .write(1'b1),
      .row(thread_row),
      .wdata(LINK_W'(bank)),
      .rdata(link_rdata)
    );
  end

  assign req_gnt = '0;
  assign rsp_valid = '0;
  assign rsp_desc_rdata = '0;
  assign rsp_link_rdata = '0;

endmodule
