// Relink engine testbench with behavioural table and crossbar models
module tb_relink;
  import rbm_pkg::*;

  localparam int NUM_ENTRIES = 2048;
  localparam int MAX_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [NUM_PLANES-1:0] plane_down_sync = '0;
  logic [NUM_PLANES-1:0] relink_down;
  logic relink_active;
  logic [31:0] relink_cycles;

  logic relink_tbl_valid;
  logic relink_tbl_ready;
  table_req_t relink_tbl_req;
  logic relink_tbl_rsp_valid;
  table_rsp_t relink_tbl_rsp;

  logic req_valid;
  logic req_desc_en;
  logic req_desc_we;
  ptr_t req_desc_ptr;
  logic [DESC_W-1:0] req_desc_wdata;
  logic req_link_en;
  logic req_link_we;
  ptr_t req_link_ptr;
  logic [LINK_W-1:0] req_link_wdata;
  logic req_gnt;
  logic rsp_valid;
  logic [DESC_W-1:0] rsp_desc_rdata;
  logic [LINK_W-1:0] rsp_link_rdata;

  rbm_relink dut (.*);

  // Test settings
  int ready_percent = 100;
  int grant_percent = 100;
  int enqueue_percent = 0;
  int walk_percent = 0;
  int empty_percent = 0;
  int side_percent = 0;
  int errors = 0;
  int cycle = 0;

  // Memories and flow tables
  logic [PSN_W-1:0] desc_psn [NUM_ENTRIES];
  logic [LINK_W-1:0] link_word [NUM_ENTRIES];
  logic [LINK_W-1:0] link_true [NUM_ENTRIES];
  int post_delay = 0;

  // Enqueue writes posted late, as the enqueue unit's post queue may hold them
  typedef struct {
    int due;
    logic is_link;
    ptr_t entry;
    logic [LINK_W-1:0] link;
    logic [PSN_W-1:0] psn;
  } post_t;
  post_t posts [$];
  int entry_flow [NUM_ENTRIES];
  logic [FIELD_W-1:0] head_field [NUM_FLOWS][NUM_PLANES];
  logic [FIELD_W-1:0] tail_field [NUM_FLOWS][NUM_PLANES];
  logic walk_busy [NUM_FLOWS];
  logic merge_busy [NUM_FLOWS];
  logic merge_wait [NUM_FLOWS];
  int walk_left [NUM_FLOWS];
  logic [PSN_W-1:0] next_psn [NUM_FLOWS];
  int free_pool [$];

  // Counters
  int refusals = 0;
  int splices = 0;
  int empty_merges = 0;
  int side_enqueues = 0;
  int emptied = 0;
  int relink_grants = 0;
  int lost_grants = 0;

  // Link word of an entry that has a successor
  function automatic logic [LINK_W-1:0] list_link(input ptr_t next, input logic [PSN_W-1:0] psn);
    logic [LINK_W-1:0] word;
    word = '0;
    word[LINK_PTR_LSB +: PTR_W] = next;
    word[LINK_PSN_LSB +: LINK_PSN_W] = psn[LINK_PSN_W-1:0];
    word[LINK_LIST_BIT] = 1'b1;
    return word;
  endfunction

  function automatic int entry_index(input ptr_t ptr);
    return int'(ptr);
  endfunction

  function automatic ptr_t take_entry();
    int pick;
    ptr_t ptr;
    pick = $urandom_range(free_pool.size() - 1);
    ptr = ptr_t'(free_pool[pick]);
    free_pool.delete(pick);
    return ptr;
  endfunction

  task automatic clear_state();
    free_pool.delete();
    for (int entry = 0; entry < NUM_ENTRIES; entry++) begin
      desc_psn[entry] = PSN_W'($urandom);
      // Entries leave the allocator with the list bit clear
      link_word[entry] = LINK_W'($urandom);
      link_word[entry][LINK_LIST_BIT] = 1'b0;
      link_true[entry] = link_word[entry];
      entry_flow[entry] = -1;
      free_pool.push_back(entry);
    end
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        head_field[flow][plane] = '0;
        tail_field[flow][plane] = '0;
      end
      walk_busy[flow] = 1'b0;
      merge_busy[flow] = 1'b0;
      merge_wait[flow] = 1'b0;
      walk_left[flow] = 0;
      next_psn[flow] = '0;
    end
  endtask

  // Table enqueue, with the link write made at once
  task automatic enqueue(input int flow, input int plane, input logic [PSN_W-1:0] psn);
    ptr_t entry;
    int due;
    entry = take_entry();
    entry_flow[entry] = flow;
    due = cycle + ((post_delay > 0) ? $urandom_range(1, post_delay) : 0);
    posts.push_back('{due, 1'b0, entry, '0, psn});
    if (tail_field[flow][plane][TAIL_VALID_BIT]) begin
      link_true[tail_field[flow][plane][PTR_W-1:0]] = list_link(entry, psn);
      posts.push_back('{due, 1'b1, tail_field[flow][plane][PTR_W-1:0], list_link(entry, psn), '0});
    end else begin
      head_field[flow][plane] = {psn[3:0], entry};
    end
    tail_field[flow][plane] = FIELD_W'({1'b1, entry});
  endtask

  // Free a whole list, as an ACK walk would, with a zero link word written
  // to each entry whose word has the list bit
  task automatic free_list(input int flow, input int plane);
    ptr_t entry;
    ptr_t following;
    int steps;
    if (!tail_field[flow][plane][TAIL_VALID_BIT]) begin
      return;
    end
    entry = head_field[flow][plane][PTR_W-1:0];
    steps = 0;
    forever begin
      entry_flow[entry] = -1;
      free_pool.push_back(entry_index(entry));
      for (int index = posts.size() - 1; index >= 0; index--) begin
        if (posts[index].entry == entry) begin
          posts.delete(index);
        end
      end
      following = link_true[entry][PTR_W-1:0];
      if (link_true[entry][LINK_LIST_BIT]) begin
        link_true[entry] = '0;
        link_word[entry] = '0;
      end
      if (entry == tail_field[flow][plane][PTR_W-1:0] || steps > NUM_ENTRIES) begin
        break;
      end
      entry = following;
      steps++;
    end
    tail_field[flow][plane] = '0;
  endtask

  function automatic table_rsp_t rows(input int flow);
    table_rsp_t rsp;
    rsp = '0;
    rsp.flow = FLOW_W'(flow);
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      rsp.head_row[FIELD_W*plane +: FIELD_W] = head_field[flow][plane];
      rsp.tail_row[FIELD_W*plane +: FIELD_W] = tail_field[flow][plane];
    end
    rsp.walk_busy = walk_busy[flow];
    rsp.merge_busy = merge_busy[flow];
    rsp.merge_wait = merge_wait[flow];
    return rsp;
  endfunction

  // Table operation of the relink port
  function automatic table_rsp_t table_op(input table_req_t req);
    table_rsp_t rsp;
    int flow;
    int source;
    int target;
    flow = int'(req.flow);
    source = int'(req.plane);
    target = int'(req.target);
    rsp = rows(flow);
    rsp.op = req.op;
    case (req.op)
      TOP_RL_PROBE: begin
        if (req.plane != dut.source) begin
          $error("probe of plane %0d, relinking %0d", req.plane, dut.source);
          errors++;
        end
      end
      TOP_RL_START: begin
        if (merge_busy[flow]) begin
          $error("second start of flow %0d", flow);
          errors++;
        end
        if (relink_down[target] || target == source) begin
          $error("flow %0d merges onto down plane %0d", flow, target);
          errors++;
        end
        if (walk_busy[flow]) begin
          rsp.refused = 1'b1;
          merge_wait[flow] = 1'b1;
          refusals++;
        end else begin
          merge_busy[flow] = 1'b1;
          merge_wait[flow] = 1'b0;
          tail_field[flow][source] = '0;
          tail_field[flow][target] = '0;
        end
      end
      TOP_RL_END: begin
        if (!merge_busy[flow] || !req.head_mask[target] || !req.last_mask[target]) begin
          $error("bad end for flow %0d", flow);
          errors++;
        end
        if (!tail_field[flow][target][TAIL_VALID_BIT]) begin
          head_field[flow][target] = req.heads[FIELD_W*target +: FIELD_W];
          tail_field[flow][target] = FIELD_W'({1'b1, req.last_entries[PTR_W*target +: PTR_W]});
          merge_busy[flow] = 1'b0;
        end else begin
          rsp.splice = 1'b1;
          splices++;
        end
      end
      TOP_RL_SPLICE: begin
        if (!merge_busy[flow]) begin
          $error("splice without merge on flow %0d", flow);
          errors++;
        end
        if (req.head_mask[target]) begin
          head_field[flow][target] = req.heads[FIELD_W*target +: FIELD_W];
        end else begin
          empty_merges++;
        end
        merge_busy[flow] = 1'b0;
      end
      default: begin
        $error("operation %0d on the relink port", req.op);
        errors++;
      end
    endcase
    return rsp;
  endfunction

  // Cycle of the last list written, for RELINK_CYCLES
  int written_cycle = 0;
  int down_cycle [NUM_PLANES] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (relink_tbl_rsp_valid
        && ((relink_tbl_rsp.op == TOP_RL_END && !relink_tbl_rsp.splice) || relink_tbl_rsp.op == TOP_RL_SPLICE)) begin
      written_cycle <= cycle;
    end
  end

  // Table port: answer two cycles after the operation is taken
  logic ready_random = 1'b1;
  logic answer_valid = 1'b0;
  table_rsp_t answer = '0;

  assign relink_tbl_ready = ready_random;

  always @(posedge clk) begin
    table_rsp_t now;
    ready_random <= $urandom_range(99) < ready_percent;
    relink_tbl_rsp_valid <= answer_valid;
    relink_tbl_rsp <= answer;
    answer_valid <= 1'b0;
    if (!rst && relink_tbl_valid && relink_tbl_ready) begin
      now = table_op(relink_tbl_req);
      answer_valid <= 1'b1;
      answer <= now;
      // A free may empty the lists between probe and start
      if (relink_tbl_req.op == TOP_RL_PROBE && now.tail_row[FIELD_W*dut.source + TAIL_VALID_BIT]
          && $urandom_range(99) < empty_percent) begin
        free_list(int'(relink_tbl_req.flow), int'(dut.source));
        if ($urandom_range(1) == 0) begin
          free_list(int'(relink_tbl_req.flow),
                    int'(target_plane(relink_tbl_req.flow, relink_down, dut.source)));
        end
        emptied++;
      end
    end
  end

  // Crossbar port
  logic grant_random = 1'b1;

  assign req_gnt = req_valid && grant_random;

  always @(posedge clk) begin
    grant_random <= $urandom_range(99) < grant_percent;
    rsp_valid <= 1'b0;
    rsp_desc_rdata <= {$urandom, $urandom};
    rsp_link_rdata <= $urandom;
    if (!rst && req_valid) begin
      if (req_gnt) begin
        relink_grants++;
        if (req_desc_we) begin
          $error("relink wrote a descriptor");
          errors++;
        end
        if (req_link_en && req_link_we) begin
          if (entry_flow[req_link_ptr] < 0 || !merge_busy[entry_flow[req_link_ptr]]) begin
            $error("link write to entry %0h outside a merge", req_link_ptr);
            errors++;
          end
          if (req_link_wdata[LINK_W-1:LINK_PSN_LSB + LINK_PSN_W] != 4'b0100) begin
            $error("relink link word %h to entry %0h without the list bit alone in bits 31:28",
                   req_link_wdata, req_link_ptr);
            errors++;
          end
          link_word[req_link_ptr] <= req_link_wdata;
          link_true[req_link_ptr] <= req_link_wdata;
        end else begin
          rsp_valid <= 1'b1;
          if (req_desc_en) begin
            rsp_desc_rdata <= {$urandom, 8'h0, desc_psn[req_desc_ptr]};
          end
          if (req_link_en) begin
            rsp_link_rdata <= link_word[req_link_ptr];
          end
        end
      end else begin
        lost_grants++;
      end
    end
  end

  // Traffic: enqueues at the given rate and walks that hold flows busy
  task automatic land_posts(input int now);
    int index;
    index = 0;
    while (index < posts.size()) begin
      if (posts[index].due <= now) begin
        if (posts[index].is_link) begin
          link_word[posts[index].entry] = posts[index].link;
        end else begin
          desc_psn[posts[index].entry] = posts[index].psn;
        end
        posts.delete(index);
      end else begin
        index++;
      end
    end
  endtask

  always @(posedge clk) begin
    int flow;
    int plane;
    cycle <= cycle + 1;
    land_posts(cycle);
    if (!rst) begin
      if ($urandom_range(999) < enqueue_percent * 10 && relink_down != '1 && free_pool.size() > 64) begin
        flow = $urandom_range(NUM_FLOWS - 1);
        plane = int'(target_plane(FLOW_W'(flow), relink_down, PLANE_W'($urandom_range(3))));
        if (merge_busy[flow] && plane == int'(target_plane(FLOW_W'(flow), relink_down, dut.source))) begin
          side_enqueues++;
        end
        enqueue(flow, plane, next_psn[flow]);
        next_psn[flow] = next_psn[flow] + 1'b1;
      end
      if ($urandom_range(99) < side_percent && free_pool.size() > 64) begin
        flow = $urandom_range(NUM_FLOWS - 1);
        for (int index = 0; index < NUM_FLOWS; index++) begin
          if (merge_busy[(flow + index) % NUM_FLOWS]) begin
            flow = (flow + index) % NUM_FLOWS;
            plane = int'(target_plane(FLOW_W'(flow), relink_down, dut.source));
            side_enqueues++;
            enqueue(flow, plane, next_psn[flow]);
            next_psn[flow] = next_psn[flow] + 1'b1;
            break;
          end
        end
      end
      for (int index = 0; index < NUM_FLOWS; index++) begin
        if (walk_left[index] > 0) begin
          walk_left[index] = walk_left[index] - 1;
          if (walk_left[index] == 0) begin
            walk_busy[index] = 1'b0;
          end
        end
      end
      if ($urandom_range(999) < walk_percent * 10) begin
        flow = $urandom_range(NUM_FLOWS - 1);
        if (!walk_busy[flow] && !merge_busy[flow] && !merge_wait[flow]) begin
          walk_busy[flow] = 1'b1;
          walk_left[flow] = $urandom_range(3, 60);
        end
      end
    end
  end

  // List building: each flow gets PSNs from a random base, each on a plane
  // drawn with the given weights
  task automatic build_flow(input int flow, input int count, input int weight [NUM_PLANES],
                            input logic [PSN_W-1:0] base);
    int total;
    int draw;
    int plane;
    total = 0;
    for (int index = 0; index < NUM_PLANES; index++) begin
      total += weight[index];
    end
    for (int index = 0; index < count; index++) begin
      draw = $urandom_range(total - 1);
      plane = 0;
      while (draw >= weight[plane]) begin
        draw -= weight[plane];
        plane++;
      end
      enqueue(flow, plane, base + PSN_W'(index));
    end
    next_psn[flow] = base + PSN_W'(count);
  endtask

  // Exact counts a plane, shuffled into PSN order
  task automatic build_counts(input int flow, input int counts [NUM_PLANES], input logic [PSN_W-1:0] base);
    int order [$];
    int swap;
    int other;
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      for (int index = 0; index < counts[plane]; index++) begin
        order.push_back(plane);
      end
    end
    for (int index = order.size() - 1; index > 0; index--) begin
      other = $urandom_range(index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    foreach (order[index]) begin
      enqueue(flow, order[index], base + PSN_W'(index));
    end
    next_psn[flow] = base + PSN_W'(order.size());
  endtask

  // Source before target, after it, or alternating, with PSN bases that
  // cross the 16-bit and 24-bit wrap
  task automatic build_pattern(input int flow, input int source, input int target, input int kind);
    logic [PSN_W-1:0] base;
    int count;
    case ($urandom_range(3))
      0: base = 24'hFFFFF8;
      1: base = 24'h00FFFA;
      2: base = 24'h7FFFFC;
      default: base = PSN_W'($urandom);
    endcase
    count = $urandom_range(1, 12);
    for (int index = 0; index < count; index++) begin
      case (kind)
        0: enqueue(flow, (index < count / 2) ? source : target, base + PSN_W'(index));
        1: enqueue(flow, (index < count / 2) ? target : source, base + PSN_W'(index));
        2: enqueue(flow, (index % 2 == 0) ? source : target, base + PSN_W'(index));
        3: enqueue(flow, source, base + PSN_W'(index));
        default: enqueue(flow, (index == 0) ? target : source, base + PSN_W'(index));
      endcase
    end
    next_psn[flow] = base + PSN_W'(count);
  endtask

  // Walk every list and check order, link PSN bits and ownership
  task automatic check_lists(input string name, input logic [NUM_PLANES-1:0] empty_planes);
    int seen [NUM_ENTRIES];
    ptr_t entry;
    ptr_t following;
    int steps;
    int live;
    int listed;
    for (int index = 0; index < NUM_ENTRIES; index++) begin
      seen[index] = 0;
    end
    listed = 0;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      if (merge_busy[flow]) begin
        $error("%s: flow %0d still merging", name, flow);
        errors++;
      end
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        if (!tail_field[flow][plane][TAIL_VALID_BIT]) begin
          continue;
        end
        if (empty_planes[plane]) begin
          $error("%s: flow %0d has a list on down plane %0d", name, flow, plane);
          errors++;
        end
        entry = head_field[flow][plane][PTR_W-1:0];
        if (head_field[flow][plane][FIELD_W-1:PTR_W] != desc_psn[entry][3:0]) begin
          $error("%s: flow %0d plane %0d head PSN bits wrong", name, flow, plane);
          errors++;
        end
        steps = 0;
        forever begin
          seen[entry]++;
          listed++;
          if (entry_flow[entry] != flow) begin
            $error("%s: entry %0h of flow %0d found on flow %0d plane %0d", name, entry,
                   entry_flow[entry], flow, plane);
            errors++;
          end
          // The list bit marks every entry but the tail
          if (link_word[entry][LINK_LIST_BIT] != (entry != tail_field[flow][plane][PTR_W-1:0])) begin
            $error("%s: flow %0d plane %0d entry %0h link word %h, list bit wrong", name, flow, plane,
                   entry, link_word[entry]);
            errors++;
          end
          if (entry == tail_field[flow][plane][PTR_W-1:0]) begin
            break;
          end
          if (steps > NUM_ENTRIES) begin
            $error("%s: flow %0d plane %0d does not reach its tail", name, flow, plane);
            errors++;
            break;
          end
          following = link_word[entry][PTR_W-1:0];
          if (link_word[entry][LINK_PSN_LSB +: LINK_PSN_W] != desc_psn[following][15:0]) begin
            $error("%s: link PSN bits of entry %0h wrong", name, entry);
            errors++;
          end
          if (!psn_after(desc_psn[following], desc_psn[entry])) begin
            $error("%s: flow %0d plane %0d out of order at PSN %0h then %0h", name, flow, plane,
                   desc_psn[entry], desc_psn[following]);
            errors++;
          end
          entry = following;
          steps++;
        end
      end
    end
    live = 0;
    for (int index = 0; index < NUM_ENTRIES; index++) begin
      if (entry_flow[index] >= 0) begin
        live++;
        if (seen[index] != 1) begin
          $error("%s: entry %0h of flow %0d seen %0d times", name, index, entry_flow[index],
                 seen[index]);
          errors++;
        end
      end else if (seen[index] != 0) begin
        $error("%s: free entry %0h is on a list", name, index);
        errors++;
      end
    end
    $display("%s: %0d entries on lists, %0d live", name, listed, live);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_dut();
    rst = 1'b1;
    plane_down_sync = '0;
    wait_cycles(12);
    clear_state();
    rst = 1'b0;
    wait_cycles(2);
  endtask

  // Wait until the engine is idle with the given planes taken down, and
  // check RELINK_CYCLES against the plane's first cycle down
  task automatic wait_relink(input string name, input logic [NUM_PLANES-1:0] expected,
                             output int cycles);
    int start;
    start = cycle;
    wait_cycles(3);
    while (relink_active || relink_down != expected) begin
      @(posedge clk);
      if (cycle - start > MAX_CYCLES) begin
        $error("%s: relink does not end", name);
        errors++;
        break;
      end
    end
    wait_cycles(2);
    cycles = int'(relink_cycles);
    if (cycles != written_cycle - down_cycle[dut.source]) begin
      $error("%s: RELINK_CYCLES %0d, expected %0d", name, cycles,
             written_cycle - down_cycle[dut.source]);
      errors++;
    end
  endtask

  // Change the synchronized plane status in the next cycle
  task automatic set_planes(input logic [NUM_PLANES-1:0] planes);
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (planes[plane] && !plane_down_sync[plane]) begin
        down_cycle[plane] = cycle;
      end
    end
    plane_down_sync = planes;
  endtask

  int weights [NUM_PLANES];
  int counts [NUM_PLANES];
  int measured;

  initial begin
    clear_state();

    // Merge orders: one case a flow, plane 1 goes down
    reset_dut();
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      build_pattern(flow, 1, int'(target_plane(FLOW_W'(flow), 4'b0010, 2'd1)), flow % 5);
    end
    set_planes(4'b0010);
    wait_relink("orders", 4'b0010, measured);
    check_lists("orders", 4'b0010);
    $display("orders: relink_cycles %0d", measured);

    // Random lists on every plane with empty targets, refusals, side chains
    // and lists emptied before their start
    reset_dut();
    ready_percent = 70;
    grant_percent = 80;
    enqueue_percent = 35;
    post_delay = 10;
    walk_percent = 30;
    empty_percent = 10;
    for (int flow = 0; flow < NUM_FLOWS; flow++) begin
      for (int plane = 0; plane < NUM_PLANES; plane++) begin
        weights[plane] = $urandom_range(4);
      end
      if (weights[0] + weights[1] + weights[2] + weights[3] != 0) begin
        build_flow(flow, $urandom_range(0, 6), weights, PSN_W'($urandom));
      end
    end
    wait_cycles(20);
    set_planes(4'b0100);
    wait_relink("traffic", 4'b0100, measured);
    enqueue_percent = 0;
    wait_cycles(12);
    check_lists("traffic", 4'b0100);
    $display("traffic: relink_cycles %0d, %0d refusals, %0d splices, %0d side enqueues, %0d emptied, %0d empty merges",
             measured, refusals, splices, side_enqueues, emptied, empty_merges);

    // Second plane down during the relink, then plane 2 returns
    wait_cycles(10);
    enqueue_percent = 35;
    set_planes(4'b0100);
    wait_cycles(10);
    for (int flow = 0; flow < 64; flow++) begin
      counts = '{4, 4, 0, 4};
      build_counts(flow + 64, counts, next_psn[flow + 64]);
    end
    set_planes(4'b1100);
    wait_cycles(50);
    set_planes(4'b1101);
    wait_relink("two planes", 4'b1101, measured);
    enqueue_percent = 0;
    wait_cycles(12);
    if (relink_down != 4'b1101) begin
      $error("two planes: relink_down %b", relink_down);
      errors++;
    end
    check_lists("two planes", 4'b1101);
    set_planes(4'b1001);
    wait_cycles(10);
    if (relink_down != 4'b1001) begin
      $error("plane 2 return: relink_down %b", relink_down);
      errors++;
    end

    // Every plane down: nothing is relinked until plane 3 returns
    reset_dut();
    for (int flow = 0; flow < 32; flow++) begin
      counts = '{3, 3, 3, 3};
      build_counts(flow, counts, PSN_W'($urandom));
    end
    set_planes(4'b1111);
    wait_cycles(300);
    if (relink_active || relink_down != '0) begin
      $error("all down: relink started, relink_down %b", relink_down);
      errors++;
    end
    set_planes(4'b0111);
    wait_relink("all down", 4'b0111, measured);
    if (relink_down != 4'b0111) begin
      $error("all down: relink_down %b", relink_down);
      errors++;
    end
    check_lists("all down", 4'b0111);

    // Side chains: enqueues aimed at the flows under merge
    reset_dut();
    ready_percent = 80;
    grant_percent = 80;
    side_percent = 30;
    walk_percent = 10;
    splices = 0;
    side_enqueues = 0;
    for (int flow = 0; flow < 48; flow++) begin
      counts = '{0, 2, 10, 2};
      build_counts(flow * 5, counts, PSN_W'($urandom));
    end
    wait_cycles(20);
    set_planes(4'b0100);
    wait_relink("side chains", 4'b0100, measured);
    side_percent = 0;
    wait_cycles(12);
    check_lists("side chains", 4'b0100);
    $display("side chains: relink_cycles %0d, %0d splices, %0d side enqueues", measured, splices,
             side_enqueues);
    if (splices < 10) begin
      $error("side chains: only %0d splices", splices);
      errors++;
    end

    // Workload: 64 flows with 16 entries on the failed plane and 4 on each
    // other, enqueues at 0.35 a cycle and a tenth of grants lost
    reset_dut();
    ready_percent = 90;
    grant_percent = 90;
    enqueue_percent = 35;
    walk_percent = 35;
    empty_percent = 0;
    for (int flow = 0; flow < 64; flow++) begin
      counts = '{4, 16, 4, 4};
      build_counts(flow * 4, counts, PSN_W'($urandom));
    end
    wait_cycles(20);
    set_planes(4'b0010);
    wait_relink("workload", 4'b0010, measured);
    enqueue_percent = 0;
    wait_cycles(12);
    check_lists("workload", 4'b0010);
    $display("workload: relink_cycles %0d, %0d grants, %0d lost, %0d refusals, %0d splices",
             measured, relink_grants, lost_grants, refusals, splices);
    if (measured > 8192) begin
      $error("workload: relink took %0d cycles", measured);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
