// Formal proof of the wait bound of free and retransmit (tests/units/core/
// xbar_check.sv) on rbm_xbar alone, with every request input free in every
// cycle: requests may change or go away before their grant, and halves may
// lie in any two banks. Free and retransmit only read, enqueue only writes,
// and every used half names a bank of the crossbar. The macros and clock
// gates are stubs, since the read data and the buffered words have no part
// in the grants.
module xbar_bound
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int SLACK = 0,
  // Largest counted wait, 3 in the specification; 2 must fail
  parameter int CAP = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_REQ-1:0] req_valid,
  input  logic [NUM_REQ-1:0] req_desc_en,
  input  logic [NUM_REQ-1:0] req_desc_we,
  input  ptr_t [NUM_REQ-1:0] req_desc_ptr,
  input  logic [NUM_REQ-1:0] req_link_en,
  input  logic [NUM_REQ-1:0] req_link_we,
  input  ptr_t [NUM_REQ-1:0] req_link_ptr,
  input  logic thread_valid,
  input  logic [ROW_W-1:0] thread_row
);

  logic [NUM_REQ-1:0] req_gnt;
  logic [NUM_REQ-1:0] rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata;

  rbm_xbar #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_desc_wdata('0),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_link_wdata('0),
    .req_gnt(req_gnt),
    .rsp_valid(rsp_valid),
    .rsp_desc_rdata(rsp_desc_rdata),
    .rsp_link_rdata(rsp_link_rdata),
    .thread_valid(thread_valid),
    .thread_row(thread_row)
  );

  logic [NUM_REQ-1:0] held;
  logic [NUM_REQ-1:0] waiting;
  logic [NUM_REQ-1:0][3:0] counted;
  logic [NUM_REQ-1:0][3:0] bound;
  logic [NUM_REQ-1:0] over;

  xbar_check #(
    .NUM_BANKS(NUM_BANKS),
    .SLACK(SLACK)
  ) u_check (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_desc_en(req_desc_en),
    .req_desc_we(req_desc_we),
    .req_desc_ptr(req_desc_ptr),
    .req_link_en(req_link_en),
    .req_link_we(req_link_we),
    .req_link_ptr(req_link_ptr),
    .req_gnt(req_gnt),
    .held(held),
    .waiting(waiting),
    .counted(counted),
    .bound(bound),
    .over(over)
  );

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      if (r == REQ_FREE || r == REQ_RETX) begin
        assume (!req_desc_we[r] && !req_link_we[r]);
      end
      if (r == REQ_ENQ) begin
        assume (!req_valid[r] || ((!req_desc_en[r] || req_desc_we[r]) && (!req_link_en[r] || req_link_we[r])));
      end
      if (req_valid[r] && req_desc_en[r]) begin
        assume (ptr_bank(req_desc_ptr[r]) < BANK_W'(NUM_BANKS));
      end
      if (req_valid[r] && req_link_en[r]) begin
        assume (ptr_bank(req_link_ptr[r]) < BANK_W'(NUM_BANKS));
      end
    end
    if (!rst) begin
      assert (!over[REQ_FREE]);
      assert (!over[REQ_RETX]);
      assert (!waiting[REQ_FREE] || counted[REQ_FREE] <= 4'(CAP));
      assert (!waiting[REQ_RETX] || counted[REQ_RETX] <= 4'(CAP));
    end
  end

endmodule

// Stubs: read data and buffered words do not reach the grants
module rbm_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule

module rbm_desc_ram (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] row,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  assign rdata = '0;
endmodule

module rbm_link_ram (
  input  logic clk,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] row,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
  assign rdata = '0;
endmodule
