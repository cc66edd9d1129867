// Bank crossbar
//
// Five requesters reach NUM_BANKS descriptor and link macros. Each macro
// grants one read and one write a cycle. Writes are posted into a four-word
// buffer at the macro, which drains into the SRAM in cycles without a read,
// and a read of a buffered row takes the youngest buffered word. Requests
// come from the requesters' registers, reach the SRAM pins in the same cycle,
// and the read data goes back in the next cycle. Each link macro also takes
// the clear of a freed entry's link word into a register of its own, which
// writes a zero word only in a cycle that the macro has no other use for.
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

  // Clears of freed link words, one a bank
  input  logic [NUM_BANKS-1:0] clear_valid,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row,
  output logic [NUM_BANKS-1:0] clear_taken,
  input  logic clear_press,

  // Link macros whose write buffer is full, and reads held back by a full
  // buffer in this cycle
  output logic [NUM_BANKS-1:0] link_full,
  output logic [NUM_REQ-1:0] read_held,

  // Free list threading after reset
  input  logic thread_valid,
  input  logic [ROW_W-1:0] thread_row
);

  localparam int KIND_DESC = 0;
  localparam int KIND_LINK = 1;
  localparam int DEPTH = 4;
  localparam int AGE_LIMIT = 8;
  localparam int CLEAR_PATIENCE = 3;

  // Read and write priority orders
  localparam int READ_ORDER [NUM_REQ] = '{REQ_FREE, REQ_RETX, REQ_RELINK, REQ_MAINT, REQ_ENQ};
  localparam int RETX_ORDER [NUM_REQ] = '{REQ_RETX, REQ_FREE, REQ_RELINK, REQ_MAINT, REQ_ENQ};
  localparam int WRITE_ORDER [NUM_REQ] = '{REQ_ENQ, REQ_RELINK, REQ_MAINT, REQ_FREE, REQ_RETX};

  // Request halves by macro kind
  logic [1:0][NUM_REQ-1:0] half_read;
  logic [1:0][NUM_REQ-1:0] half_write;
  logic [1:0][NUM_REQ-1:0][BANK_W-1:0] half_bank;
  logic [1:0][NUM_REQ-1:0][ROW_W-1:0] half_row;
  logic [1:0][NUM_REQ-1:0][DESC_W-1:0] half_wdata;

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_half
    assign half_read[KIND_DESC][r] = req_valid[r] && req_desc_en[r] && !req_desc_we[r];
    assign half_write[KIND_DESC][r] = req_valid[r] && req_desc_en[r] && req_desc_we[r];
    assign half_bank[KIND_DESC][r] = ptr_bank(req_desc_ptr[r]);
    assign half_row[KIND_DESC][r] = ptr_row(req_desc_ptr[r]);
    assign half_wdata[KIND_DESC][r] = req_desc_wdata[r];
    assign half_read[KIND_LINK][r] = req_valid[r] && req_link_en[r] && !req_link_we[r];
    assign half_write[KIND_LINK][r] = req_valid[r] && req_link_en[r] && req_link_we[r];
    assign half_bank[KIND_LINK][r] = ptr_bank(req_link_ptr[r]);
    assign half_row[KIND_LINK][r] = ptr_row(req_link_ptr[r]);
    assign half_wdata[KIND_LINK][r] = DESC_W'(req_link_wdata[r]);
  end

  // Aging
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

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_urgent
    assign urgent[r] = age[r] >= 4'(AGE_LIMIT);
  end

  // Rows equal to the enqueue write's row, by requester
  logic [1:0][NUM_REQ-1:0] enq_row_match;

  for (genvar kind = 0; kind < 2; kind++) begin : g_match
    for (genvar r = 0; r < NUM_REQ; r++) begin : g_req
      assign enq_row_match[kind][r] = half_row[kind][r] == half_row[kind][REQ_ENQ];
    end
  end

  // Free and retransmit take turns. One turn serves the whole crossbar, so
  // that every descriptor and link macro picks in the same order in a cycle,
  // and it passes when its holder is granted, that is when it has won both
  // halves of its read. Since no macro can order the two the other way, a
  // request whose halves lie in different banks cannot win one half while
  // the other requester wins the other for ever. While the holder has a
  // request, only its own grant passes the turn, and the other one, granted
  // beside it or ahead of it by its age, leaves the turn where it is. A
  // holder without a request hands the turn to the other on its grant.
  // The turn is kept in one register per bank, each driving the read picks
  // of its bank's two macros, which keeps the flag's fanout into the pick
  // at two macros. Every register loads the same next value, taken from
  // register 0, so registers that differ after a scan load or an upset
  // agree again in the next cycle.
  logic [NUM_BANKS-1:0] retx_first;
  logic pass_turn;
  logic turn_next;
  logic [1:0][NUM_BANKS-1:0][NUM_REQ-1:0] read_win;

  assign pass_turn = retx_first[0] ? req_gnt[REQ_RETX] || (req_gnt[REQ_FREE] && !req_valid[REQ_RETX])
                                   : req_gnt[REQ_FREE] || (req_gnt[REQ_RETX] && !req_valid[REQ_FREE]);
  assign turn_next = pass_turn ? !retx_first[0] : retx_first[0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        retx_first[b] <= 1'b0;
      end else begin
        retx_first[b] <= turn_next;
      end
    end
  end

  // Free or retransmit whose read a full write buffer holds back cannot be
  // granted in this cycle, so it takes part in no read pick. Held at one
  // macro, it would otherwise still win the other macros it reads, by the
  // turn or by its age, and shut the other one out of a shared macro for as
  // long as the buffer stays full. Relink and maintenance are left as they
  // are, since the wait bound does not count the cycles in which an urgent
  // one is held back.
  logic [1:0][NUM_BANKS-1:0] read_hold;

  always_comb begin
    read_held = '0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int r = REQ_FREE; r <= REQ_RETX; r++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (half_read[kind][r] && half_bank[kind][r] == BANK_W'(b) && read_hold[kind][b]) begin
            read_held[r] = 1'b1;
          end
        end
      end
    end
  end

  // Per-macro arbitration, write buffer and SRAM
  logic [1:0][NUM_BANKS-1:0][NUM_REQ-1:0] write_win;
  logic [1:0][NUM_BANKS-1:0][DESC_W-1:0] macro_rdata;
  logic [1:0][NUM_REQ-1:0] half_win;

  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    localparam int WIDTH = (kind == KIND_DESC) ? DESC_W : LINK_W;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      logic [NUM_REQ-1:0] read_want;
      logic [NUM_REQ-1:0] write_want;
      logic [2:0] count;
      logic [1:0] head;
      logic [1:0] tail;
      logic full;
      logic [DEPTH-1:0][ROW_W-1:0] slot_row;
      logic [DEPTH-1:0][WIDTH-1:0] slot_data;
      logic [NUM_REQ-1:0] read_take;
      logic [NUM_REQ-1:0] write_take;
      logic read_any;
      logic push;
      logic drain;
      logic [ROW_W-1:0] read_row;
      logic [2:0] read_owner;
      logic owner_match;
      logic [ROW_W-1:0] push_row;
      logic [WIDTH-1:0] push_data;
      logic forward_hit;
      logic [1:0] forward_slot;
      logic forward_hit_q;
      logic [1:0] forward_slot_q;
      logic clear_drain;
      logic clear_urgent;
      logic clear_forward;
      logic clear_forward_q;
      logic [WIDTH-1:0] forward_data;
      logic [ROW_W-1:0] clear_held_row;
      logic ram_enable;
      logic ram_write;
      logic [ROW_W-1:0] ram_row;
      logic [WIDTH-1:0] ram_wdata;
      logic [WIDTH-1:0] ram_rdata;

      for (genvar r = 0; r < NUM_REQ; r++) begin : g_want
        assign read_want[r] = half_read[kind][r] && half_bank[kind][r] == BANK_W'(bank) && !read_held[r];
        assign write_want[r] = half_write[kind][r] && half_bank[kind][r] == BANK_W'(bank);
      end

      assign full = count == 3'(DEPTH);
      assign tail = head + count[1:0];
      assign read_hold[kind][bank] = (full && (write_want != '0)) || clear_urgent;

      // Read pick: waiting requests first, then the fixed order. A full buffer
      // holds the read back only in a cycle with a write for this macro, which
      // then needs the drain to find room. Without one, the read goes and the
      // buffer stays full until a cycle without a read.
      // The order is picked by the turn flag between two constant orders, so
      // that every index stays within the requesters.
      always_comb begin
        logic found;
        read_win[kind][bank] = '0;
        found = read_hold[kind][bank];
        if (retx_first[bank]) begin
          for (int i = 0; i < NUM_REQ; i++) begin
            if (!found && read_want[RETX_ORDER[i]] && urgent[RETX_ORDER[i]]) begin
              read_win[kind][bank][RETX_ORDER[i]] = 1'b1;
              found = 1'b1;
            end
          end
          for (int i = 0; i < NUM_REQ; i++) begin
            if (!found && read_want[RETX_ORDER[i]]) begin
              read_win[kind][bank][RETX_ORDER[i]] = 1'b1;
              found = 1'b1;
            end
          end
        end else begin
          for (int i = 0; i < NUM_REQ; i++) begin
            if (!found && read_want[READ_ORDER[i]] && urgent[READ_ORDER[i]]) begin
              read_win[kind][bank][READ_ORDER[i]] = 1'b1;
              found = 1'b1;
            end
          end
          for (int i = 0; i < NUM_REQ; i++) begin
            if (!found && read_want[READ_ORDER[i]]) begin
              read_win[kind][bank][READ_ORDER[i]] = 1'b1;
              found = 1'b1;
            end
          end
        end
      end

      // Write pick: enqueue always first, so that its posted writes are never
      // held back behind a later read of the same word
      always_comb begin
        logic found;
        write_win[kind][bank] = '0;
        found = write_want[REQ_ENQ];
        write_win[kind][bank][REQ_ENQ] = write_want[REQ_ENQ];
        for (int i = 1; i < NUM_REQ; i++) begin
          if (!found && write_want[WRITE_ORDER[i]] && urgent[WRITE_ORDER[i]]) begin
            write_win[kind][bank][WRITE_ORDER[i]] = 1'b1;
            found = 1'b1;
          end
        end
        for (int i = 1; i < NUM_REQ; i++) begin
          if (!found && write_want[WRITE_ORDER[i]]) begin
            write_win[kind][bank][WRITE_ORDER[i]] = 1'b1;
            found = 1'b1;
          end
        end
      end

      // The SRAM reads for the picked request even when its other half
      // lost, and the data is then dropped. This keeps the grant, which
      // depends on every macro, off the SRAM pins and the forwarding compare.
      assign read_take = read_win[kind][bank];
      assign write_take = write_win[kind][bank] & req_gnt;
      assign read_any = |read_take;
      assign push = |write_take;
      assign drain = (count != '0) && !read_any && !clear_drain;

      // Clear register. A clear is taken only while no buffered word has its
      // row, and a later write of that row drops it, so the register and the
      // buffer never hold the same row and a read takes whichever has it. It
      // writes the SRAM in a cycle without a read, ahead of the buffer unless
      // the buffer is full, so it never delays a write that waits for room.
      if (kind == KIND_LINK) begin : g_clear
        logic held;
        logic slot_hit;
        logic clear_waiting;
        logic [1:0] age;

        always_comb begin
          logic [1:0] slot;
          slot_hit = 1'b0;
          for (int i = 0; i < DEPTH; i++) begin
            slot = head + 2'(i);
            if (3'(i) < count && slot_row[slot] == clear_row[bank]) begin
              slot_hit = 1'b1;
            end
          end
        end

        // While the free walker's clears back up, a clear that has waited
        // CLEAR_PATIENCE cycles, held here or offered and refused because a
        // buffered word has its row, holds the reads of its macro back for a
        // cycle. The buffer or the register then drains, so free, which needs
        // one clear for each entry it frees from inside a list, is not shut
        // out of a bank that another requester reads in every cycle.
        assign clear_waiting = held || clear_valid[bank];
        assign clear_urgent = clear_waiting && age == 2'(CLEAR_PATIENCE) && clear_press;
        assign clear_drain = held && !read_any && !full && !thread_valid;
        assign clear_taken[bank] = clear_valid[bank] && (!held || clear_drain) && !slot_hit;
        assign clear_forward = held && clear_held_row == read_row;
        assign link_full[bank] = full;

        always_ff @(posedge clk) begin
          if (rst) begin
            held <= 1'b0;
            clear_held_row <= '0;
            age <= '0;
          end else begin
            if (clear_taken[bank] || clear_drain || !clear_waiting) begin
              age <= '0;
            end else if (age != 2'(CLEAR_PATIENCE)) begin
              age <= age + 2'd1;
            end
            if (clear_taken[bank]) begin
              held <= 1'b1;
              clear_held_row <= clear_row[bank];
            end else if (clear_drain || (push && push_row == clear_held_row)) begin
              held <= 1'b0;
            end
          end
        end
      end else begin : g_no_clear
        assign clear_drain = 1'b0;
        assign clear_urgent = 1'b0;
        assign clear_forward = 1'b0;
        assign clear_held_row = '0;
      end

      always_comb begin
        read_owner = '0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (read_take[r]) begin
            read_owner = 3'(r);
          end
        end
      end

      // Row match of the read owner, selected by compare, since the owner's
      // three bits have codes past the last requester
      always_comb begin
        owner_match = 1'b0;
        for (int r = 0; r < NUM_REQ; r++) begin
          if (read_owner == 3'(r)) begin
            owner_match = enq_row_match[kind][r];
          end
        end
      end

      always_comb begin
        read_row = '0;
        push_row = '0;
        push_data = '0;
        for (int r = 0; r < NUM_REQ; r++) begin
          read_row = read_row | (half_row[kind][r] & {ROW_W{read_take[r]}});
          push_row = push_row | (half_row[kind][r] & {ROW_W{write_take[r]}});
          push_data = push_data | (half_wdata[kind][r][WIDTH-1:0] & {WIDTH{write_take[r]}});
        end
      end

      // Youngest buffered word of the read row. An enqueue write taken in
      // this same cycle counts as the youngest, so that a link read issued
      // after the table's answer to a later operation always sees the
      // enqueue's link write.
      always_comb begin
        logic [1:0] slot;
        forward_hit = 1'b0;
        forward_slot = '0;
        for (int i = 0; i < DEPTH; i++) begin
          slot = head + 2'(i);
          if (3'(i) < count && slot_row[slot] == read_row) begin
            forward_hit = 1'b1;
            forward_slot = slot;
          end
        end
        if (write_want[REQ_ENQ] && owner_match) begin
          forward_hit = 1'b1;
          forward_slot = tail;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          count <= '0;
          head <= '0;
          forward_hit_q <= 1'b0;
          forward_slot_q <= '0;
          clear_forward_q <= 1'b0;
        end else begin
          count <= count + 3'(push) - 3'(drain);
          head <= head + 2'(drain);
          if (read_any) begin
            forward_hit_q <= forward_hit || clear_forward;
            forward_slot_q <= forward_slot;
            clear_forward_q <= clear_forward && !forward_hit;
          end
        end
      end

      // Buffer slots
      // Each part of a slot has a clock gate of its own. The slot's bits
      // follow the macro's pins, so one gate for the whole descriptor slot
      // spreads its registers too far for the clock slew at its far leaves.
      // A part is a contiguous bit range (row first), which the placer keeps
      // beside its gate.
      localparam int SLOT_W = ROW_W + WIDTH;
      localparam int PART_W = 40;
      localparam int PARTS = (SLOT_W + PART_W - 1) / PART_W;

      logic [SLOT_W-1:0] push_bits;

      assign push_bits = {push_data, push_row};

      for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic load;
        logic [SLOT_W-1:0] slot_bits;

        assign load = push && tail == 2'(slot);

        for (genvar part = 0; part < PARTS; part++) begin : g_part
          localparam int LOW = part * PART_W;
          localparam int SIZE = (SLOT_W - LOW < PART_W) ? SLOT_W - LOW : PART_W;
          logic part_clk;
          logic [SIZE-1:0] bits_q;

          rbm_icg u_icg (
            .clk(clk),
            .enable(load || rst),
            .test_enable(test_enable),
            .gated_clk(part_clk)
          );

          always_ff @(posedge part_clk) begin
            if (rst) begin
              bits_q <= '0;
            end else begin
              bits_q <= push_bits[LOW +: SIZE];
            end
          end

          assign slot_bits[LOW +: SIZE] = bits_q;
        end

        assign slot_row[slot] = slot_bits[ROW_W-1:0];
        assign slot_data[slot] = slot_bits[SLOT_W-1:ROW_W];
      end

      // SRAM pins
      always_comb begin
        ram_enable = read_any || drain || clear_drain;
        ram_write = !read_any;
        ram_row = read_any ? read_row : slot_row[head];
        ram_wdata = slot_data[head];
        if (clear_drain) begin
          ram_row = clear_held_row;
          ram_wdata = '0;
        end
        if (kind == KIND_LINK && thread_valid) begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_row = thread_row;
          ram_wdata = WIDTH'({thread_row == '1, 19'd0, BANK_W'(bank), thread_row + 8'd1});
        end
      end

      if (kind == KIND_DESC) begin : g_desc
        rbm_desc_ram u_ram (
          .clk(clk),
          .test_enable(test_enable),
          .enable(ram_enable),
          .write(ram_write),
          .row(ram_row),
          .wdata(ram_wdata),
          .rdata(ram_rdata)
        );
      end else begin : g_link
        rbm_link_ram u_ram (
          .clk(clk),
          .test_enable(test_enable),
          .enable(ram_enable),
          .write(ram_write),
          .row(ram_row),
          .wdata(ram_wdata),
          .rdata(ram_rdata)
        );
      end

      // A held clear forwards through the buffer's mux, so the SRAM output
      // still passes one mux
      assign forward_data = clear_forward_q ? '0 : slot_data[forward_slot_q];
      assign macro_rdata[kind][bank] = DESC_W'(forward_hit_q ? forward_data : ram_rdata);
    end

    // A half wins when its macro picked it
    always_comb begin
      half_win[kind] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        half_win[kind] = half_win[kind] | read_win[kind][b] | write_win[kind][b];
      end
    end
  end

  // Grants: every used half must win
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_gnt
    assign req_gnt[r] = req_valid[r]
                        && (!req_desc_en[r] || half_win[KIND_DESC][r])
                        && (!req_link_en[r] || half_win[KIND_LINK][r]);
  end

  // Read data back to the requesters
  logic [NUM_REQ-1:0][BANK_W-1:0] rsp_desc_bank;
  logic [NUM_REQ-1:0][BANK_W-1:0] rsp_link_bank;

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_REQ; r++) begin
      if (rst) begin
        rsp_valid[r] <= 1'b0;
        rsp_desc_bank[r] <= '0;
        rsp_link_bank[r] <= '0;
      end else begin
        rsp_valid[r] <= req_gnt[r] && (half_read[KIND_DESC][r] || half_read[KIND_LINK][r]);
        rsp_desc_bank[r] <= half_bank[KIND_DESC][r];
        rsp_link_bank[r] <= half_bank[KIND_LINK][r];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      rsp_desc_rdata[r] = '0;
      rsp_link_rdata[r] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rsp_desc_bank[r] == BANK_W'(b)) begin
          rsp_desc_rdata[r] = macro_rdata[KIND_DESC][b];
        end
        if (rsp_link_bank[r] == BANK_W'(b)) begin
          rsp_link_rdata[r] = macro_rdata[KIND_LINK][b][LINK_W-1:0];
        end
      end
    end
  end

endmodule
