// Free walker
//
// ACK items wait in parking slots, one for each busy flow, where a later item
// for the same flow raises the PSN. A parked item opens a walk with
// TOP_FREE_START, and up to six walks take turns at the crossbar. A walk
// reads the descriptor and link word of the head whose low PSN bits give the
// next PSN, and it reads ahead on other planes for the PSNs after it, so the
// heads of one flow go out back to back. A read frees its entry when the full
// PSN matches. A plane's walk stops at a link word without the list bit or at
// the plane's stop entry, the old tail of the first append note seen since
// the start answer. The walk ends with TOP_FREE_END, plus a link read and
// TOP_FREE_FIX for a list that an enqueue appended to after the walk read
// its stop entry. Freed entries get a clear write when their link word may
// hold the list bit, and an entry that ended its list goes back to the
// allocator only after the walk's last operation. Walks are named by one-hot
// masks, so every walk field is read through an AND-OR select and no index
// can pass the end of the six-entry arrays.
module rbm_free
  import rbm_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // items from rbm_ack
  input  logic                  item_valid,
  output logic                  item_ready,
  input  logic [FLOW_W-1:0]     item_flow,
  input  psn_t                  item_psn,

  // table port
  output logic                  free_tbl_valid,
  input  logic                  free_tbl_ready,
  output table_req_t            free_tbl_req,
  input  logic                  free_tbl_rsp_valid,
  input  table_rsp_t            free_tbl_rsp,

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

  // append notes of the table, one a cycle
  input  logic                  append_valid,
  input  logic [FLOW_W-1:0]     append_flow,
  input  logic [PLANE_W-1:0]    append_plane,
  input  ptr_t                  append_old_tail,

  // TOP_ENQ taken by the table, its flow and the PSN before its own
  input  logic                  enq_sent,
  input  logic [FLOW_W-1:0]     enq_flow,
  input  psn_t                  enq_prev_psn,

  // bank of the next request, for rbm_retx
  output logic [NUM_BANKS-1:0]  free_next_bank,

  // link macros whose write buffer is full
  input  logic [NUM_BANKS-1:0]  link_full,

  // clear writes of freed link words
  output logic [NUM_BANKS-1:0]  clear_valid,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row,
  input  logic [NUM_BANKS-1:0]  clear_taken,
  output logic                  clear_press,

  // entries back to the allocator
  output logic                  free_ret_valid,
  input  logic                  free_ret_ready,
  output ptr_t                  free_ret_entry,

  // free port, registered by the top
  output logic                  free_valid,
  input  logic                  free_ready,
  output logic [HANDLE_W-1:0]   free_handle,

  // one pulse per handle accepted
  output logic                  free_count
);

  localparam int WALKS = 6;
  localparam int PARKS = 16;
  localparam int PARK_W = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_W = 3;
  localparam int RETURNS = 24;
  localparam int RETURN_W = $clog2(RETURNS);
  localparam int CLEAR_PRESS_ROOM = 4;
  localparam int BACKOFF_CYCLES = 7;
  localparam int FIX_DELAY = 4;

  typedef enum logic [1:0] {
    P_IDLE,
    P_PEND,
    P_WAIT,
    P_HOLD
  } park_state_t;

  typedef enum logic [3:0] {
    W_IDLE,
    W_START,
    W_RUN,
    W_END,
    W_END_WAIT,
    W_FIX_DELAY,
    W_FIX_READ,
    W_FIX_LINK,
    W_FIX,
    W_FIX_WAIT,
    W_RETURN
  } walk_state_t;

  typedef logic [FIELD_W-1:0] field_t;

  // Parking slots
  park_state_t park_state [PARKS];
  logic [FLOW_W-1:0] park_flow [PARKS];
  psn_t park_psn [PARKS];
  logic [2:0] park_wait [PARKS];

  // Walks
  walk_state_t walk_state [WALKS];
  logic [FLOW_W-1:0] walk_flow [WALKS];
  psn_t walk_limit [WALKS];
  psn_t walk_next [WALKS];
  logic [2:0] walk_ahead [WALKS];
  logic [2:0] walk_room [WALKS];
  logic [3:0] walk_issue [WALKS];
  psn_t walk_rec [WALKS];
  logic walk_freed [WALKS];
  field_t walk_head [WALKS][NUM_PLANES];
  ptr_t walk_tail [WALKS][NUM_PLANES];
  logic [NUM_PLANES-1:0] walk_appended [WALKS];
  logic [NUM_PLANES-1:0] walk_live [WALKS];
  logic [NUM_PLANES-1:0] walk_tried [WALKS];
  logic [NUM_PLANES-1:0] walk_flight [WALKS];
  logic [NUM_PLANES-1:0] walk_changed [WALKS];
  logic [NUM_PLANES-1:0] walk_emptied [WALKS];
  logic [NUM_PLANES-1:0] walk_moved [WALKS];
  logic [NUM_PLANES-1:0] walk_pending [WALKS];
  logic [2:0] walk_delay [WALKS];
  logic walk_restart [WALKS];
  psn_t walk_restart_psn [WALKS];
  logic [WALKS-1:0] walk_tracks;
  logic [WALKS-1:0] walk_restart_seen;
  psn_t walk_restart_next [WALKS];

  // Start register, read by the walks' restart watch
  logic start_valid;
  logic [WALKS-1:0] start_walk;
  logic start_taken;

  // Distance to the limit, saturated at 3. It only counts down from there,
  // and -1 (bit 2 set) marks a walk past its limit.
  function automatic logic [2:0] room_to(input psn_t limit, input psn_t psn);
    psn_t distance;
    distance = limit - psn;
    return (distance > psn_t'(3)) ? 3'd3 : {1'b0, distance[1:0]};
  endfunction

  function automatic logic [1:0] first_plane(input logic [NUM_PLANES-1:0] mask);
    logic [1:0] result;
    result = '0;
    for (int q = NUM_PLANES - 1; q >= 0; q--) begin
      if (mask[q]) begin
        result = 2'(q);
      end
    end
    return result;
  endfunction

  function automatic logic [WALKS-1:0] lowest_set(input logic [WALKS-1:0] mask);
    logic [WALKS-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int w = 0; w < WALKS; w++) begin
      if (!found && mask[w]) begin
        result[w] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // Planes whose head may hold the PSN with these low bits
  function automatic logic [NUM_PLANES-1:0] head_match(input field_t heads [NUM_PLANES],
                                                       input logic [NUM_PLANES-1:0] usable,
                                                       input logic [3:0] psn_low);
    logic [NUM_PLANES-1:0] result;
    for (int q = 0; q < NUM_PLANES; q++) begin
      result[q] = usable[q] && (heads[q][FIELD_W-1:HEAD_PSN_LSB] == psn_low);
    end
    return result;
  endfunction

  // Item intake
  logic [PARKS-1:0] park_idle;
  logic [PARKS-1:0] park_pend;
  logic [PARKS-1:0] park_merge;
  logic [PARK_W-1:0] park_free_slot;
  logic [PARK_W-1:0] park_merge_slot;
  logic [PARK_W-1:0] park_start_slot;
  logic item_fire;
  logic item_merge;
  logic tbl_rsp_start;
  logic tbl_rsp_accept;
  logic [PARK_W-1:0] rsp_park;
  logic [WALKS-1:0] rsp_walk;

  // A flow holds at most one open slot, so its walks follow its ACKs in
  // order. A slot takes merges until its start is accepted, also in the
  // cycle in which a refusal comes back. The accepting answer takes the
  // slot's PSN as the walk's limit in its own cycle, so an item arriving
  // then opens a new slot, whose start is refused until the walk ends. The
  // table never takes a start in the cycle of a TOP_ENQ of its flow, so an
  // item that waited for an enqueue taken after the start arrives in the
  // answer cycle at the earliest, and never joins a walk that stops short of
  // that enqueue's entry.
  //
  // Pending slots start in turn: the lowest pending slot in the turn mask,
  // else the lowest pending slot. A lowest-first pick would let low slots
  // that keep filling hold a high slot back without bound.
  logic [PARKS-1:0] park_turn;
  logic [PARKS-1:0] park_pend_high;
  logic [PARK_W-1:0] park_start_low;
  logic [PARK_W-1:0] park_start_high;

  always_comb begin
    park_free_slot = '0;
    park_merge_slot = '0;
    park_start_low = '0;
    park_start_high = '0;
    for (int s = PARKS - 1; s >= 0; s--) begin
      park_idle[s] = park_state[s] == P_IDLE;
      park_pend[s] = park_state[s] == P_PEND;
      park_pend_high[s] = park_pend[s] && park_turn[s];
      park_merge[s] = (park_state[s] == P_PEND || park_state[s] == P_HOLD || park_state[s] == P_WAIT)
                      && park_flow[s] == item_flow
                      && !(tbl_rsp_accept && rsp_park == PARK_W'(s));
      if (park_idle[s]) begin
        park_free_slot = PARK_W'(s);
      end
      if (park_merge[s]) begin
        park_merge_slot = PARK_W'(s);
      end
      if (park_pend[s]) begin
        park_start_low = PARK_W'(s);
      end
      if (park_pend_high[s]) begin
        park_start_high = PARK_W'(s);
      end
    end
    park_start_slot = (park_pend_high != '0) ? park_start_high : park_start_low;
  end

  // A TOP_ENQ of an item's flow that the table takes now was accepted after
  // the item's ACK, since the item waited for the earlier ones, so it lowers
  // the item's PSN and that of the flow's open slot to the one before its
  // own. One compare serves the slots, as a flow holds at most one. A walk
  // needs no such limit. A TOP_ENQ that the table counts after the start
  // links behind a stop entry, which the walk does not read past, and one
  // that it counts before the start was taken in an earlier cycle, so the
  // slot was lowered before the answer read it.
  logic item_later;
  psn_t item_limit;
  logic [PARKS-1:0] park_enq;
  psn_t park_enq_psn;
  logic [PARKS-1:0] park_lower;

  assign item_later = enq_sent && item_flow == enq_flow && psn_after(item_psn, enq_prev_psn);
  assign item_limit = item_later ? enq_prev_psn : item_psn;

  always_comb begin
    park_enq_psn = '0;
    for (int s = 0; s < PARKS; s++) begin
      park_enq[s] = park_state[s] != P_IDLE && park_flow[s] == enq_flow;
      park_enq_psn |= park_psn[s] & {PSN_W{park_enq[s]}};
    end
    park_lower = park_enq & {PARKS{enq_sent && psn_after(park_enq_psn, enq_prev_psn)}};
  end

  assign item_merge = park_merge != '0;
  assign item_ready = item_merge || (park_idle != '0);
  assign item_fire = item_valid && item_ready;

  // Walk masks, and the lowest walk of each as a one-hot
  logic [WALKS-1:0] walk_idle;
  logic [WALKS-1:0] walk_end;
  logic [WALKS-1:0] walk_fix;
  logic [WALKS-1:0] walk_free_slot;
  logic [WALKS-1:0] walk_end_slot;
  logic [WALKS-1:0] walk_fix_slot;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_idle[w] = walk_state[w] == W_IDLE;
      walk_end[w] = walk_state[w] == W_END;
      walk_fix[w] = walk_state[w] == W_FIX;
    end
  end

  assign walk_free_slot = lowest_set(walk_idle);
  assign walk_end_slot = lowest_set(walk_end);
  assign walk_fix_slot = lowest_set(walk_fix);

  // Append notes. A walk takes the notes of its flow from the cycle of its
  // start answer until its end answer. The first note of a plane names the
  // tail that the list had at the start, which becomes the plane's stop
  // entry in walk_tail unless the walk has already stopped on that plane.
  // A stopped plane keeps the entry at which it stopped there instead, which
  // is the same entry whenever a note follows.
  logic [NUM_PLANES-1:0] append_plane_hit;
  logic [WALKS-1:0] walk_listens;
  logic [NUM_PLANES-1:0] walk_note [WALKS];

  always_comb begin
    for (int q = 0; q < NUM_PLANES; q++) begin
      append_plane_hit[q] = append_valid && append_plane == PLANE_W'(q);
    end
    for (int w = 0; w < WALKS; w++) begin
      walk_listens[w] = walk_state[w] == W_RUN || walk_state[w] == W_END || walk_state[w] == W_END_WAIT;
      walk_note[w] = append_plane_hit
                     & {NUM_PLANES{(walk_listens[w] || (tbl_rsp_accept && rsp_walk[w])) && append_flow == walk_flow[w]}};
    end
  end

  // Fields of the ending and the fixing walk
  logic [FLOW_W-1:0] end_flow;
  logic [NUM_PLANES-1:0] end_changed;
  logic [NUM_PLANES-1:0] end_emptied;
  logic [NUM_PLANES-1:0] end_appended;
  psn_t end_rec;
  logic end_freed;
  logic end_cleared;
  logic end_restart;
  psn_t end_restart_psn;
  field_t end_head [NUM_PLANES];
  logic [FLOW_W-1:0] fix_flow;
  logic [NUM_PLANES-1:0] fix_moved;
  field_t fix_head [NUM_PLANES];

  always_comb begin
    end_flow = '0;
    end_changed = '0;
    end_emptied = '0;
    end_appended = '0;
    end_rec = '0;
    end_freed = 1'b0;
    end_cleared = 1'b0;
    end_restart = 1'b0;
    end_restart_psn = '0;
    fix_flow = '0;
    fix_moved = '0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      end_head[q] = '0;
      fix_head[q] = '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      end_flow |= walk_flow[w] & {FLOW_W{walk_end_slot[w]}};
      end_changed |= walk_changed[w] & {NUM_PLANES{walk_end_slot[w]}};
      end_emptied |= walk_emptied[w] & {NUM_PLANES{walk_end_slot[w]}};
      end_appended |= (walk_appended[w] | walk_note[w]) & {NUM_PLANES{walk_end_slot[w]}};
      end_rec |= walk_rec[w] & {PSN_W{walk_end_slot[w]}};
      end_freed |= walk_freed[w] && walk_end_slot[w];
      end_cleared |= walk_live[w] == '0 && walk_end_slot[w];
      end_restart |= walk_restart_seen[w] && walk_end_slot[w];
      end_restart_psn |= walk_restart_next[w] & {PSN_W{walk_end_slot[w]}};
      fix_flow |= walk_flow[w] & {FLOW_W{walk_fix_slot[w]}};
      fix_moved |= walk_moved[w] & {NUM_PLANES{walk_fix_slot[w]}};
      for (int q = 0; q < NUM_PLANES; q++) begin
        end_head[q] |= walk_head[w][q] & {FIELD_W{walk_end_slot[w]}};
        fix_head[q] |= walk_head[w][q] & {FIELD_W{walk_fix_slot[w]}};
      end
    end
  end

  // Restart behind a walk. A walk that frees the last entry of every list
  // it saw leaves the flow empty, and the user may then restart the flow at
  // any PSN. The restart's TOP_ENQ can reach the table between the walk's
  // start and its TOP_FREE_END, where it finds the old tails valid and keeps
  // the recorded PSN, which the end would then overwrite. So each walk notes
  // the first TOP_ENQ of its flow that the table takes after its start, and
  // an end that empties every list writes that enqueue's PSN minus one. Where
  // the user kept to consecutive PSNs that equals the walk's own. The table
  // counts a start as earlier than a TOP_ENQ of its flow taken in the same
  // cycle, so the watch already looks in the cycle in which the start goes.
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_tracks[w] = walk_state[w] == W_RUN || walk_state[w] == W_END
                       || (walk_state[w] == W_START && !(start_valid && start_walk[w] && !start_taken));
      walk_restart_seen[w] = walk_restart[w] || (enq_sent && enq_flow == walk_flow[w] && walk_tracks[w]);
      walk_restart_next[w] = walk_restart[w] ? walk_restart_psn[w] : enq_prev_psn;
    end
  end

  // Table operations. Ends and fixes wait in one register and starts in
  // another, and the port offers the end first.
  logic end_valid;
  table_req_t end_req;
  logic [WALKS-1:0] end_walk;
  logic end_req_cleared;
  logic end_req_restart;
  logic [FLOW_W-1:0] start_flow;
  logic [PARK_W-1:0] start_park;
  logic offer_start;
  logic end_free;
  logic start_free;
  logic op_load_end;
  logic op_load_fix;
  logic op_load_start;
  logic op_direct;
  logic [WALKS-1:0] op_walk;
  logic [PARK_W-1:0] op_park;
  logic tbl_fire;

  assign offer_start = start_valid && !end_valid;
  assign free_tbl_valid = end_valid || start_valid;
  assign op_walk = offer_start ? start_walk : end_walk;
  assign op_park = start_park;

  always_comb begin
    free_tbl_req = end_req;
    if (offer_start) begin
      free_tbl_req = '0;
      free_tbl_req.op = TOP_FREE_START;
      free_tbl_req.flow = start_flow;
    end
  end

  assign tbl_fire = free_tbl_valid && free_tbl_ready;
  assign start_taken = tbl_fire && offer_start;
  assign end_free = !end_valid || (tbl_fire && !offer_start);
  assign start_free = !start_valid || (tbl_fire && offer_start);
  assign op_load_end = end_free && (walk_end != '0);
  assign op_load_fix = end_free && (walk_end == '0) && (walk_fix != '0);
  assign op_load_start = start_free && (park_pend != '0) && (walk_idle != '0);
  assign op_direct = start_free && (park_pend == '0) && (walk_idle != '0) && item_fire && !item_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_req <= '0;
      end_walk <= '0;
      end_req_cleared <= 1'b0;
      end_req_restart <= 1'b0;
    end else if (!end_free) begin
      // A restart while the end waits for the table
      if (end_req.op == TOP_FREE_END && end_req_cleared && !end_req_restart
          && enq_sent && enq_flow == end_req.flow) begin
        end_req.psn <= enq_prev_psn;
        end_req.psn_we <= 1'b1;
        end_req_restart <= 1'b1;
      end

      // Appends while the end waits. The table looks for the ones of its
      // own pipeline itself.
      if (end_req.op == TOP_FREE_END && append_flow == end_req.flow) begin
        end_req.appended <= end_req.appended | (end_req.last_mask & append_plane_hit);
      end
    end else begin
      end_valid <= op_load_end || op_load_fix;
      end_req <= '0;
      end_req_cleared <= op_load_end && end_cleared;
      end_req_restart <= op_load_end && end_cleared && end_restart;
      if (op_load_end) begin
        end_walk <= walk_end_slot;
        end_req.op <= TOP_FREE_END;
        end_req.flow <= end_flow;
        end_req.head_mask <= end_changed & ~end_emptied;
        end_req.last_mask <= end_emptied;
        end_req.appended <= end_emptied & end_appended;
        end_req.psn <= (end_cleared && end_restart) ? end_restart_psn : end_rec;
        end_req.psn_we <= end_freed || (end_cleared && end_restart);
        for (int q = 0; q < NUM_PLANES; q++) begin
          end_req.heads[q * FIELD_W +: FIELD_W] <= end_head[q];
        end
      end else if (op_load_fix) begin
        end_walk <= walk_fix_slot;
        end_req.op <= TOP_FREE_FIX;
        end_req.flow <= fix_flow;
        end_req.plane <= first_plane(fix_moved);
        end_req.head_mask <= fix_moved;
        end_req.done <= 1'b1;
        for (int q = 0; q < NUM_PLANES; q++) begin
          end_req.heads[q * FIELD_W +: FIELD_W] <= fix_head[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
      start_flow <= '0;
      start_walk <= '0;
      start_park <= '0;
    end else if (start_free) begin
      start_valid <= op_load_start || op_direct;
      start_walk <= walk_free_slot;
      if (op_load_start) begin
        start_flow <= park_flow[park_start_slot];
        start_park <= park_start_slot;
      end else begin
        start_flow <= item_flow;
        start_park <= park_free_slot;
      end
    end
  end

  // Walks and parking slots of the operations in the table, answered in order
  logic [WALKS+PARK_W-1:0] id_fifo [4];
  logic [1:0] id_wr;
  logic [1:0] id_rd;

  assign {rsp_walk, rsp_park} = id_fifo[id_rd];
  assign tbl_rsp_start = free_tbl_rsp_valid && free_tbl_rsp.op == TOP_FREE_START;
  assign tbl_rsp_accept = tbl_rsp_start && !free_tbl_rsp.refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      id_wr <= '0;
      id_rd <= '0;
      for (int i = 0; i < 4; i++) begin
        id_fifo[i] <= '0;
      end
    end else begin
      if (tbl_fire) begin
        id_fifo[id_wr] <= {op_walk, op_park};
        id_wr <= id_wr + 2'd1;
      end
      if (free_tbl_rsp_valid) begin
        id_rd <= id_rd + 2'd1;
      end
    end
  end

  // Start answer
  psn_t start_next;
  logic start_covers;
  logic [NUM_PLANES-1:0] start_live;
  psn_t start_limit;

  assign start_next = free_tbl_rsp.rec_psn + 1'b1;
  assign start_limit = park_psn[rsp_park];
  assign start_covers = !psn_after(start_next, start_limit);

  always_comb begin
    for (int q = 0; q < NUM_PLANES; q++) begin
      start_live[q] = free_tbl_rsp.tail_row[q * FIELD_W + TAIL_VALID_BIT];
    end
  end

  // Read pipeline: request register, granted read, returned data
  logic req_fix;
  logic [WALKS-1:0] req_walk;
  logic [1:0] req_plane;
  logic [3:0] req_tag;
  logic read_valid;
  logic read_fix;
  logic [WALKS-1:0] read_walk;
  logic [1:0] read_plane;
  ptr_t read_entry;
  logic [3:0] read_tag;
  logic back_valid;
  logic back_fix;
  logic [WALKS-1:0] back_walk;
  logic [1:0] back_plane;
  ptr_t back_entry;
  logic [3:0] back_tag;
  psn_t back_psn;
  logic [HANDLE_W-1:0] back_handle;
  field_t back_link;
  logic back_list;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_fix <= 1'b0;
      read_walk <= '0;
      read_plane <= '0;
      read_entry <= '0;
      read_tag <= '0;
      back_valid <= 1'b0;
      back_fix <= 1'b0;
      back_walk <= '0;
      back_plane <= '0;
      back_entry <= '0;
      back_tag <= '0;
      back_psn <= '0;
      back_handle <= '0;
      back_link <= '0;
      back_list <= 1'b0;
    end else begin
      read_valid <= req_valid && req_gnt;
      read_fix <= req_fix;
      read_walk <= req_walk;
      read_plane <= req_plane;
      read_entry <= req_desc_ptr;
      read_tag <= req_tag;
      back_valid <= read_valid;
      back_fix <= read_fix;
      back_walk <= read_walk;
      back_plane <= read_plane;
      back_entry <= read_entry;
      back_tag <= read_tag;
      back_psn <= rsp_desc_rdata[DESC_PSN_LSB +: PSN_W];
      back_handle <= rsp_desc_rdata[DESC_HANDLE_LSB +: HANDLE_W];
      back_link <= rsp_link_rdata[FIELD_W-1:0];
      back_list <= rsp_link_rdata[LINK_LIST_BIT];
    end
  end

  // Fields of the walk whose read is back
  psn_t back_walk_next;
  psn_t back_walk_limit;
  logic [2:0] back_walk_ahead;
  logic [2:0] back_walk_room;
  logic [3:0] back_walk_issue;
  logic [NUM_PLANES-1:0] back_walk_live;
  logic [NUM_PLANES-1:0] back_walk_tried;
  logic [NUM_PLANES-1:0] back_walk_flight;
  field_t back_walk_head [NUM_PLANES];
  ptr_t back_walk_tail [NUM_PLANES];
  logic [NUM_PLANES-1:0] back_walk_appended;

  always_comb begin
    back_walk_next = '0;
    back_walk_limit = '0;
    back_walk_ahead = '0;
    back_walk_room = '0;
    back_walk_issue = '0;
    back_walk_live = '0;
    back_walk_tried = '0;
    back_walk_flight = '0;
    back_walk_appended = '0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      back_walk_head[q] = '0;
      back_walk_tail[q] = '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      back_walk_next |= walk_next[w] & {PSN_W{back_walk[w]}};
      back_walk_limit |= walk_limit[w] & {PSN_W{back_walk[w]}};
      back_walk_ahead |= walk_ahead[w] & {3{back_walk[w]}};
      back_walk_room |= walk_room[w] & {3{back_walk[w]}};
      back_walk_issue |= walk_issue[w] & {4{back_walk[w]}};
      back_walk_live |= walk_live[w] & {NUM_PLANES{back_walk[w]}};
      back_walk_tried |= walk_tried[w] & {NUM_PLANES{back_walk[w]}};
      back_walk_flight |= walk_flight[w] & {NUM_PLANES{back_walk[w]}};
      back_walk_appended |= walk_appended[w] & {NUM_PLANES{back_walk[w]}};
      for (int q = 0; q < NUM_PLANES; q++) begin
        back_walk_head[q] |= walk_head[w][q] & {FIELD_W{back_walk[w]}};
        back_walk_tail[q] |= walk_tail[w][q] & {PTR_W{back_walk[w]}};
      end
    end
  end

  // Hop result. The head field layout equals the low half of a link word,
  // successor pointer and its low PSN bits, so the new head is taken as is.
  // A read carries the low bits of the PSN it was issued for. Reads come back
  // in issue order, so after a PSN mismatch every read of the walk still in
  // flight has a later tag than the walk's next PSN and is dropped, and the
  // walk reads ahead again from the next PSN.
  //
  // A plane's list ends at a link word without the list bit or at the
  // plane's stop entry. A read that sees an append's link write was granted
  // after the append's note, so its data comes back at least two cycles
  // after the stop entry was registered. A stop entry whose own read already
  // shows the list bit has its successor in hand, so the plane ends inside
  // its list with that successor as the new head, and needs no fix read.
  logic hop_valid;
  logic hop_current;
  logic hop_match;
  logic hop_emptied;
  logic hop_stop;
  field_t hop_head [NUM_PLANES];
  logic [NUM_PLANES-1:0] hop_live;
  logic [NUM_PLANES-1:0] hop_tried;
  logic [NUM_PLANES-1:0] hop_flight;
  psn_t hop_next;
  logic [2:0] hop_ahead;
  logic [2:0] hop_room;
  logic [3:0] hop_issue;
  logic [NUM_PLANES-1:0] hop_cand;
  logic [1:0] hop_plane;
  logic hop_more;
  logic hop_end;
  psn_t hop_distance;

  // The next tag and the room past a match are worked out from the walk's
  // fields beside the PSN compare, each with one two-input adder, so that
  // neither waits for the compare or for the next PSN's increment.
  always_comb begin
    hop_valid = back_valid && !back_fix;
    hop_current = back_tag == back_walk_next[3:0];
    hop_match = hop_current && back_psn == back_walk_next;
    hop_emptied = !back_list;
    hop_stop = back_walk_appended[back_plane] && back_entry == back_walk_tail[back_plane];
    // limit - (next + 1)
    hop_distance = back_walk_limit + ~back_walk_next;
    hop_head = back_walk_head;
    hop_live = back_walk_live;
    hop_tried = back_walk_tried;
    hop_flight = back_walk_flight;
    hop_flight[back_plane] = 1'b0;
    hop_next = back_walk_next;
    hop_ahead = back_walk_ahead;
    hop_room = back_walk_room;
    hop_issue = back_walk_next[3:0] + 4'(back_walk_ahead);
    if (hop_match) begin
      if (hop_emptied || hop_stop) begin
        hop_live[back_plane] = 1'b0;
      end
      if (!hop_emptied) begin
        hop_head[back_plane] = back_link;
      end
      hop_tried = '0;
      hop_next = back_walk_next + 1'b1;
      hop_ahead = back_walk_ahead - 3'd1;
      hop_room = (back_walk_room != 3'd3) ? back_walk_room - 3'd1
               : (hop_distance > psn_t'(3)) ? 3'd3 : {1'b0, hop_distance[1:0]};
      // next + 1 + (ahead - 1), where ahead - 1 wraps to 7 at zero
      hop_issue = back_walk_next[3:0] + {back_walk_ahead == 3'd0, back_walk_ahead};
    end else if (hop_current) begin
      hop_tried[back_plane] = 1'b1;
      hop_ahead = '0;
      hop_issue = back_walk_next[3:0];
    end
    hop_cand = head_match(hop_head, hop_live & ~hop_tried & ~hop_flight, hop_issue);
    hop_plane = first_plane(hop_cand);
    hop_more = !hop_room[2] && hop_ahead <= hop_room && (hop_cand != '0);
    hop_end = !hop_more && (hop_flight == '0);
  end

  // Output buffers. A read is issued only while both buffers have room for
  // every read in flight. The return buffer also holds the entries that wait
  // for their clear write.
  logic [HANDLE_W-1:0] handle_fifo [FIFO_DEPTH];
  logic [FIFO_W:0] handle_count;
  logic [FIFO_W-1:0] handle_wr;
  logic [FIFO_W-1:0] handle_rd;
  logic handle_push;
  logic handle_pop;
  ptr_t ret_entries [RETURNS];
  logic [RETURNS-1:0] ret_used;
  logic [RETURNS-1:0] ret_dirty;
  logic [RETURN_W:0] ret_count;
  logic ret_push;
  ptr_t ret_entry;
  logic ret_entry_clear;
  logic ret_pop;
  logic [1:0] in_flight;
  logic room;
  logic return_ok;
  logic issue;

  assign in_flight = 2'(req_valid) + 2'(read_valid) + 2'(back_valid);
  assign room = (handle_count + (FIFO_W + 1)'(in_flight) < (FIFO_W + 1)'(FIFO_DEPTH))
                && (ret_count + (RETURN_W + 1)'(in_flight) < (RETURN_W + 1)'(RETURNS));
  assign return_ok = !back_valid
                     && (ret_count + (RETURN_W + 1)'(in_flight) + (RETURN_W + 1)'(issue) < (RETURN_W + 1)'(RETURNS));

  // Read issue. The walk whose data has just come back goes first, so that a
  // hop to a successor takes three cycles. Other walks take turns, each with
  // the next PSN that it has not read yet.
  logic load_ok;
  logic [WALKS-1:0] run_ready;
  logic [WALKS-1:0] fix_ready;
  logic [NUM_PLANES-1:0] run_cand [WALKS];
  logic [WALKS-1:0] turn;
  logic [WALKS-1:0] pick_any;
  logic [WALKS-1:0] pick_high;
  logic [WALKS-1:0] pick;
  logic pick_found;
  logic issue_bypass;
  logic issue_fix;
  logic [WALKS-1:0] issue_walk;
  logic [1:0] issue_plane;
  ptr_t issue_ptr;
  logic [WALKS-1:0] walk_more;
  logic [3:0] issue_tag;
  logic [2:0] issue_ahead;
  logic [NUM_PLANES-1:0] issue_flight;
  logic [WALKS-1:0] run_done;

  // The walk in the hop stage is left out here, since its flops are about to
  // change and only the bypass may issue for it.
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_more[w] = !walk_room[w][2] && walk_ahead[w] <= walk_room[w];
      run_cand[w] = head_match(walk_head[w], walk_live[w] & ~walk_tried[w] & ~walk_flight[w],
                               walk_issue[w]);
      run_ready[w] = walk_state[w] == W_RUN && walk_more[w] && run_cand[w] != '0
                     && !(hop_valid && back_walk[w]);
      run_done[w] = walk_state[w] == W_RUN && (!walk_more[w] || run_cand[w] == '0)
                    && walk_flight[w] == '0;
      fix_ready[w] = walk_state[w] == W_FIX_READ;
    end
  end

  // Round-robin pick as a one-hot: the lowest ready walk in the turn mask,
  // else the lowest ready walk
  assign pick_any = run_ready | fix_ready;
  assign pick_high = pick_any & turn;
  assign pick = (pick_high != '0) ? lowest_set(pick_high) : lowest_set(pick_any);
  assign pick_found = pick_any != '0;

  // Fields of the picked walk
  logic pick_fix;
  logic [3:0] pick_issue;
  logic [2:0] pick_ahead;
  logic [NUM_PLANES-1:0] pick_flight;
  logic [NUM_PLANES-1:0] pick_pending;
  logic [NUM_PLANES-1:0] pick_cand;
  field_t pick_head [NUM_PLANES];
  ptr_t pick_tail [NUM_PLANES];

  always_comb begin
    pick_fix = |(fix_ready & pick);
    pick_issue = '0;
    pick_ahead = '0;
    pick_flight = '0;
    pick_pending = '0;
    pick_cand = '0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      pick_head[q] = '0;
      pick_tail[q] = '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      pick_issue |= walk_issue[w] & {4{pick[w]}};
      pick_ahead |= walk_ahead[w] & {3{pick[w]}};
      pick_flight |= walk_flight[w] & {NUM_PLANES{pick[w]}};
      pick_pending |= walk_pending[w] & {NUM_PLANES{pick[w]}};
      pick_cand |= run_cand[w] & {NUM_PLANES{pick[w]}};
      for (int q = 0; q < NUM_PLANES; q++) begin
        pick_head[q] |= walk_head[w][q] & {FIELD_W{pick[w]}};
        pick_tail[q] |= walk_tail[w][q] & {PTR_W{pick[w]}};
      end
    end
  end

  // A walk that the start answer opens reads its first head in the same
  // cycle, unless a hop issues.
  field_t start_head [NUM_PLANES];
  logic [NUM_PLANES-1:0] start_cand;
  logic issue_start;

  always_comb begin
    for (int q = 0; q < NUM_PLANES; q++) begin
      start_head[q] = free_tbl_rsp.head_row[q * FIELD_W +: FIELD_W];
    end
    start_cand = head_match(start_head, start_live, start_next[3:0]);
  end

  // The hop's walk gives way to a waiting walk when its link word names
  // another entry of the bank just read and that bank's link write buffer is
  // full. Three walks of lists that each lie in one bank would otherwise take
  // every read between them, and their link macros, which also take a clear
  // and a reuse's link write for each freed entry, would stay full and hold
  // reads back.
  logic back_full;
  logic back_stays;
  logic bypass_yield;

  always_comb begin
    back_full = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      back_full |= link_full[b] && ptr_bank(back_entry) == BANK_W'(b);
    end
  end

  assign back_stays = ptr_bank(back_link[PTR_W-1:0]) == ptr_bank(back_entry);
  // Walks that may wait, without the head compare, to keep the pick off the
  // bypass path
  logic [WALKS-1:0] walk_waits;
  logic wait_any;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      walk_waits[w] = walk_state[w] == W_RUN && walk_more[w] && !back_walk[w] || fix_ready[w];
    end
  end

  assign wait_any = walk_waits != '0;
  assign bypass_yield = back_full && back_stays && wait_any;
  assign load_ok = !req_valid || req_gnt;
  assign issue_bypass = hop_valid && hop_more && !bypass_yield;
  assign issue_start = !issue_bypass && tbl_rsp_start && !free_tbl_rsp.refused && start_covers
                       && start_cand != '0;
  assign issue = load_ok && room && (issue_bypass || issue_start || pick_found);
  assign issue_walk = issue_bypass ? back_walk : issue_start ? rsp_walk : pick;
  assign issue_fix = !issue_bypass && !issue_start && pick_fix;
  assign issue_tag = issue_bypass ? hop_issue : issue_start ? start_next[3:0] : pick_issue;
  assign issue_ahead = issue_bypass ? hop_ahead : issue_start ? 3'd0 : pick_ahead;
  assign issue_flight = issue_bypass ? hop_flight : issue_start ? '0 : pick_flight;

  always_comb begin
    if (issue_bypass) begin
      issue_plane = hop_plane;
      issue_ptr = hop_head[hop_plane][PTR_W-1:0];
    end else if (issue_start) begin
      issue_plane = first_plane(start_cand);
      issue_ptr = start_head[issue_plane][PTR_W-1:0];
    end else if (pick_fix) begin
      issue_plane = first_plane(pick_pending);
      issue_ptr = pick_tail[issue_plane];
    end else begin
      issue_plane = first_plane(pick_cand);
      issue_ptr = pick_head[issue_plane][PTR_W-1:0];
    end
  end

  // Turn mask after a pick: the walks above it, or all walks after the last
  logic [WALKS-1:0] turn_next;

  always_comb begin
    turn_next = '0;
    for (int w = 1; w < WALKS; w++) begin
      turn_next[w] = (pick & WALKS'((1 << w) - 1)) != '0;
    end
    if (pick[WALKS-1]) begin
      turn_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_desc_ptr <= '0;
      req_fix <= 1'b0;
      req_walk <= '0;
      req_plane <= '0;
      req_tag <= '0;
      turn <= '1;
    end else begin
      if (load_ok) begin
        req_valid <= issue;
        if (issue) begin
          req_desc_ptr <= issue_ptr;
          req_fix <= issue_fix;
          req_walk <= issue_walk;
          req_plane <= issue_plane;
          req_tag <= issue_tag;
        end
      end
      if (issue && !issue_bypass && !issue_start) begin
        turn <= turn_next;
      end
    end
  end

  assign req_desc_en = !req_fix;
  assign req_desc_we = 1'b0;
  assign req_desc_wdata = '0;
  assign req_link_en = 1'b1;
  assign req_link_we = 1'b0;
  assign req_link_ptr = req_desc_ptr;
  assign req_link_wdata = '0;

  // Bank of the next request. Only a hint for retransmit, so it leaves out
  // the hop evaluation that the exact choice needs: for the walk whose data
  // has just come back it takes the head with the walk's next issue tag, as
  // if the read matched, when the walk has room to read on, and otherwise the
  // head that the waiting walk reads.
  field_t guess_head [NUM_PLANES];
  logic [NUM_PLANES-1:0] guess_usable;
  logic [NUM_PLANES-1:0] guess_cand;
  logic guess_more;
  logic guess_valid;
  ptr_t next_ptr;
  logic next_valid;

  always_comb begin
    guess_head = back_walk_head;
    guess_head[back_plane] = back_link;
    guess_usable = back_walk_live & ~back_walk_flight;
    guess_usable[back_plane] = 1'b1;
    guess_cand = head_match(guess_head, guess_usable, back_walk_issue);
  end

  assign guess_more = !back_walk_room[2] && back_walk_room != 3'd0
                      && (back_walk_room == 3'd3 || back_walk_ahead <= back_walk_room);
  assign guess_valid = hop_valid && guess_more && guess_cand != '0 && !bypass_yield;
  // The start's part of the hint leaves out the PSN compare and the hop, so
  // that the table's answer reaches the hint through the tag compare alone.
  logic hint_start;

  assign hint_start = tbl_rsp_start && !free_tbl_rsp.refused && start_cand != '0;
  assign next_valid = guess_valid || hint_start || pick_found;
  assign next_ptr = guess_valid ? guess_head[first_plane(guess_cand)][PTR_W-1:0]
                  : hint_start ? start_head[first_plane(start_cand)][PTR_W-1:0]
                  : pick_head[first_plane(pick_cand)][PTR_W-1:0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_next_bank[b] = next_valid && ptr_bank(next_ptr) == BANK_W'(b);
    end
  end

  // Handle buffer, passed by while it is empty
  logic handle_bypass;

  assign handle_push = hop_valid && hop_match && !(handle_bypass && free_ready);
  assign handle_bypass = handle_count == '0;
  assign free_valid = !handle_bypass || (hop_valid && hop_match);
  assign free_handle = handle_bypass ? back_handle : handle_fifo[handle_rd];
  assign handle_pop = !handle_bypass && free_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      handle_count <= '0;
      handle_wr <= '0;
      handle_rd <= '0;
      free_count <= 1'b0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        handle_fifo[i] <= '0;
      end
    end else begin
      if (handle_push) begin
        handle_fifo[handle_wr] <= back_handle;
        handle_wr <= handle_wr + 1'b1;
      end
      if (handle_pop) begin
        handle_rd <= handle_rd + 1'b1;
      end
      handle_count <= handle_count + (FIFO_W + 1)'(handle_push) - (FIFO_W + 1)'(handle_pop);
      free_count <= free_valid && free_ready;
    end
  end

  // Return buffer. An entry inside its list goes in as soon as it is freed.
  // An entry that ended its list waits for the walk's last operation, since
  // an enqueue may still link behind it until the table has seen the end.
  logic [WALKS-1:0] return_ready;
  logic [WALKS-1:0] return_walk;
  logic [NUM_PLANES-1:0] return_pending;
  logic [NUM_PLANES-1:0] return_linked;
  ptr_t return_tail [NUM_PLANES];
  logic [1:0] return_plane;
  logic return_push;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      return_ready[w] = walk_state[w] == W_RETURN && walk_pending[w] != '0;
    end
  end

  assign return_walk = lowest_set(return_ready);

  always_comb begin
    return_pending = '0;
    return_linked = '0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      return_tail[q] = '0;
    end
    for (int w = 0; w < WALKS; w++) begin
      return_pending |= walk_pending[w] & {NUM_PLANES{return_walk[w]}};
      return_linked |= (walk_moved[w] | walk_appended[w]) & {NUM_PLANES{return_walk[w]}};
      for (int q = 0; q < NUM_PLANES; q++) begin
        return_tail[q] |= walk_tail[w][q] & {PTR_W{return_walk[w]}};
      end
    end
  end

  // An entry freed inside its list held the list bit. A last entry holds it
  // only when an enqueue linked behind it, and then the fix read has already
  // taken its link word.
  assign return_plane = first_plane(return_pending);
  assign return_push = return_ok && (return_ready != '0);
  assign ret_push = (hop_valid && hop_match && !hop_emptied) || return_push;
  assign ret_entry = return_push ? return_tail[return_plane] : back_entry;
  assign ret_entry_clear = !return_push || return_linked[return_plane];

  // Clear writes and returns. Freed entries wait in a pool, and each bank
  // is offered the clear of its lowest entry that needs one, so a link macro
  // that stays busy holds back only its own entries. A clean entry goes to
  // the allocator in any order.
  logic [RETURNS-1:0] ret_spare;
  logic [RETURNS-1:0] ret_clean;
  logic [RETURNS-1:0] ret_pick;
  logic [RETURNS-1:0] clear_done;
  logic [RETURNS-1:0] ret_load;
  logic [NUM_BANKS-1:0][RETURNS-1:0] clear_pick;

  function automatic logic [RETURNS-1:0] lowest_slot(input logic [RETURNS-1:0] mask);
    logic [RETURNS-1:0] result;
    logic found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < RETURNS; i++) begin
      if (!found && mask[i]) begin
        result[i] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    logic [RETURNS-1:0] in_bank;
    clear_done = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < RETURNS; i++) begin
        in_bank[i] = ret_dirty[i] && ptr_bank(ret_entries[i]) == BANK_W'(b);
      end
      clear_pick[b] = lowest_slot(in_bank);
      clear_valid[b] = in_bank != '0;
      clear_row[b] = '0;
      for (int i = 0; i < RETURNS; i++) begin
        clear_row[b] |= ptr_row(ret_entries[i]) & {ROW_W{clear_pick[b][i]}};
      end
      clear_done |= clear_pick[b] & {RETURNS{clear_taken[b]}};
    end
  end

  assign clear_press = ret_count >= (RETURN_W + 1)'(RETURNS - CLEAR_PRESS_ROOM);
  assign ret_spare = lowest_slot(~ret_used);
  assign ret_clean = ret_used & ~ret_dirty;
  assign ret_pick = lowest_slot(ret_clean);
  assign free_ret_valid = ret_clean != '0;
  assign ret_pop = free_ret_valid && free_ret_ready;
  assign ret_load = ret_spare & {RETURNS{ret_push}};

  always_comb begin
    free_ret_entry = '0;
    for (int i = 0; i < RETURNS; i++) begin
      free_ret_entry |= ret_entries[i] & {PTR_W{ret_pick[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_used <= '0;
      ret_dirty <= '0;
      ret_count <= '0;
    end else begin
      ret_used <= (ret_used & ~(ret_pick & {RETURNS{ret_pop}})) | ret_load;
      ret_dirty <= (ret_dirty & ~clear_done) | (ret_load & {RETURNS{ret_entry_clear}});
      ret_count <= ret_count + (RETURN_W + 1)'(ret_push) - (RETURN_W + 1)'(ret_pop);
    end
  end

  for (genvar i = 0; i < RETURNS; i++) begin : g_ret
    always_ff @(posedge clk) begin
      if (rst) begin
        ret_entries[i] <= '0;
      end else if (ret_load[i]) begin
        ret_entries[i] <= ret_entry;
      end
    end
  end

  // Turn mask after a start: the slots above the started one
  always_ff @(posedge clk) begin
    if (rst) begin
      park_turn <= '1;
    end else if (op_load_start) begin
      for (int s = 0; s < PARKS; s++) begin
        park_turn[s] <= PARK_W'(s) > park_start_slot;
      end
    end
  end

  // Parking slot updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < PARKS; s++) begin
        park_state[s] <= P_IDLE;
        park_flow[s] <= '0;
        park_psn[s] <= '0;
        park_wait[s] <= '0;
      end
    end else begin
      for (int s = 0; s < PARKS; s++) begin
        if (park_state[s] == P_HOLD) begin
          park_wait[s] <= park_wait[s] - 3'd1;
          if (park_wait[s] == 3'd0) begin
            park_state[s] <= P_PEND;
          end
        end

        // the later of slot and item, each lowered by this cycle's TOP_ENQ
        if (park_lower[s]) begin
          park_psn[s] <= enq_prev_psn;
        end
        if (item_fire && item_merge && park_merge_slot == PARK_W'(s)) begin
          if (psn_after(item_psn, park_psn[s])) begin
            park_psn[s] <= item_limit;
          end
        end

        if (item_fire && !item_merge && park_free_slot == PARK_W'(s)) begin
          park_state[s] <= op_direct ? P_WAIT : P_PEND;
          park_flow[s] <= item_flow;
          park_psn[s] <= item_limit;
        end

        if (op_load_start && park_start_slot == PARK_W'(s)) begin
          park_state[s] <= P_WAIT;
        end

        if (tbl_rsp_start && rsp_park == PARK_W'(s)) begin
          if (free_tbl_rsp.refused) begin
            park_state[s] <= P_HOLD;
            park_wait[s] <= 3'(BACKOFF_CYCLES);
          end else begin
            park_state[s] <= P_IDLE;
          end
        end
      end
    end
  end

  // Walk updates
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int w = 0; w < WALKS; w++) begin
        walk_state[w] <= W_IDLE;
        walk_flow[w] <= '0;
        walk_limit[w] <= '0;
        walk_next[w] <= '0;
        walk_rec[w] <= '0;
        walk_ahead[w] <= '0;
        walk_room[w] <= '0;
        walk_issue[w] <= '0;
        walk_freed[w] <= 1'b0;
        walk_live[w] <= '0;
        walk_tried[w] <= '0;
        walk_flight[w] <= '0;
        walk_changed[w] <= '0;
        walk_emptied[w] <= '0;
        walk_appended[w] <= '0;
        walk_moved[w] <= '0;
        walk_pending[w] <= '0;
        walk_delay[w] <= '0;
        walk_restart[w] <= 1'b0;
        walk_restart_psn[w] <= '0;
        for (int q = 0; q < NUM_PLANES; q++) begin
          walk_head[w][q] <= '0;
          walk_tail[w][q] <= '0;
        end
      end
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (walk_tracks[w] && !walk_restart[w] && walk_restart_seen[w]) begin
          walk_restart[w] <= 1'b1;
          walk_restart_psn[w] <= enq_prev_psn;
        end

        // table operation sent
        if ((op_load_start || op_direct) && walk_free_slot[w]) begin
          walk_restart[w] <= 1'b0;
          walk_state[w] <= W_START;
          walk_flow[w] <= op_load_start ? park_flow[park_start_slot] : item_flow;
        end
        if (op_load_end && walk_end_slot[w]) begin
          walk_state[w] <= W_END_WAIT;
        end
        if (op_load_fix && walk_fix_slot[w]) begin
          walk_state[w] <= W_FIX_WAIT;
        end

        // table answers
        if (free_tbl_rsp_valid && rsp_walk[w]) begin
          if (free_tbl_rsp.op == TOP_FREE_START) begin
            if (free_tbl_rsp.refused) begin
              walk_state[w] <= W_IDLE;
            end else begin
              walk_state[w] <= start_covers ? W_RUN : W_END;
              walk_limit[w] <= start_limit;
              walk_next[w] <= start_next;
              walk_ahead[w] <= '0;
              walk_room[w] <= room_to(start_limit, start_next);
              walk_issue[w] <= start_next[3:0];
              walk_rec[w] <= free_tbl_rsp.rec_psn;
              walk_freed[w] <= 1'b0;
              walk_live[w] <= start_live;
              walk_tried[w] <= '0;
              walk_flight[w] <= '0;
              walk_changed[w] <= '0;
              walk_emptied[w] <= '0;
              walk_appended[w] <= walk_note[w];
              walk_moved[w] <= '0;
              for (int q = 0; q < NUM_PLANES; q++) begin
                walk_head[w][q] <= free_tbl_rsp.head_row[q * FIELD_W +: FIELD_W];
                if (walk_note[w][q]) begin
                  walk_tail[w][q] <= append_old_tail;
                end
              end
            end
          end else if (free_tbl_rsp.op == TOP_FREE_END && free_tbl_rsp.moved_mask != '0) begin
            walk_state[w] <= W_FIX_DELAY;
            walk_delay[w] <= 3'(FIX_DELAY);
            walk_moved[w] <= free_tbl_rsp.moved_mask;
            walk_pending[w] <= free_tbl_rsp.moved_mask;
          end else begin
            walk_state[w] <= W_RETURN;
            walk_pending[w] <= walk_emptied[w];
          end
        end

        // stop entries
        if (walk_listens[w]) begin
          walk_appended[w] <= walk_appended[w] | walk_note[w];
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (walk_note[w][q] && !walk_appended[w][q] && !walk_emptied[w][q]) begin
              walk_tail[w][q] <= append_old_tail;
            end
          end
        end

        // a walk with nothing left to read ends
        if (run_done[w]) begin
          walk_state[w] <= W_END;
        end

        // The link re-read waits a few cycles, so that the link write of the
        // enqueue that moved the tail is in the write buffer by then.
        if (walk_state[w] == W_FIX_DELAY) begin
          walk_delay[w] <= walk_delay[w] - 3'd1;
          if (walk_delay[w] == 3'd0) begin
            walk_state[w] <= W_FIX_READ;
          end
        end

        // hop data back
        if (hop_valid && back_walk[w]) begin
          walk_next[w] <= hop_next;
          walk_ahead[w] <= hop_ahead;
          walk_room[w] <= hop_room;
          walk_issue[w] <= hop_issue;
          walk_live[w] <= hop_live;
          walk_tried[w] <= hop_tried;
          walk_flight[w] <= hop_flight;
          walk_head[w] <= hop_head;
          if (hop_match) begin
            walk_rec[w] <= walk_next[w];
            walk_freed[w] <= 1'b1;
            if (hop_emptied) begin
              walk_emptied[w][back_plane] <= 1'b1;
              walk_tail[w][back_plane] <= back_entry;
            end else begin
              walk_changed[w][back_plane] <= 1'b1;
            end
          end
          walk_state[w] <= hop_end ? W_END : W_RUN;
        end

        // fix data back
        if (back_valid && back_fix && back_walk[w]) begin
          walk_head[w][back_plane] <= back_link;
          walk_pending[w][back_plane] <= 1'b0;
          walk_state[w] <= (walk_pending[w] == (NUM_PLANES'(1) << back_plane)) ? W_FIX : W_FIX_READ;
        end

        // read issued
        if (issue && issue_walk[w]) begin
          if (issue_fix) begin
            walk_state[w] <= W_FIX_LINK;
          end else begin
            walk_ahead[w] <= issue_ahead + 3'd1;
            walk_issue[w] <= issue_tag + 4'd1;
            walk_flight[w] <= issue_flight | (NUM_PLANES'(1) << issue_plane);
          end
        end

        // last entries go back after the walk's last operation
        if (return_push && return_walk[w]) begin
          walk_pending[w][return_plane] <= 1'b0;
        end
        if (walk_state[w] == W_RETURN && walk_pending[w] == '0) begin
          walk_state[w] <= W_IDLE;
        end
      end
    end
  end

endmodule
