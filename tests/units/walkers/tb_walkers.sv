// Walker unit testbench: ACK intake, free walker and retransmit engine
// against behavioural table, crossbar, memory, enqueue and allocator models
module tb_walkers;
  import rbm_pkg::*;

  parameter int NUM_BANKS = 8;
  parameter int CYCLES = 200000;
  parameter int FLOWS = 12;

  localparam int ENTRIES = NUM_BANKS * 256;
  localparam int FIX_DELAY = 4;

  // An enqueue taken by the table in cycle c answers, with its append note,
  // in cycle c + 2, and the crossbar grants its old tail's link write in
  // cycle c + 3. A read granted in that cycle sees the new word.
  localparam int LINK_DELAY = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Port stimulus
  logic ack_valid;
  logic ack_ready;
  logic [FLOW_W-1:0] ack_flow;
  psn_t ack_psn;
  logic retx_req_valid;
  logic retx_req_ready;
  logic [FLOW_W-1:0] retx_req_flow;
  logic [PLANE_W-1:0] retx_req_plane;
  logic retx_valid;
  logic retx_ready;
  logic [DESC_W-1:0] retx_desc;
  logic [FLOW_W-1:0] retx_flow;
  logic [PLANE_W-1:0] retx_plane;
  logic retx_last;
  logic retx_empty;
  logic free_valid;
  logic free_ready;
  logic [HANDLE_W-1:0] free_handle;
  logic free_ret_valid;
  logic free_ret_ready;
  ptr_t free_ret_entry;

  // Unit links
  logic item_valid;
  logic item_ready;
  logic [FLOW_W-1:0] item_flow;
  psn_t item_psn;
  logic free_tbl_valid;
  logic free_tbl_ready;
  table_req_t free_tbl_req;
  logic free_tbl_rsp_valid;
  table_rsp_t free_tbl_rsp;
  logic retx_tbl_valid;
  logic retx_tbl_ready;
  table_req_t retx_tbl_req;
  logic retx_tbl_rsp_valid;
  table_rsp_t retx_tbl_rsp;
  logic retx_done_valid;
  logic [FLOW_W-1:0] retx_done_flow;
  logic [NUM_BANKS-1:0] free_next_bank;
  logic [NUM_BANKS-1:0] free_req_bank;
  logic [NUM_BANKS-1:0] link_full;
  logic free_held;
  logic retx_held;
  logic free_count;
  logic retx_count;

  // Enqueue as the table takes it
  logic enq_sent;
  logic [FLOW_W-1:0] enq_flow;
  psn_t enq_prev_psn;

  // Append notes
  logic append_valid;
  logic [FLOW_W-1:0] append_flow;
  logic [PLANE_W-1:0] append_plane;
  ptr_t append_old_tail;

  // Clear offers, one a bank
  logic [NUM_BANKS-1:0] clear_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0] clear_row;
  logic [NUM_BANKS-1:0] clear_taken;
  logic clear_press;

  logic f_req_valid;
  logic f_req_desc_en;
  logic f_req_desc_we;
  ptr_t f_req_desc_ptr;
  logic [DESC_W-1:0] f_req_desc_wdata;
  logic f_req_link_en;
  logic f_req_link_we;
  ptr_t f_req_link_ptr;
  logic [LINK_W-1:0] f_req_link_wdata;
  logic f_req_gnt;
  logic f_rsp_valid;
  logic [DESC_W-1:0] f_rsp_desc_rdata;
  logic [LINK_W-1:0] f_rsp_link_rdata;

  logic r_req_valid;
  logic r_req_desc_en;
  logic r_req_desc_we;
  ptr_t r_req_desc_ptr;
  logic [DESC_W-1:0] r_req_desc_wdata;
  logic r_req_link_en;
  logic r_req_link_we;
  ptr_t r_req_link_ptr;
  logic [LINK_W-1:0] r_req_link_wdata;
  logic r_req_gnt;
  logic r_rsp_valid;
  logic [DESC_W-1:0] r_rsp_desc_rdata;
  logic [LINK_W-1:0] r_rsp_link_rdata;

  rbm_ack u_ack (
    .clk(clk),
    .rst(rst),
    .core_ready(1'b1),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_flow(ack_flow),
    .ack_psn(ack_psn),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn)
  );

  rbm_free #(
    .NUM_BANKS(NUM_BANKS)
  ) u_free (
    .clk(clk),
    .rst(rst),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_flow(item_flow),
    .item_psn(item_psn),
    .free_tbl_valid(free_tbl_valid),
    .free_tbl_ready(free_tbl_ready),
    .free_tbl_req(free_tbl_req),
    .free_tbl_rsp_valid(free_tbl_rsp_valid),
    .free_tbl_rsp(free_tbl_rsp),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail),
    .req_valid(f_req_valid),
    .req_desc_en(f_req_desc_en),
    .req_desc_we(f_req_desc_we),
    .req_desc_ptr(f_req_desc_ptr),
    .req_desc_wdata(f_req_desc_wdata),
    .req_link_en(f_req_link_en),
    .req_link_we(f_req_link_we),
    .req_link_ptr(f_req_link_ptr),
    .req_link_wdata(f_req_link_wdata),
    .req_gnt(f_req_gnt),
    .rsp_valid(f_rsp_valid),
    .rsp_desc_rdata(f_rsp_desc_rdata),
    .rsp_link_rdata(f_rsp_link_rdata),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_taken(clear_taken),
    .clear_press(clear_press),
    .enq_sent(enq_sent),
    .enq_flow(enq_flow),
    .enq_prev_psn(enq_prev_psn),
    .free_next_bank(free_next_bank),
    .link_full(link_full),
    .free_ret_valid(free_ret_valid),
    .free_ret_ready(free_ret_ready),
    .free_ret_entry(free_ret_entry),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .free_count(free_count)
  );

  rbm_retx #(
    .NUM_BANKS(NUM_BANKS)
  ) u_retx (
    .clk(clk),
    .rst(rst),
    .core_ready(1'b1),
    .retx_req_valid(retx_req_valid),
    .retx_req_ready(retx_req_ready),
    .retx_req_flow(retx_req_flow),
    .retx_req_plane(retx_req_plane),
    .retx_valid(retx_valid),
    .retx_ready(retx_ready),
    .retx_desc(retx_desc),
    .retx_flow(retx_flow),
    .retx_plane(retx_plane),
    .retx_last(retx_last),
    .retx_empty(retx_empty),
    .retx_tbl_valid(retx_tbl_valid),
    .retx_tbl_ready(retx_tbl_ready),
    .retx_tbl_req(retx_tbl_req),
    .retx_tbl_rsp_valid(retx_tbl_rsp_valid),
    .retx_tbl_rsp(retx_tbl_rsp),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail),
    .req_valid(r_req_valid),
    .req_desc_en(r_req_desc_en),
    .req_desc_we(r_req_desc_we),
    .req_desc_ptr(r_req_desc_ptr),
    .req_desc_wdata(r_req_desc_wdata),
    .req_link_en(r_req_link_en),
    .req_link_we(r_req_link_we),
    .req_link_ptr(r_req_link_ptr),
    .req_link_wdata(r_req_link_wdata),
    .req_gnt(r_req_gnt),
    .rsp_valid(r_rsp_valid),
    .rsp_desc_rdata(r_rsp_desc_rdata),
    .rsp_link_rdata(r_rsp_link_rdata),
    .free_next_bank(free_next_bank),
    .free_req_bank(free_req_bank),
    .free_held(free_held),
    .link_full(link_full),
    .retx_count(retx_count)
  );

  // Knobs, changed by phase
  int p_table;
  int p_grant;
  int p_hold;
  int p_clear;
  int p_retx_ready;
  int p_free_ready;
  int p_ret_ready;
  int p_enq;
  int p_follow;
  int p_race;
  int p_ack;
  int p_retx_req;
  int ack_span;
  bit traffic;

  // Directed items, taken ahead of random ones
  logic [FLOW_W+PSN_W-1:0] forced_acks [$];
  logic [FLOW_W+PLANE_W-1:0] forced_reqs [$];
  logic [FLOW_W+PLANE_W-1:0] forced_enqs [$];
  int force_free_take;
  int force_retx_take;

  // Random choices for the coming cycle
  bit free_take;
  bit retx_take;
  bit free_first;
  bit free_grant_bit;
  bit retx_grant_bit;
  bit link_write_bit;
  logic [NUM_BANKS-1:0] clear_take_bits;

  // Table model. Each lane takes one walk operation a cycle beside the
  // enqueue, so the walkers share a cycle only on different lanes.
  logic lane_clash;

  assign lane_clash = free_tbl_valid && retx_tbl_valid && free_tbl_req.flow[0] == retx_tbl_req.flow[0];
  assign free_tbl_ready = free_tbl_valid && free_take && !(lane_clash && retx_take && !free_first);
  assign retx_tbl_ready = retx_tbl_valid && retx_take && !(lane_clash && free_take && free_first);

  // In the peak run the walkers take the table in turn on a shared lane
  bit peak_mode;

  // Crossbar model: free first, retransmit loses a clash on either half.
  // Each link macro takes a clear at random, and while free presses, a clear
  // that has waited CLEAR_PATIENCE cycles is taken and holds back the
  // macro's reads for that cycle. A full link buffer holds back the reads of
  // its bank in a cycle with a link write, which comes at random.
  localparam int CLEAR_PATIENCE = 2;

  logic [NUM_BANKS-1:0] clear_urgent;
  int clear_age [NUM_BANKS];

  function automatic bit clash(input ptr_t a, input ptr_t b);
    return ptr_bank(a) == ptr_bank(b);
  endfunction

  assign free_held = f_req_valid && link_write_bit && link_full[ptr_bank(f_req_desc_ptr)];
  assign retx_held = r_req_valid && link_write_bit && link_full[ptr_bank(r_req_desc_ptr)];
  assign f_req_gnt = f_req_valid && free_grant_bit && !clear_urgent[ptr_bank(f_req_desc_ptr)] && !free_held;
  assign r_req_gnt = r_req_valid && retx_grant_bit && !clear_urgent[ptr_bank(r_req_desc_ptr)] && !retx_held
                     && !(f_req_gnt && clash(f_req_desc_ptr, r_req_desc_ptr));
  assign clear_taken = clear_valid & (clear_take_bits | clear_urgent);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_req_bank[b] = f_req_valid && ptr_bank(f_req_desc_ptr) == BANK_W'(b);
    end
  end

  // Memory
  logic [DESC_W-1:0] desc_mem [ENTRIES];
  logic [LINK_W-1:0] link_mem [ENTRIES];

  // Table state. Tail pointers stay inside the model, the answers carry
  // only the valid bits.
  typedef logic [FIELD_W-1:0] field_t;

  field_t head_tab [FLOWS][NUM_PLANES];
  ptr_t tail_ptr [FLOWS][NUM_PLANES];
  bit tail_valid [FLOWS][NUM_PLANES];
  psn_t rec_tab [FLOWS];
  bit busy [FLOWS];

  // Walk holds as the table keeps them. While both kinds hold a flow, the
  // turn bit picks the next start. It lives only as long as the hold, so a
  // new hold starts with the retransmit's turn.
  bit hold_free [FLOWS];
  bit hold_retx [FLOWS];
  bit hold_free_first [FLOWS];

  // The walk of each flow: kind, start cycle, replayed plane, and the
  // appends on each plane since its start
  localparam int WALK_NONE = 0;
  localparam int WALK_FREE = 1;
  localparam int WALK_RETX = 2;

  int walk_kind [FLOWS];
  int walk_start [FLOWS];
  int walk_plane [FLOWS];
  int end_answer [FLOWS];
  int end_taken [FLOWS];
  logic [NUM_PLANES-1:0] end_last_mask [FLOWS];
  logic [NUM_PLANES-1:0] end_moved [FLOWS];
  int first_append [FLOWS][NUM_PLANES];
  ptr_t first_append_old [FLOWS][NUM_PLANES];
  bit append_before [FLOWS][NUM_PLANES];
  psn_t append_before_psn [FLOWS][NUM_PLANES];
  psn_t last_append_psn [FLOWS][NUM_PLANES];
  int last_append [FLOWS][NUM_PLANES];

  // Enqueues of the last four cycles, for the end's pipeline rule
  int recent_cycle [4];
  int recent_flow [4];
  int recent_plane [4];

  // Answer pipelines
  bit f_rsp_p1_valid;
  table_rsp_t f_rsp_p1;
  bit r_rsp_p1_valid;
  table_rsp_t r_rsp_p1;

  // Append note of the enqueue taken in this cycle, sent in the next but one
  bit note_valid;
  int note_flow;
  int note_plane;
  ptr_t note_old_tail;

  // Enqueue taken in this cycle
  bit enq_now_valid;
  int enq_now_flow;
  int enq_now_plane;

  // Reference lists as rings, since queues inside arrays are not reliable
  // in the simulator
  int list_buf [FLOWS][NUM_PLANES][64];
  psn_t list_psn [FLOWS][NUM_PLANES][64];
  int list_rd [FLOWS][NUM_PLANES];
  int list_cnt [FLOWS][NUM_PLANES];
  int pool [$];
  bit entry_live [ENTRIES];
  int entry_flow [ENTRIES];
  int entry_plane [ENTRIES];
  psn_t entry_psn [ENTRIES];
  int entry_handle [ENTRIES];
  int entry_enq [ENTRIES];
  bit entry_read [ENTRIES];
  bit link_unseen [ENTRIES];
  bit write_pending [ENTRIES];
  int write_grant [ENTRIES];
  int handle_entry [65536];
  int handle_state [65536];
  int handle_flow [65536];
  psn_t handle_psn [65536];
  int next_handle;
  psn_t next_psn [FLOWS];
  psn_t acked [FLOWS];
  bit any_enq [FLOWS];
  int replay_buf [FLOWS][64];
  int replay_rd [FLOWS];
  int replay_cnt [FLOWS];
  bit replay_open [FLOWS];
  int retx_outstanding;

  // Old tails' link writes, in grant order
  typedef struct {
    int entry;
    logic [LINK_W-1:0] word;
    int when;
  } link_write_t;

  link_write_t posted [$];

  // Entries that a walk returned or cleared before the table recorded them
  // as freed, checked at the walk's end
  typedef struct {
    int flow;
    int entry;
    psn_t psn;
    bit clear;
  } walk_entry_t;

  walk_entry_t unrecorded [$];

  int errors;
  int cycle;
  int freed_count;
  int returned_count;
  int beat_count;
  int moved_count;
  int mismatch_count;
  int dropped_count;
  int refused_count;
  int queued_behind;
  int clear_count;
  int clear_stalls;
  int press_count;
  int spare_appended;

  // Race coverage. Start: the append's note one cycle before, with and
  // one cycle after the start answer, on a list that the walk reads up to
  // the tail that the append linked onto. Read: the stop entry's read
  // granted two and one cycles before the append's link write, with it and
  // one cycle after. End: the append taken with the end, and one, two and
  // three cycles before it.
  int cover_start [2][3];
  int cover_read [2][4];
  int cover_end [4];

  // Planes of each flow's requests in the order taken
  int req_order [FLOWS][$];
  int merged_count;
  int enq_count;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int list_front(input int f, input int q);
    return list_buf[f][q][list_rd[f][q]];
  endfunction

  function automatic psn_t list_front_psn(input int f, input int q);
    return list_psn[f][q][list_rd[f][q]];
  endfunction

  function automatic psn_t list_back_psn(input int f, input int q);
    return list_psn[f][q][(list_rd[f][q] + list_cnt[f][q] - 1) % 64];
  endfunction

  task automatic list_push(input int f, input int q, input int n, input psn_t s);
    if (list_cnt[f][q] == 64) begin
      fail($sformatf("reference list of flow %0d plane %0d overflows", f, q));
    end
    list_psn[f][q][(list_rd[f][q] + list_cnt[f][q]) % 64] = s;
    list_buf[f][q][(list_rd[f][q] + list_cnt[f][q]) % 64] = n;
    list_cnt[f][q]++;
  endtask

  task automatic list_pop(input int f, input int q);
    list_rd[f][q] = (list_rd[f][q] + 1) % 64;
    list_cnt[f][q]--;
  endtask

  function automatic int list_total(input int f);
    int total;
    total = 0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      total += list_cnt[f][q];
    end
    return total;
  endfunction

  // Link word of an entry on the free list: no list bit, bits 29:12 clear
  function automatic logic [LINK_W-1:0] free_list_word();
    logic [LINK_W-1:0] word;
    word = '0;
    word[LINK_W-1] = 1'($urandom_range(0, 1));
    word[PTR_W-1:0] = PTR_W'($urandom_range(0, 4095));
    return word;
  endfunction

  function automatic table_rsp_t answer_rows(input int f);
    table_rsp_t rsp;
    rsp = '0;
    rsp.flow = FLOW_W'(f);
    for (int q = 0; q < NUM_PLANES; q++) begin
      rsp.head_row[q * FIELD_W +: FIELD_W] = head_tab[f][q];
      rsp.tail_row[q * FIELD_W + TAIL_VALID_BIT] = tail_valid[f][q];
    end
    rsp.rec_psn = rec_tab[f];
    rsp.walk_busy = busy[f];
    return rsp;
  endfunction

  // An enqueue of this flow and plane taken that many cycles ago
  function automatic bit enqueued_at(input int f, input int q, input int back);
    int slot;
    slot = (cycle - back) % 4;
    return recent_cycle[slot] == cycle - back && recent_flow[slot] == f && recent_plane[slot] == q;
  endfunction

  function automatic bit free_turn(input int f);
    return !hold_retx[f] || (hold_free[f] && hold_free_first[f]);
  endfunction

  function automatic bit retx_turn(input int f, input bit queued);
    return queued ? (!hold_free[f] || (hold_retx[f] && !hold_free_first[f]))
                  : (!hold_free[f] && !hold_retx[f]);
  endfunction

  task automatic hold_release(input int f);
    if (!hold_free[f] && !hold_retx[f]) begin
      hold_free_first[f] = 1'b0;
    end
  endtask

  // Drop every reference entry that the recorded PSN now covers
  task automatic drop_covered(input int f);
    for (int q = 0; q < NUM_PLANES; q++) begin
      while (list_cnt[f][q] != 0 && !psn_after(list_front_psn(f, q), rec_tab[f])) begin
        list_pop(f, q);
      end
    end
  endtask

  task automatic check_head(input int f, input int q);
    if (list_cnt[f][q] == 0) begin
      fail($sformatf("flow %0d plane %0d head written on an empty list", f, q));
    end else if (int'(head_tab[f][q][PTR_W-1:0]) != list_front(f, q)
                 || head_tab[f][q][FIELD_W-1:HEAD_PSN_LSB] != list_front_psn(f, q)[3:0]) begin
      fail($sformatf("flow %0d plane %0d head %h, list starts at %0d", f, q, head_tab[f][q], list_front(f, q)));
    end
  endtask

  // Entries returned or cleared during the walk must be among those that
  // its end records as freed
  task automatic check_unrecorded(input int f);
    int i;
    i = 0;
    while (i < unrecorded.size()) begin
      if (unrecorded[i].flow == f) begin
        if (psn_after(unrecorded[i].psn, rec_tab[f])) begin
          string action;
          action = unrecorded[i].clear ? "cleared" : "returned";
          fail($sformatf("entry %0d of flow %0d PSN %h %s by the walk, but its end records %h",
                         unrecorded[i].entry, f, unrecorded[i].psn, action, rec_tab[f]));
        end
        unrecorded.delete(i);
      end else begin
        i++;
      end
    end
  endtask

  int trace_flow = -1;
  int trace_entry = -1;

  task automatic free_op(input table_req_t req);
    table_rsp_t rsp;
    int f;
    f = int'(req.flow);
    if (f == trace_flow) begin
      $display("%0d op %s rec %h psn %h we %0b hmask %b heads %h lmask %b appended %b busy %0b", cycle, req.op.name(), rec_tab[f], req.psn, req.psn_we, req.head_mask, req.heads, req.last_mask, req.appended, busy[f]);
      for (int q = 0; q < NUM_PLANES; q++) begin
        $display("   plane %0d head %h tail %0b %h cnt %0d", q, head_tab[f][q], tail_valid[f][q], tail_ptr[f][q], list_cnt[f][q]);
      end
    end
    if (f >= FLOWS) begin
      fail("free operation on an unknown flow");
      return;
    end
    rsp = answer_rows(f);
    rsp.op = req.op;
    case (req.op)
      TOP_FREE_START: begin
        if (busy[f] || !free_turn(f)) begin
          rsp.refused = 1'b1;
          refused_count++;
          hold_free[f] = 1'b1;
        end else begin
          busy[f] = 1'b1;
          hold_free[f] = 1'b0;
          hold_free_first[f] = 1'b0;
          walk_kind[f] = WALK_FREE;
          walk_start[f] = cycle;
          end_answer[f] = -1;
          end_moved[f] = '0;
          for (int q = 0; q < NUM_PLANES; q++) begin
            first_append[f][q] = -1;
            append_before[f][q] = tail_valid[f][q] && last_append[f][q] == cycle - 1;
            append_before_psn[f][q] = last_append_psn[f][q];
          end
        end
        hold_release(f);
      end
      TOP_FREE_END: begin
        if (!busy[f] || walk_kind[f] != WALK_FREE) begin
          fail($sformatf("FREE_END on flow %0d, which has no free walk", f));
        end

        // Notes that the request must hold: enqueues three cycles back or more
        for (int q = 0; q < NUM_PLANES; q++) begin
          bit seen;
          seen = first_append[f][q] >= 0 && first_append[f][q] <= cycle - LINK_DELAY;
          if (req.last_mask[q] && req.appended[q] != seen) begin
            fail($sformatf("flow %0d plane %0d end appended %0b, but the notes since the start say %0b",
                           f, q, req.appended[q], seen));
          end
          if (!req.last_mask[q] && req.appended[q]) begin
            spare_appended++;
          end
        end

        if (req.psn_we) begin
          if (psn_after(rec_tab[f], req.psn) || psn_after(req.psn, acked[f])) begin
            fail($sformatf("flow %0d recorded PSN %h to %h, acked %h", f, rec_tab[f], req.psn, acked[f]));
          end
          rec_tab[f] = req.psn;
          drop_covered(f);
        end
        for (int q = 0; q < NUM_PLANES; q++) begin
          if (req.head_mask[q]) begin
            head_tab[f][q] = req.heads[q * FIELD_W +: FIELD_W];
            check_head(f, q);

            // A walk that read its stop entry after the append's link write
            // ends the plane at the appended entry instead of moving it
            if (list_cnt[f][q] != 0 && first_append[f][q] >= 0
                && entry_enq[list_front(f, q)] == first_append[f][q]) begin
              cover_start[0][1] += int'(first_append[f][q] == walk_start[f]);
              cover_start[0][2] += int'(first_append[f][q] == walk_start[f] + 1);
            end
          end
          if (req.psn_we && append_before[f][q] && !psn_after(append_before_psn[f][q], rec_tab[f])) begin
            cover_start[0][0]++;
          end
        end

        // Moved: an append noted in the request, or taken one or two cycles
        // before the end, which the request could not have seen
        for (int q = 0; q < NUM_PLANES; q++) begin
          if (req.last_mask[q]) begin
            bit piped;
            piped = enqueued_at(f, q, 1) || enqueued_at(f, q, 2);
            if (!tail_valid[f][q]) begin
              fail($sformatf("flow %0d plane %0d in the end's last mask has no list", f, q));
            end
            if (req.appended[q] || piped) begin
              rsp.moved_mask[q] = 1'b1;
              moved_count++;
            end else begin
              tail_valid[f][q] = 1'b0;
              if (list_cnt[f][q] != 0) begin
                fail($sformatf("flow %0d plane %0d cleared with entries left", f, q));
              end
            end
            if (list_cnt[f][q] != 0 && entry_enq[list_front(f, q)] < walk_start[f]) begin
              fail($sformatf("flow %0d plane %0d ended with entry %0d of the start's list left",
                             f, q, list_front(f, q)));
            end
            cover_end[1] += int'(enqueued_at(f, q, 1));
            cover_end[2] += int'(enqueued_at(f, q, 2));
            cover_end[3] += int'(enqueued_at(f, q, 3));
            cover_start[0][1] += int'(first_append[f][q] == walk_start[f]);
            cover_start[0][2] += int'(first_append[f][q] == walk_start[f] + 1);
          end
        end
        end_taken[f] = cycle;
        end_last_mask[f] = req.last_mask;
        end_moved[f] = rsp.moved_mask;
        check_unrecorded(f);
        if (rsp.moved_mask == '0) begin
          busy[f] = 1'b0;
          walk_kind[f] = WALK_NONE;
        end else begin
          end_answer[f] = cycle + 2;
        end
      end
      TOP_FREE_FIX: begin
        if (!busy[f] || walk_kind[f] != WALK_FREE) begin
          fail($sformatf("FREE_FIX on flow %0d, which has no free walk", f));
        end
        for (int q = 0; q < NUM_PLANES; q++) begin
          if (req.head_mask[q]) begin
            if (!end_moved[f][q]) begin
              fail($sformatf("flow %0d plane %0d fixed, but its end did not move it", f, q));
            end
            head_tab[f][q] = req.heads[q * FIELD_W +: FIELD_W];
            check_head(f, q);
          end
        end
        if (req.done) begin
          busy[f] = 1'b0;
          walk_kind[f] = WALK_NONE;
        end
      end
      default: begin
        fail("unexpected free operation");
      end
    endcase
    f_rsp_p1 <= rsp;
  endtask

  task automatic retx_op(input table_req_t req);
    table_rsp_t rsp;
    int f;
    int q;
    f = int'(req.flow);
    q = int'(req.plane);
    rsp = answer_rows(f);
    rsp.op = req.op;
    if (req.op != TOP_RETX_START) begin
      fail("unexpected retransmit operation");
    end
    if (busy[f] || !retx_turn(f, req.queued)) begin
      rsp.refused = 1'b1;
      refused_count++;
      hold_retx[f] = 1'b1;
    end else begin
      busy[f] = 1'b1;
      hold_retx[f] = 1'b0;
      hold_free_first[f] = 1'b1;
      walk_kind[f] = WALK_RETX;
      walk_start[f] = cycle;
      walk_plane[f] = q;
      if (req_order[f].size() == 0 || req_order[f][0] != q) begin
        fail($sformatf("flow %0d plane %0d started ahead of an older request of its flow", f, q));
      end else begin
        void'(req_order[f].pop_front());
      end
      if (replay_open[f]) begin
        fail("second replay of one flow");
      end
      replay_open[f] = 1'b1;
      replay_rd[f] = 0;
      replay_cnt[f] = list_cnt[f][q];
      for (int i = 0; i < list_cnt[f][q]; i++) begin
        replay_buf[f][i] = list_buf[f][q][(list_rd[f][q] + i) % 64];
      end
      if (replay_cnt[f] == 0) begin
        replay_buf[f][0] = -1;
        replay_cnt[f] = 1;
      end else begin
        cover_start[1][0] += int'(last_append[f][q] == cycle - 1);
      end
    end
    hold_release(f);
    r_rsp_p1 <= rsp;
  endtask

  // Enqueue model: table operation and descriptor write now, append note
  // two cycles later and the old tail's link write one cycle after that
  task automatic enqueue(input int f, input int q);
    int n;
    int handle;
    psn_t s;
    bit all_empty;
    n = pool.pop_front();
    handle = next_handle;
    next_handle = (next_handle + 1) % 65536;
    if (handle_state[handle] == 1) begin
      fail($sformatf("handle %0d reused while its entry is live", handle));
    end
    s = next_psn[f];
    next_psn[f] = s + 1'b1;
    any_enq[f] = 1'b1;
    entry_live[n] = 1'b1;
    entry_flow[n] = f;
    entry_plane[n] = q;
    entry_psn[n] = s;
    entry_handle[n] = handle;
    entry_enq[n] = cycle;
    entry_read[n] = 1'b0;
    write_grant[n] = -1;
    handle_entry[handle] = n;
    handle_state[handle] = 1;
    handle_flow[handle] = f;
    handle_psn[handle] = s;
    desc_mem[n] = {24'(cycle), HANDLE_W'(handle), s};
    all_empty = 1'b1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tail_valid[f][p]) begin
        all_empty = 1'b0;
      end
    end
    if (tail_valid[f][q]) begin
      int old;
      logic [LINK_W-1:0] word;
      old = int'(tail_ptr[f][q]);
      word = '0;
      word[LINK_LIST_BIT] = 1'b1;
      word[LINK_PSN_LSB +: LINK_PSN_W] = s[LINK_PSN_W-1:0];
      word[PTR_W-1:0] = PTR_W'(n);
      posted.push_back('{entry: old, word: word, when: cycle + LINK_DELAY});
      write_pending[old] = 1'b1;
      write_grant[old] = cycle + LINK_DELAY;
      note_valid = 1'b1;
      note_flow = f;
      note_plane = q;
      note_old_tail = PTR_W'(old);
      last_append[f][q] = cycle;
      last_append_psn[f][q] = entry_psn[old];
      if (walk_kind[f] == WALK_FREE && first_append[f][q] < 0) begin
        first_append[f][q] = cycle;
        first_append_old[f][q] = PTR_W'(old);
      end
      if (walk_kind[f] == WALK_RETX && walk_plane[f] == q && cycle - walk_start[f] <= 1) begin
        cover_start[1][1 + cycle - walk_start[f]]++;
      end
      if (end_taken[f] == cycle && end_last_mask[f][q]) begin
        cover_end[0]++;
      end
    end else begin
      head_tab[f][q] = {s[3:0], PTR_W'(n)};
    end
    if (all_empty) begin
      rec_tab[f] = s - 1'b1;
    end
    tail_ptr[f][q] = PTR_W'(n);
    tail_valid[f][q] = 1'b1;
    recent_cycle[cycle % 4] = cycle;
    recent_flow[cycle % 4] = f;
    recent_plane[cycle % 4] = q;
    list_push(f, q, n, s);
    enq_count++;
    if (n == trace_entry) begin
      $display("%0d entry %h enqueued flow %0d plane %0d psn %h", cycle, n, f, q, s);
    end
    if (f == trace_flow) begin
      $display("%0d enq plane %0d entry %h psn %h", cycle, q, n, s);
    end
  endtask

  // Read of an entry granted to a walker: it must lie in the list that its
  // flow's walk of that kind started on
  task automatic check_read(input string who, input int kind, input int n, input bit fix);
    int f;
    if (!entry_live[n]) begin
      fail($sformatf("%s read of entry %0d, which is in the free pool", who, n));
      return;
    end
    f = entry_flow[n];
    if (walk_kind[f] != kind) begin
      fail($sformatf("%s read of entry %0d of flow %0d outside a walk of its flow", who, n, f));
    end else if (entry_enq[n] >= walk_start[f]) begin
      fail($sformatf("%s read of entry %0d of flow %0d past the stop entry: enqueued in %0d, walk started in %0d",
                     who, n, f, entry_enq[n], walk_start[f]));
    end else if (write_grant[n] - LINK_DELAY >= walk_start[f] && cycle - write_grant[n] >= -2
                 && cycle - write_grant[n] <= 1) begin
      cover_read[kind - 1][cycle - write_grant[n] + 2]++;
    end
    if (fix) begin
      bit stop;
      stop = 1'b0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        stop = stop || (end_moved[f][q] && first_append_old[f][q] == PTR_W'(n));
      end
      if (!stop) begin
        fail($sformatf("fix read of entry %0d of flow %0d, which is not the stop entry of a moved plane", n, f));
      end
      if (end_answer[f] >= 0 && cycle - end_answer[f] < FIX_DELAY) begin
        fail($sformatf("fix read of entry %0d of flow %0d %0d cycles after the end answer, want at least %0d",
                       n, f, cycle - end_answer[f], FIX_DELAY));
      end
    end
  endtask

  // Clear taken by a link macro: the walker must hold the entry, freed by
  // its walk, and no append's link word in it may be unread
  task automatic clear_entry(input int n);
    int f;
    clear_count++;
    if (!entry_live[n]) begin
      fail($sformatf("clear of entry %0d, which is in the free pool", n));
    end else begin
      f = entry_flow[n];
      if (tail_valid[f][entry_plane[n]] && int'(tail_ptr[f][entry_plane[n]]) == n) begin
        fail($sformatf("clear of entry %0d, the tail of flow %0d plane %0d", n, f, entry_plane[n]));
      end
      if (link_unseen[n] || write_pending[n]) begin
        fail($sformatf("clear of entry %0d wipes an append's link word that no read has seen", n));
      end
      if (!link_mem[n][LINK_LIST_BIT]) begin
        fail($sformatf("clear of entry %0d, whose link word %h holds no list bit", n, link_mem[n]));
      end
      if (!psn_after(entry_psn[n], rec_tab[f])) begin
        // freed by an end already
      end else if (walk_kind[f] == WALK_FREE && entry_enq[n] < walk_start[f] && entry_read[n]) begin
        unrecorded.push_back('{flow: f, entry: n, psn: entry_psn[n], clear: 1'b1});
      end else begin
        fail($sformatf("clear of entry %0d of flow %0d, which is still in its list", n, f));
      end
    end
    link_mem[n] = '0;
  endtask

  // Entry back to the allocator
  task automatic return_entry(input int n);
    int f;
    returned_count++;
    if (n == trace_entry) begin
      $display("%0d entry %h returned, flow %0d psn %h", cycle, n, entry_flow[n], entry_psn[n]);
    end
    if (!entry_live[n]) begin
      fail($sformatf("entry %0d returned twice", n));
      return;
    end
    f = entry_flow[n];
    if (psn_after(entry_psn[n], acked[f])) begin
      fail($sformatf("entry %0d returned before its ACK", n));
    end
    if (tail_valid[f][entry_plane[n]] && int'(tail_ptr[f][entry_plane[n]]) == n) begin
      fail($sformatf("entry %0d returned while it is the tail of flow %0d plane %0d", n, f, entry_plane[n]));
    end
    if (write_pending[n]) begin
      fail($sformatf("entry %0d returned while an append's link write to it is on its way", n));
    end else if (link_mem[n][LINK_LIST_BIT]) begin
      fail($sformatf("entry %0d returned with the list bit set in its link word %h: no clear write", n, link_mem[n]));
    end
    if (!entry_read[n]) begin
      fail($sformatf("entry %0d returned, but the free walker never read it", n));
    end
    if (!psn_after(entry_psn[n], rec_tab[f])) begin
      // freed by an end already
    end else if (walk_kind[f] == WALK_FREE && entry_enq[n] < walk_start[f]) begin
      unrecorded.push_back('{flow: f, entry: n, psn: entry_psn[n], clear: 1'b0});
    end else begin
      fail($sformatf("entry %0d of flow %0d returned while still in its list", n, f));
    end
    entry_live[n] = 1'b0;
    link_unseen[n] = 1'b0;
    if ($urandom_range(0, 1) == 1) begin
      link_mem[n] = free_list_word();
    end
    pool.push_front(n);
  endtask

  // Race plans: the model holds a walker's table operation or read back
  // for a few cycles and times an enqueue of its flow against it
  localparam int PLAN_NONE = 0;
  localparam int PLAN_START_FREE = 1;
  localparam int PLAN_START_RETX = 2;
  localparam int PLAN_READ_FREE = 3;
  localparam int PLAN_READ_RETX = 4;
  localparam int PLAN_END = 5;

  int plan_kind;
  int plan_take;
  int plan_enq;
  int plan_flow;
  int plan_plane;

  // A plane of the flow with a list, preferably one that the ACKs cover
  function automatic int pick_plane(input int f);
    int choice;
    choice = -1;
    for (int q = 0; q < NUM_PLANES; q++) begin
      if (tail_valid[f][q] && (choice < 0 || $urandom_range(0, 1) == 1)) begin
        choice = q;
      end
    end
    for (int q = 0; q < NUM_PLANES; q++) begin
      if (tail_valid[f][q] && list_cnt[f][q] != 0 && !psn_after(list_back_psn(f, q), acked[f])
          && $urandom_range(0, 2) != 0) begin
        choice = q;
      end
    end
    return choice;
  endfunction

  task automatic plan_step();
    int f;
    int n;
    int kind;
    if (plan_kind != PLAN_NONE && cycle + 1 > plan_take && cycle + 1 > plan_enq) begin
      plan_kind = PLAN_NONE;
    end
    if (plan_kind != PLAN_NONE || !traffic || peak_mode || $urandom_range(0, 99) >= p_race) begin
      return;
    end
    kind = $urandom_range(PLAN_START_FREE, PLAN_END);
    case (kind)
      PLAN_START_FREE: begin
        f = int'(free_tbl_req.flow);
        if (free_tbl_valid && !free_tbl_ready && free_tbl_req.op == TOP_FREE_START && f < FLOWS && !busy[f]) begin
          plan_plane = pick_plane(f);
          if (plan_plane >= 0) begin
            plan_kind = kind;
            plan_flow = f;
            plan_take = cycle + 2;
            plan_enq = plan_take + $urandom_range(0, 2) - 1;
          end
        end
      end
      PLAN_START_RETX: begin
        f = int'(retx_tbl_req.flow);
        if (retx_tbl_valid && !retx_tbl_ready && f < FLOWS && !busy[f] && tail_valid[f][retx_tbl_req.plane]) begin
          plan_kind = kind;
          plan_flow = f;
          plan_plane = int'(retx_tbl_req.plane);
          plan_take = cycle + 2;
          plan_enq = plan_take + $urandom_range(0, 2) - 1;
        end
      end
      PLAN_READ_FREE, PLAN_READ_RETX: begin
        bit waiting;
        waiting = kind == PLAN_READ_FREE ? f_req_valid && !f_req_gnt && f_req_desc_en : r_req_valid && !r_req_gnt;
        n = int'(kind == PLAN_READ_FREE ? f_req_desc_ptr : r_req_desc_ptr);
        if (waiting && entry_live[n]) begin
          f = entry_flow[n];
          if (tail_valid[f][entry_plane[n]] && int'(tail_ptr[f][entry_plane[n]]) == n) begin
            plan_kind = kind;
            plan_flow = f;
            plan_plane = entry_plane[n];
            plan_enq = cycle + 1;
            plan_take = plan_enq + LINK_DELAY + $urandom_range(0, 3) - 2;
          end
        end
      end
      PLAN_END: begin
        f = int'(free_tbl_req.flow);
        if (free_tbl_valid && !free_tbl_ready && free_tbl_req.op == TOP_FREE_END && f < FLOWS) begin
          for (int q = 0; q < NUM_PLANES; q++) begin
            if (free_tbl_req.last_mask[q] && tail_valid[f][q] && (plan_kind == PLAN_NONE || $urandom_range(0, 1) == 1)) begin
              plan_kind = kind;
              plan_flow = f;
              plan_plane = q;
              plan_enq = cycle + 1;
              plan_take = plan_enq + $urandom_range(0, 3);
            end
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  // Enqueue for the next cycle: a planned one, a directed one or a random
  // one, which often follows a flow under a walk
  task automatic choose_enqueue();
    int f;
    int q;
    enq_now_valid = 1'b0;
    f = 0;
    q = 0;
    if (plan_kind != PLAN_NONE && cycle + 1 == plan_enq) begin
      if (pool.size() != 0) begin
        enq_now_valid = 1'b1;
        f = plan_flow;
        q = plan_plane;
      end
    end else if (forced_enqs.size() != 0 && pool.size() != 0) begin
      enq_now_valid = 1'b1;
      f = int'(forced_enqs[0][FLOW_W+PLANE_W-1:PLANE_W]);
      q = int'(forced_enqs[0][PLANE_W-1:0]);
      void'(forced_enqs.pop_front());
    end else if (traffic && pool.size() > 16 && $urandom_range(0, 99) < p_enq) begin
      f = $urandom_range(0, FLOWS - 1);
      if ($urandom_range(0, 99) < p_follow) begin
        for (int g = 0; g < FLOWS; g++) begin
          if (busy[g] && $urandom_range(0, 2) == 0) begin
            f = g;
          end
        end
      end
      q = pick_plane(f);
      if (q < 0 || $urandom_range(0, 1) == 1) begin
        q = $urandom_range(0, NUM_PLANES - 1);
      end
      enq_now_valid = list_total(f) < 40 && !(plan_kind != PLAN_NONE && f == plan_flow);
    end
    enq_now_flow = f;
    enq_now_plane = q;
    enq_sent <= enq_now_valid;
    enq_flow <= FLOW_W'(f);
    enq_prev_psn <= next_psn[f] - 1'b1;
  endtask

  // Latency probes
  int probe_start;
  int probe_latency;
  bit probe_armed;
  bit hop_watch [FLOWS];
  int hop_first [FLOWS];
  int hop_last [FLOWS];

  // Main model, one step a clock edge. It samples what the units show
  // before the edge and drives their inputs with nonblocking writes.
  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // append note of the enqueue taken two cycles ago
      append_valid <= note_valid;
      append_flow <= FLOW_W'(note_flow);
      append_plane <= PLANE_W'(note_plane);
      append_old_tail <= note_old_tail;
      note_valid = 1'b0;

      // old tails' link writes granted in this cycle
      while (posted.size() != 0 && posted[0].when <= cycle) begin
        link_mem[posted[0].entry] = posted[0].word;
        write_pending[posted[0].entry] = 1'b0;
        link_unseen[posted[0].entry] = 1'b1;
        void'(posted.pop_front());
      end

      // clear writes
      press_count += int'(clear_press);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (clear_valid[b] && clear_taken[b]) begin
          clear_entry(int'({BANK_W'(b), clear_row[b]}));
        end
        clear_stalls += int'(clear_valid[b] && !clear_taken[b]);
        clear_age[b] = (clear_valid[b] && !clear_taken[b]) ? clear_age[b] + 1 : 0;
      end

      // crossbar reads granted in this cycle answer in the next
      if (f_req_valid && (f_req_desc_we || f_req_link_we)) begin
        fail("free requester writes");
      end
      if (r_req_valid && (r_req_desc_we || r_req_link_we)) begin
        fail("retransmit requester writes");
      end
      if (r_req_valid && !(r_req_desc_en && r_req_link_en)) begin
        fail("retransmit read without both its descriptor and its link word");
      end
      if (f_req_gnt) begin
        check_read("free", WALK_FREE, int'(f_req_desc_ptr), !f_req_desc_en);
        if (f_req_link_en) begin
          entry_read[f_req_link_ptr] = 1'b1;
          link_unseen[f_req_link_ptr] = 1'b0;
        end
      end
      // A void read, made from the link word of a list's end, re-reads its
      // entry and gives no beat, so it may come after the walk has ended
      if (r_req_gnt && !u_retx.req_void) begin
        check_read("retransmit", WALK_RETX, int'(r_req_desc_ptr), 1'b0);
      end
      f_rsp_valid <= f_req_gnt;
      f_rsp_desc_rdata <= f_req_desc_en ? desc_mem[f_req_desc_ptr] : 'x;
      f_rsp_link_rdata <= f_req_link_en ? link_mem[f_req_link_ptr] : 'x;
      r_rsp_valid <= r_req_gnt;
      r_rsp_desc_rdata <= r_req_desc_en ? desc_mem[r_req_desc_ptr] : 'x;
      r_rsp_link_rdata <= r_req_link_en ? link_mem[r_req_link_ptr] : 'x;

      // allocator port, ahead of this cycle's table operations
      if (free_ret_valid && free_ret_ready) begin
        return_entry(int'(free_ret_entry));
      end

      // table answers move on
      free_tbl_rsp_valid <= f_rsp_p1_valid;
      free_tbl_rsp <= f_rsp_p1;
      retx_tbl_rsp_valid <= r_rsp_p1_valid;
      retx_tbl_rsp <= r_rsp_p1;
      f_rsp_p1_valid <= free_tbl_valid && free_tbl_ready;
      r_rsp_p1_valid <= retx_tbl_valid && retx_tbl_ready;
      if (free_tbl_valid && free_tbl_ready) begin
        free_op(free_tbl_req);
      end
      // a request can go to the table in the cycle that it is taken
      if (retx_req_valid && retx_req_ready) begin
        queued_behind += int'(req_order[retx_req_flow].size() != 0);
        req_order[retx_req_flow].push_back(int'(retx_req_plane));
      end
      if (retx_tbl_valid && retx_tbl_ready) begin
        retx_op(retx_tbl_req);
      end

      // walk end from retransmit
      if (retx_done_valid) begin
        if (int'(retx_done_flow) >= FLOWS || !busy[retx_done_flow] || walk_kind[retx_done_flow] != WALK_RETX) begin
          fail("retx_done on a flow that is not busy");
        end else begin
          busy[retx_done_flow] = 1'b0;
          walk_kind[retx_done_flow] = WALK_NONE;
        end
      end

      // enqueue in its own slot, after the cycle's walk operations
      if (enq_now_valid) begin
        enqueue(enq_now_flow, enq_now_plane);
      end

      // free port
      if (free_valid && free_ready) begin
        int h;
        h = int'(free_handle);
        freed_count++;
        if (handle_state[h] != 1) begin
          fail($sformatf("handle %0d freed in state %0d", h, handle_state[h]));
        end else if (psn_after(handle_psn[h], acked[handle_flow[h]])) begin
          fail($sformatf("handle %0d PSN %h freed before its ACK (%h)", h, handle_psn[h], acked[handle_flow[h]]));
        end
        handle_state[h] = 2;
      end

      // retransmit port
      if (retx_valid && retx_ready) begin
        int f;
        int n;
        f = int'(retx_flow);
        beat_count++;
        if (probe_armed) begin
          probe_latency = cycle - probe_start;
          probe_armed = 1'b0;
        end
        if (f < FLOWS && hop_watch[f]) begin
          if (hop_first[f] < 0) begin
            hop_first[f] = cycle;
          end
          hop_last[f] = cycle;
        end
        if (f >= FLOWS || !replay_open[f] || replay_cnt[f] == 0) begin
          fail($sformatf("beat for flow %0d with no replay open", f));
        end else begin
          n = replay_buf[f][replay_rd[f]];
          replay_rd[f]++;
          replay_cnt[f]--;
          if (n < 0) begin
            if (!retx_empty || !retx_last) begin
              fail("empty list without retx_empty and retx_last");
            end
          end else if (retx_empty || retx_desc !== desc_mem[n] || retx_last != (replay_cnt[f] == 0)) begin
            fail($sformatf("flow %0d beat %h last %0b, want entry %0d %h", f, retx_desc, retx_last, n, desc_mem[n]));
          end
          if (replay_cnt[f] == 0) begin
            replay_open[f] = 1'b0;
            retx_outstanding--;
          end
        end
      end

      // ACK and request ports
      if (ack_valid && ack_ready) begin
        if (psn_after(ack_psn, acked[ack_flow])) begin
          acked[ack_flow] = ack_psn;
        end
      end
      if (!ack_valid || ack_ready) begin
        int f;
        f = $urandom_range(0, FLOWS - 1);
        ack_valid <= 1'b0;
        if (forced_acks.size() != 0 && (!peak_mode || cycle % 4 == 0)) begin
          ack_valid <= 1'b1;
          {ack_flow, ack_psn} <= forced_acks.pop_front();
        end else if (traffic && any_enq[f] && $urandom_range(0, 99) < p_ack) begin
          psn_t top;
          psn_t choice;
          top = next_psn[f] - 1'b1;
          choice = acked[f] + PSN_W'($urandom_range(0, ack_span));
          if (psn_after(choice, top)) begin
            choice = top;
          end
          ack_valid <= 1'b1;
          ack_flow <= FLOW_W'(f);
          ack_psn <= choice;
        end
      end
      if (retx_req_valid && retx_req_ready) begin
        retx_outstanding++;
        if (probe_armed) begin
          probe_start = cycle;
        end
      end
      if (!retx_req_valid || retx_req_ready) begin
        retx_req_valid <= 1'b0;
        if (forced_reqs.size() != 0) begin
          retx_req_valid <= 1'b1;
          {retx_req_flow, retx_req_plane} <= forced_reqs.pop_front();
        end else if (traffic && $urandom_range(0, 99) < p_retx_req) begin
          retx_req_valid <= 1'b1;
          retx_req_flow <= FLOW_W'($urandom_range(0, FLOWS - 1));
          retx_req_plane <= PLANE_W'($urandom_range(0, NUM_PLANES - 1));
        end
      end

      // choices for the next cycle
      plan_step();
      choose_enqueue();
      if (force_free_take >= 0) begin
        free_take <= force_free_take != 0;
      end else if (plan_kind == PLAN_START_FREE || plan_kind == PLAN_END) begin
        free_take <= cycle + 1 == plan_take;
      end else begin
        free_take <= peak_mode || $urandom_range(0, 99) < p_table;
      end
      if (force_retx_take >= 0) begin
        retx_take <= force_retx_take != 0;
      end else if (plan_kind == PLAN_START_RETX) begin
        retx_take <= cycle + 1 == plan_take;
      end else begin
        retx_take <= peak_mode || $urandom_range(0, 99) < p_table;
      end
      free_first <= peak_mode ? !free_first : 1'($urandom_range(0, 1));
      if (plan_kind == PLAN_READ_FREE) begin
        free_grant_bit <= cycle + 1 == plan_take;
      end else begin
        free_grant_bit <= $urandom_range(0, 99) < p_grant;
      end
      if (plan_kind == PLAN_READ_RETX) begin
        retx_grant_bit <= cycle + 1 == plan_take;
      end else begin
        retx_grant_bit <= $urandom_range(0, 99) < p_grant;
      end
      link_write_bit <= plan_kind != PLAN_READ_FREE && plan_kind != PLAN_READ_RETX && $urandom_range(0, 99) < p_hold;
      for (int b = 0; b < NUM_BANKS; b++) begin
        link_full[b] <= $urandom_range(0, 3) == 0;
        clear_take_bits[b] <= $urandom_range(0, 99) < p_clear;
        clear_urgent[b] <= clear_press && clear_valid[b] && !clear_taken[b] && clear_age[b] >= CLEAR_PATIENCE;
      end
      retx_ready <= $urandom_range(0, 99) < p_retx_ready;
      free_ready <= $urandom_range(0, 99) < p_free_ready;
      free_ret_ready <= $urandom_range(0, 99) < p_ret_ready;
    end
  end

  // Walk end as the top makes it, in the cycle after the last beat leaves
  always @(posedge clk) begin
    retx_done_valid <= !rst && retx_valid && retx_ready && retx_last;
    retx_done_flow <= retx_flow;
  end

  // Coverage of the hazards and buffer limits
  always @(posedge clk) begin
    if (!rst) begin
      if (u_free.hop_valid && u_free.hop_current && !u_free.hop_match) begin
        mismatch_count++;
      end
      if (u_free.hop_valid && !u_free.hop_current) begin
        dropped_count++;
      end
      if (item_valid && item_ready && u_free.item_merge) begin
        merged_count++;
      end
      if (u_free.handle_push && !u_free.handle_pop && u_free.handle_count == 4'd8) begin
        fail("handle buffer overflow");
      end
      if (u_free.ret_push && !u_free.ret_pop && u_free.ret_count == u_free.RETURNS) begin
        fail("return buffer overflow");
      end
    end
  end

  // Retransmit's read pick. Free's bank is read only when no ready walk lies
  // elsewhere, and that holds for the first read of a start answer too. That
  // bank is the one of free's request register while that request waits
  // beside ours for one bank or is held back by a full link buffer, and
  // else the hint's. With every ready walk in free's bank, the walk whose
  // link word is back reads on instead. While free names a bank, a pick made
  // while our own read is in the request register goes to another bank when
  // a ready walk clear of free's bank lies there. Otherwise a pick leaves
  // banks with a full link buffer alone when a ready walk clear of free's
  // bank lies in a bank with room.
  int defer_count;
  int spread_count;
  int stay_count;
  int crowd_count;
  int skip_count;
  logic turn_kept;
  logic [2:0] turn_before;

  // A pick that passes over the walk whose turn it is leaves the turn there
  always @(posedge clk) begin
    if (!rst && turn_kept && u_retx.turn != turn_before) begin
      fail($sformatf("retransmit turn moved from %0d to %0d after a pick that passed over it", turn_before, u_retx.turn));
    end
    turn_kept <= !rst && u_retx.issue && !u_retx.issue_from_rsp
                 && (u_retx.ready_mask != '0 && u_retx.issue_from_link || u_retx.pick_spread || u_retx.pick_skip);
    turn_before <= u_retx.turn;
  end

  always @(posedge clk) begin
    if (!rst && u_retx.issue) begin
      logic stays;
      logic avoid_valid;
      logic link_back;
      logic [BANK_W-1:0] avoid_bank;
      logic [BANK_W-1:0] own_bank;
      logic [BANK_W-1:0] read_bank;
      logic clear_found;
      logic spread_found;
      logic room_found;
      stays = f_req_valid && (free_held || r_req_valid && clash(f_req_desc_ptr, r_req_desc_ptr));
      avoid_valid = stays || free_next_bank != '0;
      avoid_bank = ptr_bank(f_req_desc_ptr);
      if (!stays) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (free_next_bank[b]) begin
            avoid_bank = BANK_W'(b);
          end
        end
      end
      own_bank = ptr_bank(u_retx.req_desc_ptr);
      read_bank = ptr_bank(u_retx.issue_ptr);
      link_back = u_retx.read_valid && !u_retx.read_void && !u_retx.read_stop && !u_retx.rsp_walk;
      clear_found = 1'b0;
      spread_found = 1'b0;
      room_found = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (u_retx.ready_mask[s] && !(avoid_valid && ptr_bank(u_retx.slot_cur[s]) == avoid_bank)) begin
          clear_found = 1'b1;
          if (ptr_bank(u_retx.slot_cur[s]) != own_bank) begin
            spread_found = 1'b1;
          end
          if (!link_full[ptr_bank(u_retx.slot_cur[s])]) begin
            room_found = 1'b1;
          end
        end
      end
      if (avoid_valid && clear_found && read_bank == avoid_bank) begin
        fail($sformatf("retransmit read bank %0d, which free uses, beside a ready walk in another bank", read_bank));
      end
      if (stays && free_held && !(r_req_valid && clash(f_req_desc_ptr, r_req_desc_ptr))) begin
        stay_count++;
      end
      if (avoid_valid && !clear_found && u_retx.ready_mask != '0 && link_back) begin
        if (!u_retx.issue_from_link || u_retx.issue_slot != u_retx.read_slot) begin
          fail($sformatf("retransmit read a ready walk in bank %0d, which free uses, while a link word was back",
                         read_bank));
        end
        crowd_count++;
      end
      if (u_retx.rsp_walk && !u_retx.issue_from_rsp) begin
        defer_count++;
      end
      if (!u_retx.issue_from_rsp && !u_retx.issue_from_link && u_retx.req_valid && avoid_valid && spread_found) begin
        if (read_bank == own_bank) begin
          fail($sformatf("retransmit read bank %0d twice in a row beside a ready walk in another bank", read_bank));
        end
        spread_count++;
      end else if (!u_retx.issue_from_rsp && !u_retx.issue_from_link && room_found) begin
        if (link_full[read_bank]) begin
          fail($sformatf("retransmit read bank %0d, whose link buffer is full, beside a ready walk in a bank with room",
                         read_bank));
        end
        for (int s = 0; s < 8; s++) begin
          if (u_retx.ready_mask[s] && link_full[ptr_bank(u_retx.slot_cur[s])]) begin
            skip_count++;
            break;
          end
        end
      end
    end
  end

  // Flow state checks at the end: every entry up to the ACK freed, no other
  task automatic final_check();
    int still_live;
    for (int h = 0; h < 65536; h++) begin
      bit covered;
      covered = !psn_after(handle_psn[h], acked[handle_flow[h]]);
      if (covered && handle_state[h] == 1) begin
        fail($sformatf("handle %0d of flow %0d PSN %h acked (%h) but not freed", h, handle_flow[h], handle_psn[h], acked[handle_flow[h]]));
      end
    end
    still_live = 0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (entry_live[n]) begin
        still_live++;
        if (!psn_after(entry_psn[n], acked[entry_flow[n]])) begin
          fail($sformatf("entry %0d acked but never returned", n));
        end
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (busy[f]) begin
        fail($sformatf("flow %0d still busy", f));
      end
      if (replay_open[f]) begin
        fail($sformatf("flow %0d replay left open", f));
      end
    end
    if (retx_outstanding != 0) begin
      fail($sformatf("%0d retransmit requests never answered", retx_outstanding));
    end
    if (unrecorded.size() != 0) begin
      fail($sformatf("%0d entries returned or cleared by walks that never ended", unrecorded.size()));
    end
    if (clear_valid != '0) begin
      fail($sformatf("clears still offered to banks %b", clear_valid));
    end
    if (still_live + pool.size() != ENTRIES) begin
      fail($sformatf("entries lost: %0d live, %0d in pool", still_live, pool.size()));
    end
  endtask

  task automatic quiesce(input int limit);
    traffic = 1'b0;
    p_table = 100;
    p_grant = 100;
    p_hold = 0;
    p_clear = 100;
    p_retx_ready = 100;
    p_free_ready = 100;
    p_ret_ready = 100;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
    end
  endtask

  // Directed enqueues reach the table one a cycle while the pool lasts
  task automatic drain_enqueues();
    for (int i = 0; i < 2000 && forced_enqs.size() != 0; i++) begin
      @(posedge clk);
    end
    if (forced_enqs.size() != 0) begin
      fail($sformatf("%0d directed enqueues found no free entry", forced_enqs.size()));
      forced_enqs.delete();
    end
    repeat (4) @(posedge clk);
  endtask

  // Ack everything that is enqueued, so the final check covers every path
  task automatic ack_all();
    for (int f = 0; f < FLOWS; f++) begin
      if (any_enq[f]) begin
        forced_acks.push_back({FLOW_W'(f), next_psn[f] - 1'b1});
      end
    end
  endtask

  // Peak run: half the flows are freed, four PSNs an ACK every fourth
  // cycle, while the other half replay every list at once
  task automatic peak_run();
    int start;
    int free_base;
    int beat_base;
    int free_done;
    int beat_done;
    int lists_to_replay;
    psn_t base [FLOWS];
    for (int f = 0; f < FLOWS; f++) begin
      base[f] = next_psn[f] - 1'b1;
      for (int i = 0; i < 40; i++) begin
        forced_enqs.push_back({FLOW_W'(f), PLANE_W'((f < FLOWS / 2) ? $urandom_range(0, NUM_PLANES - 1) : f % NUM_PLANES)});
      end
    end
    drain_enqueues();
    peak_mode = 1'b1;
    for (int k = 1; k <= 10; k++) begin
      for (int f = 0; f < FLOWS / 2; f++) begin
        forced_acks.push_back({FLOW_W'(f), base[f] + PSN_W'(4 * k)});
      end
    end
    lists_to_replay = 0;
    for (int f = FLOWS / 2; f < FLOWS; f++) begin
      forced_reqs.push_back({FLOW_W'(f), PLANE_W'(f % NUM_PLANES)});
      lists_to_replay += list_cnt[f][f % NUM_PLANES];
    end
    start = cycle;
    $display("peak starts at %0d", start);
    free_base = freed_count;
    beat_base = beat_count;
    free_done = 0;
    beat_done = 0;
    for (int i = 0; i < 2000 && (free_done == 0 || beat_done == 0); i++) begin
      @(posedge clk);
      if (free_done == 0 && freed_count - free_base == 40 * (FLOWS / 2)) begin
        free_done = cycle - start;
      end
      if (beat_done == 0 && beat_count - beat_base == lists_to_replay) begin
        beat_done = cycle - start;
      end
    end
    $display("peak: %0d handles freed in %0d cycles, %0d beats replayed in %0d cycles",
             40 * (FLOWS / 2), free_done, lists_to_replay, beat_done);
    if (free_done == 0 || beat_done == 0) begin
      fail("peak run did not finish");
    end else if (beat_done > lists_to_replay + 20) begin
      fail($sformatf("peak replay of %0d beats took %0d cycles, want at most %0d at one read a cycle",
                     lists_to_replay, beat_done, lists_to_replay + 20));
    end
    peak_mode = 1'b0;
    ack_all();
    quiesce(1000);
    final_check();
  endtask

  initial begin
    int start_values [4];
    int seed;
    seed = 1;
    void'($value$plusargs("trace=%d", trace_flow));
    void'($value$plusargs("entry=%d", trace_entry));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    defer_count = 0;
    spread_count = 0;
    stay_count = 0;
    crowd_count = 0;
    skip_count = 0;
    mismatch_count = 0;
    dropped_count = 0;
    merged_count = 0;
    moved_count = 0;
    refused_count = 0;
    queued_behind = 0;
    clear_count = 0;
    clear_stalls = 0;
    press_count = 0;
    spare_appended = 0;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 3; i++) begin
        cover_start[k][i] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        cover_read[k][i] = 0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      cover_end[i] = 0;
      recent_cycle[i] = -10;
      recent_flow[i] = 0;
      recent_plane[i] = 0;
    end
    next_handle = 0;
    traffic = 1'b0;
    force_free_take = -1;
    force_retx_take = -1;
    plan_kind = PLAN_NONE;
    plan_take = 0;
    plan_enq = 0;
    plan_flow = 0;
    plan_plane = 0;
    p_follow = 0;
    p_race = 0;
    p_clear = 100;
    free_take = 1'b0;
    retx_take = 1'b0;
    free_first = 1'b0;
    ack_valid = 1'b0;
    ack_flow = '0;
    ack_psn = '0;
    retx_req_valid = 1'b0;
    retx_req_flow = '0;
    retx_req_plane = '0;
    retx_ready = 1'b1;
    free_ready = 1'b1;
    free_ret_ready = 1'b1;
    free_grant_bit = 1'b1;
    retx_grant_bit = 1'b1;
    link_write_bit = 1'b0;
    clear_take_bits = '1;
    clear_urgent = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      clear_age[b] = 0;
    end
    enq_sent = 1'b0;
    enq_flow = '0;
    enq_prev_psn = '0;
    enq_now_valid = 1'b0;
    enq_now_flow = 0;
    enq_now_plane = 0;
    append_valid = 1'b0;
    append_flow = '0;
    append_plane = '0;
    append_old_tail = '0;
    note_valid = 1'b0;
    note_flow = 0;
    note_plane = 0;
    note_old_tail = '0;
    f_rsp_p1_valid = 1'b0;
    r_rsp_p1_valid = 1'b0;
    f_rsp_p1 = '0;
    r_rsp_p1 = '0;
    free_tbl_rsp_valid = 1'b0;
    retx_tbl_rsp_valid = 1'b0;
    free_tbl_rsp = '0;
    retx_tbl_rsp = '0;
    f_rsp_valid = 1'b0;
    r_rsp_valid = 1'b0;
    f_rsp_desc_rdata = '0;
    f_rsp_link_rdata = '0;
    r_rsp_desc_rdata = '0;
    r_rsp_link_rdata = '0;
    probe_armed = 1'b0;
    peak_mode = 1'b0;
    probe_latency = -1;
    retx_outstanding = 0;
    start_values[0] = 0;
    start_values[1] = 'h7FFFF8;
    start_values[2] = 'hFFFFF0;
    start_values[3] = 'h9A3F10;
    for (int n = 0; n < ENTRIES; n++) begin
      desc_mem[n] = '0;
      link_mem[n] = free_list_word();
      entry_live[n] = 1'b0;
      entry_read[n] = 1'b0;
      link_unseen[n] = 1'b0;
      write_pending[n] = 1'b0;
      write_grant[n] = -1;
      entry_enq[n] = 0;
      entry_plane[n] = 0;
      pool.push_back(int'({4'(n % NUM_BANKS), 8'(n / NUM_BANKS)}));
    end
    for (int f = 0; f < FLOWS; f++) begin
      next_psn[f] = PSN_W'(start_values[f % 4] + $urandom_range(0, 5));
      acked[f] = next_psn[f] - 1'b1;
      rec_tab[f] = '0;
      busy[f] = 1'b0;
      hold_free[f] = 1'b0;
      hold_retx[f] = 1'b0;
      hold_free_first[f] = 1'b0;
      walk_kind[f] = WALK_NONE;
      walk_start[f] = 0;
      walk_plane[f] = 0;
      end_answer[f] = -1;
      end_taken[f] = -1;
      end_last_mask[f] = '0;
      end_moved[f] = '0;
      any_enq[f] = 1'b0;
      hop_watch[f] = 1'b0;
      hop_first[f] = -1;
      hop_last[f] = -1;
      replay_open[f] = 1'b0;
      replay_cnt[f] = 0;
      replay_rd[f] = 0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        list_rd[f][q] = 0;
        list_cnt[f][q] = 0;
        head_tab[f][q] = '0;
        tail_ptr[f][q] = '0;
        tail_valid[f][q] = 1'b0;
        first_append[f][q] = -1;
        first_append_old[f][q] = '0;
        append_before[f][q] = 1'b0;
        append_before_psn[f][q] = '0;
        last_append_psn[f][q] = '0;
        last_append[f][q] = -10;
      end
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // First beat latency on an idle engine: three entries on flow 0 plane 1
    p_table = 100;
    p_grant = 100;
    p_hold = 0;
    p_retx_ready = 100;
    p_free_ready = 100;
    p_ret_ready = 100;
    p_enq = 0;
    p_ack = 0;
    p_retx_req = 0;
    ack_span = 4;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      forced_enqs.push_back({8'd0, 2'd1});
    end
    drain_enqueues();
    force_retx_take = 1;
    probe_armed = 1'b1;
    forced_reqs.push_back({8'd0, 2'd1});
    repeat (20) @(posedge clk);
    $display("first beat %0d cycles after the request is taken", probe_latency);
    if (probe_latency < 0 || probe_latency > 5) begin
      fail($sformatf("first beat latency %0d, want at most 5", probe_latency));
    end

    // Hop rate of a lone replay: twelve entries on flow 4 plane 2, two
    // cycles a hop
    for (int i = 0; i < 12; i++) begin
      forced_enqs.push_back({8'd4, 2'd2});
    end
    drain_enqueues();
    hop_watch[4] = 1'b1;
    forced_reqs.push_back({8'd4, 2'd2});
    repeat (60) @(posedge clk);
    $display("lone replay: 12 beats in %0d cycles from the first", hop_last[4] - hop_first[4]);
    if (hop_first[4] < 0 || hop_last[4] - hop_first[4] > 2 * 11) begin
      fail($sformatf("lone replay of 12 entries took %0d cycles from its first beat, want at most %0d",
                     hop_last[4] - hop_first[4], 2 * 11));
    end
    hop_watch[4] = 1'b0;

    // Two replays at once, twelve entries each on flows 5 and 6: three
    // cycles a hop while the other walk waits
    for (int i = 0; i < 12; i++) begin
      forced_enqs.push_back({8'd5, 2'd1});
      forced_enqs.push_back({8'd6, 2'd1});
    end
    drain_enqueues();
    hop_watch[5] = 1'b1;
    hop_watch[6] = 1'b1;
    forced_reqs.push_back({8'd5, 2'd1});
    forced_reqs.push_back({8'd6, 2'd1});
    repeat (80) @(posedge clk);
    force_retx_take = -1;
    for (int f = 5; f <= 6; f++) begin
      $display("paired replay of flow %0d: 12 beats in %0d cycles from the first", f, hop_last[f] - hop_first[f]);
      if (hop_first[f] < 0 || hop_last[f] - hop_first[f] > 3 * 11) begin
        fail($sformatf("paired replay of flow %0d took %0d cycles from its first beat, want at most %0d",
                       f, hop_last[f] - hop_first[f], 3 * 11));
      end
      hop_watch[f] = 1'b0;
    end

    // Two heads with equal low PSN bits: flow 1 holds PSN s on plane 0,
    // s+1 .. s+16 on plane 3 and s+17 on plane 1, and an ACK for s+2 finds
    // plane 1 first
    begin
      psn_t s;
      s = next_psn[1];
      forced_enqs.push_back({8'd1, 2'd0});
      for (int i = 0; i < 16; i++) begin
        forced_enqs.push_back({8'd1, 2'd3});
      end
      forced_enqs.push_back({8'd1, 2'd1});
      drain_enqueues();
      forced_acks.push_back({8'd1, s + 24'd2});
      repeat (60) @(posedge clk);
      if (mismatch_count == 0) begin
        fail("no PSN mismatch on equal low bits");
      end
    end

    // Reads ahead behind a mismatch: flow 2 holds s on plane 1, s+1 on plane
    // 2, s+2 .. s+15 on plane 3 and s+16 on plane 0, so the walk reads plane 0
    // first for s and drops the reads it issued behind it
    begin
      psn_t s;
      int dropped_before;
      s = next_psn[2];
      dropped_before = dropped_count;
      forced_enqs.push_back({8'd2, 2'd1});
      forced_enqs.push_back({8'd2, 2'd2});
      for (int i = 0; i < 14; i++) begin
        forced_enqs.push_back({8'd2, 2'd3});
      end
      forced_enqs.push_back({8'd2, 2'd0});
      drain_enqueues();
      forced_acks.push_back({8'd2, s + 24'd2});
      repeat (60) @(posedge clk);
      if (dropped_count == dropped_before) begin
        fail("no read dropped behind a PSN mismatch");
      end
    end

    // Mixed traffic in phases of different pressure
    for (int phase = 0; phase < CYCLES / 2000; phase++) begin
      traffic = 1'b1;
      p_table = $urandom_range(50, 100);
      p_grant = $urandom_range(60, 100);
      p_hold = $urandom_range(0, 60);
      p_clear = $urandom_range(0, 3) == 0 ? $urandom_range(5, 30) : $urandom_range(40, 100);
      p_retx_ready = $urandom_range(20, 100);
      p_free_ready = $urandom_range(30, 100);
      p_ret_ready = $urandom_range(40, 100);
      p_enq = $urandom_range(30, 100);
      p_follow = $urandom_range(0, 80);
      p_race = $urandom_range(5, 40);
      p_ack = $urandom_range(10, 60);
      p_retx_req = $urandom_range(0, 20);
      ack_span = $urandom_range(1, 24);
      repeat (2000) @(posedge clk);
    end

    quiesce(400);
    ack_all();
    quiesce(3000);
    final_check();
    if (moved_count == 0 || mismatch_count == 0 || dropped_count == 0 || merged_count == 0
        || refused_count == 0 || queued_behind == 0 || clear_count == 0 || clear_stalls == 0 || press_count == 0
        || defer_count == 0 || spread_count == 0 || stay_count == 0 || crowd_count == 0 || skip_count == 0) begin
      fail($sformatf("coverage: moved tails %0d, PSN mismatches %0d, dropped reads %0d, merged items %0d, refusals %0d, requests behind their flow's %0d, clears %0d, clear stalls %0d, pressing cycles %0d, first reads deferred %0d, picks off our own bank %0d, picks beside a held free read %0d, link words read on beside free's bank %0d, picks off full link buffers %0d",
                     moved_count, mismatch_count, dropped_count, merged_count, refused_count, queued_behind,
                     clear_count, clear_stalls, press_count, defer_count, spread_count, stay_count, crowd_count,
                     skip_count));
    end
    $display("start races (note before, with, after the start answer): free %0d %0d %0d, retransmit %0d %0d %0d",
             cover_start[0][0], cover_start[0][1], cover_start[0][2],
             cover_start[1][0], cover_start[1][1], cover_start[1][2]);
    $display("stop entry reads (granted 2, 1 before the link write, with it, 1 after): free %0d %0d %0d %0d, retransmit %0d %0d %0d %0d",
             cover_read[0][0], cover_read[0][1], cover_read[0][2], cover_read[0][3],
             cover_read[1][0], cover_read[1][1], cover_read[1][2], cover_read[1][3]);
    $display("end races (append with the end, 1, 2, 3 cycles before): %0d %0d %0d %0d",
             cover_end[0], cover_end[1], cover_end[2], cover_end[3]);
    for (int k = 0; k < 2; k++) begin
      string walker;
      walker = k == 0 ? "free" : "retransmit";
      for (int i = 0; i < 3; i++) begin
        if (cover_start[k][i] == 0) begin
          fail($sformatf("coverage: no %s start race at offset %0d", walker, i - 1));
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (cover_read[k][i] == 0) begin
          fail($sformatf("coverage: no %s stop entry read at offset %0d", walker, i - 2));
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (cover_end[i] == 0) begin
        fail($sformatf("coverage: no append %0d cycles before an end", i));
      end
    end
    peak_run();
    $display("enqueued %0d freed %0d returned %0d beats %0d moved tails %0d mismatches %0d dropped %0d merged %0d refusals %0d",
             enq_count, freed_count, returned_count, beat_count, moved_count, mismatch_count, dropped_count,
             merged_count, refused_count);
    $display("clears %0d, offers not taken %0d, pressing cycles %0d, appended bits outside the last mask %0d",
             clear_count, clear_stalls, press_count, spare_appended);
    if (errors == 0) begin
      $display("PASS walkers seed %0d", seed);
    end else begin
      $display("FAIL walkers seed %0d errors %0d", seed, errors);
    end
    $finish;
  end

endmodule
