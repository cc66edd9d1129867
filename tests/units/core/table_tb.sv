// rbm_table against a sequential model of the table operations
module table_tb;
  import rbm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic table_ready;
  logic [3:0] valid;
  logic [3:0] ready;
  table_req_t req [4];
  logic [3:0] rsp_valid;
  table_rsp_t rsp [4];
  logic retx_done_valid;
  logic [FLOW_W-1:0] retx_done_flow;
  logic append_valid;
  logic [FLOW_W-1:0] append_flow;
  logic [PLANE_W-1:0] append_plane;
  ptr_t append_old_tail;

  always #5 clk = !clk;

  rbm_table dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .table_ready(table_ready),
    .enq_tbl_valid(valid[0]),
    .enq_tbl_ready(ready[0]),
    .enq_tbl_req(req[0]),
    .enq_tbl_rsp_valid(rsp_valid[0]),
    .enq_tbl_rsp(rsp[0]),
    .free_tbl_valid(valid[1]),
    .free_tbl_ready(ready[1]),
    .free_tbl_req(req[1]),
    .free_tbl_rsp_valid(rsp_valid[1]),
    .free_tbl_rsp(rsp[1]),
    .retx_tbl_valid(valid[2]),
    .retx_tbl_ready(ready[2]),
    .retx_tbl_req(req[2]),
    .retx_tbl_rsp_valid(rsp_valid[2]),
    .retx_tbl_rsp(rsp[2]),
    .relink_tbl_valid(valid[3]),
    .relink_tbl_ready(ready[3]),
    .relink_tbl_req(req[3]),
    .relink_tbl_rsp_valid(rsp_valid[3]),
    .relink_tbl_rsp(rsp[3]),
    .retx_done_valid(retx_done_valid),
    .retx_done_flow(retx_done_flow),
    .append_valid(append_valid),
    .append_flow(append_flow),
    .append_plane(append_plane),
    .append_old_tail(append_old_tail)
  );

  // Model state. The tail row keeps the tail macro's pointers, and the valid
  // bits are kept apart as in the table's flip-flops.
  logic [63:0] model_head [256];
  logic [63:0] model_tail [256];
  logic [3:0] model_valid [256];
  logic [31:0] model_half [256];
  logic [2:0] model_busy [256];
  logic [2:0] model_hold [256];
  longint last_linked [256][4];
  longint first_linked [256][4];
  longint last_cleared [256][4];

  typedef struct {
    longint cycle;
    table_rsp_t rsp;
  } answer_t;

  typedef struct {
    logic valid;
    logic [FLOW_W-1:0] flow;
    logic [PLANE_W-1:0] plane;
    ptr_t old_tail;
  } note_t;

  answer_t expected [4][$];
  note_t note_due [4];
  int errors = 0;
  int answers = 0;
  int notes = 0;
  longint cycles = 0;

  // Coverage of the new paths
  int same_cycle [16];
  int pipe_moves [3];
  int appended_moves = 0;
  int emptied_enqueue [2];
  int head_waits = 0;
  int head_pairs = 0;
  int head_hold_forwards = 0;
  int head_held_forwards = 0;
  int head_passes = 0;
  int head_slot_pairs = 0;
  int head_evicts = 0;
  int head_idle_evicts = 0;
  int head_gathers = 0;
  int head_overwrites = 0;
  int head_replaces = 0;
  int head_slots_full = 0;
  int head_slots_most = 0;
  int lane_pairs = 0;

  function automatic logic psn_reader(table_req_t r);
    return r.op inside {TOP_FREE_START, TOP_REG_READ, TOP_RL_END, TOP_RL_SPLICE};
  endfunction

  function automatic logic psn_writer(table_req_t r);
    return r.op inside {TOP_ENQ, TOP_RL_START, TOP_RL_END, TOP_RL_SPLICE} || (r.op == TOP_FREE_END && r.psn_we);
  endfunction

  function automatic logic whole_lane(table_req_t r);
    return r.op inside {TOP_RL_PROBE, TOP_RL_START, TOP_RL_END, TOP_RL_SPLICE, TOP_REG_READ};
  endfunction

  function automatic logic head_writer(table_req_t r);
    return r.op inside {TOP_FREE_END, TOP_FREE_FIX} && r.head_mask != 0;
  endfunction

  // One operation taken in cycle `cycle`. Within a cycle the walk operations
  // go first and the enqueue last.
  function automatic table_rsp_t model_apply(table_req_t r, longint cycle);
    table_rsp_t a;
    logic [63:0] h;
    logic [63:0] t;
    logic [3:0] v;
    logic [31:0] p;
    logic walk;
    logic merge;
    logic waiting;
    logic busy;
    logic free_wait;
    logic retx_wait;
    logic free_first;
    logic turn;
    logic [3:0] pipe;
    logic [3:0] cleared;
    int q;
    h = model_head[r.flow];
    t = model_tail[r.flow];
    v = model_valid[r.flow];
    p = model_half[r.flow];
    {walk, merge, waiting} = model_busy[r.flow];
    {free_wait, retx_wait, free_first} = model_hold[r.flow];
    busy = walk || merge || waiting;
    q = int'(r.plane);

    a = '0;
    a.op = r.op;
    a.flow = r.flow;
    if (r.op != TOP_ENQ) begin
      a.head_row = h;
      for (int k = 0; k < 4; k++) begin
        a.tail_row[16*k+12] = v[k];
        if (whole_lane(r)) begin
          a.tail_row[16*k +: 12] = t[16*k +: 12];
        end
      end
      if (psn_reader(r)) begin
        a.rec_psn = p[23:0];
        a.failover = p[31:24];
      end
      a.walk_busy = walk;
      a.merge_busy = merge;
      a.merge_wait = waiting;
    end

    case (r.op)
      TOP_ENQ: begin
        a.linked = v[q];
        a.old_tail = t[16*q +: 12];
        if (!v[q]) begin
          h[16*q +: 16] = {r.psn[3:0], r.entry};
          emptied_enqueue[0] += int'(last_cleared[r.flow][q] == cycle);
          emptied_enqueue[1] += int'(last_cleared[r.flow][q] == cycle - 1);
        end
        t[16*q +: 16] = {4'b0001, r.entry};
        if (v == 0 && !merge) begin
          p[23:0] = r.psn - 1;
        end
        v[q] = 1'b1;
        if (a.linked) begin
          note_due[(cycle + 2) % 4] = '{1'b1, r.flow, r.plane, a.old_tail};
          last_linked[r.flow][q] = cycle;
          if (first_linked[r.flow][q] < 0) begin
            first_linked[r.flow][q] = cycle;
          end
        end
      end

      // While both kinds hold the flow, a new hold gives the retransmit the
      // turn and a taken start passes it to the other kind. A retransmit
      // start that is not queued does not use the hold.
      TOP_FREE_START: begin
        turn = !retx_wait || (free_wait && free_first);
        a.refused = busy || !turn;
        if (a.refused) begin
          free_first = (free_wait || retx_wait) && free_first;
          free_wait = 1'b1;
        end else begin
          walk = 1'b1;
          free_wait = 1'b0;
          free_first = 1'b0;
          for (int k = 0; k < 4; k++) begin
            first_linked[r.flow][k] = -1;
          end
        end
      end

      TOP_RETX_START: begin
        turn = r.queued ? (!free_wait || (retx_wait && !free_first)) : (!free_wait && !retx_wait);
        a.refused = busy || !turn;
        if (a.refused) begin
          free_first = (free_wait || retx_wait) && free_first;
          retx_wait = 1'b1;
        end else begin
          walk = 1'b1;
          retx_wait = 1'b0;
          free_first = 1'b1;
          for (int k = 0; k < 4; k++) begin
            first_linked[r.flow][k] = -1;
          end
        end
      end

      // Linked enqueues taken one and two cycles before the end count as
      // appended whether or not the request has them
      TOP_FREE_END: begin
        for (int k = 0; k < 4; k++) begin
          pipe[k] = last_linked[r.flow][k] == cycle - 1 || last_linked[r.flow][k] == cycle - 2;
          if (r.head_mask[k]) begin
            h[16*k +: 16] = r.heads[16*k +: 16];
          end
          if (r.last_mask[k] && !r.appended[k] && pipe[k]) begin
            pipe_moves[(last_linked[r.flow][k] == cycle - 1) ? 1 : 2]++;
          end
        end
        a.moved_mask = r.last_mask & (r.appended | pipe);
        appended_moves += $countones(r.last_mask & r.appended);
        cleared = r.last_mask & ~a.moved_mask & v;
        for (int k = 0; k < 4; k++) begin
          if (cleared[k]) begin
            last_cleared[r.flow][k] = cycle;
          end
        end
        v = v & ~(r.last_mask & ~a.moved_mask);
        if (r.psn_we) begin
          p[23:0] = r.psn;
        end
        if (a.moved_mask == 0) begin
          walk = 1'b0;
        end
      end

      TOP_FREE_FIX: begin
        for (int k = 0; k < 4; k++) begin
          if (r.head_mask[k]) begin
            h[16*k +: 16] = r.heads[16*k +: 16];
          end
        end
        if (r.done) begin
          walk = 1'b0;
        end
      end

      TOP_RL_START: begin
        if (walk) begin
          a.refused = 1'b1;
          waiting = 1'b1;
        end else begin
          merge = 1'b1;
          waiting = 1'b0;
          t[16*r.plane +: 16] = '0;
          t[16*r.target +: 16] = '0;
          v[r.plane] = 1'b0;
          v[r.target] = 1'b0;
          p[31:24] = 8'h10 | (8'd1 << r.plane);
        end
      end

      TOP_RL_END: begin
        if (v[r.target]) begin
          a.splice = 1'b1;
        end else begin
          if (r.head_mask[r.target]) begin
            h[16*r.target +: 16] = r.heads[16*r.target +: 16];
          end
          if (r.last_mask[r.target]) begin
            t[16*r.target +: 16] = {4'b0001, r.last_entries[12*r.target +: 12]};
            v[r.target] = 1'b1;
          end
          merge = 1'b0;
          p[28] = 1'b0;
        end
      end

      TOP_RL_SPLICE: begin
        if (r.head_mask[r.target]) begin
          h[16*r.target +: 16] = r.heads[16*r.target +: 16];
        end
        merge = 1'b0;
        p[28] = 1'b0;
      end

      default: begin
      end
    endcase

    model_head[r.flow] = h;
    model_tail[r.flow] = t;
    model_valid[r.flow] = v;
    model_half[r.flow] = p;
    model_busy[r.flow] = {walk, merge, waiting};
    model_hold[r.flow] = {free_wait, retx_wait, free_first};
    return a;
  endfunction

  function automatic void model_reset();
    for (int f = 0; f < 256; f++) begin
      model_head[f] = '0;
      model_tail[f] = '0;
      model_valid[f] = '0;
      model_half[f] = '0;
      model_busy[f] = '0;
      model_hold[f] = '0;
      for (int q = 0; q < 4; q++) begin
        last_linked[f][q] = -100;
        first_linked[f][q] = -1;
        last_cleared[f][q] = -100;
      end
    end
    for (int k = 0; k < 4; k++) begin
      note_due[k] = '{1'b0, '0, '0, '0};
    end
  endfunction

  // Append mask as the walker sends it for an end taken in cycle `take`:
  // every linked enqueue of the flow and plane since the walk started, up to
  // three cycles before the end. Those of the last two cycles, which the
  // table adds itself, are sometimes left out.
  function automatic logic [3:0] walker_appended(logic [FLOW_W-1:0] flow, longint take);
    logic [3:0] mask;
    for (int q = 0; q < 4; q++) begin
      mask[q] = first_linked[flow][q] >= 0 && first_linked[flow][q] <= take - 3;
      if (!mask[q] && last_linked[flow][q] >= take - 2 && $urandom_range(0, 1) == 0) begin
        mask[q] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Random stimulus: a few flows on each lane, with 12 and 13 sharing a PSN
  // row, so that same-flow operations meet at every distance in both lanes
  int flows [6] = '{12, 13, 200, 77, 12, 13};
  int gap_limit = 3;
  logic running = 1'b0;
  logic checking = 1'b1;
  logic write_heavy = 1'b0;
  logic head_heavy = 1'b0;

  function automatic table_req_t random_req(int port);
    table_req_t r;
    int pick;
    r = '0;
    r.flow = 8'(flows[$urandom_range(0, 5)]);
    r.plane = 2'($urandom);
    r.target = 2'($urandom);
    r.entry = 12'($urandom);
    r.psn = 24'($urandom);
    r.psn_we = 1'($urandom);
    r.head_mask = 4'($urandom);
    r.last_mask = 4'($urandom);
    for (int q = 0; q < 4; q++) begin
      r.heads[16*q +: 16] = 16'($urandom);
      r.last_entries[12*q +: 12] = 12'($urandom);
    end
    r.done = 1'($urandom);
    r.queued = 1'($urandom);
    pick = $urandom_range(0, 9);
    case (port)
      0: r.op = TOP_ENQ;
      1: r.op = (pick < 4) ? TOP_FREE_START : (pick < 8) ? TOP_FREE_END : TOP_FREE_FIX;
      2: r.op = (pick < 7) ? TOP_RETX_START : TOP_REG_READ;
      default: r.op = (pick < 2) ? TOP_RL_PROBE : (pick < 4) ? TOP_RL_START : (pick < 6) ? TOP_RL_END : (pick < 8) ? TOP_RL_SPLICE : TOP_REG_READ;
    endcase

    // Writers that always write, and frees that empty every list, so that
    // the hold register fills
    if (write_heavy) begin
      case (port)
        1: begin
          r.op = TOP_FREE_END;
          r.psn_we = 1'b1;
          r.last_mask = 4'hF;
        end
        3: r.op = (pick < 5) ? TOP_RL_SPLICE : TOP_RL_START;
        default: begin
        end
      endcase
    end
    // Eight flows of lane 0, whose lists the frees often empty, and head
    // writes of the free port in most cycles, so that list starts of more
    // rows than the head hold has slots meet head writes. Eight flows, with
    // the six above, keep the walk holds within their 24 entries.
    if (head_heavy) begin
      r.flow = 8'(140 + 2 * $urandom_range(0, 7));
      case (port)
        1: begin
          r.op = (pick < 2) ? TOP_FREE_START : (pick < 5) ? TOP_FREE_END : TOP_FREE_FIX;
          r.head_mask = 4'($urandom_range(1, 15));
          r.last_mask = ($urandom_range(0, 1) == 0) ? 4'hF : 4'($urandom);
        end
        2: r.op = TOP_RETX_START;
        3: r.op = (pick < 8) ? TOP_RL_PROBE : TOP_REG_READ;
        default: begin
        end
      endcase
    end
    if (r.op == TOP_FREE_END) begin
      r.appended = walker_appended(r.flow, cycles + 1);
    end
    return r;
  endfunction

  // Directed requests, each driven from its cycle on until taken
  typedef struct {
    longint cycle;
    table_req_t req;
    int id;
    logic walker_mask;
  } plan_t;

  plan_t plan [4][$];
  longint took [int];
  int plan_ids = 0;
  int plan_id [4];
  logic plan_walker_mask [4];

  function automatic int schedule(int port, longint cycle, table_req_t r, logic walker_mask);
    plan_ids++;
    plan[port].push_back('{cycle, r, plan_ids, walker_mask});
    return plan_ids;
  endfunction

  function automatic table_req_t enq_req(int flow, int plane, int entry, int psn);
    table_req_t r;
    r = '0;
    r.op = TOP_ENQ;
    r.flow = 8'(flow);
    r.plane = 2'(plane);
    r.entry = 12'(entry);
    r.psn = 24'(psn);
    return r;
  endfunction

  function automatic table_req_t op_req(table_op_t op, int flow);
    table_req_t r;
    r = '0;
    r.op = op;
    r.flow = 8'(flow);
    r.queued = 1'b1;
    return r;
  endfunction

  function automatic table_req_t end_req(int flow, logic [3:0] head_mask, logic [3:0] last_mask, logic [3:0] appended, int psn);
    table_req_t r;
    r = op_req(TOP_FREE_END, flow);
    r.head_mask = head_mask;
    r.last_mask = last_mask;
    r.appended = appended;
    r.psn_we = 1'b1;
    r.psn = 24'(psn);
    for (int q = 0; q < 4; q++) begin
      r.heads[16*q +: 16] = 16'(16'h5000 + 16'(flow * 16 + q));
    end
    return r;
  endfunction

  function automatic void expect_taken(string name, int id, longint cycle);
    if (!took.exists(id)) begin
      $display("ERROR %s: request %0d never taken", name, id);
      errors++;
    end else if (took[id] != cycle) begin
      $display("ERROR %s: request %0d taken in cycle %0d, planned %0d", name, id, took[id], cycle);
      errors++;
    end
  endfunction

  // Drive, take and check
  int issued = 0;
  int pairs = 0;
  int psn_pairs = 0;
  int row_pairs = 0;
  int psn_blocked = 0;
  int writer_pairs = 0;
  int held = 0;
  int held_forwards = 0;
  int longest_wait = 0;
  int wait_cycles [4];
  longint last_take [256];
  int forwards [4];
  logic enq_lost = 1'b0;
  int enq_refused = 0;
  int free_waits = 0;
  int urgent = 0;
  int both_held [2];

  always @(posedge clk) begin
    if (!rst && table_ready && checking) begin
      int taken;
      int readers;
      int writers;
      int enq_in [2];
      int walk_in [2];
      logic whole_in [2];
      logic head_in [2];
      logic [FLOW_W-1:0] head_flow [2];
      logic [FLOW_W-1:0] walk_flow [2];
      table_op_t walk_op [2];
      logic [1:0] lanes;
      logic [7:0] taken_flow [$];
      table_rsp_t answer;
      note_t note;
      cycles++;
      taken_flow.delete();

      // Answers, each in the second cycle after its take
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p]) begin
          answers++;
          if (expected[p].size() == 0 || expected[p][0].cycle != cycles) begin
            $display("ERROR cycle %0d port %0d op %0d flow %0d: answer with none due", cycles, p, rsp[p].op, rsp[p].flow);
            errors++;
          end else begin
            if (rsp[p] !== expected[p][0].rsp) begin
              $display("ERROR cycle %0d port %0d op %0d flow %0d: got %h expected %h", cycles, p, rsp[p].op, rsp[p].flow, rsp[p], expected[p][0].rsp);
              errors++;
            end
            void'(expected[p].pop_front());
          end
        end else if (expected[p].size() != 0 && expected[p][0].cycle <= cycles) begin
          $display("ERROR cycle %0d port %0d op %0d flow %0d: answer missing", cycles, p, expected[p][0].rsp.op, expected[p][0].rsp.flow);
          errors++;
          void'(expected[p].pop_front());
        end
      end

      // Append notes
      note = note_due[cycles % 4];
      note_due[cycles % 4].valid = 1'b0;
      if (append_valid !== note.valid) begin
        $display("ERROR cycle %0d: append note %b expected %b (flow %0d plane %0d)", cycles, append_valid, note.valid, note.flow, note.plane);
        errors++;
      end else if (note.valid && {append_flow, append_plane, append_old_tail} !== {note.flow, note.plane, note.old_tail}) begin
        $display("ERROR cycle %0d: append note flow %0d plane %0d old tail %h expected flow %0d plane %0d old tail %h",
                 cycles, append_flow, append_plane, append_old_tail, note.flow, note.plane, note.old_tail);
        errors++;
      end
      notes += int'(append_valid === 1'b1);

      // Retransmit ends of this cycle, then the walk operations taken, then
      // the enqueue
      if (retx_done_valid) begin
        model_busy[retx_done_flow][2] = 1'b0;
      end
      taken = 0;
      readers = 0;
      writers = 0;
      lanes = '0;
      enq_in = '{0, 0};
      walk_in = '{0, 0};
      whole_in = '{1'b0, 1'b0};
      head_in = '{1'b0, 1'b0};
      head_flow = '{8'd0, 8'd0};
      walk_flow = '{8'd0, 8'd0};
      walk_op = '{TOP_ENQ, TOP_ENQ};
      for (int k = 1; k <= 4; k++) begin
        int p;
        logic lane;
        p = k % 4;
        if (valid[p] && ready[p]) begin
          lane = req[p].flow[0];
          taken++;
          readers += int'(psn_reader(req[p]));
          writers += int'(psn_writer(req[p]));
          if (p == 0) begin
            if (req[p].op != TOP_ENQ) begin
              $display("ERROR bench: enqueue port sent op %0d", req[p].op);
              errors++;
            end
            enq_in[lane]++;
            if (walk_in[lane] != 0 && walk_flow[lane] == req[p].flow) begin
              same_cycle[walk_op[lane]]++;
              if (walk_op[lane] == TOP_FREE_START) begin
                $display("ERROR cycle %0d lane %0d: free start of flow %0d taken with an enqueue of its flow",
                         cycles, lane, req[p].flow);
                errors++;
              end
            end
            if (head_in[lane] && head_flow[lane] != req[p].flow && !model_valid[req[p].flow][req[p].plane]) begin
              head_pairs++;
            end
          end else begin
            walk_in[lane]++;
            walk_flow[lane] = req[p].flow;
            walk_op[lane] = req[p].op;
            whole_in[lane] = whole_in[lane] || whole_lane(req[p]);
            if (head_writer(req[p])) begin
              head_in[lane] = 1'b1;
              head_flow[lane] = req[p].flow;
            end
          end
          lanes[lane] = 1'b1;
          taken_flow.push_back(req[p].flow);
          for (int d = 1; d <= 3; d++) begin
            if (cycles - last_take[req[p].flow] == d) begin
              forwards[d]++;
            end
          end
          last_take[req[p].flow] = cycles;
          answer = model_apply(req[p], cycles);
          expected[p].push_back('{cycles + 2, answer});
          if (plan_id[p] != 0) begin
            took[plan_id[p]] = cycles;
          end
          issued++;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (walk_in[m] > 1) begin
          $display("ERROR cycle %0d: %0d walk slot operations taken in lane %0d", cycles, walk_in[m], m);
          errors++;
        end
        if (whole_in[m] && enq_in[m] != 0) begin
          $display("ERROR cycle %0d: whole-lane operation taken with an enqueue in lane %0d", cycles, m);
          errors++;
        end
        lane_pairs += int'(walk_in[m] != 0 && enq_in[m] != 0);
      end
      if (readers > 1) begin
        $display("ERROR cycle %0d: %0d PSN readers taken in one cycle", cycles, readers);
        errors++;
      end
      if (writers > 1) begin
        writer_pairs++;
      end
      if (taken >= 2) begin
        pairs++;
        psn_pairs += int'(readers == 1 && writers >= 1);
        row_pairs += int'(taken_flow[0][7:1] == taken_flow[1][7:1] && taken_flow[0] != taken_flow[1]);
      end

      // A head write that waits for an enqueue onto an empty plane
      if (valid[1] && !ready[1] && head_writer(req[1]) && valid[0] && ready[0]
          && req[0].flow[0] == req[1].flow[0] && req[0].flow != req[1].flow
          && expected[0][$].rsp.linked == 1'b0) begin
        head_waits++;
      end

      // No PSN write is dropped: a held write and two new ones do not fit
      if (int'(dut.hold_valid) + $countones(dut.source_write) > 2) begin
        $display("ERROR cycle %0d: PSN write lost, hold register and two lanes write", cycles);
        errors++;
      end
      held += int'(dut.hold_valid);

      // No head write is lost: a list start that parks finds a free slot, the
      // slot of its own row and plane, or one that goes to the macro in this
      // cycle; no two slots hold one row and plane; and every slot that goes
      // to the macro goes with a write of its row
      for (int m = 0; m < 2; m++) begin
        logic [dut.HOLD_SLOTS-1:0] slot_valid;
        logic [dut.HOLD_SLOTS-1:0] slot_target;
        logic [dut.HOLD_SLOTS-1:0] slot_out;
        logic [dut.HOLD_SLOTS-1:0] slot_own;
        logic [6:0] slot_row [dut.HOLD_SLOTS];
        logic [1:0] slot_plane [dut.HOLD_SLOTS];
        logic park;
        logic write;
        logic [6:0] write_row;
        if (m == 0) begin
          slot_valid = dut.g_lane[0].head_slot_valid;
          slot_target = dut.g_lane[0].slot_target;
          slot_out = dut.g_lane[0].slot_to_macro;
          slot_own = dut.g_lane[0].slot_enq_plane;
          park = dut.g_lane[0].head_park;
          write = dut.g_lane[0].head_write;
          write_row = dut.g_lane[0].head_write_row;
          for (int i = 0; i < dut.HOLD_SLOTS; i++) begin
            slot_row[i] = dut.g_lane[0].head_slot_row[i];
            slot_plane[i] = dut.g_lane[0].head_slot_plane[i];
          end
          head_slot_pairs += int'(dut.g_lane[0].enq_pair);
          head_hold_forwards += int'(dut.s2w_valid[0] && dut.g_lane[0].s2w_hit_slots != '0);
          head_held_forwards += int'(dut.s2w_valid[0] && dut.g_lane[0].s2w_hit_hold);
          head_passes += int'(dut.g_lane[0].enq_direct);
          head_evicts += int'(dut.g_lane[0].slot_evict && dut.g_lane[0].head_park);
          head_idle_evicts += int'(dut.g_lane[0].slot_evict && !dut.g_lane[0].enq_head);
          head_replaces += int'(dut.g_lane[0].head_slot_replace != '0);
        end else begin
          slot_valid = dut.g_lane[1].head_slot_valid;
          slot_target = dut.g_lane[1].slot_target;
          slot_out = dut.g_lane[1].slot_to_macro;
          slot_own = dut.g_lane[1].slot_enq_plane;
          park = dut.g_lane[1].head_park;
          write = dut.g_lane[1].head_write;
          write_row = dut.g_lane[1].head_write_row;
          for (int i = 0; i < dut.HOLD_SLOTS; i++) begin
            slot_row[i] = dut.g_lane[1].head_slot_row[i];
            slot_plane[i] = dut.g_lane[1].head_slot_plane[i];
          end
          head_slot_pairs += int'(dut.g_lane[1].enq_pair);
          head_hold_forwards += int'(dut.s2w_valid[1] && dut.g_lane[1].s2w_hit_slots != '0);
          head_held_forwards += int'(dut.s2w_valid[1] && dut.g_lane[1].s2w_hit_hold);
          head_passes += int'(dut.g_lane[1].enq_direct);
          head_evicts += int'(dut.g_lane[1].slot_evict && dut.g_lane[1].head_park);
          head_idle_evicts += int'(dut.g_lane[1].slot_evict && !dut.g_lane[1].enq_head);
          head_replaces += int'(dut.g_lane[1].head_slot_replace != '0);
        end
        if (park && (slot_target == '0 || (slot_target & slot_valid & ~slot_out & ~slot_own) != '0
                     || (slot_target & dut.slot_valid & ~slot_valid) != '0
                     || $countones(slot_target) != 1)) begin
          $display("ERROR cycle %0d lane %0d: head write lost, a list start parks in no slot or over another row's (slots %b, target %b)",
                   cycles, m, slot_valid, slot_target);
          errors++;
        end
        for (int i = 0; i < dut.HOLD_SLOTS; i++) begin
          if (slot_out[i] && (!write || write_row != slot_row[i])) begin
            $display("ERROR cycle %0d lane %0d: slot %0d leaves without a write of its row", cycles, m, i);
            errors++;
          end
          for (int j = i + 1; j < dut.HOLD_SLOTS; j++) begin
            if (slot_valid[i] && slot_valid[j] && slot_row[i] == slot_row[j] && slot_plane[i] == slot_plane[j]) begin
              $display("ERROR cycle %0d lane %0d: slots %0d and %0d hold row %0d plane %0d", cycles, m, i, j,
                       slot_row[i], slot_plane[i]);
              errors++;
            end
          end
        end
        head_gathers += int'($countones(slot_out) >= 2);
        head_overwrites += int'(park && slot_own != '0);
      end
      head_slots_full += int'(dut.slot_valid == '1);
      if ($countones(dut.slot_valid) > head_slots_most) begin
        head_slots_most = $countones(dut.slot_valid);
      end

      // The lanes never park in one slot in the same cycle
      if (dut.lane_park == 2'b11 && (dut.lane_target[0] & dut.lane_target[1]) != '0) begin
        $display("ERROR cycle %0d: both lanes park in slots %b", cycles, dut.lane_target[0] & dut.lane_target[1]);
        errors++;
      end

      // Hold entries: one at most for a flow, and both kinds waiting on one
      // flow with either kind first
      for (int e = 0; e < dut.RESERVES; e++) begin
        if (dut.reserve_free[e] || dut.reserve_retx[e]) begin
          for (int k = e + 1; k < dut.RESERVES; k++) begin
            if ((dut.reserve_free[k] || dut.reserve_retx[k]) && dut.reserve_flow[k] == dut.reserve_flow[e]) begin
              $display("ERROR flow %0d held in entries %0d and %0d", dut.reserve_flow[e], e, k);
              errors++;
            end
          end
        end
        if (dut.reserve_free[e] && dut.reserve_retx[e]) begin
          both_held[dut.reserve_free_first[e]]++;
        end
      end
      held_forwards += int'(dut.s2w_valid[0] && dut.g_lane[0].s2w_hit_held && (dut.held_psn_we || dut.held_failover_we));
      held_forwards += int'(dut.s2w_valid[1] && dut.g_lane[1].s2w_hit_held && (dut.held_psn_we || dut.held_failover_we));

      // A request left waiting although its lane was free lost to the PSN rule
      for (int p = 1; p < 4; p++) begin
        if (valid[p] && !ready[p] && !lanes[req[p].flow[0]]) begin
          psn_blocked++;
        end
      end

      // The enqueue waits at most one cycle, and no requester waits long
      if (valid[0] && !ready[0] && enq_lost) begin
        $display("ERROR cycle %0d: enqueue waited two cycles", cycles);
        errors++;
      end
      enq_lost = valid[0] && !ready[0];
      enq_refused += int'(valid[0] && !ready[0]);
      free_waits += int'(valid[1] && !ready[1]);
      urgent += int'(dut.lead_urgent);
      for (int p = 0; p < 4; p++) begin
        if (valid[p] && !ready[p]) begin
          wait_cycles[p]++;
          if (wait_cycles[p] > longest_wait) begin
            longest_wait = wait_cycles[p];
          end
        end else begin
          wait_cycles[p] = 0;
        end
      end

      // New requests after a taken one: random with bubbles, or planned. A
      // waiting end gets its append mask anew each cycle, as from the walker.
      for (int p = 0; p < 4; p++) begin
        if (!valid[p] || ready[p]) begin
          if (running) begin
            valid[p] <= $urandom_range(0, gap_limit) == 0;
            req[p] <= random_req(p);
            plan_id[p] <= 0;
            plan_walker_mask[p] <= 1'b1;
          end else if (plan[p].size() != 0 && plan[p][0].cycle <= cycles + 1) begin
            table_req_t r;
            r = plan[p][0].req;
            if (plan[p][0].walker_mask && r.op == TOP_FREE_END) begin
              r.appended = walker_appended(r.flow, cycles + 1);
            end
            valid[p] <= 1'b1;
            req[p] <= r;
            plan_id[p] <= plan[p][0].id;
            plan_walker_mask[p] <= plan[p][0].walker_mask;
            void'(plan[p].pop_front());
          end else begin
            valid[p] <= 1'b0;
            plan_id[p] <= 0;
          end
        end else if (plan_walker_mask[p] && req[p].op == TOP_FREE_END) begin
          req[p].appended <= walker_appended(req[p].flow, cycles + 1);
        end
      end
      if (running) begin
        retx_done_valid <= $urandom_range(0, 5) == 0;
        retx_done_flow <= 8'(flows[$urandom_range(0, 5)]);
      end else begin
        retx_done_valid <= 1'b0;
      end
    end
  end

  // An enqueue and a walk operation of the same flow offered in one cycle.
  // A free start waits a cycle for the enqueue.
  task automatic same_cycle_case(table_op_t op, int flow);
    longint base;
    int port;
    int enq_id;
    int walk_id;
    table_req_t walk;
    table_req_t enq;
    base = cycles + 4;
    port = (op == TOP_RETX_START) ? 2 : 1;
    void'(schedule(0, base, enq_req(flow, 0, 12'h100, 1000), 1'b0));
    void'(schedule(0, base + 1, enq_req(flow, 1, 12'h101, 1001), 1'b0));
    void'(schedule(0, base + 2, enq_req(flow, 0, 12'h102, 1002), 1'b0));
    if (op == TOP_FREE_END || op == TOP_FREE_FIX) begin
      void'(schedule(1, base + 3, op_req(TOP_FREE_START, flow), 1'b0));
    end
    case (op)
      TOP_FREE_END: begin
        walk = end_req(flow, 4'b0011, 4'b0011, 4'b0000, 2000);
        enq = enq_req(flow, 1, 12'h103, 1003);
      end
      TOP_FREE_FIX: begin
        walk = op_req(TOP_FREE_FIX, flow);
        walk.head_mask = 4'b0101;
        walk.heads = 64'h0000_5102_0000_5100;
        walk.done = 1'b1;
        enq = enq_req(flow, 2, 12'h103, 1003);
      end
      TOP_RETX_START: begin
        walk = op_req(TOP_RETX_START, flow);
        enq = enq_req(flow, 0, 12'h103, 1003);
      end
      default: begin
        walk = op_req(op, flow);
        enq = enq_req(flow, 2, 12'h103, 1003);
      end
    endcase
    enq_id = schedule(0, base + 8, enq, 1'b0);
    walk_id = schedule(port, base + 8, walk, 1'b0);
    void'(schedule(3, base + 12, op_req(TOP_REG_READ, flow), 1'b0));
    repeat (20) @(posedge clk);
    expect_taken($sformatf("enqueue with op %0d", op), enq_id, base + 8);
    expect_taken($sformatf("op %0d with an enqueue", op), walk_id, op == TOP_FREE_START ? base + 9 : base + 8);
  endtask

  // A free end taken one or two cycles after a linked enqueue of its flow and
  // plane, with the plane left out of the append mask
  task automatic end_after_append_case(int distance, int flow);
    longint base;
    int enq_id;
    int end_id;
    table_req_t fix;
    base = cycles + 4;
    void'(schedule(0, base, enq_req(flow, 1, 12'h200, 3000), 1'b0));
    void'(schedule(0, base + 1, enq_req(flow, 2, 12'h201, 3001), 1'b0));
    void'(schedule(1, base + 2, op_req(TOP_FREE_START, flow), 1'b0));
    enq_id = schedule(0, base + 6, enq_req(flow, 1, 12'h202, 3002), 1'b0);
    end_id = schedule(1, base + 6 + distance, end_req(flow, 4'b0110, 4'b0110, 4'b0000, 3100), 1'b0);
    void'(schedule(0, base + 12, enq_req(flow, 1, 12'h203, 3003), 1'b0));
    void'(schedule(0, base + 13, enq_req(flow, 2, 12'h204, 3004), 1'b0));
    fix = op_req(TOP_FREE_FIX, flow);
    fix.head_mask = 4'b0010;
    fix.heads = 64'h0000_0000_3203_0000;
    fix.done = 1'b1;
    void'(schedule(1, base + 14, fix, 1'b0));
    void'(schedule(3, base + 18, op_req(TOP_REG_READ, flow), 1'b0));
    repeat (26) @(posedge clk);
    expect_taken("linked enqueue before an end", enq_id, base + 6);
    expect_taken($sformatf("end %0d cycles after a linked enqueue", distance), end_id, base + 6 + distance);
  endtask

  // An enqueue onto a list that a free end emptied in the same or the
  // previous cycle
  task automatic enqueue_after_end_case(int distance, int flow);
    longint base;
    int enq_id;
    int end_id;
    base = cycles + 4;
    void'(schedule(0, base, enq_req(flow, 3, 12'h300, 4000), 1'b0));
    void'(schedule(1, base + 1, op_req(TOP_FREE_START, flow), 1'b0));
    end_id = schedule(1, base + 6, end_req(flow, 4'b1000, 4'b1000, 4'b0000, 4100), 1'b0);
    enq_id = schedule(0, base + 6 + distance, enq_req(flow, 3, 12'h301, 4001), 1'b0);
    void'(schedule(3, base + 12, op_req(TOP_REG_READ, flow), 1'b0));
    repeat (20) @(posedge clk);
    expect_taken("end before an enqueue", end_id, base + 6);
    expect_taken($sformatf("enqueue %0d cycles after an end", distance), enq_id, base + 6 + distance);
  endtask

  // Enqueues in every cycle to the flows of lane 0, with a free walk of one
  // of them starting every few cycles, in the same lane
  task automatic enqueue_rate_case(int length);
    longint base;
    int refused_before;
    int waits_before;
    int starts;
    int ends;
    int lane_flows [4] = '{2, 4, 6, 8};
    base = cycles + 4;
    refused_before = enq_refused;
    waits_before = free_waits;
    starts = 0;
    ends = 0;
    for (int i = 0; i < length; i++) begin
      void'(schedule(0, base + i, enq_req(lane_flows[$urandom_range(0, 3)], $urandom_range(0, 3), i, 5000 + i), 1'b0));
    end
    for (int i = 8; i + 6 < length; i += $urandom_range(8, 12)) begin
      int flow;
      logic [3:0] last_mask;
      flow = lane_flows[$urandom_range(0, 3)];
      last_mask = ($urandom_range(0, 3) == 0) ? 4'hF : 4'($urandom);
      void'(schedule(1, base + i, op_req(TOP_FREE_START, flow), 1'b0));
      void'(schedule(1, base + i + $urandom_range(3, 6), end_req(flow, 4'($urandom) | 4'b0001, last_mask, 4'b0000, i), 1'b1));
      starts++;
      ends++;
    end
    repeat (length + 40) @(posedge clk);
    if (plan[0].size() != 0 || plan[1].size() != 0) begin
      $display("ERROR enqueue rate case: requests left over");
      errors++;
    end
    $display("enqueue rate: %0d enqueues in %0d cycles with %0d free starts and %0d free ends in the lane, enqueue refused in %0d cycles, free requests waited %0d cycles",
             length, length, starts, ends, enq_refused - refused_before, free_waits - waits_before);
    if (enq_refused != refused_before) begin
      $display("ERROR enqueue rate case: the enqueue port was refused in %0d cycles", enq_refused - refused_before);
      errors++;
    end
  endtask

  // List starts of `group` flows of one lane in every cycle, plane by plane
  // in turn over the flows, so that a flow's next start comes `group`
  // enqueues after its last, while every 8 cycles a free walk of one of four
  // long flows of the lane ends inside its list and writes a head. The head
  // hold pairs the starts of each flow, so up to HOLD_WAIT flows in turn the
  // enqueue is never refused. Register reads check every head row after.
  task automatic starts_turn_case(int first_flow, int group, int long_first, logic full_rate);
    longint base;
    int refused_before;
    int pairs_before;
    int length;
    base = cycles + 4;
    refused_before = enq_refused;
    pairs_before = head_pairs;
    for (int k = 0; k < 4; k++) begin
      void'(schedule(0, base + k, enq_req(long_first + 2 * k, k, 12'h600 + k, 6000 + k), 1'b0));
      void'(schedule(0, base + 4 + k, enq_req(long_first + 2 * k, k, 12'h610 + k, 6010 + k), 1'b0));
    end
    base += 12;
    length = 4 * group;
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < group; j++) begin
        void'(schedule(0, base + q * group + j, enq_req(first_flow + 2 * j, q, 12'h700 + q * group + j, 7000 + q), 1'b0));
      end
    end
    for (int i = 0; i + 4 < length; i += 8) begin
      int k;
      k = (i / 8) % 4;
      void'(schedule(1, base + i, op_req(TOP_FREE_START, long_first + 2 * k), 1'b0));
      void'(schedule(1, base + i + 4, end_req(long_first + 2 * k, 4'b0001 << k, 4'b0000, 4'b0000, 6100 + i), 1'b1));
    end
    repeat (length + 30) @(posedge clk);
    for (int j = 0; j < group; j++) begin
      void'(schedule(3, cycles + 2 + j, op_req(TOP_REG_READ, first_flow + 2 * j), 1'b0));
    end
    for (int k = 0; k < 4; k++) begin
      void'(schedule(3, cycles + 2 + group + k, op_req(TOP_REG_READ, long_first + 2 * k), 1'b0));
    end
    repeat (group + 12) @(posedge clk);
    if (plan[0].size() != 0 || plan[1].size() != 0 || plan[3].size() != 0) begin
      $display("ERROR list starts in turn: requests left over");
      errors++;
    end
    $display("list starts of %0d flows in turn: %0d enqueues, enqueue refused in %0d cycles, %0d head writes beside a start",
             group, length, enq_refused - refused_before, head_pairs - pairs_before);
    if (full_rate && enq_refused != refused_before) begin
      $display("ERROR list starts of %0d flows in turn: the enqueue port was refused in %0d cycles", group, enq_refused - refused_before);
      errors++;
    end
  endtask

  // The head hold's slots filled by list starts beside head writes, then
  // list starts of other rows, which pass the young slots and then take the
  // place of the old ones, while retransmit starts read the first held row
  // in every cycle; then a held start whose list is freed and started again
  // beside a head write. The starts are of lane-0 flows without lists, as
  // many as the hold's size and wait ask for.
  task automatic hold_fill_case();
    longint base;
    table_req_t fix;
    int long_flow;
    int n;
    int fill [$];
    int pass [$];
    long_flow = 76;
    for (int f = 16; f < 256; f += 2) begin
      if (model_valid[f] == 0 && !(f inside {long_flow, 192, 194, 196, 12, 200})) begin
        if (fill.size() < dut.HOLD_SLOTS) begin
          fill.push_back(f);
        end else if (pass.size() < (dut.HOLD_WAIT + 8 + 3) / 4) begin
          pass.push_back(f);
        end
      end
    end
    if (pass.size() < (dut.HOLD_WAIT + 8 + 3) / 4) begin
      $display("ERROR head hold fill case: %0d flows without lists, too few", fill.size() + pass.size());
      errors++;
    end
    base = cycles + 4;
    void'(schedule(0, base, enq_req(long_flow, 0, 12'h800, 8000), 1'b0));
    void'(schedule(0, base + 1, enq_req(long_flow, 0, 12'h801, 8001), 1'b0));
    void'(schedule(1, base + 2, op_req(TOP_FREE_START, long_flow), 1'b0));
    base += 6;
    fix = op_req(TOP_FREE_FIX, long_flow);
    fix.head_mask = 4'b0001;
    fix.done = 1'b0;
    foreach (fill[i]) begin
      fix.heads = 64'(16'h5800 + 16'(i));
      void'(schedule(1, base + i, fix, 1'b0));
      void'(schedule(0, base + i, enq_req(fill[i], 0, 12'h810 + i, 8100), 1'b0));
    end
    n = 0;
    foreach (pass[j]) begin
      for (int q = 0; q < 4; q++) begin
        void'(schedule(0, base + fill.size() + n, enq_req(pass[j], q, 12'h900 + n, 8200), 1'b0));
        n++;
      end
    end
    for (int i = dut.HOLD_WAIT - 4; i < dut.HOLD_WAIT + 18; i++) begin
      void'(schedule(2, base + i, op_req(TOP_RETX_START, fill[0]), 1'b0));
    end
    base += fill.size() + n + fill.size() + 4;
    fix.heads = 64'h5810;
    void'(schedule(1, base, fix, 1'b0));
    void'(schedule(0, base, enq_req(192, 1, 12'h850, 8500), 1'b0));
    void'(schedule(1, base + 1, op_req(TOP_FREE_START, 192), 1'b0));
    void'(schedule(1, base + 3, end_req(192, 4'b0000, 4'b0010, 4'b0000, 8600), 1'b0));
    for (int i = 1; i < 6; i++) begin
      void'(schedule(0, base + i, enq_req(194 + 2 * (i / 4), i % 4, 12'h851 + i, 8501), 1'b0));
    end
    fix.heads = 64'h5811;
    fix.done = 1'b1;
    void'(schedule(1, base + 6, fix, 1'b0));
    void'(schedule(0, base + 6, enq_req(192, 1, 12'h860, 8600), 1'b0));
    void'(schedule(3, base + 14, op_req(TOP_REG_READ, 192), 1'b0));
    void'(schedule(3, base + 15, op_req(TOP_REG_READ, long_flow), 1'b0));
    foreach (fill[i]) begin
      void'(schedule(3, base + 16 + i, op_req(TOP_REG_READ, fill[i]), 1'b0));
    end
    repeat (base + 30 + fill.size() - cycles) @(posedge clk);
    if (plan[0].size() != 0 || plan[1].size() != 0 || plan[2].size() != 0 || plan[3].size() != 0) begin
      $display("ERROR head hold fill case: requests left over");
      errors++;
    end
  endtask

  // Register reads of the random flows
  task automatic read_back();
    longint base;
    base = cycles + 4;
    for (int i = 0; i < 6; i++) begin
      void'(schedule(3, base + i, op_req(TOP_REG_READ, flows[i]), 1'b0));
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic drain();
    running = 1'b0;
    repeat (20) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (expected[p].size() != 0) begin
        $display("ERROR port %0d: %0d answers missing", p, expected[p].size());
        errors++;
        expected[p].delete();
      end
    end
  endtask

  initial begin
    valid = '0;
    retx_done_valid = 1'b0;
    retx_done_flow = '0;
    for (int p = 0; p < 4; p++) begin
      req[p] = '0;
      plan_id[p] = 0;
      plan_walker_mask[p] = 1'b0;
    end
    for (int f = 0; f < 256; f++) begin
      last_take[f] = -100;
    end
    model_reset();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (table_ready);
    repeat (4) @(posedge clk);

    // Directed cases
    same_cycle_case(TOP_FREE_START, 40);
    same_cycle_case(TOP_FREE_END, 42);
    same_cycle_case(TOP_FREE_FIX, 45);
    same_cycle_case(TOP_RETX_START, 47);
    end_after_append_case(1, 50);
    end_after_append_case(2, 53);
    enqueue_after_end_case(1, 54);
    enqueue_after_end_case(0, 57);
    enqueue_rate_case(4000);
    starts_turn_case(100, 8, 60, 1'b1);
    starts_turn_case(161, 16, 61, 1'b1);
    starts_turn_case(130, 4, 68, 1'b1);
    hold_fill_case();
    drain();

    // Random phases
    running = 1'b1;
    repeat (20000) @(posedge clk);
    gap_limit = 0;
    repeat (20000) @(posedge clk);
    gap_limit = 6;
    repeat (20000) @(posedge clk);
    gap_limit = 0;
    write_heavy = 1'b1;
    repeat (20000) @(posedge clk);
    write_heavy = 1'b0;
    head_heavy = 1'b1;
    repeat (20000) @(posedge clk);
    head_heavy = 1'b0;
    drain();
    read_back();

    // Reset with lists, busy bits and holds set, then random again
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    model_reset();
    @(posedge clk);
    if (table_ready) begin
      $display("ERROR table ready right after reset");
      errors++;
    end
    wait (table_ready);
    read_back();
    gap_limit = 1;
    running = 1'b1;
    repeat (5000) @(posedge clk);
    drain();

    checking = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (plan[p].size() != 0) begin
        $display("ERROR port %0d: %0d planned requests not sent", p, plan[p].size());
        errors++;
      end
    end
    $display("issued %0d answered %0d in %0d cycles, %0d cycles with two or more, %0d of them a PSN reader and writer, %0d on one PSN row",
             issued, answers, cycles, pairs, psn_pairs, row_pairs);
    $display("enqueue and walk operation in one lane %0d times; of one flow: free start %0d, free end %0d, free fix %0d, retransmit start %0d",
             lane_pairs, same_cycle[TOP_FREE_START], same_cycle[TOP_FREE_END], same_cycle[TOP_FREE_FIX], same_cycle[TOP_RETX_START]);
    $display("append notes %0d, moved by the append mask %0d, by the pipeline at distance 1/2: %0d %0d",
             notes, appended_moves, pipe_moves[1], pipe_moves[2]);
    $display("enqueue onto a list emptied in the same/previous cycle: %0d %0d, head writes waiting for an enqueue %0d",
             emptied_enqueue[0], emptied_enqueue[1], head_waits);
    $display("head writes taken beside a list start of another flow %0d, forwarded from the head hold's slots %0d times and from the copy of a replaced field %0d times, list starts past the hold %0d",
             head_pairs, head_hold_forwards, head_held_forwards, head_passes);
    $display("head hold: starts paired with a held field %0d, held fields written for a parking start %0d and in cycles without a start %0d, writes taking two or more slots %0d, starts parked over their own row and plane %0d, fields replaced %0d, all slots full in %0d cycles, at most %0d slots",
             head_slot_pairs, head_evicts, head_idle_evicts, head_gathers, head_overwrites, head_replaces, head_slots_full, head_slots_most);
    $display("same-flow at distance 1/2/3: %0d %0d %0d, PSN port refusals %0d, longest wait %0d, enqueue refused %0d",
             forwards[1], forwards[2], forwards[3], psn_blocked, longest_wait, enq_refused);
    $display("two PSN writers taken in %0d cycles, a write held in %0d, forwarded from the hold register %0d times, leader ahead of the enqueue %0d times",
             writer_pairs, held, held_forwards, urgent);
    $display("both walk kinds held in %0d cycles with retransmit first, %0d with free first", both_held[0], both_held[1]);

    // A leader is taken at the latest in its first cycle after
    // LEAD_PATIENCE losses, and at most two leaders go ahead of a request
    if (longest_wait > 3 * (dut.LEAD_PATIENCE + 1)) begin
      $display("ERROR a requester waited %0d cycles", longest_wait);
      errors++;
    end
    if (both_held[0] == 0 || both_held[1] == 0 || urgent == 0 || psn_pairs == 0 || row_pairs == 0 || psn_blocked == 0
        || writer_pairs == 0 || held_forwards == 0 || forwards[1] == 0 || forwards[2] == 0 || forwards[3] == 0
        || same_cycle[TOP_FREE_END] == 0 || same_cycle[TOP_FREE_FIX] == 0
        || same_cycle[TOP_RETX_START] == 0 || pipe_moves[1] == 0 || pipe_moves[2] == 0 || appended_moves == 0
        || emptied_enqueue[0] == 0 || emptied_enqueue[1] == 0 || head_waits == 0 || notes == 0
        || head_pairs == 0 || head_hold_forwards == 0 || head_passes == 0 || head_held_forwards == 0
        || head_slot_pairs == 0 || head_evicts == 0 || head_idle_evicts == 0 || head_gathers == 0
        || head_overwrites == 0 || head_replaces == 0 || head_slots_full == 0) begin
      $display("ERROR a case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("TABLE PASS");
    end else begin
      $display("TABLE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
