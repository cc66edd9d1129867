// Wait bound of free and retransmit at the crossbar (interface specification,
// sections Throughput and Requests that meet), checked in every cycle from
// the crossbar's ports alone. The crossbar unit test, the review bench's turn
// case and the formal proof (tests/formal) bind it.
//
// A free or retransmit read waits at most 1 + U counted cycles, where U (0
// to 2) counts relink and maintenance among the requests that were urgent
// (waited AGE_LIMIT cycles) in some cycle of the wait. A cycle does not count
// when a full write buffer holds reads back at a macro read by free,
// retransmit or an urgent relink or maintenance request, or when an enqueue
// write takes the macro that such an urgent request writes. The model below
// keeps its own aging counts and buffer counts, from the requests and grants.
//
// SLACK lowers the bound, to see the check fail (SLACK=1: one cycle too small).
module xbar_check
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int SLACK = 0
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
  input  logic [NUM_REQ-1:0] req_gnt,
  // This cycle does not count for the bound
  output logic held,
  // Per requester (free and retransmit only): waiting in this cycle, counted
  // waiting cycles of the request up to and including this one, its bound,
  // and the bound passed
  output logic [NUM_REQ-1:0] waiting,
  output logic [NUM_REQ-1:0][3:0] counted,
  output logic [NUM_REQ-1:0][3:0] bound,
  output logic [NUM_REQ-1:0] over
);

  localparam int AGE_LIMIT = 8;
  localparam int DEPTH = 4;

  // Halves: [kind][requester], kind 0 descriptor, 1 link
  logic [1:0][NUM_REQ-1:0] rd;
  logic [1:0][NUM_REQ-1:0] wr;
  logic [1:0][NUM_REQ-1:0][BANK_W-1:0] bank;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      rd[0][r] = req_valid[r] && req_desc_en[r] && !req_desc_we[r];
      wr[0][r] = req_valid[r] && req_desc_en[r] && req_desc_we[r];
      bank[0][r] = ptr_bank(req_desc_ptr[r]);
      rd[1][r] = req_valid[r] && req_link_en[r] && !req_link_we[r];
      wr[1][r] = req_valid[r] && req_link_en[r] && req_link_we[r];
      bank[1][r] = ptr_bank(req_link_ptr[r]);
    end
  end

  // Aging as the specification states it: a request is urgent once it has
  // waited AGE_LIMIT cycles
  logic [NUM_REQ-1:0][3:0] age;
  logic [NUM_REQ-1:0] urgent;

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      if (rst || !req_valid[r] || req_gnt[r]) begin
        age[r] <= '0;
      end else if (!urgent[r]) begin
        age[r] <= age[r] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      urgent[r] = age[r] >= 4'(AGE_LIMIT);
    end
  end

  // Requests that may come before free or retransmit: the two themselves and
  // urgent relink and maintenance
  logic [NUM_REQ-1:0] ahead;

  always_comb begin
    ahead = '0;
    ahead[REQ_FREE] = 1'b1;
    ahead[REQ_RETX] = 1'b1;
    ahead[REQ_RELINK] = urgent[REQ_RELINK];
    ahead[REQ_MAINT] = urgent[REQ_MAINT];
  end

  // Buffer counts: a granted write goes in, and the buffer drains a word in
  // a cycle in which its macro picks no read. A full buffer picks no read in
  // a cycle with a write for its macro.
  logic [1:0][NUM_BANKS-1:0][2:0] count;
  logic [1:0][NUM_BANKS-1:0] full;
  logic [1:0][NUM_BANKS-1:0] push;
  logic [1:0][NUM_BANKS-1:0] read_any;
  logic [1:0][NUM_BANKS-1:0] hold;
  logic [1:0][NUM_BANKS-1:0] hold_ahead;
  logic [1:0][NUM_BANKS-1:0] enq_take;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic any_read;
        logic any_write;
        logic read_ahead;
        logic write_ahead;
        any_read = 1'b0;
        any_write = 1'b0;
        read_ahead = 1'b0;
        write_ahead = 1'b0;
        push[k][b] = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (bank[k][r] == BANK_W'(b)) begin
            any_read = any_read || rd[k][r];
            any_write = any_write || wr[k][r];
            read_ahead = read_ahead || (rd[k][r] && ahead[r]);
            write_ahead = write_ahead || (wr[k][r] && ahead[r] && r != REQ_ENQ);
            push[k][b] = push[k][b] || (wr[k][r] && req_gnt[r]);
          end
        end
        full[k][b] = count[k][b] == 3'(DEPTH);
        hold[k][b] = full[k][b] && any_write;
        read_any[k][b] = any_read && !hold[k][b];
        hold_ahead[k][b] = hold[k][b] && read_ahead;
        enq_take[k][b] = wr[k][REQ_ENQ] && bank[k][REQ_ENQ] == BANK_W'(b) && write_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rst) begin
          count[k][b] <= '0;
        end else begin
          count[k][b] <= count[k][b] + 3'(push[k][b]) - 3'(count[k][b] != '0 && !read_any[k][b]);
        end
      end
    end
  end

  assign held = (hold_ahead != '0) || (enq_take != '0);

  // Counted waits of free and retransmit
  logic [NUM_REQ-1:0][3:0] counted_q;
  logic [NUM_REQ-1:0][1:0] seen_q;
  logic [NUM_REQ-1:0][1:0] seen;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      waiting[r] = 1'b0;
      seen[r] = '0;
      counted[r] = '0;
      bound[r] = '0;
      over[r] = 1'b0;
      if (r == REQ_FREE || r == REQ_RETX) begin
        waiting[r] = req_valid[r] && !req_gnt[r];
        seen[r] = seen_q[r] | {urgent[REQ_MAINT], urgent[REQ_RELINK]};
        // Saturates, so that a request that waits for ever stays over
        counted[r] = (counted_q[r] == 4'hf) ? counted_q[r] : counted_q[r] + 4'(waiting[r] && !held);
        bound[r] = 4'd1 + 4'(seen[r][0]) + 4'(seen[r][1]) - 4'(SLACK);
        over[r] = waiting[r] && counted[r] > bound[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      if (rst || !waiting[r]) begin
        counted_q[r] <= '0;
        seen_q[r] <= '0;
      end else begin
        counted_q[r] <= counted[r];
        seen_q[r] <= seen[r];
      end
    end
  end

endmodule
