// Relink engine
//
// When a synchronized plane goes down and the engine is idle, we latch it
// into relink_down, probe every flow's head and tail rows in turn, and queue
// each flow that has a list on the down plane. Several merge slots
// (rbm_relink_slot) then merge those lists into their target lists, sharing
// one table port and one crossbar port, so that a slot waiting on a pointer
// hop leaves the ports to the others. RELINK_CYCLES is taken when the last
// slot has written its list.
module rbm_relink
  import rbm_pkg::*;
#(
  parameter int NUM_SLOTS = 4,
  parameter int SETTLE_CYCLES = 8,
  parameter int LINK_GUARD = 12
) (
  input  logic clk,
  input  logic rst,

  // Plane status
  input  logic [NUM_PLANES-1:0] plane_down_sync,
  output logic [NUM_PLANES-1:0] relink_down,
  output logic relink_active,
  output logic [31:0] relink_cycles,

  // Table port
  output logic relink_tbl_valid,
  input  logic relink_tbl_ready,
  output table_req_t relink_tbl_req,
  input  logic relink_tbl_rsp_valid,
  input  table_rsp_t relink_tbl_rsp,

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
  // Only the low PSN bits of a descriptor are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0] rsp_desc_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINK_W-1:0] rsp_link_rdata
);

  localparam int OWNER_W = $clog2(NUM_SLOTS + 1);
  localparam int SLOT_W = $clog2(NUM_SLOTS);
  localparam logic [OWNER_W-1:0] PROBE_OWNER = OWNER_W'(NUM_SLOTS);
  localparam int QUEUE_DEPTH = 4;
  localparam int ANSWER_DEPTH = 4;
  localparam int LINK_USED_W = LINK_PSN_LSB + LINK_PSN_W;

  // Plane control
  logic running;
  logic [PLANE_W-1:0] source;
  logic [NUM_PLANES-1:0] keep_down;
  logic [NUM_PLANES-1:0] new_down;
  logic [PLANE_W-1:0] new_plane;
  logic start;
  logic finish;
  logic [31:0] elapsed;
  logic [31:0] last_write;
  logic wrote;
  logic settled;

  assign keep_down = relink_down & plane_down_sync;
  assign new_down = plane_down_sync & ~keep_down;

  always_comb begin
    new_plane = '0;
    for (int plane = NUM_PLANES - 1; plane >= 0; plane--) begin
      if (new_down[plane]) begin
        new_plane = PLANE_W'(plane);
      end
    end
  end

  assign start = !running && (new_down != '0) && (plane_down_sync != '1);

  // The first probe waits a few cycles, so that an enqueue remapped with the
  // old relink_down reaches the table before its flow's merge can start.
  assign settled = elapsed >= 32'(SETTLE_CYCLES);
  assign relink_active = running;

  // Probe scan
  logic [FLOW_W:0] scan_flow;
  logic [2:0] probes_out;
  logic probe_want;
  logic probe_load;
  logic probe_answer;
  logic probe_hit;

  // Flow queue
  logic [FLOW_W-1:0] queue_flow [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic queue_pop;

  // Table answer owners, oldest first
  logic [OWNER_W-1:0] answer_owner [ANSWER_DEPTH];
  logic [FLOW_W-1:0] answer_flow [ANSWER_DEPTH];
  logic [1:0] answer_head;
  logic [1:0] answer_tail;
  logic [2:0] answer_count;
  logic answer_push;
  logic answer_pop;
  logic [OWNER_W-1:0] tbl_owner;

  // Slot signals
  logic slot_idle [NUM_SLOTS];
  logic [FLOW_W-1:0] slot_flow [NUM_SLOTS];
  logic [PLANE_W-1:0] slot_target [NUM_SLOTS];
  logic slot_written [NUM_SLOTS];
  logic slot_assign [NUM_SLOTS];
  logic slot_tbl_valid [NUM_SLOTS];
  table_op_t slot_tbl_op [NUM_SLOTS];
  logic slot_tbl_head_we [NUM_SLOTS];
  logic [FIELD_W-1:0] slot_tbl_head [NUM_SLOTS];
  ptr_t slot_tbl_last [NUM_SLOTS];
  logic slot_tbl_take [NUM_SLOTS];
  logic slot_tbl_rsp_valid [NUM_SLOTS];
  logic slot_xb_valid [NUM_SLOTS];
  logic slot_xb_desc_en [NUM_SLOTS];
  ptr_t slot_xb_desc_ptr [NUM_SLOTS];
  logic slot_xb_link_en [NUM_SLOTS];
  logic slot_xb_link_we [NUM_SLOTS];
  ptr_t slot_xb_link_ptr [NUM_SLOTS];
  logic [LINK_W-1:0] slot_xb_link_wdata [NUM_SLOTS];
  logic [1:0] slot_xb_tag [NUM_SLOTS];
  logic slot_xb_take [NUM_SLOTS];
  logic slot_xb_held [NUM_SLOTS];
  logic slot_xb_rsp_valid [NUM_SLOTS];

  // Crossbar port state
  logic xb_free;
  logic xb_pick_valid;
  logic [SLOT_W-1:0] xb_pick;
  logic [SLOT_W-1:0] xb_priority;
  logic [SLOT_W-1:0] req_owner;
  logic [1:0] req_tag;
  logic [SLOT_W-1:0] rsp_owner;
  logic [1:0] rsp_tag;
  logic rsp_expected;

  logic all_idle;
  logic any_written;
  logic assign_any;
  logic [PLANE_W-1:0] assign_target;

  always_comb begin
    all_idle = 1'b1;
    any_written = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      all_idle = all_idle && slot_idle[slot];
      any_written = any_written || slot_written[slot];
    end
  end

  assign finish = running && (scan_flow[FLOW_W] == 1'b1) && (probes_out == '0)
                  && (queue_count == '0) && all_idle;

  // A plane that goes down during a relink is counted from its own first
  // cycle down, so each waiting plane keeps an age until its relink starts.
  logic [31:0] down_age [NUM_PLANES];

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < NUM_PLANES; plane++) begin
      if (rst || !new_down[plane]) begin
        down_age[plane] <= '0;
      end else if (down_age[plane] != '1) begin
        down_age[plane] <= down_age[plane] + 32'd1;
      end
    end
  end

  // Plane state and cycle count
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      relink_down <= '0;
      source <= '0;
      elapsed <= '0;
      last_write <= '0;
      wrote <= 1'b0;
      relink_cycles <= '0;
    end else begin
      if (running && elapsed != '1) begin
        elapsed <= elapsed + 32'd1;
      end
      if (!running) begin
        relink_down <= keep_down;
      end
      if (start) begin
        running <= 1'b1;
        relink_down <= keep_down | (NUM_PLANES'(1) << new_plane);
        source <= new_plane;
        if (down_age[new_plane] != '1) begin
          elapsed <= down_age[new_plane] + 32'd1;
        end else begin
          elapsed <= '1;
        end
        wrote <= 1'b0;
      end
      if (any_written) begin
        last_write <= elapsed;
        wrote <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
        relink_cycles <= wrote ? last_write : elapsed;
      end
    end
  end

  // Dispatch from the flow queue to the first idle slot
  assign assign_target = target_plane(queue_flow[queue_head], relink_down, source);

  always_comb begin
    assign_any = 1'b0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_assign[slot] = 1'b0;
      if (!assign_any && slot_idle[slot] && queue_count != '0) begin
        slot_assign[slot] = 1'b1;
        assign_any = 1'b1;
      end
    end
  end

  assign queue_pop = assign_any;

  // Table request, round robin over the slots and the probe scan
  logic tbl_free;
  logic tbl_room;
  logic tbl_load;
  logic tbl_pick_valid;
  logic [OWNER_W-1:0] tbl_pick;
  logic [OWNER_W-1:0] tbl_priority;
  logic tbl_want [2**OWNER_W];

  assign probe_want = running && settled && !scan_flow[FLOW_W]
                      && (32'(queue_count) + 32'(probes_out) < QUEUE_DEPTH);

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      tbl_want[slot] = slot_tbl_valid[slot];
    end
    tbl_want[NUM_SLOTS] = probe_want;
    for (int unused = NUM_SLOTS + 1; unused < 2**OWNER_W; unused++) begin
      tbl_want[unused] = 1'b0;
    end
  end

  always_comb begin
    logic [OWNER_W:0] index;
    tbl_pick_valid = 1'b0;
    tbl_pick = '0;
    for (int offset = 0; offset <= NUM_SLOTS; offset++) begin
      index = (OWNER_W + 1)'(tbl_priority) + (OWNER_W + 1)'(offset);
      if (index > (OWNER_W + 1)'(NUM_SLOTS)) begin
        index = index - (OWNER_W + 1)'(NUM_SLOTS + 1);
      end
      if (!tbl_pick_valid && tbl_want[index[OWNER_W-1:0]]) begin
        tbl_pick_valid = 1'b1;
        tbl_pick = index[OWNER_W-1:0];
      end
    end
  end

  assign tbl_free = !relink_tbl_valid || relink_tbl_ready;
  assign tbl_room = answer_count < 3'd3;
  assign tbl_load = tbl_free && tbl_room && tbl_pick_valid;
  assign probe_load = tbl_load && (tbl_pick == PROBE_OWNER);

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_tbl_take[slot] = tbl_load && (tbl_pick == OWNER_W'(slot));
    end
  end

  // Operation fields of the picked requester. Only the target plane's head
  // and tail fields are registered, and the request rows are built from them.
  table_op_t tbl_op;
  logic [FLOW_W-1:0] tbl_flow;
  logic [PLANE_W-1:0] tbl_target;
  logic tbl_head_we;
  logic [FIELD_W-1:0] tbl_head;
  logic tbl_last_we;
  ptr_t tbl_last;

  always_comb begin
    relink_tbl_req = '0;
    relink_tbl_req.op = tbl_op;
    relink_tbl_req.flow = tbl_flow;
    relink_tbl_req.plane = source;
    relink_tbl_req.target = tbl_target;
    for (int q = 0; q < NUM_PLANES; q++) begin
      if (PLANE_W'(q) == tbl_target) begin
        relink_tbl_req.head_mask[q] = tbl_head_we;
        relink_tbl_req.heads[FIELD_W*q +: FIELD_W] = tbl_head;
        relink_tbl_req.last_mask[q] = tbl_last_we;
        relink_tbl_req.last_entries[PTR_W*q +: PTR_W] = tbl_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      relink_tbl_valid <= 1'b0;
      tbl_op <= TOP_RL_PROBE;
      tbl_flow <= '0;
      tbl_target <= '0;
      tbl_head_we <= 1'b0;
      tbl_head <= '0;
      tbl_last_we <= 1'b0;
      tbl_last <= '0;
      tbl_owner <= '0;
      tbl_priority <= '0;
    end else begin
      if (tbl_free) begin
        relink_tbl_valid <= tbl_load;
      end
      if (tbl_load) begin
        tbl_owner <= tbl_pick;
        if (tbl_pick == PROBE_OWNER) begin
          tbl_op <= TOP_RL_PROBE;
          tbl_flow <= scan_flow[FLOW_W-1:0];
          tbl_target <= source;
          tbl_head_we <= 1'b0;
          tbl_last_we <= 1'b0;
          tbl_priority <= '0;
        end else begin
          tbl_op <= slot_tbl_op[tbl_pick[SLOT_W-1:0]];
          tbl_flow <= slot_flow[tbl_pick[SLOT_W-1:0]];
          tbl_target <= slot_target[tbl_pick[SLOT_W-1:0]];
          tbl_head_we <= slot_tbl_head_we[tbl_pick[SLOT_W-1:0]];
          tbl_head <= slot_tbl_head[tbl_pick[SLOT_W-1:0]];
          tbl_last_we <= slot_tbl_op[tbl_pick[SLOT_W-1:0]] == TOP_RL_END;
          tbl_last <= slot_tbl_last[tbl_pick[SLOT_W-1:0]];
          tbl_priority <= tbl_pick + OWNER_W'(1);
        end
      end
    end
  end

  // Answer routing
  assign answer_push = relink_tbl_valid && relink_tbl_ready;
  assign answer_pop = relink_tbl_rsp_valid && (answer_count != '0);
  assign probe_answer = answer_pop && (answer_owner[answer_head] == PROBE_OWNER);
  assign probe_hit = probe_answer
                     && relink_tbl_rsp.tail_row[FIELD_W*source + TAIL_VALID_BIT];

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_tbl_rsp_valid[slot] = answer_pop && (answer_owner[answer_head] == OWNER_W'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
      for (int entry = 0; entry < ANSWER_DEPTH; entry++) begin
        answer_owner[entry] <= '0;
        answer_flow[entry] <= '0;
      end
    end else begin
      if (answer_push) begin
        answer_owner[answer_tail] <= tbl_owner;
        answer_flow[answer_tail] <= tbl_flow;
        answer_tail <= answer_tail + 2'd1;
      end
      if (answer_pop) begin
        answer_head <= answer_head + 2'd1;
      end
      answer_count <= answer_count + 3'(answer_push) - 3'(answer_pop);
    end
  end

  // Probe scan and flow queue
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_flow <= '0;
      probes_out <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_flow[entry] <= '0;
      end
    end else begin
      if (start) begin
        scan_flow <= '0;
      end
      if (probe_load) begin
        scan_flow <= scan_flow + 1'b1;
      end
      probes_out <= probes_out + 3'(probe_load) - 3'(probe_answer);
      if (probe_hit) begin
        queue_flow[queue_tail] <= answer_flow[answer_head];
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(probe_hit) - 3'(queue_pop);
    end
  end

  // Merge slots
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    rbm_relink_slot #(
      .LINK_GUARD(LINK_GUARD)
    ) u_slot (
      .clk(clk),
      .rst(rst),
      .assign_valid(slot_assign[slot]),
      .assign_flow(queue_flow[queue_head]),
      .assign_target(assign_target),
      .source(source),
      .idle(slot_idle[slot]),
      .flow(slot_flow[slot]),
      .target(slot_target[slot]),
      .list_written(slot_written[slot]),
      .tbl_valid(slot_tbl_valid[slot]),
      .tbl_op(slot_tbl_op[slot]),
      .tbl_head_we(slot_tbl_head_we[slot]),
      .tbl_head(slot_tbl_head[slot]),
      .tbl_last(slot_tbl_last[slot]),
      .tbl_take(slot_tbl_take[slot]),
      .tbl_rsp_valid(slot_tbl_rsp_valid[slot]),
      .tbl_rsp(relink_tbl_rsp),
      .xb_valid(slot_xb_valid[slot]),
      .xb_desc_en(slot_xb_desc_en[slot]),
      .xb_desc_ptr(slot_xb_desc_ptr[slot]),
      .xb_link_en(slot_xb_link_en[slot]),
      .xb_link_we(slot_xb_link_we[slot]),
      .xb_link_ptr(slot_xb_link_ptr[slot]),
      .xb_link_wdata(slot_xb_link_wdata[slot]),
      .xb_tag(slot_xb_tag[slot]),
      .xb_take(slot_xb_take[slot]),
      .xb_held(slot_xb_held[slot]),
      .xb_rsp_valid(slot_xb_rsp_valid[slot]),
      .xb_rsp_tag(rsp_tag),
      .xb_rsp_psn(rsp_desc_rdata[DESC_PSN_LSB +: LINK_PSN_W]),
      .xb_rsp_link(rsp_link_rdata)
    );
  end

  // Crossbar request register, round robin over the slots

  always_comb begin
    logic [SLOT_W:0] index;
    xb_pick_valid = 1'b0;
    xb_pick = '0;
    for (int offset = 0; offset < NUM_SLOTS; offset++) begin
      index = (SLOT_W + 1)'(xb_priority) + (SLOT_W + 1)'(offset);
      if (index >= (SLOT_W + 1)'(NUM_SLOTS)) begin
        index = index - (SLOT_W + 1)'(NUM_SLOTS);
      end
      if (!xb_pick_valid && slot_xb_valid[index[SLOT_W-1:0]]) begin
        xb_pick_valid = 1'b1;
        xb_pick = index[SLOT_W-1:0];
      end
    end
  end

  assign xb_free = !req_valid || req_gnt;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      slot_xb_take[slot] = xb_free && xb_pick_valid && (xb_pick == SLOT_W'(slot));
      slot_xb_held[slot] = req_valid && (req_owner == SLOT_W'(slot));
      slot_xb_rsp_valid[slot] = rsp_valid && rsp_expected && (rsp_owner == SLOT_W'(slot));
    end
  end

  // The register keeps the link bits that vary. Every word that relink
  // writes names a successor, so the list bit is set on all of them.
  logic [LINK_USED_W-1:0] req_link_word;

  assign req_desc_we = 1'b0;
  assign req_desc_wdata = '0;

  always_comb begin
    req_link_wdata = LINK_W'(req_link_word);
    req_link_wdata[LINK_LIST_BIT] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_desc_en <= 1'b0;
      req_desc_ptr <= '0;
      req_link_en <= 1'b0;
      req_link_we <= 1'b0;
      req_link_ptr <= '0;
      req_link_word <= '0;
      req_owner <= '0;
      req_tag <= '0;
      xb_priority <= '0;
      rsp_owner <= '0;
      rsp_tag <= '0;
      rsp_expected <= 1'b0;
    end else begin
      if (xb_free) begin
        req_valid <= xb_pick_valid;
      end
      if (xb_free && xb_pick_valid) begin
        req_desc_en <= slot_xb_desc_en[xb_pick];
        req_desc_ptr <= slot_xb_desc_ptr[xb_pick];
        req_link_en <= slot_xb_link_en[xb_pick];
        req_link_we <= slot_xb_link_we[xb_pick];
        req_link_ptr <= slot_xb_link_ptr[xb_pick];
        req_link_word <= slot_xb_link_wdata[xb_pick][LINK_USED_W-1:0];
        req_owner <= xb_pick;
        req_tag <= slot_xb_tag[xb_pick];
        if (xb_pick == SLOT_W'(NUM_SLOTS - 1)) begin
          xb_priority <= '0;
        end else begin
          xb_priority <= xb_pick + SLOT_W'(1);
        end
      end
      rsp_owner <= req_owner;
      rsp_tag <= req_tag;
      rsp_expected <= req_valid && req_gnt && !req_link_we;
    end
  end

endmodule
