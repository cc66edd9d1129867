// Walker unit testbench: ACK intake, free walker and retransmit engine
// against behavioural table, crossbar, memory, enqueue and allocator models
module tb_walkers;
  import rbm_pkg::*;

  parameter int NUM_BANKS = 8;
  parameter int CYCLES = 60000;
  parameter int FLOWS = 12;

  localparam int ENTRIES = NUM_BANKS * 256;

  // A link write lands in the cycle after this many cycles from its table
  // operation, which is when the crossbar forwards it at the earliest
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
  logic free_count;
  logic retx_count;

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
    .free_next_bank(free_next_bank),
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
    .retx_count(retx_count)
  );

  // Knobs, changed by phase
  int p_table;
  int p_grant;
  int p_retx_ready;
  int p_free_ready;
  int p_ret_ready;
  int p_enq;
  int p_ack;
  int p_retx_req;
  int ack_span;
  bit traffic;

  // Directed items, taken ahead of random ones
  logic [FLOW_W+PSN_W-1:0] forced_acks [$];
  logic [FLOW_W+PLANE_W-1:0] forced_reqs [$];
  int force_owner;

  // Random choices for the coming cycle
  int owner;
  bit free_grant_bit;
  bit retx_grant_bit;

  // Table model: ready goes to one requester a cycle
  localparam int OWN_NONE = 0;
  localparam int OWN_ENQ = 1;
  localparam int OWN_FREE = 2;
  localparam int OWN_RETX = 3;

  // In the peak run the two walkers share the table in turn
  bit peak_mode;
  bit peak_turn;

  assign free_tbl_ready = peak_mode ? (free_tbl_valid && (!retx_tbl_valid || peak_turn)) : owner == OWN_FREE;
  assign retx_tbl_ready = peak_mode ? (retx_tbl_valid && (!free_tbl_valid || !peak_turn)) : owner == OWN_RETX;

  // Crossbar model: free first, retransmit loses a clash on either half
  function automatic bit clash(input ptr_t a, input ptr_t b);
    return ptr_bank(a) == ptr_bank(b);
  endfunction

  assign f_req_gnt = f_req_valid && free_grant_bit;
  assign r_req_gnt = r_req_valid && retx_grant_bit
                     && !(f_req_gnt && clash(f_req_desc_ptr, r_req_desc_ptr));

  // Memory
  logic [DESC_W-1:0] desc_mem [ENTRIES];
  logic [LINK_W-1:0] link_mem [ENTRIES];

  // Table state
  typedef logic [FIELD_W-1:0] field_t;

  field_t head_tab [FLOWS][NUM_PLANES];
  ptr_t tail_ptr [FLOWS][NUM_PLANES];
  bit tail_valid [FLOWS][NUM_PLANES];
  psn_t rec_tab [FLOWS];
  bit busy [FLOWS];

  // Walk reservations as the table keeps them: while both kinds wait, the
  // kind that did not start the last walk goes next, and a retransmit start
  // that is not queued does not use a reservation
  bit free_wait [FLOWS];
  bit retx_wait [FLOWS];
  bit free_last [FLOWS];

  // Answer pipelines
  bit f_rsp_p1_valid;
  table_rsp_t f_rsp_p1;
  bit r_rsp_p1_valid;
  table_rsp_t r_rsp_p1;

  // Reference lists and entries
  // Reference lists as rings, since queues inside arrays are not reliable
  // in the simulator
  int list_buf [FLOWS][NUM_PLANES][64];
  psn_t list_psn [FLOWS][NUM_PLANES][64];
  int list_rd [FLOWS][NUM_PLANES];
  int list_cnt [FLOWS][NUM_PLANES];
  int pool [$];
  bit entry_live [ENTRIES];
  int entry_flow [ENTRIES];
  psn_t entry_psn [ENTRIES];
  int entry_handle [ENTRIES];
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

  // Posted writes of the enqueue model
  typedef struct {
    int entry;
    logic [LINK_W-1:0] word;
    int when;
  } link_write_t;

  link_write_t posted [$];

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

  task automatic list_push(input int f, input int q, input int n, input psn_t s);
    list_psn[f][q][(list_rd[f][q] + list_cnt[f][q]) % 64] = s;
    list_buf[f][q][(list_rd[f][q] + list_cnt[f][q]) % 64] = n;
    list_cnt[f][q]++;
  endtask

  task automatic list_pop(input int f, input int q);
    list_rd[f][q] = (list_rd[f][q] + 1) % 64;
    list_cnt[f][q]--;
  endtask

  function automatic table_rsp_t answer_rows(input int f);
    table_rsp_t rsp;
    rsp = '0;
    rsp.flow = FLOW_W'(f);
    for (int q = 0; q < NUM_PLANES; q++) begin
      rsp.head_row[q * FIELD_W +: FIELD_W] = head_tab[f][q];
      rsp.tail_row[q * FIELD_W +: FIELD_W] = {3'b000, tail_valid[f][q], tail_ptr[f][q]};
    end
    rsp.rec_psn = rec_tab[f];
    rsp.walk_busy = busy[f];
    return rsp;
  endfunction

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

  int trace_flow = -1;
  int trace_entry = -1;

  task automatic free_op(input table_req_t req);
    table_rsp_t rsp;
    int f;
    f = int'(req.flow);
    if (f == trace_flow) begin
      $display("%0d op %s rec %h psn %h we %0b hmask %b heads %h lmask %b last %h busy %0b", cycle, req.op.name(), rec_tab[f], req.psn, req.psn_we, req.head_mask, req.heads, req.last_mask, req.last_entries, busy[f]);
      for (int q = 0; q < NUM_PLANES; q++) begin
        $display("   plane %0d head %h tail %0b %h cnt %0d", q, head_tab[f][q], tail_valid[f][q], tail_ptr[f][q], list_cnt[f][q]);
        for (int i = 0; i < list_cnt[f][q]; i++) begin
          $display("      %h psn %h", list_buf[f][q][(list_rd[f][q] + i) % 64], list_psn[f][q][(list_rd[f][q] + i) % 64]);
        end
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
        if (busy[f] || (retx_wait[f] && !(free_wait[f] && !free_last[f]))) begin
          rsp.refused = 1'b1;
          refused_count++;
          free_wait[f] = 1'b1;
        end else begin
          busy[f] = 1'b1;
          free_wait[f] = 1'b0;
          free_last[f] = 1'b1;
        end
      end
      TOP_FREE_END: begin
        if (!busy[f]) begin
          fail("FREE_END on a flow that is not busy");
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
          end
          if (req.last_mask[q]) begin
            if (tail_valid[f][q] && tail_ptr[f][q] == req.last_entries[q * PTR_W +: PTR_W]) begin
              tail_valid[f][q] = 1'b0;
              if (list_cnt[f][q] != 0) begin
                fail($sformatf("flow %0d plane %0d cleared with entries left", f, q));
              end
            end else begin
              rsp.moved_mask[q] = 1'b1;
              moved_count++;
            end
          end
        end
        if (rsp.moved_mask == '0) begin
          busy[f] = 1'b0;
        end
      end
      TOP_FREE_FIX: begin
        if (!busy[f]) begin
          fail("FREE_FIX on a flow that is not busy");
        end
        for (int q = 0; q < NUM_PLANES; q++) begin
          if (req.head_mask[q]) begin
            head_tab[f][q] = req.heads[q * FIELD_W +: FIELD_W];
            check_head(f, q);
          end
        end
        if (req.done) begin
          busy[f] = 1'b0;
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
    if (busy[f] || (req.queued ? (free_wait[f] && !(retx_wait[f] && free_last[f]))
                               : (free_wait[f] || retx_wait[f]))) begin
      rsp.refused = 1'b1;
      refused_count++;
      retx_wait[f] = 1'b1;
    end else begin
      busy[f] = 1'b1;
      retx_wait[f] = 1'b0;
      free_last[f] = 1'b0;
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
      end
    end
    r_rsp_p1 <= rsp;
  endtask

  // Enqueue model: table operation now, descriptor at once, link word two
  // cycles later, as a posted write would land
  task automatic enqueue(input int f, input int q);
    int n;
    int handle;
    psn_t s;
    bit all_empty;
    n = pool.pop_front();
    handle = next_handle;
    next_handle++;
    s = next_psn[f];
    next_psn[f] = s + 1'b1;
    any_enq[f] = 1'b1;
    entry_live[n] = 1'b1;
    entry_flow[n] = f;
    entry_psn[n] = s;
    entry_handle[n] = handle;
    handle_entry[handle] = n;
    handle_state[handle] = 1;
    handle_flow[handle] = f;
    handle_psn[handle] = s;
    desc_mem[n] <= {24'(cycle), HANDLE_W'(handle), s};
    all_empty = 1'b1;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (tail_valid[f][p]) begin
        all_empty = 1'b0;
      end
    end
    if (tail_valid[f][q]) begin
      posted.push_back('{entry: int'(tail_ptr[f][q]), word: {4'b0, s[15:0], PTR_W'(n)}, when: cycle + LINK_DELAY});
    end else begin
      head_tab[f][q] = {s[3:0], PTR_W'(n)};
    end
    if (all_empty) begin
      rec_tab[f] = s - 1'b1;
    end
    tail_ptr[f][q] = PTR_W'(n);
    tail_valid[f][q] = 1'b1;
    list_push(f, q, n, s);
    enq_count++;
    if (n == trace_entry) begin
      $display("%0d entry %h enqueued flow %0d plane %0d psn %h", cycle, n, f, q, s);
    end
    if (f == trace_flow) begin
      $display("%0d enq plane %0d entry %h psn %h", cycle, q, n, s);
    end
  endtask

  function automatic int list_total(input int f);
    int total;
    total = 0;
    for (int q = 0; q < NUM_PLANES; q++) begin
      total += list_cnt[f][q];
    end
    return total;
  endfunction

  // Crossbar answer registers
  bit f_read_pend;
  ptr_t f_read_desc_ptr;
  ptr_t f_read_link_ptr;
  bit r_read_pend;
  ptr_t r_read_desc_ptr;
  ptr_t r_read_link_ptr;

  // Latency probe
  int probe_start;
  int probe_latency;
  bit probe_armed;

  // Main model, one step a clock edge. It samples what the units show
  // before the edge and drives their inputs with nonblocking writes.
  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // posted link writes land
      while (posted.size() != 0 && posted[0].when <= cycle) begin
        link_mem[posted[0].entry] <= posted[0].word;
        void'(posted.pop_front());
      end

      // crossbar reads granted in this cycle answer in the next
      if (f_req_valid && (f_req_desc_we || f_req_link_we)) begin
        fail("free requester writes");
      end
      if (r_req_valid && (r_req_desc_we || r_req_link_we)) begin
        fail("retransmit requester writes");
      end
      f_rsp_valid <= f_req_gnt;
      f_rsp_desc_rdata <= f_req_desc_en ? desc_mem[f_req_desc_ptr] : 'x;
      f_rsp_link_rdata <= f_req_link_en ? link_mem[f_req_link_ptr] : 'x;
      r_rsp_valid <= r_req_gnt;
      r_rsp_desc_rdata <= desc_mem[r_req_desc_ptr];
      r_rsp_link_rdata <= r_req_link_en ? link_mem[r_req_link_ptr] : 'x;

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
        if (int'(retx_done_flow) >= FLOWS || !busy[retx_done_flow]) begin
          fail("retx_done on a flow that is not busy");
        end else begin
          busy[retx_done_flow] = 1'b0;
        end
      end

      // enqueue in its table slot
      if (owner == OWN_ENQ && traffic && pool.size() > 16 && $urandom_range(0, 99) < p_enq) begin
        int f;
        f = $urandom_range(0, FLOWS - 1);
        if (list_total(f) < 40) begin
          enqueue(f, $urandom_range(0, NUM_PLANES - 1));
        end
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

      // allocator port
      if (free_ret_valid && free_ret_ready) begin
        int n;
        n = int'(free_ret_entry);
        returned_count++;
        if (n == trace_entry) begin
          $display("%0d entry %h returned, flow %0d psn %h", cycle, n, entry_flow[n], entry_psn[n]);
        end
        if (!entry_live[n]) begin
          fail($sformatf("entry %0d returned twice", n));
        end else if (psn_after(entry_psn[n], acked[entry_flow[n]])) begin
          fail($sformatf("entry %0d returned before its ACK", n));
        end
        entry_live[n] = 1'b0;
        pool.push_front(n);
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
    peak_mode = 1'b0;
    peak_turn = 1'b0;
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
      begin
        int roll;
        roll = $urandom_range(0, 99);
        if (force_owner >= 0) begin
          owner <= force_owner;
        end else if (roll >= p_table) begin
          owner <= OWN_NONE;
        end else begin
          owner <= $urandom_range(OWN_ENQ, OWN_RETX);
        end
      end
      peak_turn <= !peak_turn;
      free_grant_bit <= $urandom_range(0, 99) < p_grant;
      retx_grant_bit <= $urandom_range(0, 99) < p_grant;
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

  int mon_from = -1;
  initial void'($value$plusargs("mon=%d", mon_from));
  always @(posedge clk) begin
    if (mon_from >= 0 && cycle >= mon_from && cycle < mon_from + 40) begin
      if (u_free.back_valid)
        $display("%0d eval w%b fix%0b plane %0d entry %h psn %h next %h match %0b emptied %0b cont %0b cand %b link %h", cycle, u_free.back_walk, u_free.back_fix, u_free.back_plane, u_free.back_entry, u_free.back_psn, u_free.back_walk_next, u_free.hop_match, u_free.hop_emptied, u_free.hop_more, u_free.hop_cand, u_free.back_link);
      if (u_free.issue)
        $display("%0d issue w%b bypass %0b plane %0d ptr %h load_ok %0b", cycle, u_free.issue_walk, u_free.issue_bypass, u_free.issue_plane, u_free.issue_ptr, u_free.load_ok);
      if (f_req_valid)
        $display("%0d   req ptr %h gnt %0b", cycle, f_req_desc_ptr, f_req_gnt);
      if (u_free.ret_push)
        $display("%0d   ret push %h return %0b walk %b count %0d wr %0d rd %0d", cycle, u_free.ret_entry, u_free.return_push, u_free.return_walk, u_free.ret_count, u_free.ret_wr, u_free.ret_rd);
      if (free_ret_valid && free_ret_ready)
        $display("%0d   ret pop %h", cycle, free_ret_entry);
    end
  end

  int rmon_from = -1;
  initial void'($value$plusargs("rmon=%d", rmon_from));
  always @(posedge clk) begin
    if (rmon_from >= 0 && cycle >= rmon_from && cycle < rmon_from + 30) begin
      $write("%0d retx states", cycle);
      for (int i = 0; i < 8; i++) $write(" %0d", u_retx.state[i]);
      $display(" issue %0b slot %0d req %0b gnt %0b cq_ready %0b tbl %0b/%0b out %0b/%0b", u_retx.issue, u_retx.issue_slot, r_req_valid, r_req_gnt, u_retx.cq_alloc_ready, retx_tbl_valid, retx_tbl_ready, retx_valid, retx_ready);
    end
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
      if (u_free.ret_push && !u_free.ret_pop && u_free.ret_count == 4'd8) begin
        fail("return buffer overflow");
      end
    end
  end

  // Flow state checks at the end: every entry up to the ACK freed, no other
  task automatic final_check();
    int still_live;
    for (int h = 0; h < next_handle; h++) begin
      bit covered;
      covered = !psn_after(handle_psn[h], acked[handle_flow[h]]);
      if (covered && handle_state[h] != 2) begin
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
    if (still_live + pool.size() != ENTRIES) begin
      fail($sformatf("entries lost: %0d live, %0d in pool", still_live, pool.size()));
    end
  endtask

  task automatic quiesce(input int limit);
    traffic = 1'b0;
    p_table = 100;
    p_grant = 100;
    p_retx_ready = 100;
    p_free_ready = 100;
    p_ret_ready = 100;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
    end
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
    peak_mode = 1'b1;
    for (int f = 0; f < FLOWS; f++) begin
      base[f] = next_psn[f] - 1'b1;
      for (int i = 0; i < 40; i++) begin
        enqueue(f, (f < FLOWS / 2) ? $urandom_range(0, NUM_PLANES - 1) : f % NUM_PLANES);
      end
    end
    repeat (8) @(posedge clk);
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
    mismatch_count = 0;
    dropped_count = 0;
    merged_count = 0;
    moved_count = 0;
    refused_count = 0;
    queued_behind = 0;
    next_handle = 0;
    traffic = 1'b0;
    owner = OWN_NONE;
    force_owner = -1;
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
    peak_turn = 1'b0;
    probe_latency = -1;
    retx_outstanding = 0;
    start_values[0] = 0;
    start_values[1] = 'h7FFFF8;
    start_values[2] = 'hFFFFF0;
    start_values[3] = 'h9A3F10;
    for (int n = 0; n < ENTRIES; n++) begin
      desc_mem[n] = '0;
      link_mem[n] = 32'h8000_0000;
      entry_live[n] = 1'b0;
      pool.push_back(int'({4'(n % NUM_BANKS), 8'(n / NUM_BANKS)}));
    end
    for (int f = 0; f < FLOWS; f++) begin
      next_psn[f] = PSN_W'(start_values[f % 4] + $urandom_range(0, 5));
      acked[f] = next_psn[f] - 1'b1;
      rec_tab[f] = '0;
      busy[f] = 1'b0;
      any_enq[f] = 1'b0;
      replay_open[f] = 1'b0;
      replay_cnt[f] = 0;
      replay_rd[f] = 0;
      for (int q = 0; q < NUM_PLANES; q++) begin
        list_rd[f][q] = 0;
        list_cnt[f][q] = 0;
        head_tab[f][q] = '0;
        tail_ptr[f][q] = '0;
        tail_valid[f][q] = 1'b0;
      end
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // First beat latency on an idle engine: three entries on flow 0 plane 1
    p_table = 100;
    p_grant = 100;
    p_retx_ready = 100;
    p_free_ready = 100;
    p_ret_ready = 100;
    p_enq = 0;
    p_ack = 0;
    p_retx_req = 0;
    ack_span = 4;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      enqueue(0, 1);
    end
    repeat (4) @(posedge clk);
    force_owner = OWN_RETX;
    probe_armed = 1'b1;
    forced_reqs.push_back({8'd0, 2'd1});
    repeat (20) @(posedge clk);
    force_owner = -1;
    $display("first beat %0d cycles after the request is taken", probe_latency);
    if (probe_latency < 0 || probe_latency > 5) begin
      fail($sformatf("first beat latency %0d, want at most 5", probe_latency));
    end

    // Two heads with equal low PSN bits: flow 1 holds PSN s on plane 0,
    // s+1 .. s+16 on plane 3 and s+17 on plane 1, and an ACK for s+2 finds
    // plane 1 first
    begin
      psn_t s;
      s = next_psn[1];
      enqueue(1, 0);
      for (int i = 0; i < 16; i++) begin
        enqueue(1, 3);
      end
      enqueue(1, 1);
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
      enqueue(2, 1);
      enqueue(2, 2);
      for (int i = 0; i < 14; i++) begin
        enqueue(2, 3);
      end
      enqueue(2, 0);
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
      p_retx_ready = $urandom_range(20, 100);
      p_free_ready = $urandom_range(30, 100);
      p_ret_ready = $urandom_range(40, 100);
      p_enq = $urandom_range(40, 100);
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
        || refused_count == 0 || queued_behind == 0) begin
      fail($sformatf("coverage: moved tails %0d, PSN mismatches %0d, dropped reads %0d, merged items %0d, refusals %0d, requests behind their flow's %0d",
                     moved_count, mismatch_count, dropped_count, merged_count, refused_count, queued_behind));
    end
    peak_run();
    $display("enqueued %0d freed %0d returned %0d beats %0d moved tails %0d mismatches %0d dropped %0d merged %0d refusals %0d",
             enq_count, freed_count, returned_count, beat_count, moved_count, mismatch_count, dropped_count,
             merged_count, refused_count);
    if (errors == 0) begin
      $display("PASS walkers seed %0d", seed);
    end else begin
      $display("FAIL walkers seed %0d errors %0d", seed, errors);
    end
    $finish;
  end

endmodule
