// Review bench: free and retransmit read bank 0 in every cycle, while
// enqueue writes bank 0's descriptor or link macro every other cycle. The
// crossbar unit test's checker (tests/units/core/xbar_check.sv) holds each
// wait to the bound of the interface specification, which does not count
// the cycles in which the full buffer holds both reads back.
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
    .rsp_link_rdata, .clear_valid('0), .clear_row('0), .clear_taken, .clear_press(1'b0),
    .thread_valid(1'b0), .thread_row('0));

  // No clears are offered, so only the full buffer holds reads back
  logic [NUM_BANKS-1:0] clear_taken;
  logic [NUM_REQ-1:0] held;
  logic [NUM_REQ-1:0] waiting;
  logic [NUM_REQ-1:0][3:0] counted;
  logic [NUM_REQ-1:0][3:0] bound;
  logic [NUM_REQ-1:0] over;

  xbar_check #(.NUM_BANKS(NUM_BANKS)) u_check (
    .clk, .rst, .req_valid, .req_desc_en, .req_desc_we, .req_desc_ptr, .req_link_en, .req_link_we, .req_link_ptr,
    .req_gnt, .clear_valid('0), .clear_row('0), .clear_taken, .clear_press(1'b0), .thread_valid(1'b0),
    .held, .waiting, .counted, .bound, .over, .clear_held(), .clear_held_row(), .clear_take(), .clear_drain(),
    .clear_drop(), .clear_urgent(), .clear_refused(), .clear_age(), .clear_wrong(), .link_count(),
    .link_head_row(), .read_stopped());

  int link_kind;
  int longest_counted [NUM_REQ];
  int largest_bound [NUM_REQ];
  int over_cycles [NUM_REQ];
  string name;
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
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        if (over[r]) over_cycles[r]++;
        if (waiting[r] && int'(counted[r]) > longest_counted[r]) longest_counted[r] = counted[r];
        if (waiting[r] && int'(bound[r]) > largest_bound[r]) largest_bound[r] = bound[r];
      end
      if (c >= 8) begin
        for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
          if (req_gnt[r]) begin grants[r]++; wait_now[r] = 0; end
          else begin wait_now[r]++; if (wait_now[r] > longest[r]) longest[r] = wait_now[r]; end
        end
      end
      #1;
    end
    name = link_kind ? "link" : "desc";
    $display("%0s macro written: free %0d reads (longest wait %0d, %0d counted), retransmit %0d reads (longest wait %0d, %0d counted) in 200 cycles; bound %0d counted, %0d cycles over it",
             link_kind ? "link" : "descriptor", grants[REQ_FREE], longest[REQ_FREE], longest_counted[REQ_FREE],
             grants[REQ_RETX], longest[REQ_RETX], longest_counted[REQ_RETX],
             largest_bound[REQ_FREE] > largest_bound[REQ_RETX] ? largest_bound[REQ_FREE] : largest_bound[REQ_RETX],
             over_cycles[REQ_FREE] + over_cycles[REQ_RETX]);
    $display("FIGURE turn_%0s_free_reads %0d", name, grants[REQ_FREE]);
    $display("FIGURE turn_%0s_free_wait %0d", name, longest[REQ_FREE]);
    $display("FIGURE turn_%0s_free_counted_wait %0d", name, longest_counted[REQ_FREE]);
    $display("FIGURE turn_%0s_retx_reads %0d", name, grants[REQ_RETX]);
    $display("FIGURE turn_%0s_retx_wait %0d", name, longest[REQ_RETX]);
    $display("FIGURE turn_%0s_retx_counted_wait %0d", name, longest_counted[REQ_RETX]);
    $finish;
  end
endmodule
