// Formal proof of the wait bound of free and retransmit (tests/units/core/
// xbar_check.sv) on rbm_xbar alone, with every request and clear input free
// in every cycle: requests may change or go away before their grant, and
// halves may lie in any two banks. Free and retransmit only read, enqueue
// only writes, and every used half names a bank of the crossbar. The macros
// and clock gates are stubs, since the read data and the buffered words have
// no part in the grants, and only the buffered rows reach the clear takes.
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
  input  ptr_t [NUM_REQ-1:0] req_link_ptr_in,
  input  logic [NUM_BANKS-1:0] clear_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row_in,
  input  logic clear_press,
  input  logic thread_valid,
  input  logic [ROW_W-1:0] thread_row
);

  logic [NUM_REQ-1:0] req_gnt;
  logic [NUM_REQ-1:0] rsp_valid;
  logic [NUM_REQ-1:0][DESC_W-1:0] rsp_desc_rdata;
  logic [NUM_REQ-1:0][LINK_W-1:0] rsp_link_rdata;
  logic [NUM_BANKS-1:0] clear_taken;

  // Link rows take eight values. A link macro compares at most seven rows
  // in a cycle (four buffered words, the held clear, the offer and the
  // pushed word), and the grants and takes depend only on which of them are
  // equal, so eight values give every case and keep the proof short.
  localparam int LINK_ROWS_W = 3;
  ptr_t [NUM_REQ-1:0] req_link_ptr;
  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      req_link_ptr[r] = {ptr_bank(req_link_ptr_in[r]), ROW_W'(req_link_ptr_in[r][LINK_ROWS_W-1:0])};
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      clear_row[b] = ROW_W'(clear_row_in[b][LINK_ROWS_W-1:0]);
    end
  end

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
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .thread_valid(thread_valid),
    .thread_row(thread_row)
  );

  logic [NUM_REQ-1:0] held;
  logic [NUM_REQ-1:0] waiting;
  logic [NUM_REQ-1:0][3:0] counted;
  logic [NUM_REQ-1:0][3:0] bound;
  logic [NUM_REQ-1:0] over;
  logic [NUM_BANKS-1:0] clear_held;
  logic [NUM_BANKS-1:0] clear_take;
  logic [NUM_BANKS-1:0] clear_drain;
  logic [NUM_BANKS-1:0] clear_drop;
  logic [NUM_BANKS-1:0] clear_urgent;
  logic [NUM_BANKS-1:0] clear_refused;
  logic [NUM_BANKS-1:0] clear_wrong;
  logic [NUM_BANKS-1:0][2:0] link_count;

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
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .thread_valid(thread_valid),
    .held(held),
    .waiting(waiting),
    .counted(counted),
    .bound(bound),
    .over(over),
    .clear_held(clear_held),
    .clear_held_row(),
    .clear_take(clear_take),
    .clear_drain(clear_drain),
    .clear_drop(clear_drop),
    .clear_urgent(clear_urgent),
    .clear_refused(clear_refused),
    .clear_wrong(clear_wrong),
    .link_count(link_count),
    .link_head_row()
  );

  // The model's state is the crossbar's. Proven with the rest, these
  // equalities also give the engine the invariants that keep the 8-bank
  // proof short.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_same
    always_comb begin
      if (!rst) begin
        assert (u_check.count[0][b] == dut.g_kind[0].g_bank[b].count);
        assert (u_check.count[1][b] == dut.g_kind[1].g_bank[b].count);
        assert (u_check.head[b] == dut.g_kind[1].g_bank[b].head);
        assert (u_check.clear_held[b] == dut.g_kind[1].g_bank[b].g_clear.held);
        assert (!clear_held[b] || u_check.clear_held_row[b] == dut.g_kind[1].g_bank[b].clear_held_row);
        assert (!clear_held[b] || u_check.clear_age[b] == dut.g_kind[1].g_bank[b].g_clear.age);
      end
    end
  end

  always_comb begin
    if (!rst) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        assert (u_check.age[r] == dut.age[r]);
      end
    end
  end

  // Urgent clear holds in a row, by macro
  logic [NUM_BANKS-1:0][1:0] urgent_run;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst || !clear_urgent[b]) begin
        urgent_run[b] <= '0;
      end else if (urgent_run[b] != 2'd3) begin
        urgent_run[b] <= urgent_run[b] + 2'd1;
      end
    end
  end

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
    // The stub clock gates load every buffer slot in every cycle, so the
    // crossbar's slots hold last cycle's pushed link row, or zero without a
    // push. No offer names a buffered row or row 0, so that those slots hit
    // no offer that the real buffer would take. A refused offer only leaves
    // clear_taken low, as no offer does.
    for (int b = 0; b < NUM_BANKS; b++) begin
      assume (!clear_refused[b]);
      assume (!clear_valid[b] || clear_row[b] != '0);
    end
    if (!rst) begin
      // Clears: takes as the model's, enqueue writes never refused, and an
      // urgent clear drains, or gives way to an offer that its macro takes,
      // by its third cycle of held reads unless its buffer is full or the
      // free list is being threaded. A take sets the age to zero, so the
      // holds end in the next cycle. The offer that follows a clear which a
      // write dropped in a cycle of its full buffer keeps the clear's age,
      // so its take can hold the reads back for one cycle more.
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!clear_wrong[b]);
        assert (!clear_taken[b] || clear_valid[b]);
        assert (link_count[b] <= 3'd4);
        assert (!clear_urgent[b] || urgent_run[b] < 2'd2 || clear_drain[b] || clear_taken[b] || link_count[b] == 3'd4 || thread_valid);
      end
      assert (!req_valid[REQ_ENQ] || req_gnt[REQ_ENQ]);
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
