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
    .retx_done_flow(retx_done_flow)
  );

  // Model state
  logic [63:0] model_head [256];
  logic [63:0] model_tail [256];
  logic [31:0] model_half [256];
  logic [2:0] model_busy [256];
  logic [2:0] model_hold [256];
  table_rsp_t expected [4][$];
  int errors = 0;
  int answers = 0;
  int enq_wait = 0;
  int forwards [4];

  // Operations that read or may write the PSN macro
  function automatic logic psn_reader(table_req_t r);
    return r.op inside {TOP_FREE_START, TOP_REG_READ, TOP_RL_END, TOP_RL_SPLICE};
  endfunction

  function automatic logic psn_writer(table_req_t r);
    return r.op inside {TOP_ENQ, TOP_RL_START, TOP_RL_END, TOP_RL_SPLICE} || (r.op == TOP_FREE_END && r.psn_we);
  endfunction

  function automatic table_rsp_t model_apply(table_req_t r);
    table_rsp_t a;
    logic [63:0] h;
    logic [63:0] t;
    logic [31:0] p;
    logic walk;
    logic merge;
    logic waiting;
    logic busy;
    logic free_wait;
    logic retx_wait;
    logic free_first;
    logic turn;
    logic [15:0] tf;
    logic [3:0] tv;
    h = model_head[r.flow];
    t = model_tail[r.flow];
    p = model_half[r.flow];
    {walk, merge, waiting} = model_busy[r.flow];
    {free_wait, retx_wait, free_first} = model_hold[r.flow];
    busy = walk || merge || waiting;
    for (int q = 0; q < 4; q++) begin
      tv[q] = t[16*q+12];
    end
    tf = t[16*r.plane +: 16];
    a = '0;
    a.op = r.op;
    a.flow = r.flow;
    a.head_row = h;
    a.tail_row = t;
    if (psn_reader(r)) begin
      a.rec_psn = p[23:0];
      a.failover = p[31:24];
    end
    a.walk_busy = walk;
    a.merge_busy = merge;
    a.merge_wait = waiting;
    case (r.op)
      TOP_ENQ: begin
        a.linked = tf[12];
        a.old_tail = tf[11:0];
        if (!tf[12]) begin
          h[16*r.plane +: 16] = {r.psn[3:0], r.entry};
        end
        t[16*r.plane +: 16] = {3'b0, 1'b1, r.entry};
        if (tv == 0 && !merge) begin
          p[23:0] = r.psn - 1;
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
        end
      end
      TOP_FREE_END: begin
        for (int q = 0; q < 4; q++) begin
          if (r.head_mask[q]) begin
            h[16*q +: 16] = r.heads[16*q +: 16];
          end
          if (r.last_mask[q]) begin
            if (tv[q] && t[16*q +: 12] == r.last_entries[12*q +: 12]) begin
              t[16*q +: 16] = '0;
            end else begin
              a.moved_mask[q] = 1'b1;
            end
          end
        end
        if (r.psn_we) begin
          p[23:0] = r.psn;
        end
        if (a.moved_mask == 0) begin
          walk = 1'b0;
        end
      end
      TOP_FREE_FIX: begin
        for (int q = 0; q < 4; q++) begin
          if (r.head_mask[q]) begin
            h[16*q +: 16] = r.heads[16*q +: 16];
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
          p[31:24] = 8'h10 | (8'd1 << r.plane);
        end
      end
      TOP_RL_END: begin
        if (t[16*r.target+12]) begin
          a.splice = 1'b1;
        end else begin
          if (r.head_mask[r.target]) begin
            h[16*r.target +: 16] = r.heads[16*r.target +: 16];
          end
          if (r.last_mask[r.target]) begin
            t[16*r.target +: 16] = {4'b0001, r.last_entries[12*r.target +: 12]};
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
    model_half[r.flow] = p;
    model_busy[r.flow] = {walk, merge, waiting};
    model_hold[r.flow] = {free_wait, retx_wait, free_first};
    return a;
  endfunction

  // Stimulus: a few flows on each lane, with 12 and 13 sharing a PSN row, so
  // that same-flow operations meet at every distance in both lanes
  int flows [6] = '{12, 13, 200, 77, 12, 13};
  int gap_limit = 3;
  logic running = 1'b1;
  logic write_heavy = 1'b0;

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
      if ($urandom_range(0, 2) != 0) begin
        r.last_entries[12*q +: 12] = model_tail[r.flow][16*q +: 12];
      end else begin
        r.last_entries[12*q +: 12] = 12'($urandom);
      end
    end
    r.done = 1'($urandom);
    r.queued = 1'($urandom);
    pick = $urandom_range(0, 9);
    case (port)
      0: r.op = (pick < 9) ? TOP_ENQ : TOP_REG_READ;
      1: r.op = (pick < 4) ? TOP_FREE_START : (pick < 8) ? TOP_FREE_END : TOP_FREE_FIX;
      2: r.op = (pick < 7) ? TOP_RETX_START : TOP_REG_READ;
      default: r.op = (pick < 2) ? TOP_RL_PROBE : (pick < 5) ? TOP_RL_START : (pick < 8) ? TOP_RL_END : TOP_RL_SPLICE;
    endcase

    // Writers that always write, and frees that empty lists, so that the
    // hold register fills
    if (write_heavy) begin
      case (port)
        1: begin
          r.op = TOP_FREE_END;
          r.psn_we = 1'b1;
          r.last_mask = 4'hF;
          for (int q = 0; q < 4; q++) begin
            r.last_entries[12*q +: 12] = model_tail[r.flow][16*q +: 12];
          end
        end
        3: r.op = (pick < 5) ? TOP_RL_SPLICE : TOP_RL_START;
        default: begin
        end
      endcase
    end
    return r;
  endfunction

  // Drive, take and check
  int issued = 0;
  int cycles = 0;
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
  logic enq_lost = 1'b0;
  int urgent = 0;
  int both_held [2];

  always @(posedge clk) begin
    if (!rst && table_ready) begin
      int taken;
      int readers;
      int writers;
      logic [1:0] lanes;
      logic [7:0] taken_flow [$];
      cycles++;
      taken_flow.delete();

      // Check answers
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p]) begin
          answers++;
          if (expected[p].size() == 0) begin
            $display("ERROR port %0d: answer with nothing expected", p);
            errors++;
          end else if (rsp[p] !== expected[p][0]) begin
            $display("ERROR port %0d op %0d flow %0d: got %h expected %h", p, rsp[p].op, rsp[p].flow, rsp[p], expected[p][0]);
            errors++;
            void'(expected[p].pop_front());
          end else begin
            void'(expected[p].pop_front());
          end
        end
      end

      // Model: retransmit ends of this cycle, then the operations taken
      if (retx_done_valid) begin
        model_busy[retx_done_flow][2] = 1'b0;
      end
      taken = 0;
      readers = 0;
      writers = 0;
      lanes = '0;
      for (int p = 0; p < 4; p++) begin
        if (valid[p] && ready[p]) begin
          taken++;
          readers += int'(psn_reader(req[p]));
          writers += int'(psn_writer(req[p]));
          if (lanes[req[p].flow[0]]) begin
            $display("ERROR two operations taken in lane %0d", req[p].flow[0]);
            errors++;
          end
          lanes[req[p].flow[0]] = 1'b1;
          taken_flow.push_back(req[p].flow);
          for (int d = 1; d <= 3; d++) begin
            if (cycles - last_take[req[p].flow] == d) begin
              forwards[d]++;
            end
          end
          last_take[req[p].flow] = cycles;
          expected[p].push_back(model_apply(req[p]));
          issued++;
        end
      end
      if (readers > 1) begin
        $display("ERROR %0d PSN readers taken in one cycle", readers);
        errors++;
      end
      if (writers > 1) begin
        writer_pairs++;
      end
      if (taken == 2) begin
        pairs++;
        psn_pairs += int'(readers == 1 && writers == 1);
        row_pairs += int'(taken_flow[0][7:1] == taken_flow[1][7:1]);
      end
      if (int'(dut.hold_valid) + $countones(dut.lane_psn_write) > 2) begin
        $display("ERROR PSN write lost: hold register and both lanes write");
        errors++;
      end
      held += int'(dut.hold_valid);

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
      held_forwards += int'(dut.g_lane[0].s2_valid && dut.g_lane[0].s2_hit_held && (dut.held_psn_we || dut.held_failover_we));
      held_forwards += int'(dut.g_lane[1].s2_valid && dut.g_lane[1].s2_hit_held && (dut.held_psn_we || dut.held_failover_we));

      // A request left waiting although its lane was free lost to the PSN rule
      for (int p = 0; p < 4; p++) begin
        if (valid[p] && !ready[p] && !lanes[req[p].flow[0]]) begin
          psn_blocked++;
        end
      end

      // Enqueue waits at most one cycle, and no requester waits long
      if (valid[0] && !ready[0] && enq_lost) begin
        $display("ERROR enqueue waited two cycles");
        errors++;
      end
      enq_lost = valid[0] && !ready[0];
      urgent += int'(dut.lead_urgent);
      for (int p = 0; p < 4; p++) begin
        if (valid[p] && !ready[p]) begin
          wait_cycles[p]++;
          enq_wait += int'(p == 0);
          if (wait_cycles[p] > longest_wait) begin
            longest_wait = wait_cycles[p];
          end
        end else begin
          wait_cycles[p] = 0;
        end
      end

      // New requests after a taken one, with random bubbles
      for (int p = 0; p < 4; p++) begin
        if (!valid[p] || ready[p]) begin
          valid[p] <= running && ($urandom_range(0, gap_limit) == 0);
          req[p] <= random_req(p);
        end
      end
      retx_done_valid <= ($urandom_range(0, 5) == 0);
      retx_done_flow <= 8'(flows[$urandom_range(0, 5)]);
    end
  end

  initial begin
    valid = '0;
    retx_done_valid = 1'b0;
    retx_done_flow = '0;
    for (int p = 0; p < 4; p++) begin
      req[p] = '0;
    end
    for (int f = 0; f < 256; f++) begin
      last_take[f] = -100;
      model_head[f] = '0;
      model_tail[f] = '0;
      model_half[f] = '0;
      model_busy[f] = '0;
      model_hold[f] = '0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (table_ready);
    repeat (20000) @(posedge clk);
    gap_limit = 0;
    repeat (20000) @(posedge clk);
    gap_limit = 6;
    repeat (20000) @(posedge clk);
    gap_limit = 0;
    write_heavy = 1'b1;
    repeat (20000) @(posedge clk);
    running = 1'b0;
    repeat (20) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (expected[p].size() != 0) begin
        $display("ERROR port %0d: %0d answers missing", p, expected[p].size());
        errors++;
      end
    end
    $display("issued %0d answered %0d in %0d cycles, %0d cycles with two, %0d of them a PSN reader and writer, %0d on one PSN row",
             issued, answers, cycles, pairs, psn_pairs, row_pairs);
    $display("same-flow at distance 1/2/3: %0d %0d %0d, PSN port refusals %0d, longest wait %0d",
             forwards[1], forwards[2], forwards[3], psn_blocked, longest_wait);
    $display("two PSN writers taken in %0d cycles, a write held in %0d, forwarded from the hold register %0d times, leader ahead of the enqueue %0d times",
             writer_pairs, held, held_forwards, urgent);
    $display("both walk kinds held in %0d cycles with retransmit first, %0d with free first", both_held[0], both_held[1]);
    // A leader is taken at the latest in its first cycle after
    // LEAD_PATIENCE losses, and at most two leaders go ahead of a request
    if (longest_wait > 3 * (dut.LEAD_PATIENCE + 1)) begin
      $display("ERROR a requester waited %0d cycles", longest_wait);
      errors++;
    end
    if (both_held[0] == 0 || both_held[1] == 0 || urgent == 0 || psn_pairs == 0 || row_pairs == 0 || psn_blocked == 0 || writer_pairs == 0 || held_forwards == 0 || forwards[1] == 0 || forwards[2] == 0 || forwards[3] == 0) begin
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
