// Retransmit engine
//
// Each request takes one of eight walk slots, which starts its walk with
// TOP_RETX_START and tries again after a short wait while the table refuses
// it. Requests of one flow start in the order taken, each after the walk of
// the one before it has ended, and once refused the oldest one holds the flow
// in the table. A walk reads one entry per hop from the head, and the walks
// take turns so that one read can issue every cycle. The walk ends at an
// entry whose link word has the list bit clear, or at the tail that the list
// had at the start, which the first append note of its flow and plane names.
// Descriptors come back through the completion queue in issue order, and a
// walk gives up walk_busy only when its last beat has left at the port.
module rbm_retx
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_ready,

  // request port, registered by the top
  input  logic                  retx_req_valid,
  output logic                  retx_req_ready,
  input  logic [FLOW_W-1:0]     retx_req_flow,
  input  logic [PLANE_W-1:0]    retx_req_plane,

  // beat port, registered by the top
  output logic                  retx_valid,
  input  logic                  retx_ready,
  output logic [DESC_W-1:0]     retx_desc,
  output logic [FLOW_W-1:0]     retx_flow,
  output logic [PLANE_W-1:0]    retx_plane,
  output logic                  retx_last,
  output logic                  retx_empty,

  // table port
  output logic                  retx_tbl_valid,
  input  logic                  retx_tbl_ready,
  output table_req_t            retx_tbl_req,
  input  logic                  retx_tbl_rsp_valid,
  input  table_rsp_t            retx_tbl_rsp,

  // append notes of the table
  input  logic                  append_valid,
  input  logic [FLOW_W-1:0]     append_flow,
  input  logic [PLANE_W-1:0]    append_plane,
  input  ptr_t                  append_old_tail,

  // crossbar requester
  output logic                  req_valid,
  output logic                  req_desc_en,
  output logic                  req_desc_we,
  output ptr_t                  req_desc_ptr,
  output logic [DESC_W-1:0]     req_desc_wdata,
  output logic                  req_link_en,
  output logic                  req_link_we,
  output ptr_t                  req_link_ptr,
  output logic [LINK_W-1:0]     req_link_wdata,
  input  logic                  req_gnt,
  input  logic                  rsp_valid,
  input  logic [DESC_W-1:0]     rsp_desc_rdata,
  input  logic [LINK_W-1:0]     rsp_link_rdata,

  // bank of free's next request, and of the one in its request register,
  // free's read held back by a full link buffer, and the full link buffers
  input  logic [NUM_BANKS-1:0]  free_next_bank,
  input  logic [NUM_BANKS-1:0]  free_req_bank,
  input  logic                  free_held,
  input  logic [NUM_BANKS-1:0]  link_full,

  // one pulse per beat accepted
  output logic                  retx_count
);

  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int TAG_W = $clog2(NUM_BANKS);
  localparam int META_W = SLOT_W + FLOW_W + PLANE_W + 2;
  localparam int QUEUE_META_W = SLOT_W + 1;
  localparam int QUEUE_DATA_W = DESC_W + 2;
  localparam int BEAT_W = META_W + DESC_W;
  localparam int BACKOFF_CYCLES = 7;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PEND,
    S_WAIT,
    S_HOLD,
    S_READY,
    S_HOP,
    S_EMPTY,
    S_DRAIN
  } slot_state_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    logic last;
    logic empty;
  } beat_meta_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic empty;
  } queue_meta_t;

  // Walk slots
  slot_state_t state [SLOTS];
  logic [FLOW_W-1:0] slot_flow [SLOTS];
  logic [PLANE_W-1:0] slot_plane [SLOTS];
  // Packed, because each slot's pointer takes its own gated clock
  ptr_t [SLOTS-1:0] slot_cur;
  ptr_t slot_stop [SLOTS];
  logic [SLOTS-1:0] slot_stop_known;
  logic [2:0] slot_wait [SLOTS];

  logic [SLOTS-1:0] idle_mask;
  logic [SLOTS-1:0] pend_mask;
  logic [SLOTS-1:0] ready_mask;
  logic [SLOTS-1:0] hop_mask;
  logic [SLOTS-1:0] empty_mask;
  logic [SLOTS-1:0] slot_ahead [SLOTS];
  logic [SLOTS-1:0] start_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      idle_mask[s] = state[s] == S_IDLE;
      pend_mask[s] = state[s] == S_PEND;
      start_mask[s] = pend_mask[s] && slot_ahead[s] == '0;
      ready_mask[s] = state[s] == S_READY;
      hop_mask[s] = state[s] == S_HOP;
      empty_mask[s] = state[s] == S_EMPTY;
    end
  end

  function automatic logic [SLOT_W-1:0] first_set(input logic [SLOTS-1:0] mask);
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) begin
        result = SLOT_W'(s);
      end
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] lowest_set(input logic [SLOTS-1:0] mask);
    logic [SLOTS-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!found && mask[s]) begin
        result[s] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Request intake
  logic in_fire;
  logic [SLOT_W-1:0] in_slot;

  assign retx_req_ready = core_ready && (idle_mask != '0);
  assign in_fire = retx_req_valid && retx_req_ready;
  assign in_slot = first_set(idle_mask);

  // Requests of the same flow taken before this one, and not yet ended. A
  // slot whose last beat leaves in the intake cycle is left out, because
  // its bit would not be cleared again.
  logic out_fire;
  beat_meta_t out_meta;
  logic [SLOTS-1:0] leave_mask;
  logic [SLOTS-1:0] same_flow;
  logic flow_busy;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      leave_mask[s] = out_fire && out_meta.last && out_meta.slot == SLOT_W'(s);
      same_flow[s] = !idle_mask[s] && !leave_mask[s] && slot_flow[s] == retx_req_flow;
    end
  end

  // Any slot of the request's flow, also one whose last beat leaves now,
  // which keeps the beat port's handshake out of the table's pick. A request
  // taken in that cycle starts from its slot one cycle later.
  always_comb begin
    flow_busy = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      flow_busy = flow_busy || (!idle_mask[s] && slot_flow[s] == retx_req_flow);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_ahead[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_fire && in_slot == SLOT_W'(s)) begin
          slot_ahead[s] <= same_flow;
        end else begin
          slot_ahead[s] <= slot_ahead[s] & ~leave_mask;
        end
      end
    end
  end

  // Start operations. A new request goes straight to the table when no start
  // waits in the operation register or to be loaded into it and no older
  // request of its flow is under way, which saves a cycle on the first beat.
  // Such a start may not use the flow's hold. When the table does not take
  // it, it waits in the operation register, because every start sent from
  // there may use the hold. A request behind an older one of its flow waits
  // in its slot until every older one has ended.
  logic op_valid;
  logic [SLOT_W-1:0] op_slot;
  logic [FLOW_W-1:0] op_flow;
  logic [PLANE_W-1:0] op_plane;
  logic op_direct;
  logic op_park;
  logic [SLOT_W-1:0] op_pick;
  logic [SLOT_W-1:0] tbl_slot;
  logic tbl_fire;

  assign op_direct = !op_valid && in_fire && start_mask == '0 && !flow_busy;
  assign op_park = op_direct && !retx_tbl_ready;
  assign retx_tbl_valid = op_valid || op_direct;
  assign tbl_fire = retx_tbl_valid && retx_tbl_ready;
  assign tbl_slot = op_valid ? op_slot : in_slot;

  always_comb begin
    retx_tbl_req = '0;
    retx_tbl_req.op = TOP_RETX_START;
    retx_tbl_req.flow = op_valid ? op_flow : retx_req_flow;
    retx_tbl_req.plane = op_valid ? op_plane : retx_req_plane;
    retx_tbl_req.queued = op_valid;
  end

  // Pending starts are taken in turn from op_turn
  logic [SLOT_W-1:0] op_turn;
  logic [SLOTS-1:0] op_high;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      op_high[s] = start_mask[s] && SLOT_W'(s) >= op_turn;
    end
  end

  assign op_pick = first_set((op_high != '0) ? op_high : start_mask);

  // Slots of the operations in the table, answered in order
  logic [SLOT_W-1:0] id_fifo [4];
  logic [1:0] id_wr;
  logic [1:0] id_rd;
  logic [SLOT_W-1:0] rsp_slot;

  assign rsp_slot = id_fifo[id_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      id_wr <= '0;
      id_rd <= '0;
      for (int i = 0; i < 4; i++) begin
        id_fifo[i] <= '0;
      end
    end else begin
      if (tbl_fire) begin
        id_fifo[id_wr] <= tbl_slot;
        id_wr <= id_wr + 2'd1;
      end
      if (retx_tbl_rsp_valid) begin
        id_rd <= id_rd + 2'd1;
      end
    end
  end

  // Start answer
  logic [FIELD_W-1:0] rsp_head;
  logic rsp_tail_valid;
  logic rsp_list;
  logic rsp_walk;
  logic [PLANE_W-1:0] rsp_plane;

  assign rsp_plane = slot_plane[rsp_slot];
  assign rsp_head = retx_tbl_rsp.head_row[rsp_plane * FIELD_W +: FIELD_W];
  assign rsp_tail_valid = retx_tbl_rsp.tail_row[rsp_plane * FIELD_W + TAIL_VALID_BIT];
  assign rsp_list = retx_tbl_rsp_valid && !retx_tbl_rsp.refused;
  assign rsp_walk = rsp_list && rsp_tail_valid;

  // Stop entries. A slot takes the first append note of its flow and plane
  // from its start answer's cycle on, because an enqueue answered in that
  // cycle was taken no earlier than the start and linked onto the tail that
  // the start saw.
  logic [SLOTS-1:0] answer_here;
  logic [SLOTS-1:0] note_match;
  logic [SLOTS-1:0] take_note;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      answer_here[s] = retx_tbl_rsp_valid && rsp_slot == SLOT_W'(s);
      note_match[s] = append_valid && append_flow == slot_flow[s] && append_plane == slot_plane[s];
      take_note[s] = note_match[s] && (answer_here[s] || ((ready_mask[s] || hop_mask[s]) && !slot_stop_known[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_stop_known <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_stop[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (answer_here[s]) begin
          slot_stop_known[s] <= note_match[s];
        end else if (take_note[s]) begin
          slot_stop_known[s] <= 1'b1;
        end
        if (take_note[s]) begin
          slot_stop[s] <= append_old_tail;
        end
      end
    end
  end

  // Read issue. The walk that the start answer opens goes first, for the
  // latency of the first beat, unless its head lies in the bank that free
  // uses and a waiting walk can read elsewhere. Other walks take turns and
  // avoid the bank that free uses in the same cycle. When no walk waits for
  // its turn, the walk whose link word is back reads on in the same cycle,
  // so that the last walks of a burst hop in two cycles. The bypass does not
  // look at free's bank, which would lengthen the path from free into the
  // slot state.
  logic load_ok;
  logic cq_alloc_ready;
  logic [TAG_W-1:0] cq_alloc_tag;
  logic [SLOT_W-1:0] turn;
  logic [SLOT_W-1:0] pick;
  logic issue;
  logic issue_from_rsp;
  logic issue_from_link;
  logic issue_void;
  ptr_t link_ptr;
  ptr_t void_ptr;
  logic read_valid;
  logic [SLOT_W-1:0] read_slot;
  logic read_stop;
  logic read_void;
  logic read_end;
  logic [SLOT_W-1:0] issue_slot;
  ptr_t issue_ptr;
  logic empty_issue;
  logic [SLOT_W-1:0] empty_slot;

  assign load_ok = !req_valid || req_gnt;
  // Round-robin pick as a one-hot, so the slot update needs no decode
  logic [SLOTS-1:0] turn_mask;
  logic [SLOTS-1:0] pick_onehot;
  logic [SLOTS-1:0] issue_onehot;
  ptr_t pick_ptr;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      turn_mask[s] = SLOT_W'(s) >= turn;
    end
  end

  // Free's bank hint comes late in the cycle, at the end of a long path
  // through free's own pick, so the pick is made ahead for each bank that
  // the hint can name, and for no hint, and the hint only selects one.
  //
  // Free's request stays in its register when it is not granted, and then
  // reads the same bank in the next cycle, which the hint does not show.
  // That is so while free's request and ours wait for the same bank, and
  // while a full link write buffer holds free's read back. In both cases
  // every pick avoids the bank of free's request register instead of the
  // hint's. Both come from registers, so they reach the picks early and the
  // hint's select is unchanged.
  //
  // Walks of lists that start in one bank and read in turn keep step from
  // bank to bank, and then every waiting walk sits in the bank that free
  // reads next. So while free names a bank, and the turn's walk lies in the
  // bank of our own read in the request register, a waiting walk clear of
  // both banks reads instead, and the turn stays with the walk passed over.
  // When no waiting walk is clear of free's bank, the walk whose link word
  // is back reads on instead, as in the bypass, since its next entry
  // usually lies in another bank.
  //
  // A full link write buffer holds every read of its macro back in a cycle
  // with a write for it, and the enqueue writes a link word in most cycles.
  // So the pick also leaves walks in such banks alone while another waiting
  // walk is clear of them and of free's bank, and the turn stays with the
  // walk passed over.
  logic [NUM_BANKS:0][SLOTS-1:0] bank_pick;
  logic [NUM_BANKS:0][SLOT_W-1:0] bank_pick_index;
  ptr_t [NUM_BANKS:0] bank_pick_ptr;
  logic [NUM_BANKS:0] bank_defer;
  logic [NUM_BANKS:0] bank_spread;
  logic [NUM_BANKS:0] bank_crowd;
  logic [NUM_BANKS:0] bank_skip;
  logic pick_spread;
  logic pick_crowd;
  logic pick_skip;
  logic hint_none;
  logic clash;
  logic free_stays;
  logic link_ok;
  logic link_alone;
  logic rsp_on_free_bank;
  logic [SLOTS-1:0] on_clash_bank;
  logic [SLOTS-1:0] on_free_bank;
  logic [SLOTS-1:0] on_full_bank;
  logic [SLOTS-1:0] read_onehot;
  logic rsp_defer;

  always_comb begin
    clash = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      clash |= req_valid && free_req_bank[b] && ptr_bank(req_desc_ptr) == BANK_W'(b);
    end
    free_stays = clash || free_held;
    rsp_on_free_bank = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_on_free_bank |= free_req_bank[b] && ptr_bank(rsp_head[PTR_W-1:0]) == BANK_W'(b);
    end
    for (int s = 0; s < SLOTS; s++) begin
      on_clash_bank[s] = ptr_bank(slot_cur[s]) == ptr_bank(req_desc_ptr);
      on_free_bank[s] = 1'b0;
      on_full_bank[s] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        on_free_bank[s] |= free_req_bank[b] && ptr_bank(slot_cur[s]) == BANK_W'(b);
        on_full_bank[s] |= link_full[b] && ptr_bank(slot_cur[s]) == BANK_W'(b);
      end
    end
  end

  // Link word back, for a read on from it
  assign link_ok = !rsp_walk && read_valid && !read_void && !read_stop;
  assign link_alone = link_ok && ready_mask == '0;
  assign read_onehot = SLOTS'(1) << read_slot;

  always_comb begin
    for (int b = 0; b <= NUM_BANKS; b++) begin
      logic [SLOTS-1:0] clear_of_bank;
      logic [SLOTS-1:0] clear_of_full;
      logic [SLOTS-1:0] spread;
      logic [SLOTS-1:0] turn_pick;
      logic [SLOTS-1:0] choice;
      logic [SLOTS-1:0] choice_high;
      for (int s = 0; s < SLOTS; s++) begin
        if (free_stays) begin
          clear_of_bank[s] = ready_mask[s] && !on_free_bank[s];
        end else begin
          clear_of_bank[s] = ready_mask[s] && !(b < NUM_BANKS && ptr_bank(slot_cur[s]) == BANK_W'(b));
        end
      end
      // First read of a start answer, held back
      if (free_stays) begin
        bank_defer[b] = clear_of_bank != '0 && rsp_on_free_bank;
      end else begin
        bank_defer[b] = clear_of_bank != '0 && b < NUM_BANKS && ptr_bank(rsp_head[PTR_W-1:0]) == BANK_W'(b);
      end

      // Every waiting walk in free's bank
      bank_crowd[b] = (b < NUM_BANKS || free_stays) && ready_mask != '0 && clear_of_bank == '0 && link_ok;

      // Off full link buffers
      clear_of_full = clear_of_bank & ~on_full_bank;
      bank_skip[b] = clear_of_full != '0 && clear_of_full != clear_of_bank;
      choice = (clear_of_full != '0) ? clear_of_full : (clear_of_bank != '0) ? clear_of_bank : ready_mask;
      choice_high = choice & turn_mask;
      turn_pick = (choice_high != '0) ? lowest_set(choice_high) : lowest_set(choice);

      // Off our own bank
      spread = clear_of_bank & ~on_clash_bank;
      bank_spread[b] = (b < NUM_BANKS || free_stays) && req_valid && spread != '0
                      && (turn_pick & on_clash_bank) != '0;
      if (bank_spread[b]) begin
        choice = spread;
      end
      choice_high = choice & turn_mask;
      bank_pick[b] = (choice_high != '0) ? lowest_set(choice_high) : lowest_set(choice);
      bank_pick_index[b] = first_set(bank_pick[b]);
      bank_pick_ptr[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bank_pick_ptr[b] |= slot_cur[s] & {PTR_W{bank_pick[b][s]}};
      end
    end
  end

  assign hint_none = free_next_bank == '0;

  always_comb begin
    rsp_defer = bank_defer[NUM_BANKS] && hint_none;
    pick_spread = bank_spread[NUM_BANKS] && hint_none;
    pick_crowd = bank_crowd[NUM_BANKS] && hint_none;
    pick_skip = bank_skip[NUM_BANKS] && hint_none;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_defer |= bank_defer[b] && free_next_bank[b];
      pick_spread |= bank_spread[b] && free_next_bank[b];
      pick_crowd |= bank_crowd[b] && free_next_bank[b];
      pick_skip |= bank_skip[b] && free_next_bank[b];
    end
  end

  always_comb begin
    pick_onehot = bank_pick[NUM_BANKS] & {SLOTS{hint_none}};
    pick = bank_pick_index[NUM_BANKS] & {SLOT_W{hint_none}};
    pick_ptr = bank_pick_ptr[NUM_BANKS] & {PTR_W{hint_none}};
    for (int b = 0; b < NUM_BANKS; b++) begin
      pick_onehot |= bank_pick[b] & {SLOTS{free_next_bank[b]}};
      pick |= bank_pick_index[b] & {SLOT_W{free_next_bank[b]}};
      pick_ptr |= bank_pick_ptr[b] & {PTR_W{free_next_bank[b]}};
    end
  end
  assign link_ptr = rsp_link_rdata[PTR_W-1:0];
  assign read_end = !rsp_link_rdata[LINK_LIST_BIT] || read_stop;
  assign issue_from_rsp = rsp_walk && !rsp_defer;
  assign issue_from_link = link_alone || pick_crowd;
  assign issue_onehot = issue_from_rsp ? (SLOTS'(1) << rsp_slot)
                      : issue_from_link ? read_onehot : pick_onehot;
  // The list bit of a returning link word comes straight from the SRAM, so
  // it reaches no enable. The walk reads on from that link word in any case,
  // and with the bit clear the read is void: its answer only frees its place
  // in the completion queue and gives no beat.
  assign issue_void = issue_from_link && !rsp_link_rdata[LINK_LIST_BIT];

  // The pointer of a list end's link word need not name a bank, and a void
  // read of a bank that does not exist would never be granted, so such a
  // bank reads as bank 0. A link word that names a successor always names
  // an existing bank, so this never changes a real read.
  assign void_ptr = {(ptr_bank(link_ptr) < BANK_W'(NUM_BANKS)) ? ptr_bank(link_ptr) : BANK_W'(0), ptr_row(link_ptr)};
  assign issue = load_ok && cq_alloc_ready && (issue_from_rsp || issue_from_link || ready_mask != '0);
  assign issue_slot = issue_from_rsp ? rsp_slot : issue_from_link ? read_slot : pick;
  assign issue_ptr = issue_from_rsp ? rsp_head[PTR_W-1:0] : issue_from_link ? void_ptr : pick_ptr;

  // An empty list takes a completion slot with no read behind it, in a cycle
  // with no read issue.
  assign empty_slot = first_set(empty_mask);
  assign empty_issue = !issue && cq_alloc_ready && (empty_mask != '0);

  // Request register
  logic [TAG_W-1:0] req_tag;
  logic [SLOT_W-1:0] req_slot;
  logic req_stop;
  logic req_void;
  logic [TAG_W-1:0] read_tag;

  // Stop check, made in the grant cycle. An append's link write is granted
  // after its note, so a read that finds the list bit set was granted after
  // the note too. The note of the grant cycle itself is included in case the
  // read already sees that write.
  always_comb begin
    if (slot_stop_known[req_slot]) begin
      req_stop = slot_stop[req_slot] == req_desc_ptr;
    end else begin
      req_stop = note_match[req_slot] && append_old_tail == req_desc_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_desc_ptr <= '0;
      req_tag <= '0;
      req_slot <= '0;
      req_void <= 1'b0;
      read_valid <= 1'b0;
      read_void <= 1'b0;
      read_tag <= '0;
      read_slot <= '0;
      read_stop <= 1'b0;
      turn <= '0;
    end else begin
      if (load_ok) begin
        req_valid <= issue;
        if (issue) begin
          req_desc_ptr <= issue_ptr;
          req_tag <= cq_alloc_tag;
          req_slot <= issue_slot;
          req_void <= issue_void;
        end
      end
      if (issue && !issue_from_rsp && !issue_from_link && !pick_spread && !pick_skip) begin
        turn <= pick + SLOT_W'(1);
      end
      read_valid <= req_valid && req_gnt;
      read_tag <= req_tag;
      read_slot <= req_slot;
      read_stop <= req_stop;
      read_void <= req_void;
    end
  end

  assign req_desc_en = 1'b1;
  assign req_desc_we = 1'b0;
  assign req_desc_wdata = '0;
  assign req_link_en = 1'b1;
  assign req_link_we = 1'b0;
  assign req_link_ptr = req_desc_ptr;
  assign req_link_wdata = '0;

  // Completion queue
  // It keeps only the slot of each beat, and the flow and plane are looked up
  // as the beat leaves the queue, which keeps the slot's 8-to-1 mux off the
  // path from the walk pick into the queue. A slot keeps its flow and plane
  // until its last beat has left the port. The last flag of a read is known
  // only when its link word is back, so it is stored with the descriptor. An
  // empty beat's data reads zero and its empty bit gives the flag.
  queue_meta_t cq_alloc_meta;
  logic cq_retire_valid;
  logic cq_retire_ready;
  queue_meta_t cq_retire_slot;
  beat_meta_t cq_retire_meta;
  logic [QUEUE_DATA_W-1:0] cq_retire_data;
  logic cq_retire_void;
  logic cq_complete_ready;

  always_comb begin
    cq_alloc_meta.slot = issue ? issue_slot : empty_slot;
    cq_alloc_meta.empty = !issue;
  end

  always_comb begin
    cq_retire_meta.slot = cq_retire_slot.slot;
    cq_retire_meta.flow = slot_flow[cq_retire_slot.slot];
    cq_retire_meta.plane = slot_plane[cq_retire_slot.slot];
    cq_retire_meta.last = cq_retire_slot.empty || cq_retire_data[DESC_W];
    cq_retire_meta.empty = cq_retire_slot.empty;
  end

  rbm_cplq #(
    .DEPTH(NUM_BANKS),
    .META_W(QUEUE_META_W),
    .DATA_W(QUEUE_DATA_W)
  ) u_cplq (
    .clk(clk),
    .rst(rst),
    .alloc_valid(issue || empty_issue),
    .alloc_ready(cq_alloc_ready),
    .alloc_tag(cq_alloc_tag),
    .alloc_meta(cq_alloc_meta),
    .alloc_done(!issue),
    .complete_valid(read_valid && rsp_valid),
    .complete_ready(cq_complete_ready),
    .complete_tag(read_tag),
    .complete_data({read_void, read_end, rsp_desc_rdata}),
    .retire_valid(cq_retire_valid),
    .retire_ready(cq_retire_ready),
    .retire_meta(cq_retire_slot),
    .retire_data(cq_retire_data)
  );

  // Elastic buffer to the port. It passes the queue head straight through
  // while it is empty, so it adds no cycle to the first beat.
  logic [BEAT_W-1:0] eb_beat [2];
  logic [1:0] eb_count;
  logic eb_rd;
  logic eb_wr;
  logic eb_push;
  logic eb_pop;
  logic [DESC_W-1:0] out_desc;

  assign cq_retire_void = cq_retire_data[DESC_W+1];
  assign retx_valid = (eb_count != 2'd0) || (cq_retire_valid && !cq_retire_void);
  assign {out_meta, out_desc} = (eb_count != 2'd0) ? eb_beat[eb_rd] : {cq_retire_meta, cq_retire_data[DESC_W-1:0]};
  assign out_fire = retx_valid && retx_ready;
  assign cq_retire_ready = eb_count != 2'd2 || cq_retire_void;
  assign eb_push = cq_retire_valid && !cq_retire_void && cq_retire_ready && !(eb_count == 2'd0 && retx_ready);
  assign eb_pop = out_fire && (eb_count != 2'd0);

  assign retx_desc = out_desc;
  assign retx_flow = out_meta.flow;
  assign retx_plane = out_meta.plane;
  assign retx_last = out_meta.last;
  assign retx_empty = out_meta.empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      eb_count <= '0;
      eb_rd <= 1'b0;
      eb_wr <= 1'b0;
      eb_beat[0] <= '0;
      eb_beat[1] <= '0;
    end else begin
      if (eb_push) begin
        eb_beat[eb_wr] <= {cq_retire_meta, cq_retire_data[DESC_W-1:0]};
        eb_wr <= !eb_wr;
      end
      if (eb_pop) begin
        eb_rd <= !eb_rd;
      end
      eb_count <= eb_count + 2'(eb_push) - 2'(eb_pop);
    end
  end

  // Beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      retx_count <= 1'b0;
    end else begin
      retx_count <= out_fire;
    end
  end

  // Operation register
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_slot <= '0;
      op_flow <= '0;
      op_plane <= '0;
    end else begin
      if (op_park) begin
        op_valid <= 1'b1;
        op_slot <= in_slot;
        op_flow <= retx_req_flow;
        op_plane <= retx_req_plane;
      end else if ((!op_valid || retx_tbl_ready) && start_mask != '0) begin
        op_valid <= 1'b1;
        op_slot <= op_pick;
        op_flow <= slot_flow[op_pick];
        op_plane <= slot_plane[op_pick];
      end else if (retx_tbl_ready) begin
        op_valid <= 1'b0;
      end
    end
  end

  logic op_load_pend;

  assign op_load_pend = !op_park && (!op_valid || retx_tbl_ready) && (start_mask != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_turn <= '0;
    end else if (op_load_pend) begin
      op_turn <= op_pick + SLOT_W'(1);
    end
  end

  // Slot updates. At most one event reaches a slot in a cycle, except that
  // a start answer or a link word and the read it issues land together.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= S_IDLE;
        slot_flow[s] <= '0;
        slot_plane[s] <= '0;
        slot_wait[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // backoff after a refusal
        if (state[s] == S_HOLD) begin
          slot_wait[s] <= slot_wait[s] - 3'd1;
          if (slot_wait[s] == 3'd0) begin
            state[s] <= S_PEND;
          end
        end

        // new request
        if (in_fire && in_slot == SLOT_W'(s)) begin
          state[s] <= (op_direct && retx_tbl_ready) || op_park ? S_WAIT : S_PEND;
          slot_flow[s] <= retx_req_flow;
          slot_plane[s] <= retx_req_plane;
        end

        // start sent again
        if (op_load_pend && op_pick == SLOT_W'(s)) begin
          state[s] <= S_WAIT;
        end

        // start answer
        if (answer_here[s]) begin
          if (retx_tbl_rsp.refused) begin
            state[s] <= S_HOLD;
            slot_wait[s] <= 3'(BACKOFF_CYCLES);
          end else if (!rsp_tail_valid) begin
            state[s] <= S_EMPTY;
          end else begin
            state[s] <= S_READY;
          end
        end

        // link word back
        if (read_valid && !read_void && read_slot == SLOT_W'(s)) begin
          state[s] <= read_end ? S_DRAIN : S_READY;
        end

        // read issued
        if (issue && issue_onehot[s]) begin
          state[s] <= issue_void ? S_DRAIN : S_HOP;
        end

        // empty beat queued
        if (empty_issue && empty_slot == SLOT_W'(s)) begin
          state[s] <= S_DRAIN;
        end

        // last beat left
        if (out_fire && out_meta.last && out_meta.slot == SLOT_W'(s)) begin
          state[s] <= S_IDLE;
        end
      end
    end
  end

  // The read pointer of each slot moves only on its start answer and its
  // link words, so it sits behind a clock gate of its own. The layout's scan
  // insertion joins the gates' test enable to scan_en. The last link word of
  // a walk is loaded too, which keeps the read data out of the gate's enable.
  for (genvar s = 0; s < SLOTS; s++) begin : g_cur
    logic link_here;
    logic cur_clk;

    assign link_here = read_valid && !read_void && read_slot == SLOT_W'(s);

    rbm_icg u_cur_icg (
      .clk(clk),
      .enable(rst || answer_here[s] || link_here),
      .test_enable(1'b0),
      .gated_clk(cur_clk)
    );

    always_ff @(posedge cur_clk) begin
      if (rst) begin
        slot_cur[s] <= '0;
      end else if (link_here) begin
        slot_cur[s] <= link_ptr;
      end else begin
        slot_cur[s] <= rsp_head[PTR_W-1:0];
      end
    end
  end

endmodule
