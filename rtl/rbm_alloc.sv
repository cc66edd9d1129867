// Entry allocator and maintenance port
//
// Every bank keeps a free FIFO of eight entries in flops and a free list
// threaded through its link macro, whose head and length are in flops. After
// reset the crossbar threads all rows of every bank at once, and the FIFOs
// start with rows 0 to 7. Entries leave one a cycle toward enqueue, rotating
// over the banks, so that entries taken in a row sit in different banks, and
// nearly full FIFOs go first, which hands runs of returns to one bank out
// again. A FIFO running low is refilled by a link read of its list head. An
// entry that finds its FIFO full waits in a spill queue shared by the banks,
// and goes back into its FIFO once there is room or is pushed onto its list
// by a link write. The same requester carries the refills, the spills and the
// register accesses to the banks.
module rbm_alloc
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  output logic alloc_ready,

  // Entries to enqueue
  output logic alloc_valid,
  output ptr_t alloc_entry,
  input  logic alloc_take,
  output logic [PTR_W-1:0] alloc_count,

  // Entries back from free
  input  logic ret_valid,
  output logic ret_ready,
  input  ptr_t ret_entry,

  // Bank accesses from the registers
  input  logic mem_req_valid,
  output logic mem_req_ready,
  input  logic mem_req_write,
  input  logic mem_req_link,
  input  logic [PTR_W-1:0] mem_req_ptr,
  input  logic [63:0] mem_req_wdata,
  output logic mem_rsp_valid,
  output logic [63:0] mem_rsp_rdata,

  // Free list threading
  output logic thread_valid,
  output logic [ROW_W-1:0] thread_row,

  // Crossbar requester
  output logic req_valid,
  output logic req_desc_en,
  output logic req_desc_we,
  output ptr_t req_desc_ptr,
  output logic [DESC_W-1:0] req_desc_wdata,
  output logic req_link_en,
  output logic req_link_we,
  output ptr_t req_link_ptr,
  output logic [LINK_W-1:0] req_link_wdata,
  input  logic req_gnt,
  input  logic rsp_valid,
  input  logic [DESC_W-1:0] rsp_desc_rdata,
  input  logic [LINK_W-1:0] rsp_link_rdata
);

  localparam int DEPTH = 8;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int COUNT_W = SLOT_W + 1;
  localparam int REFILL_LEVEL = 2;
  localparam int LIST_W = ROW_W + 1;
  localparam int TOTAL = NUM_BANKS * BANK_ROWS;

  // Threading
  always_ff @(posedge clk) begin
    if (rst) begin
      thread_valid <= 1'b1;
      thread_row <= '0;
      alloc_ready <= 1'b0;
    end else if (thread_valid) begin
      thread_row <= thread_row + 8'd1;
      thread_valid <= thread_row != '1;
      alloc_ready <= thread_row == '1;
    end
  end

  // Bank state
  logic [NUM_BANKS-1:0][DEPTH-1:0][ROW_W-1:0] fifo_row;
  logic [NUM_BANKS-1:0][COUNT_W-1:0] fifo_count;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] fifo_head;
  logic [NUM_BANKS-1:0][ROW_W-1:0] list_head;
  logic [NUM_BANKS-1:0][LIST_W-1:0] list_count;
  logic [NUM_BANKS-1:0] refill_pending;

  // Hand-out: the first bank after the last one used that has an entry.
  // Handing out the bank of the last return instead lets the workload's
  // stride gather one bank's entries into long runs, which free then reads
  // while enqueue writes the same macro. A bank whose FIFO is nearly full
  // goes ahead of the others, though never twice in a row, so a run of
  // returns to one bank is handed out again instead of being spilled.
  localparam int HIGH_LEVEL = 6;

  logic [BANK_W-1:0] last_bank;
  logic [BANK_W-1:0] out_bank;
  logic out_found;
  logic [NUM_BANKS-1:0] bank_filled;
  logic [NUM_BANKS-1:0] bank_high;
  logic [BANK_W-1:0] filled_bank;
  logic [BANK_W-1:0] high_bank;
  logic high_found;

  // First bank of the mask after the last one used, else the first one
  function automatic logic [BANK_W-1:0] next_bank(input logic [NUM_BANKS-1:0] mask,
                                                  input logic [BANK_W-1:0] last);
    logic [BANK_W-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!found && mask[b] && BANK_W'(b) > last) begin
        result = BANK_W'(b);
        found = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!found && mask[b]) begin
        result = BANK_W'(b);
        found = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_filled[b] = fifo_count[b] != '0;
      bank_high[b] = fifo_count[b] >= COUNT_W'(HIGH_LEVEL) && BANK_W'(b) != last_bank;
    end
  end

  assign filled_bank = next_bank(bank_filled, last_bank);
  assign high_bank = next_bank(bank_high, last_bank);
  assign high_found = bank_high != '0;
  assign out_found = bank_filled != '0;
  assign out_bank = high_found ? high_bank : filled_bank;

  always_comb begin
    alloc_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (out_bank == BANK_W'(b)) begin
        alloc_entry = {BANK_W'(b), fifo_row[b][fifo_head[b]]};
      end
    end
  end

  assign alloc_valid = alloc_ready && out_found;

  // Returns: into the FIFO when it has room, else into the spill queue,
  // from which the maintenance requester pushes them onto their lists
  localparam int SPILL_DEPTH = 8;
  localparam int SPILL_W = $clog2(SPILL_DEPTH);

  logic refill_done;
  logic answer_mem;
  logic answer_refill;
  logic answer_link;
  logic [BANK_W-1:0] answer_bank;
  logic [BANK_W-1:0] ret_bank;
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0] room;
  logic ret_to_fifo;
  logic ret_to_spill;
  logic ret_spill;
  logic request_free;
  ptr_t [SPILL_DEPTH-1:0] spill_entry;
  logic [SPILL_W-1:0] spill_head;
  logic [SPILL_W:0] spill_count;
  ptr_t spill_ptr;
  logic [BANK_W-1:0] spill_bank;
  logic spill_full;
  logic spill_room;
  logic unspill;

  assign ret_bank = ptr_bank(ret_entry);
  assign request_free = !req_valid || req_gnt;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop[b] = alloc_take && alloc_valid && out_bank == BANK_W'(b);
      room[b] = COUNT_W'(fifo_count[b]) + COUNT_W'(refill_pending[b]) - COUNT_W'(pop[b]) < COUNT_W'(DEPTH);
    end
  end

  // A pending refill holds a slot of its FIFO, so its answer and a return
  // can both go in the same cycle
  logic ret_room;
  logic spill_refill_pending;
  logic [LINK_W-1:0] spill_link;

  assign spill_ptr = spill_entry[spill_head];
  assign spill_bank = ptr_bank(spill_ptr);
  assign spill_full = spill_count == (SPILL_W + 1)'(SPILL_DEPTH);

  always_comb begin
    ret_room = 1'b0;
    spill_room = 1'b0;
    spill_refill_pending = 1'b0;
    spill_link = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (ret_bank == BANK_W'(b)) begin
        ret_room = room[b];
      end
      if (spill_bank == BANK_W'(b)) begin
        spill_room = COUNT_W'(fifo_count[b]) + COUNT_W'(refill_pending[b]) < COUNT_W'(DEPTH);
        spill_refill_pending = refill_pending[b];
        spill_link = (list_count[b] == '0) ? {1'b1, 31'd0} : LINK_W'({BANK_W'(b), list_head[b]});
      end
    end
  end

  // A return never waits for the maintenance requester, which is shared
  // with refills and register accesses and whose link writes go to macros
  // that free and retransmit read in most cycles. The queue absorbs the
  // returns while a spill waits for its grant.
  assign ret_to_fifo = ret_valid && alloc_ready && ret_room;
  assign ret_to_spill = ret_valid && alloc_ready && !ret_room && !spill_full;
  assign ret_ready = ret_to_fifo || ret_to_spill;

  // The queue's head goes back into its FIFO when room has come up there
  // and no return for that bank is offered in this cycle, which saves a
  // spill and the refill that would follow it. Otherwise it is spilled, but
  // not while its bank has a refill pending or answering, since both move
  // the list head. The move is decided from flops alone, so this cycle's
  // take does not count as room, to keep the late take off these paths.
  assign unspill = spill_count != '0 && spill_room && !(ret_valid && ret_bank == spill_bank);
  assign ret_spill = spill_count != '0 && !unspill && !refill_done && request_free && !mem_req_valid
                     && !spill_refill_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_entry <= '0;
      spill_head <= '0;
      spill_count <= '0;
    end else begin
      if (ret_to_spill) begin
        spill_entry[spill_head + spill_count[SPILL_W-1:0]] <= ret_entry;
      end
      spill_head <= spill_head + SPILL_W'(ret_spill || unspill);
      spill_count <= spill_count + (SPILL_W + 1)'(ret_to_spill) - (SPILL_W + 1)'(ret_spill || unspill);
    end
  end

  // Refill pick: lowest bank that runs low
  logic refill_found;
  logic [BANK_W-1:0] refill_bank;
  ptr_t refill_entry;
  logic refill_start;

  always_comb begin
    refill_found = 1'b0;
    refill_bank = '0;
    refill_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!refill_found && !refill_pending[b] && list_count[b] != '0
          && fifo_count[b] <= COUNT_W'(REFILL_LEVEL)) begin
        refill_found = 1'b1;
        refill_bank = BANK_W'(b);
        refill_entry = {BANK_W'(b), list_head[b]};
      end
    end
  end

  assign mem_req_ready = alloc_ready && request_free && mem_req_valid;
  assign refill_start = alloc_ready && request_free && !mem_req_valid && !ret_spill && refill_found;

  // Request register
  logic req_refill;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_desc_en <= 1'b0;
      req_desc_we <= 1'b0;
      req_desc_ptr <= '0;
      req_desc_wdata <= '0;
      req_link_en <= 1'b0;
      req_link_we <= 1'b0;
      req_link_ptr <= '0;
      req_link_wdata <= '0;
      req_refill <= 1'b0;
    end else if (request_free) begin
      req_refill <= refill_start;
      req_valid <= mem_req_ready || ret_spill || refill_start;
      req_desc_en <= mem_req_ready && !mem_req_link;
      req_desc_we <= mem_req_write;
      req_desc_ptr <= mem_req_ptr;
      req_desc_wdata <= mem_req_wdata;
      req_link_en <= (mem_req_ready && mem_req_link) || ret_spill || refill_start;
      if (mem_req_ready) begin
        req_link_we <= mem_req_write;
        req_link_ptr <= mem_req_ptr;
        req_link_wdata <= mem_req_wdata[LINK_W-1:0];
      end else if (ret_spill) begin
        req_link_we <= 1'b1;
        req_link_ptr <= spill_ptr;
        req_link_wdata <= spill_link;
      end else begin
        req_link_we <= 1'b0;
        req_link_ptr <= refill_entry;
        req_link_wdata <= '0;
      end
    end
  end

  // Answers: a register read or a refill, one cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_mem <= 1'b0;
      answer_refill <= 1'b0;
      answer_link <= 1'b0;
      answer_bank <= '0;
    end else begin
      answer_mem <= req_valid && req_gnt && !req_refill
                    && ((req_desc_en && !req_desc_we) || (req_link_en && !req_link_we));
      answer_refill <= req_valid && req_gnt && req_refill;
      answer_link <= req_link_en;
      answer_bank <= ptr_bank(req_link_ptr);
    end
  end

  assign mem_rsp_valid = answer_mem && rsp_valid;
  assign mem_rsp_rdata = answer_link ? DESC_W'(rsp_link_rdata) : rsp_desc_rdata;
  assign refill_done = answer_refill && rsp_valid;

  // Bank state updates
  // Each FIFO row and the rest of each bank's state sit behind a clock gate
  // of their own, since most cycles write no row and touch no bank. The
  // gates open on early terms that cover every write (a return or a refill
  // answer for the bank, a refill it may start, an entry it may hand out),
  // so that the late ready and take terms stay off their enables. The
  // registers behind them keep the exact write conditions. The layout's
  // scan insertion joins the gates' test enable to scan_en, as it does for
  // the gates that synthesis infers.
  logic [NUM_BANKS-1:0] refill_push;
  logic [NUM_BANKS-1:0] ret_push;
  logic [NUM_BANKS-1:0] unspill_push;
  logic [NUM_BANKS-1:0] bank_spill;
  logic [NUM_BANKS-1:0] bank_refill;
  logic [NUM_BANKS-1:0] bank_gate;
  logic [NUM_BANKS-1:0][DEPTH-1:0] row_gate;
  logic [NUM_BANKS-1:0][DEPTH-1:0] row_load;
  logic [NUM_BANKS-1:0][DEPTH-1:0][ROW_W-1:0] row_next;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic returned;
      logic [SLOT_W-1:0] tail;
      logic [SLOT_W-1:0] ret_slot;
      refill_push[b] = refill_done && answer_bank == BANK_W'(b);
      returned = (ret_valid && ret_bank == BANK_W'(b)) || (spill_count != '0 && spill_bank == BANK_W'(b));
      ret_push[b] = ret_to_fifo && ret_bank == BANK_W'(b);
      unspill_push[b] = unspill && spill_bank == BANK_W'(b);
      bank_spill[b] = ret_spill && spill_bank == BANK_W'(b);
      bank_refill[b] = refill_start && refill_bank == BANK_W'(b);
      bank_gate[b] = rst || refill_push[b] || returned || (refill_found && refill_bank == BANK_W'(b))
                     || (alloc_valid && out_bank == BANK_W'(b));
      tail = fifo_head[b] + fifo_count[b][SLOT_W-1:0];
      ret_slot = tail + SLOT_W'(refill_push[b]);
      for (int s = 0; s < DEPTH; s++) begin
        row_gate[b][s] = rst || (refill_push[b] && tail == SLOT_W'(s))
                         || (returned && (tail == SLOT_W'(s) || tail + 1'b1 == SLOT_W'(s)));
        row_load[b][s] = (refill_push[b] && tail == SLOT_W'(s))
                         || ((ret_push[b] || unspill_push[b]) && ret_slot == SLOT_W'(s));
        row_next[b][s] = list_head[b];
        if (ret_push[b] && ret_slot == SLOT_W'(s)) begin
          row_next[b][s] = ptr_row(ret_entry);
        end else if (unspill_push[b] && ret_slot == SLOT_W'(s)) begin
          row_next[b][s] = ptr_row(spill_ptr);
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic bank_clk;

    rbm_icg u_bank_icg (
      .clk(clk),
      .enable(bank_gate[b]),
      .test_enable(1'b0),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        fifo_count[b] <= COUNT_W'(DEPTH);
        fifo_head[b] <= '0;
        list_head[b] <= ROW_W'(DEPTH);
        list_count[b] <= LIST_W'(BANK_ROWS - DEPTH);
        refill_pending[b] <= 1'b0;
      end else begin
        if (refill_push[b]) begin
          list_head[b] <= rsp_link_rdata[ROW_W-1:0];
          list_count[b] <= list_count[b] - 1'b1;
          refill_pending[b] <= 1'b0;
        end
        if (bank_spill[b]) begin
          list_head[b] <= ptr_row(spill_ptr);
          list_count[b] <= list_count[b] + 1'b1;
        end
        if (bank_refill[b]) begin
          refill_pending[b] <= 1'b1;
        end
        if (pop[b]) begin
          fifo_head[b] <= fifo_head[b] + 1'b1;
        end
        fifo_count[b] <= fifo_count[b] + COUNT_W'(refill_push[b]) + COUNT_W'(ret_push[b] || unspill_push[b])
                         - COUNT_W'(pop[b]);
      end
    end

    for (genvar s = 0; s < DEPTH; s++) begin : g_row
      logic row_clk;

      rbm_icg u_row_icg (
        .clk(clk),
        .enable(row_gate[b][s]),
        .test_enable(1'b0),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (rst) begin
          fifo_row[b][s] <= ROW_W'(s);
        end else if (row_load[b][s]) begin
          fifo_row[b][s] <= row_next[b][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_bank <= BANK_W'(NUM_BANKS - 1);
    end else if (alloc_take && alloc_valid) begin
      last_bank <= out_bank;
    end
  end

  // Free count, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_count <= PTR_W'(TOTAL);
    end else begin
      alloc_count <= alloc_count + PTR_W'(ret_valid && ret_ready) - PTR_W'(alloc_take && alloc_valid);
    end
  end

endmodule
