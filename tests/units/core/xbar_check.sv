// Wait bound of free and retransmit at the crossbar (interface
// specification, Throughput), checked in every cycle from the crossbar's
// ports alone. The crossbar unit test, the review bench's turn case and the formal
// proof (tests/formal) bind it.
//
// A free or retransmit read waits at most 1 + U counted cycles, where U (0
// to 2) counts relink and maintenance among the requests that were urgent
// (waited AGE_LIMIT cycles) in some cycle of the wait. A cycle does not count
// against a request when a full write buffer holds back one of its own
// reads, or a read of an urgent relink or maintenance request, or when an
// enqueue write takes the macro that such an urgent request writes. A read
// of the other one of free and retransmit held back elsewhere does not
// excuse the cycle. The model below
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
  // This cycle does not count for the request's bound
  output logic [NUM_REQ-1:0] held,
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

  // Urgent relink and maintenance, which may come before free or retransmit
  logic [NUM_REQ-1:0] urgent_ahead;

  always_comb begin
    urgent_ahead = '0;
    urgent_ahead[REQ_RELINK] = urgent[REQ_RELINK];
    urgent_ahead[REQ_MAINT] = urgent[REQ_MAINT];
  end

  // Buffer counts: a granted write goes in, and the buffer drains a word in
  // a cycle in which its macro picks no read. A full buffer picks no read in
  // a cycle with a write for its macro.
  logic [1:0][NUM_BANKS-1:0][2:0] count;
  logic [1:0][NUM_BANKS-1:0] full;
  logic [1:0][NUM_BANKS-1:0] push;
  logic [1:0][NUM_BANKS-1:0] read_any;
  logic [1:0][NUM_BANKS-1:0] hold;
  logic [1:0][NUM_BANKS-1:0] hold_urgent;
  logic [1:0][NUM_BANKS-1:0] enq_take;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic any_read;
        logic any_write;
        logic read_urgent;
        logic write_urgent;
        any_read = 1'b0;
        any_write = 1'b0;
        read_urgent = 1'b0;
        write_urgent = 1'b0;
        push[k][b] = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (bank[k][r] == BANK_W'(b)) begin
            any_read = any_read || rd[k][r];
            any_write = any_write || wr[k][r];
            read_urgent = read_urgent || (rd[k][r] && urgent_ahead[r]);
            write_urgent = write_urgent || (wr[k][r] && urgent_ahead[r]);
            push[k][b] = push[k][b] || (wr[k][r] && req_gnt[r]);
          end
        end
        full[k][b] = count[k][b] == 3'(DEPTH);
        hold[k][b] = full[k][b] && any_write;
        read_any[k][b] = any_read && !hold[k][b];
        hold_urgent[k][b] = hold[k][b] && read_urgent;
        enq_take[k][b] = wr[k][REQ_ENQ] && bank[k][REQ_ENQ] == BANK_W'(b) && write_urgent;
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

  // Cycles not counted, by request
  logic held_urgent;

  assign held_urgent = (hold_urgent != '0) || (enq_take != '0);

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      held[r] = held_urgent;
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (rd[k][r] && bank[k][r] == BANK_W'(b) && hold[k][b]) begin
            held[r] = 1'b1;
          end
        end
      end
    end
  end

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
        counted[r] = (counted_q[r] == 4'hf) ? counted_q[r] : counted_q[r] + 4'(waiting[r] && !held[r]);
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
