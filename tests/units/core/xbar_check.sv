// Wait bound of free and retransmit at the crossbar (interface
// specification, Throughput) and the clear registers of the link macros,
// checked in every cycle from the crossbar's ports alone. The crossbar unit
// test, the review bench's turn case and the formal proof (tests/formal)
// bind it.
//
// A free or retransmit read waits at most 1 + U counted cycles, where U (0
// to 2) counts relink and maintenance among the requests that were urgent
// (waited AGE_LIMIT cycles) in some cycle of the wait. A cycle does not count
// against a request when a full write buffer or an urgent clear holds back
// one of its own reads or a read of an urgent relink or maintenance request,
// or when an enqueue write takes the macro that such an urgent request
// writes. A read of the other one of free and retransmit held back elsewhere
// does not excuse the cycle. The urgent clear is excused as the full buffer
// is, because it also stops every read of its macro for the cycle, while
// relink and maintenance keep their picks at the other macros.
//
// The model keeps its own aging counts, buffer counts and buffered link
// rows, and its own clear registers, from the requests, the grants and the
// clear offers, and compares its takes with clear_taken.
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
  input  logic [NUM_BANKS-1:0] clear_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row,
  input  logic [NUM_BANKS-1:0] clear_taken,
  input  logic clear_press,
  input  logic thread_valid,
  // This cycle does not count for the request's bound
  output logic [NUM_REQ-1:0] held,
  // Per requester (free and retransmit only): waiting in this cycle, counted
  // waiting cycles of the request up to and including this one, its bound,
  // and the bound passed
  output logic [NUM_REQ-1:0] waiting,
  output logic [NUM_REQ-1:0][3:0] counted,
  output logic [NUM_REQ-1:0][3:0] bound,
  output logic [NUM_REQ-1:0] over,
  // Clear registers of the model, per link macro: held in this cycle, its
  // row, and this cycle's take, zero write, drop by a pushed word, urgent
  // hold, offer refused for a buffered row, and age
  output logic [NUM_BANKS-1:0] clear_held,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] clear_held_row,
  output logic [NUM_BANKS-1:0] clear_take,
  output logic [NUM_BANKS-1:0] clear_drain,
  output logic [NUM_BANKS-1:0] clear_drop,
  output logic [NUM_BANKS-1:0] clear_urgent,
  output logic [NUM_BANKS-1:0] clear_refused,
  output logic [NUM_BANKS-1:0][1:0] clear_age,
  // clear_taken differs from the model's take
  output logic [NUM_BANKS-1:0] clear_wrong,
  // Link buffers of the model: word count and row of the oldest word
  output logic [NUM_BANKS-1:0][2:0] link_count,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] link_head_row,
  // A full buffer or an urgent clear holds back one of the request's reads
  output logic [NUM_REQ-1:0] read_stopped
);

  localparam int AGE_LIMIT = 8;
  localparam int DEPTH = 4;
  localparam int CLEAR_PATIENCE = 3;

  // Halves: [kind][requester], kind 0 descriptor, 1 link
  logic [1:0][NUM_REQ-1:0] rd;
  logic [1:0][NUM_REQ-1:0] wr;
  logic [1:0][NUM_REQ-1:0][BANK_W-1:0] bank;
  logic [1:0][NUM_REQ-1:0][ROW_W-1:0] row;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      rd[0][r] = req_valid[r] && req_desc_en[r] && !req_desc_we[r];
      wr[0][r] = req_valid[r] && req_desc_en[r] && req_desc_we[r];
      bank[0][r] = ptr_bank(req_desc_ptr[r]);
      row[0][r] = ptr_row(req_desc_ptr[r]);
      rd[1][r] = req_valid[r] && req_link_en[r] && !req_link_we[r];
      wr[1][r] = req_valid[r] && req_link_en[r] && req_link_we[r];
      bank[1][r] = ptr_bank(req_link_ptr[r]);
      row[1][r] = ptr_row(req_link_ptr[r]);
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

  // Macro model. A full buffer holds the reads of its macro back in a cycle
  // with a write for it, and an urgent clear in any cycle. Free and
  // retransmit held back at one macro read at none, so a macro whose only
  // readers are held back elsewhere drains.
  logic [1:0][NUM_BANKS-1:0][2:0] count;
  logic [NUM_BANKS-1:0][DEPTH-1:0][ROW_W-1:0] slot_row;
  logic [NUM_BANKS-1:0][1:0] head;
  logic [NUM_BANKS-1:0] clear_waiting;
  logic [1:0][NUM_BANKS-1:0] full;
  logic [1:0][NUM_BANKS-1:0] push;
  logic [NUM_BANKS-1:0][ROW_W-1:0] push_row;
  logic [1:0][NUM_BANKS-1:0] read_any;
  logic [1:0][NUM_BANKS-1:0] drain;
  logic [1:0][NUM_BANKS-1:0] hold_full;
  logic [1:0][NUM_BANKS-1:0] hold;
  logic [1:0][NUM_BANKS-1:0] hold_urgent;
  logic [1:0][NUM_BANKS-1:0] enq_take;
  logic [NUM_REQ-1:0] read_held;

  always_comb begin
    // Holds
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic any_write;
        logic read_urgent;
        logic write_urgent;
        any_write = 1'b0;
        read_urgent = 1'b0;
        write_urgent = 1'b0;
        push[k][b] = 1'b0;
        if (k == 1) begin
          push_row[b] = '0;
        end
        for (int r = 0; r < NUM_REQ; r++) begin
          if (bank[k][r] == BANK_W'(b)) begin
            any_write = any_write || wr[k][r];
            read_urgent = read_urgent || (rd[k][r] && urgent_ahead[r]);
            write_urgent = write_urgent || (wr[k][r] && urgent_ahead[r]);
            push[k][b] = push[k][b] || (wr[k][r] && req_gnt[r]);
            if (k == 1 && wr[k][r] && req_gnt[r]) begin
              push_row[b] = row[k][r];
            end
          end
        end
        full[k][b] = count[k][b] == 3'(DEPTH);
        hold_full[k][b] = full[k][b] && any_write;
        hold[k][b] = hold_full[k][b];
        if (k == 1) begin
          clear_waiting[b] = clear_held[b] || clear_valid[b];
          clear_urgent[b] = clear_waiting[b] && clear_age[b] == 2'(CLEAR_PATIENCE) && clear_press;
          hold[k][b] = hold_full[k][b] || clear_urgent[b];
        end
        hold_urgent[k][b] = hold[k][b] && read_urgent;
        enq_take[k][b] = wr[k][REQ_ENQ] && bank[k][REQ_ENQ] == BANK_W'(b) && write_urgent;
      end
    end

    // Free and retransmit held back at one of their macros
    read_held = '0;
    for (int k = 0; k < 2; k++) begin
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (rd[k][r] && bank[k][r] == BANK_W'(b) && hold[k][b]) begin
            read_held[r] = 1'b1;
          end
        end
      end
    end

    // Reads, drains and the clear registers
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_any[k][b] = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (rd[k][r] && bank[k][r] == BANK_W'(b) && !read_held[r] && !hold[k][b]) begin
            read_any[k][b] = 1'b1;
          end
        end
        if (k == 1) begin
          logic slot_hit;
          slot_hit = 1'b0;
          for (int i = 0; i < DEPTH; i++) begin
            if (3'(i) < count[k][b] && slot_row[b][2'(head[b] + 2'(i))] == clear_row[b]) begin
              slot_hit = 1'b1;
            end
          end
          clear_drain[b] = clear_held[b] && !read_any[k][b] && !full[k][b] && !thread_valid;
          clear_take[b] = clear_valid[b] && (!clear_held[b] || clear_drain[b]) && !slot_hit;
          clear_refused[b] = clear_valid[b] && (!clear_held[b] || clear_drain[b]) && slot_hit;
          clear_drop[b] = clear_held[b] && !clear_drain[b] && !clear_take[b] && push[k][b]
                          && push_row[b] == clear_held_row[b];
          clear_wrong[b] = clear_taken[b] != clear_take[b];
          drain[k][b] = count[k][b] != '0 && !read_any[k][b] && !clear_drain[b];
        end else begin
          drain[k][b] = count[k][b] != '0 && !read_any[k][b];
        end
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      link_count[b] = count[1][b];
      link_head_row[b] = slot_row[b][head[b]];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rst) begin
          count[k][b] <= '0;
        end else begin
          count[k][b] <= count[k][b] + 3'(push[k][b]) - 3'(drain[k][b]);
        end
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        head[b] <= '0;
        clear_held[b] <= 1'b0;
        clear_held_row[b] <= '0;
        clear_age[b] <= '0;
      end else begin
        head[b] <= head[b] + 2'(drain[1][b]);
        if (push[1][b]) begin
          slot_row[b][2'(head[b] + count[1][b][1:0])] <= push_row[b];
        end
        // The age stops at CLEAR_PATIENCE, also while clear_press is low
        if (clear_take[b] || clear_drain[b] || !clear_waiting[b]) begin
          clear_age[b] <= '0;
        end else if (clear_age[b] != 2'(CLEAR_PATIENCE)) begin
          clear_age[b] <= clear_age[b] + 2'd1;
        end
        if (clear_take[b]) begin
          clear_held[b] <= 1'b1;
          clear_held_row[b] <= clear_row[b];
        end else if (clear_drain[b] || clear_drop[b]) begin
          clear_held[b] <= 1'b0;
        end
      end
    end
  end

  // Cycles not counted, by request
  logic held_urgent;

  assign held_urgent = (hold_urgent != '0) || (enq_take != '0);

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      read_stopped[r] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (rd[k][r] && bank[k][r] == BANK_W'(b) && hold[k][b]) begin
            read_stopped[r] = 1'b1;
          end
        end
      end
      held[r] = held_urgent || read_stopped[r];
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
