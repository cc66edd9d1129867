// Enqueue unit
//
// An accepted descriptor waits in a four-entry queue until it gets an entry
// from the allocator and its TOP_ENQ goes to the table, with a down plane
// remapped to its target. It then waits in an eight-entry post queue for the
// table's answer, and leaves as one crossbar write: the descriptor into the
// new entry and, when the list had a tail, the old tail's link word.
module rbm_enqueue
  import rbm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // The port's own synchronized reset, which masks the ready
  input  logic port_rst,
  input  logic test_enable,
  input  logic core_ready,
  input  logic [NUM_PLANES-1:0] relink_down,

  // Enqueue port
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [DESC_W-1:0] enq_desc,
  input  logic [FLOW_W-1:0] enq_flow,
  input  logic [PLANE_W-1:0] enq_plane,
  output logic enq_accepted,

  // Enqueues on their way to the table in acceptance order (rbm_pkg::
  // flight_t): the table request register, the input queue from its head,
  // then the acceptance register
  output logic [FLIGHT_N-1:0][FLOW_W-1:0] flight_flow,
  output flight_t flight_valid,

  // Allocator
  input  logic alloc_valid,
  input  ptr_t alloc_entry,
  output logic alloc_take,
  input  logic [PTR_W-1:0] alloc_count,

  // Table port
  output logic enq_tbl_valid,
  input  logic enq_tbl_ready,
  output table_req_t enq_tbl_req,
  input  logic enq_tbl_rsp_valid,
  input  table_rsp_t enq_tbl_rsp,

  // Crossbar requester, writes only
  output logic req_valid,
  output logic req_desc_en,
  output logic req_desc_we,
  output ptr_t req_desc_ptr,
  output logic [DESC_W-1:0] req_desc_wdata,
  output logic req_link_en,
  output logic req_link_we,
  output ptr_t req_link_ptr,
  output logic [LINK_W-1:0] req_link_wdata,
  input  logic req_gnt
);

  localparam int ITEM_W = DESC_W + FLOW_W + PLANE_W;
  localparam int IN_DEPTH = 4;
  localparam int POST_DEPTH = 8;

  // Port register
  logic port_take;
  logic port_clk;
  logic [ITEM_W-1:0] port_item;

  assign port_take = enq_valid && enq_ready;

  rbm_icg u_port_icg (
    .clk(clk),
    .enable(port_take || rst),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_item <= '0;
    end else begin
      port_item <= {enq_desc, enq_flow, enq_plane};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_accepted <= 1'b0;
    end else begin
      enq_accepted <= port_take;
    end
  end

  // Input queue
  logic [IN_DEPTH-1:0][ITEM_W-1:0] in_item;
  logic [1:0] in_head;
  logic [2:0] in_count;
  logic in_pop;
  logic [2:0] in_count_next;

  assign in_count_next = in_count + 3'(enq_accepted) - 3'(in_pop);

  // Each slot holds a whole descriptor, whose bits follow the pins along the
  // west edge. One clock gate for a whole slot drives a long gated net with
  // too much clock slew, so each contiguous part of PART_W bits has a gate of
  // its own, placed beside its registers.
  localparam int PART_W = 40;
  localparam int IN_PARTS = (ITEM_W + PART_W - 1) / PART_W;

  for (genvar slot = 0; slot < IN_DEPTH; slot++) begin : g_in
    logic load;

    assign load = enq_accepted && (in_head + in_count[1:0] == 2'(slot));

    for (genvar part = 0; part < IN_PARTS; part++) begin : g_part
      localparam int LOW = part * PART_W;
      localparam int SIZE = (ITEM_W - LOW < PART_W) ? ITEM_W - LOW : PART_W;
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
          bits_q <= port_item[LOW +: SIZE];
        end
      end

      assign in_item[slot][LOW +: SIZE] = bits_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_head <= '0;
      in_count <= '0;
    end else begin
      in_head <= in_head + 2'(in_pop);
      in_count <= in_count_next;
    end
  end

  // Ready: room for what is in flight, and an entry for each descriptor
  // that holds none yet; this cycle's returns are left out
  logic [PTR_W:0] entries_left;
  logic [PTR_W:0] entries_needed;

  assign entries_left = {1'b0, alloc_count} - (PTR_W+1)'(alloc_take);
  assign entries_needed = (PTR_W+1)'(in_count_next) + (PTR_W+1)'(port_take);

  // The synchronized reset masks the registered ready at the pin. The flop
  // itself only clears at the edge at which the reset takes effect, and a
  // transfer taken there would be lost.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready
                 && (in_count_next + 3'(port_take) <= 3'(IN_DEPTH - 1))
                 && (entries_left > entries_needed);
    end
  end

  assign enq_ready = ready_q && !port_rst;

  // Table request
  logic [DESC_W-1:0] head_desc;
  logic [FLOW_W-1:0] head_flow;
  logic [PLANE_W-1:0] head_plane;
  logic [PLANE_W-1:0] list_plane;
  logic tbl_free;
  logic [3:0] post_count;
  logic issue;

  assign {head_desc, head_flow, head_plane} = in_item[in_head];
  assign list_plane = relink_down[head_plane] ? target_plane(head_flow, relink_down, head_plane) : head_plane;
  assign tbl_free = !enq_tbl_valid || enq_tbl_ready;
  assign issue = tbl_free && in_count != '0 && alloc_valid && post_count < 4'(POST_DEPTH);
  assign in_pop = issue;
  assign alloc_take = issue;

  // Enqueues in flight, oldest first. Ready keeps the input queue and the
  // acceptance register at four together, so there are at most five.
  always_comb begin
    logic [2:0] total;
    logic [2:0] place;

    total = 3'(enq_tbl_valid) + in_count + 3'(enq_accepted);
    for (int i = 0; i < FLIGHT_N; i++) begin
      place = 3'(i) - 3'(enq_tbl_valid);
      flight_valid[i] = 3'(i) < total;
      if (enq_tbl_valid && i == 0) begin
        flight_flow[i] = enq_tbl_req.flow;
      end else if (place < in_count) begin
        flight_flow[i] = in_item[in_head + place[1:0]][PLANE_W +: FLOW_W];
      end else begin
        flight_flow[i] = port_item[PLANE_W +: FLOW_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_tbl_valid <= 1'b0;
    end else if (tbl_free) begin
      enq_tbl_valid <= issue;
    end
  end

  // The request sits behind clock gates in parts, as the slots do. The
  // gates open whenever an issue may come (an item waits and the allocator
  // has an entry), which leaves the table's ready off their enables, and
  // the registers load on the issue itself.
  localparam int REQ_W = $bits(table_req_t);
  localparam int REQ_PARTS = (REQ_W + PART_W - 1) / PART_W;

  table_req_t tbl_req_next;
  logic tbl_req_gate;

  always_comb begin
    tbl_req_next = '0;
    tbl_req_next.op = TOP_ENQ;
    tbl_req_next.flow = head_flow;
    tbl_req_next.plane = list_plane;
    tbl_req_next.target = list_plane;
    tbl_req_next.entry = alloc_entry;
    tbl_req_next.psn = head_desc[PSN_W-1:0];
  end

  assign tbl_req_gate = rst || (in_count != '0 && alloc_valid);

  for (genvar part = 0; part < REQ_PARTS; part++) begin : g_req_part
    localparam int LOW = part * PART_W;
    localparam int SIZE = (REQ_W - LOW < PART_W) ? REQ_W - LOW : PART_W;
    logic part_clk;

    rbm_icg u_icg (
      .clk(clk),
      .enable(tbl_req_gate),
      .test_enable(test_enable),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (rst) begin
        enq_tbl_req[LOW +: SIZE] <= '0;
      end else if (issue) begin
        enq_tbl_req[LOW +: SIZE] <= tbl_req_next[LOW +: SIZE];
      end
    end
  end

  // Post queue: descriptors waiting for their answer and their write
  logic [POST_DEPTH-1:0][DESC_W-1:0] post_desc;
  logic [POST_DEPTH-1:0][PTR_W-1:0] post_entry;
  logic [POST_DEPTH-1:0] post_answered;
  logic [POST_DEPTH-1:0] post_linked;
  logic [POST_DEPTH-1:0][PTR_W-1:0] post_old_tail;
  logic [2:0] post_head;
  logic [2:0] post_answer;
  logic [2:0] post_tail;
  logic post_pop;
  logic post_direct;
  logic req_free;
  logic send_linked;
  ptr_t send_old_tail;

  assign post_tail = post_head + post_count[2:0];
  assign req_free = !req_valid || req_gnt;

  // The head's answer goes straight to the crossbar in its own cycle. The
  // crossbar grants enqueue writes in the cycle they are presented, so
  // req_free is always set and no answered write waits here. Free, retransmit
  // and relink rely on both words being readable 3 cycles after the table
  // took the TOP_ENQ.
  assign post_direct = enq_tbl_rsp_valid && post_answer == post_head;
  assign post_pop = req_free && post_count != '0 && (post_answered[post_head] || post_direct);
  assign send_linked = post_answered[post_head] ? post_linked[post_head] : enq_tbl_rsp.linked;
  assign send_old_tail = post_answered[post_head] ? post_old_tail[post_head] : enq_tbl_rsp.old_tail;

  // Old tail's link word, which now names a successor
  logic [LINK_W-1:0] send_link;

  always_comb begin
    send_link = '0;
    send_link[LINK_PTR_LSB +: PTR_W] = post_entry[post_head];
    send_link[LINK_PSN_LSB +: LINK_PSN_W] = post_desc[post_head][DESC_PSN_LSB +: LINK_PSN_W];
    send_link[LINK_LIST_BIT] = 1'b1;
  end

  // Post slots in parts as the input slots, entry first
  localparam int POST_W = PTR_W + DESC_W;
  localparam int POST_PARTS = (POST_W + PART_W - 1) / PART_W;

  logic [POST_W-1:0] post_item;

  assign post_item = {head_desc, alloc_entry};

  for (genvar slot = 0; slot < POST_DEPTH; slot++) begin : g_post
    logic load;
    logic [POST_W-1:0] slot_bits;

    assign load = issue && post_tail == 3'(slot);

    for (genvar part = 0; part < POST_PARTS; part++) begin : g_part
      localparam int LOW = part * PART_W;
      localparam int SIZE = (POST_W - LOW < PART_W) ? POST_W - LOW : PART_W;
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
          bits_q <= post_item[LOW +: SIZE];
        end
      end

      assign slot_bits[LOW +: SIZE] = bits_q;
    end

    assign {post_desc[slot], post_entry[slot]} = slot_bits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      post_head <= '0;
      post_answer <= '0;
      post_count <= '0;
      post_answered <= '0;
      post_linked <= '0;
      post_old_tail <= '0;
    end else begin
      post_head <= post_head + 3'(post_pop);
      post_count <= post_count + 4'(issue) - 4'(post_pop);
      if (enq_tbl_rsp_valid) begin
        post_answer <= post_answer + 3'd1;
        post_answered[post_answer] <= !(post_direct && post_pop);
        post_linked[post_answer] <= enq_tbl_rsp.linked;
        post_old_tail[post_answer] <= enq_tbl_rsp.old_tail;
      end
      if (post_pop && !post_direct) begin
        post_answered[post_head] <= 1'b0;
      end
    end
  end

  // Crossbar write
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
    end else if (req_free) begin
      req_valid <= post_pop;
      req_desc_en <= post_pop;
      req_desc_we <= 1'b1;
      req_desc_ptr <= post_entry[post_head];
      req_desc_wdata <= post_desc[post_head];
      req_link_en <= post_pop && send_linked;
      req_link_we <= 1'b1;
      req_link_ptr <= send_old_tail;
      req_link_wdata <= send_link;
    end
  end

endmodule
