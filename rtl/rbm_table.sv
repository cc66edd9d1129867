// Flow tables
module rbm_table
  import rbm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  output logic table_ready,

  // Enqueue
  input  logic enq_tbl_valid,
  output logic enq_tbl_ready,
  input  table_req_t enq_tbl_req,
  output logic enq_tbl_rsp_valid,
  output table_rsp_t enq_tbl_rsp,

  // Free
  input  logic free_tbl_valid,
  output logic free_tbl_ready,
  input  table_req_t free_tbl_req,
  output logic free_tbl_rsp_valid,
  output table_rsp_t free_tbl_rsp,

  // Retransmit
  input  logic retx_tbl_valid,
  output logic retx_tbl_ready,
  input  table_req_t retx_tbl_req,
  output logic retx_tbl_rsp_valid,
  output table_rsp_t retx_tbl_rsp,

  // Relink
  input  logic relink_tbl_valid,
  output logic relink_tbl_ready,
  input  table_req_t relink_tbl_req,
  output logic relink_tbl_rsp_valid,
  output table_rsp_t relink_tbl_rsp,

  // Retransmit walk end
  input  logic retx_done_valid,
  input  logic [FLOW_W-1:0] retx_done_flow
);

  logic [6:0] clear_row;
  logic [4:0][63:0] table_rdata;

  for (genvar index = 0; index < 5; index++) begin : g_ram
    rbm_table_ram u_ram (
      .clk(clk),
      .read_enable(1'b0),
      .read_row('0),
      .rdata(table_rdata[index]),
      .write_enable(!table_ready),
      .write_row(clear_row),
      .wdata('0),
      .wmask('1)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      clear_row <= clear_row + 7'd1;
      table_ready <= clear_row == 7'd127;
    end
  end

  assign enq_tbl_ready = 1'b0;
  assign enq_tbl_rsp_valid = 1'b0;
  assign enq_tbl_rsp = '0;
  assign free_tbl_ready = 1'b0;
  assign free_tbl_rsp_valid = 1'b0;
  assign free_tbl_rsp = '0;
  assign retx_tbl_ready = 1'b0;
  assign retx_tbl_rsp_valid = 1'b0;
  assign retx_tbl_rsp = '0;
  assign relink_tbl_ready = 1'b0;
  assign relink_tbl_rsp_valid = 1'b0;
  assign relink_tbl_rsp = '0;

endmodule
