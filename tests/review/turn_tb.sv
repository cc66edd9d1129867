// Review bench: free and retransmit read bank 0 in every cycle, while
// enqueue writes bank 0's descriptor or link macro every other cycle
module turn_tb;
  import rbm_pkg::*;
  localparam int NUM_BANKS = 8;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [NUM_REQ-1:0] req_valid = '0, req_desc_en = '0, req_desc_we = '0, req_link_en = '0, req_link_we = '0;
  ptr_t [NUM_REQ-1:0] req_desc_ptr = '0, req_link_ptr = '0;
  logic [NUM_REQ-1:0][DESC_W-1:0] req_desc_wdata = '0;
  logic [NUM_REQ-1:0][LINK_W-1:0] req_link_wdata = '0;
  logic [NUM_REQ-1:0] req_gnt, rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata;

  rbm_xbar #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk, .rst, .test_enable(1'b0), .req_valid, .req_desc_en, .req_desc_we, .req_desc_ptr, .req_desc_wdata,
    .req_link_en, .req_link_we, .req_link_ptr, .req_link_wdata, .req_gnt, .rsp_valid, .rsp_desc_rdata,
    .rsp_link_rdata, .thread_valid(1'b0), .thread_row('0));

  int link_kind;
  int grants [NUM_REQ];
  int wait_now [NUM_REQ];
  int longest [NUM_REQ];
  int cycle = 0;

  initial begin
    link_kind = $test$plusargs("link") ? 1 : 0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    // free and retransmit: reads of bank 0, descriptor and link half
    for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
      req_valid[r] = 1'b1; req_desc_en[r] = 1'b1; req_link_en[r] = 1'b1;
      req_desc_ptr[r] = {4'd0, 8'(r)}; req_link_ptr[r] = {4'd0, 8'(r)};
    end
    for (int c = 0; c < 208; c++) begin
      // enqueue: 4 cycles of writes to fill the buffer, then every other cycle
      req_valid[REQ_ENQ] = (c < 4) || (c % 2 == 0);
      req_desc_en[REQ_ENQ] = 1'b1; req_desc_we[REQ_ENQ] = 1'b1;
      req_link_en[REQ_ENQ] = 1'b1; req_link_we[REQ_ENQ] = 1'b1;
      req_desc_ptr[REQ_ENQ] = link_kind ? {4'd1, 8'(c)} : {4'd0, 8'(c + 16)};
      req_link_ptr[REQ_ENQ] = link_kind ? {4'd0, 8'(c + 16)} : {4'd1, 8'(c)};
      @(posedge clk);
      if (c >= 8) begin
        for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
          if (req_gnt[r]) begin grants[r]++; wait_now[r] = 0; end
          else begin wait_now[r]++; if (wait_now[r] > longest[r]) longest[r] = wait_now[r]; end
        end
      end
      #1;
    end
    $display("%s macro written: free %0d reads (longest wait %0d), retransmit %0d reads (longest wait %0d) in 200 cycles",
             link_kind ? "link" : "descriptor", grants[REQ_FREE], longest[REQ_FREE], grants[REQ_RETX], longest[REQ_RETX]);
    $finish;
  end
endmodule
